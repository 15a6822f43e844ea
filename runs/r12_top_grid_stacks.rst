r12: the top grid's via stacks, and flat timing on the final layouts
====================================================================

The stacks of vias from the top grid's M5 straps to its M8 straps now keep
four rows of cuts (``grid(m5_m8_max_rows)``): each M6 pad is 0.396 um tall
and the fill beside it 0.396 um, against 1.6 um before and the deck's
0.64 um (M6.W.2 of r11). The top was built again from the grid stage on;
the partition is that of r10 and r11, unchanged. The grid stage's DEF has
no M6 shape of the supply nets taller than 0.64 um.

============================== ============= ============= ==============
Figure                         r10           r12           Source
============================== ============= ============= ==============
Top setup at SS (flow)         +7.5 ps       +10.7 ps      final stage
Top hold at FF (flow)          +7.9 ps       +11.5 ps      final stage
Top setup at SS                -3.0 ps       +8.7 ps       sign-off slack
Top hold at FF                 +5.2 ps       +7.5 ps       sign-off slack
Top slew over 320 ps           8 pins        8 pins, 330   sign-off
Top min period, partition pin  -4.8 ps       -4.8 ps       sign-off slack
Top SLVT share of cells        2.9%          2.5%          target check
============================== ============= ============= ==============

Neither the router nor the route gate found a marker, an antenna fault or
an unrouted net. A fresh clone's CI passed all 30 steps on this flow and
reproduced these flow figures.

The top's whole ``signoff run --record`` on this layout, with the
partition's recorded run of r11 in place and ten cores:

.. code-block:: text

   PASS  lvs, crossings, equiv, gatesim (22 of 22), routing (6 of 6),
         mutants, clocks (24 of 24), sdc, constrained, exceptions, power
   FAIL  slack       64 of 68: stale pending rows for setup (met now), and
                     min period -4.8 ps at the partitions' clock pins
   OPEN  electrical  16 of 19: 8 pins over 320 ps, worst 330 ps
   OPEN  ir          0 of 2: VDD 5.53%, VSS 4.78% against 2%
   PASS  drc         3 of 3, on 838 of the die's 4,189 windows
   FAIL  levels      the partition's recorded run of r11 says FAIL
   FAIL  record      stale pending row

   SIGNOFF FAIL hjp_top (not signed off): 25 passed; failed: slack, levels,
     record; open: ir, electrical

``drc`` now passes: no marker of M6.W.2 or any other judged rule. ``levels``
fails because the partition's own run of r11 ended FAIL, and it did so only
on its ``record`` item, whose stale pending row is now gone; that run has no
failing check of its own and would read OPEN, which leaves the top open as
well. ``record`` failed on its stale row like the partition's, and the row
is gone.

The run read its pending list when it started, before that list was brought
to r11's figures, so ``slack`` failed on the two setup rows that no longer
had a failure under them; the rows are gone. The drop's worst point is at
a partition's pins (u_part2 for VDD, u_part3 for VSS), with each partition
counted at the 202 mW of its own run.

Flat timing
-----------

``make flat-timing`` (both netlists with all four partition copies and each
level's SPEF, every mode, SS and FF; about 100 minutes at a lower priority
beside the sign-off run):

========================== ============ ============== ==============
Mode, corner, check        Flat         Top alone      Partition alone
========================== ============ ============== ==============
func and bist, SS, setup   -4.4 ps      +13.5 ps       -26.1 ps
shift, SS, setup           +237.2 ps    +237.2 ps      +4,754 ps
func and bist, FF, hold    +3.7 ps      +11.5 ps       +3.7 ps
shift, FF, hold            -1.4 ps      +9.3 ps        +3.7 ps
Across R0 edges, SS setup  +47.4 ps     +47.3 ps       n/a
Across MY edges, SS setup  +44.7 ps     +44.8 ps       n/a
Across R0 edges, FF hold   +38.6 ps     +39.3 ps       n/a
Across MY edges, FF hold   +32.4 ps     +32.8 ps       n/a
========================== ============ ============== ==============

The flat script's figures for a level alone come from its own reading of
the constraints and differ from sign-off's (top setup +13.5 ps against
+8.7 ps). Flat setup is better than the partition's own because the partition alone
is timed with its port budgets on ``tl_valid`` and ``tl_data``, while flat
the top's real drivers stand there. Flat hold misses in shift at FF by
1.4 ps on five endpoints (-3.4 ps in all), from ``tl_data`` into the load
distributor's skid register at the top, where the top alone reads +9.3 ps
at worst in shift. Paths across the partition edges agree with the levels'
own figures within 2.4 ps.
