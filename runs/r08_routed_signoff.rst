r08: the top routed, and the whole sign-off of both levels
==========================================================

The top was taken through its clock tree, routing, the final design and GDS
on the routed partition of r07 (``make layout-hjp_top``, about three
minutes on four threads). It routed with no marker, no antenna fault and no
unrouted net, and its keep-out holds no cell and no wire. In the flow's own
mode on extracted wires, setup at SS is -19.3 ps and hold at FF +0.7 ps.
The core clock reaches the top's registers about 680 ps after its pin,
balanced to the partitions' 290 ps of insertion delay from their views.

Then ``signoff run`` ran in full on both levels, in every mode, at SS, TT
and FF. These lines are from the two runs (the top's ``drc``, ``mutants``
and ``levels`` had not finished when this record was written):

.. code-block:: text

   hjp_partition                                   hjp_top
   FAIL  structure    5 of 6 items passed          PASS  structure    7 of 7
   PASS  crossings    4 of 4                       PASS  crossings    10 of 10
   PASS  equiv        6 of 6                       PASS  equiv        6 of 6
   PASS  lvs          7 of 7                       PASS  lvs          7 of 7
   PASS  coverage     3 of 3                       PASS  coverage     3 of 3
   FAIL  electrical   10 of 19                     FAIL  electrical   16 of 19
   FAIL  slack        52 of 54                     FAIL  slack        62 of 66
   FAIL  ir           0 of 2                       FAIL  ir           0 of 2
   PASS  routing      6 of 6                       PASS  routing      6 of 6
   PASS  gatesim      24 of 24                     FAIL  gatesim      0 of 22
   PASS  drc          3 of 3                       PASS  clocks       24 of 24
   PASS  mutants      2 of 2                       PASS  sdc          30 of 30
   FAIL  clocks       13 of 15
   ERROR record       0 of 1
   SIGNOFF FAIL hjp_partition

``structure`` failed only on ``cfg_hash_mult[0]``, which the partition
never reads by design; it is now listed under ``[[allow]]`` with its reason
and was not run again. ``record`` fails because runs/signoff.csv has no row
yet. Every other failure stands in signoff/pending with its figure:

============================ ======================= =======================
Item                         hjp_partition           hjp_top
============================ ======================= =======================
Setup at SS, func and bist   -68.2 ps, 51 endpoints  -23.9 ps, 9 endpoints
Hold at FF, every mode       met                     met
Slew over 320 ps at SS       22 pins, worst 595 ps   8 pins, worst 329 ps
Port skew at SS              37.4 ps (35.7)          met
Static IR drop               1.45% (1%)              2.98% (2%)
Netlist simulation           24 of 24                0 of 22
============================ ======================= =======================

The partition's worst setup paths run from ``tl_data`` into the load
controller and from the row port registers into pool write data, and its
slew misses are on the scan-enable tree in the port strip. The top misses on
``tl_data`` into the load distributor's skid register. The top's netlist
runs all stop at time 0 on an assertion in the partition's credit unit,
which judges the random start state before the top's reset pipeline has
brought the reset to the partition; the partition's own netlist runs pass.

Other runs of this round: mutants catch 30 of 30 and 20 of 20 at the
partition and 26 of 30 and 16 of 20 at the top (17 of 20 with seed 2);
coverage reaches 98.7% of lines and 97.0% of branches at the partition and
99.3% and 98.3% at the top. The scan-shift, reset and BIST simulations of
both final netlists pass, and the top's placed netlist is equivalent to
its RTL. CI ran in a fresh clone in 30 minutes with 29 steps passing.

Flat timing on these final layouts (``make flat-timing``, 56 minutes, both
netlists with all four partition copies and each level's SPEF) reads setup
at SS of -13.7 ps in func and bist against -81.1 ps for the partition alone
and -15.5 ps for the top alone, and hold at FF of +0.7 ps in func and bist
and +1.1 ps in shift (the levels alone +0.7 and +3.6). Paths across the R0
and MY partition edges keep +39.7 and +44.0 ps of setup and +30.5 and
+26.5 ps of hold at FF, within 1.3 ps of the levels' own figures. The top's
``mutants`` item passed in its whole run; its ``drc`` and ``levels`` items
had not finished when this record was written, and the sign-off with
``--record`` has not completed.
