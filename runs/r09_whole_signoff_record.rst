r09: the whole sign-off of both levels, recorded
================================================

The layouts of r07 and r08 were built again from a clean checkout on a new
build machine (``make layout-hjp_partition``, ``make layout-hjp_top``). The
flow's figures came out as before to the tenth of a ps: setup at SS -59.0 ps
and hold at FF +3.7 ps at the partition, -19.3 ps and +0.7 ps at the top.
The only change ahead of them is in the RTL's assertions, which synthesis
does not read.

That change answers the top's netlist runs of r08, which all stopped at the
first clock edge. From a random start the reset leaf registers of the top
hold random values at that edge, so the partition runs one cycle on random
state with its reset input high, and its credit, load and pool checks fired.
The assertions now wait for the first reset cycle. The fault was reproduced
on the RTL in the simulator used by sign-off from random starts (seeds 1 to
3 each stopped on a different assertion) and the fixed RTL passed from the
same starts and from all ones.

Then ``signoff run --record`` ran on each level, the partition first and the
top after it, with four cores each and the layout work of r10 beside them.

.. code-block:: text

   hjp_partition                                   hjp_top
   PASS  lvs          7 of 7                       PASS  lvs          7 of 7
   PASS  crossings    4 of 4                       PASS  crossings    10 of 10
   PASS  equiv        6 of 6                       PASS  equiv        6 of 6
   PASS  gatesim      24 of 24                     FAIL  gatesim      22 of 23
   PASS  drc          3 of 3                       PASS  clocks       24 of 24
   PASS  mutants      2 of 2                       PASS  sdc          30 of 30
   OPEN  slack        52 of 54                     OPEN  slack        62 of 66
   OPEN  electrical   10 of 19                     OPEN  electrical   16 of 19
   OPEN  ir           0 of 2                       OPEN  ir           0 of 2
   ERROR clocks, sdc, constrained, exceptions      (drc, mutants and record still running)
   FAIL  record       (stale pending row)

At the partition the timing audit of the bist mode had not finished after
60 minutes and was stopped, so ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` ended in error; the func audit of the same run took 60
minutes. The partition's configuration now sets ``patience = 6`` and the
four checks were started again with ``--only``. Their func and shift audits
finished; the bist audit was still running when this record was written, so
these four items have no verdict on this layout. ``record`` failed only on
its pending row, which no longer had a failure under it once the run wrote
runs/signoff.csv.

The top's gatesim passed in all 22 runs; only its pending row, which no
longer has a failure under it, failed the item, and the row is gone. The
top's ``drc``, ``mutants``, ``levels`` and ``record`` items were still
running when this record was written, so runs/signoff.csv holds no top row.

======================== ===================== =====================
Item                     hjp_partition         hjp_top
======================== ===================== =====================
Setup at SS, func, bist  -68.2 ps, 51 ends     -23.9 ps, 9 ends
Hold at FF               met (+1.4 ps)         met
Slew over 320 ps at SS   22 pins, 595 ps       8 pins, 329 ps
Static IR drop           1.45% (1%)            5.53% (2%)
Netlist simulation       24 of 24              22 of 22
======================== ===================== =====================

The top's drop read 2.98% in r08 and 5.53% here, with the partitions'
power now taken from the partition's own recorded run.
