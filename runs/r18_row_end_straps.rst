r18: strap pairs at row ends beside macros, clock leaves in the ECO detour pass
===============================================================================

The partition's whole sign-off on r16f failed on two items (runs/r16): the
static drop on VDD, 1.0023% against the partition's 1% share, and the clock
slew on 18 register clock pins, 117.7 ps at TT against 60.

Diagnosis
---------

IR drop. Sign-off's voltage map of r16f, binned by 20 um, puts every bin over
4.5 mV in the channels between macros: the pool channel (x 211.6 to 227.6 um)
up to 7.0 mV, the bank channels up to 5.1 mV, elsewhere 1 to 3 mV. The worst
instance, a pool clock buffer of 36.6 uW (``macro_clock_buffer17333`` at
214.4, 98.6), sits at the west end of a channel row. Rows stop at the macros'
halos, but the M5 straps lie on a 5.4 um grid from the core's edge, so where
a row segment begins is chance: the pool channel's rows began 3.9 um from the
nearest power strap (the one west of them lies over the halo, with no rail
under it to reach), and the bank channels' rows up to 4.3 um. Between the cell and the strap the
current runs in the 0.018 um M1 and M2 rails, about 28 ohm a micron for the
pair.

Row segments and their ends' distance to the nearest power strap on r16f:

===================== ========================== ==========================
Segment (x, um)       West end to strap (um)     East end to strap (um)
===================== ========================== ==========================
19.8 to 24.5          3.35                       1.35
62.2 to 66.9          4.16                       0.54
104.6 to 109.2        2.21                       2.43
146.9 to 151.6        0.44                       4.26
172.4 to 176.4        1.95                       1.99
213.7 to 225.6 (pool) 3.89                       2.64
262.9 to 308.8        3.05                       core edge
===================== ========================== ==========================

A probe of the static drop (the open solver that laypnr holds, on r16f's final
database with sign-off's instance powers; a diagnosis, not a check) read the
worst VDD drop at 1.17% and VSS at 1.14% (sign-off: 1.0023% and 0.87%; the
probe's sources are the pins as drawn), and, with a pair added at each of 8
segment ends over 2 um from a strap, 0.49% and 0.57%.

Clock slew. The leaf net behind the miss, ``clknet_leaf_24__029856_`` (a
BUFx12 and 29 registers in a 54 um box), had 181 um of wire on r16f against
105 um on r13b: the route stage took it round crowded gcells, as it did the
signal nets of r16. The flow read 120.3 ps at TT on its pins (127.1 ps at SS),
and three more leaves over 60 ps at TT (93.2, 75.2, 67.8 ps); the ECO stage's
detour pass took signal nets only.

Fix
---

- The grid stage (``flow/grid.tcl``) reads the regular straps and the row
  segments, and sets an extra M5 strap pair just inside each segment end at a
  macro's halo that lies further than ``grid(row_end_reach)`` from a power
  strap; ends at the core's edge are left to the regular straps.
- The ECO stage's detour pass also takes clock nets that reach a register
  clock pin with more slew than 50 ps at the worst corner and whose wire
  exceeds 1.5 times their box plus 20 um, with the same bound as signal nets.
  On the routed design of r16f it took 11 leaves; the one behind the miss
  went from 180.5 to 85.2 um of wire, and setup and hold stayed at +8.2 and
  +3.1 ps.

Attempts
--------

======= ============================ ================================================
Layout  Grid change                  Result
======= ============================ ================================================
r18a    pairs at 8 ends, reach 2 um  stopped at the route stage's gate: -309.0 ps
                                     setup at SS and -228.5 ps hold at FF on the
                                     global routes. The incremental route updates
                                     left one trunk net of row 3's gated tree
                                     (3 pins in a 135 um box) with 528 um of
                                     guides; its 39 registers were clocked 547 ps
                                     after the edge at FF, against 293 ps on a
                                     fresh global route of the same placement.
r18b    as r18a, with every clock    identical to r18a to the picosecond: the bound
        net bounded to 2 times its   did not change the first global route, nor
        box plus 20 um ahead of      the updates. Dropped.
        global routing
r18c    as r18a, with a fresh        -582.1 ps setup at SS: the fresh route detoured
        global route after the       other nets (a 68 fF net from a port register to
        repairs                      pool SRAM 3), which the repairs had been sized
                                     for on the incremental routes. Dropped.
r18d    single VDD straps at the     stopped at the gate: -323.5 ps setup at SS, a
        same 8 ends                  61 fF detour from a port register
r18e    pairs at 5 ends, reach 3 um  passed the gate at -180.4 ps; routed -24.7 ps,
                                     ECO +41.7 ps setup and +2.1 ps hold
======= ============================ ================================================

The global routes near the pool channel's south mouth were already the most
crowded of the die on r16f (up to 141% near 228, 54.7 um; 4,815 tracks over
115%); with 8 pairs it grew to 5,850 tracks over 115%. With a reach of 3 um the
pair at the pool channel's east end, in that crowd, and the two pairs of the
104.6 to 109.2 um segment (whose strap stands in its middle) are not set:
r18e's pairs stand at the west ends of the bank channels at 19.8 and 62.2 um,
the east end at 151.6 um, the pool channel's west end and the east pool edge.

r18e in the flow
----------------

================================== ================ ================
Figure                             r16f             r18e
================================== ================ ================
Setup at SS after the ECO stage    +7.6 ps          +41.7 ps
Hold at FF after the ECO stage     +2.9 ps          +2.1 ps
Router markers, slew misses        0, 0             0, 0
Hold cells                         13,571 (944 um2) 10,650 (703 um2)
Utilization (own check)            62.91%           62.85%
SLVT by count (own check)          7.39%            7.57%
Crossbar to SRAM (own check)       +72.6 ps         +90.1 ps
Read to compare (own check)        +43.3 ps         +46.7 ps
Worst register clock slew, TT      120.3 ps         38.4 ps
Probe of static drop, VDD / VSS    1.17% / 1.14%    0.67% / 0.72%
================================== ================ ================

The probe of r18e ran with r16f's instance powers, which name 90,524 of its
instances; the rest count no power there, so it reads somewhat low.

Hold at sign-off: r18f and r18g
-------------------------------

The whole sign-off of r18e stopped early by hand once ``slack`` had failed:
hold at FF missed by 0.6 ps on ``g_row[7].u_row.q[582]`` into
``g_row[8].u_row.q[582]`` and by 0.1 ps on a scan link into ``u_row_p2``,
where the flow's ECO stage had ended at +2.1 ps. The ECO stage's routed
repair then aimed hold 5 ps beyond zero (the route stage keeps 2 ps): r18f
ended at +5.0 ps in the flow, and its whole sign-off, stopped the same way,
read the same link at -0.6 ps. The flow reads that path at +5.6 ps; sign-off
clocks the capture register 6.3 ps later, behind the 118 um trunk net
``clknet_2_2_0__029846_`` (4 pins in a 90 um box), whose BUFx12 the flow
times at 40.8 ps and sign-off at 46.5 ps. The ECO stage now aims 10 ps
(r18g): +10.0 ps hold and +41.7 ps setup in the flow, 11,003 hold cells
(725 um2, 353 more than r18e), no marker.

Whole sign-off on r18g
----------------------

``signoff run signoff/hjp_partition.toml --record -j 8``, beside the top's
layouts and their ``slack`` and ``electrical`` runs and a CI clone, took
2 h 9 min (the timing audit of ``sdc``, ``constrained`` and ``clocks`` ran
last). Verdict FAIL on ``clocks`` only; 27 checks pass:

=============================== ================ ================
Item                            r16f             r18g
=============================== ================ ================
Setup, worst mode and corner    +17.7 ps         +45.8 ps
Hold, worst mode and corner     +3.4 ps          +3.5 ps
Static drop, VDD                1.0023% (fail)   0.609%
Static drop, VSS                0.87%            0.627%
Clock slew at TT                117.7 ps (fail)  37.6 ps
Port skew at SS                 34.5 ps          53.3 ps (fail)
Port skew at TT, FF             pass             34.9, 25.6 ps
Power, TT workload              201.2 mW         201.8 mW
drc, lvs                        pass             pass
=============================== ================ ================

The worst drop sits at a clock buffer of the bank rows (105.1, 165.0) on VDD
and at a pool clock buffer (224.9, 98.8) on VSS.

Port skew. 25 of the 3,610 port registers at SS lie over 35.7 ps from the
mean arrival (286.3 ps), all of them control registers of the port strip
(the table-load capture ``u_load.taken_data``, ``u_compact.rout_mask`` and
``rout_valid``, the credit counters, ``sts_idle``, ``u_append.p9_count``).
Their clock paths share ``clkbuf_5_22__f_core_clk``, a BUFx4 that drives
43.4 fF at 77.5 ps (the flow's SS reading), and its three leaves
(``clkbuf_leaf_153`` to ``155``) add 54 to 65 ps behind its slow edge;
their registers arrive at 350 to 360 ps in the flow. The tree builder
sized that buffer, and no later stage resizes clock buffers. A probe on
r18g's final database at SS (the cell swapped in the timer only, wires and
placement unchanged; no check) moved six of those registers' arrivals from
350 to 360 ps to 323 to 332 ps with a BUFx8, 315 to 324 ps with a BUFx12 and
307 to 316 ps with a BUFx16f, that is 44 ps earlier with the largest, which
would put the worst of them some 10 ps from sign-off's mean. Next: size the
tree's buffers by load after the tree (or in the ECO stage, with the cell
legalized and its nets routed again), before the routed repair, and hold
the port registers' arrivals to the mean in the flow's own clock report.

r18g's own targets: utilization 62.87%, SLVT 7.54% by count, crossbar to
SRAM +90.1 ps, read to compare +46.7 ps, chains of 1,458 to 1,459.
