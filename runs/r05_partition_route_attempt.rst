r05: first clock tree and routing of the partition
===================================================

The partition of r02 (an earlier netlist of the same RTL) was taken through
the new clock tree and routing stages (``make layout-hjp_partition``). The
SRAM clock pins were taken off the tree and each given a buffer on its
nearest leaf net, and hold repair was kept off the nets between each bank's
select and its SRAM pins (design review R8).

================================ ============ ============
After the clock tree             Before repair After repair
================================ ============ ============
Setup at SS, WNS / TNS (ps)      -2.6 / -2.6   +24.9 / 0
Hold at SS, WNS (ps)             -31.7         +27.0
Hold at FF, WNS / TNS (ps)       -34.5 / -52,373 +9.6 / 0
================================ ============ ============

Clock insertion was 254 ps at SS with a spread of 36 ps, and the macros
were 2 to 24 ps after the registers' mean. Repair added 10,856 hold cells,
about 4,260 of them on the rin_data inputs in the port strip.

Global routing then overflowed (16,472 tracks at the kit's layer
adjustment, 260 edges still at an adjustment of 0), all in the 12 um port
strip and at the pool channel, where 4,198 nets must cross an edge that
offers 3,751 tracks. The route stage stops there, as it must, so there is no
routed partition yet.

A trial with a 20 um port strip and the timing gate opened routed with no
router marker and no antenna fault, and a partial sign-off of it failed on
slack (func SS setup -80 ps, bist SS setup -631 ps because the flow repairs
only func, hold -19.7 ps on 22 pool ce_in pins in shift and bist at FF),
clocks (port skew 44 ps against 35.7 ps) and electrical (28 slew misses).
The next floorplan must give the pool channel and the port strip more
tracks, the repair must cover all three modes, and the input hold budget
should count the sending register's clock-to-output instead of 0.
