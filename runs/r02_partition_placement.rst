r02: the partition placed at two lanes
======================================

The partition at ``LANES`` = 2 was taken through floorplan, scan swap, power
grid, scan stitch and placement (``make place-hjp_partition``, about 30 s on
eight threads). Timing is at SS with ideal clocks.

=========================== ======================================
Figure                      Value
=========================== ======================================
Cells after placement       94,884 and 22 macros, 26,243 flip-flops
Threshold flavours          LVT 6.5%, RVT 89.8%, SLVT 3.7%
Core                        72,863 um2 (304 x 243 um), 63.7% used
Setup WNS, TNS              +21.5 ps, 0
Hold WNS                    +24.3 ps
Crossbar to SRAM            +129.9 ps
Read to compare             +63.4 ps
Scan                        18 chains of 1,458 flip-flops
=========================== ======================================

The first placement of the two-lane core stopped with a macro overlap
(MPL-0041): the core left 0.55 um across the bank row and the macro placer
snapped a mirrored bank onto its neighbour. A gap of 0.2 um between the
banks of a pair cured it. An earlier run at four lanes placed at +53.1 ps
after the port registers were held in a 12 um strip along the spine edge
(+32.6 ps without it) and setup repair was added at a 30 ps margin (-44.4 ps
without it). The floorplan check first failed on chain length (14 chains of
1,915), which led to 18 chains.

Not run: clock tree, routing, hold at FF and IR drop.
