r11: the whole sign-off of the routed-repair layouts
====================================================

The layouts of r10, built from a clean checkout by the committed flow, had
the whole ``signoff run --record`` at both levels, side by side: the
partition on five cores, the top on ten. Both runs ran to their end.

.. code-block:: text

   hjp_partition                                   hjp_top
   PASS  lvs          7 of 7                       PASS  lvs          7 of 7
   PASS  crossings    4 of 4                       PASS  crossings    10 of 10
   PASS  equiv        6 of 6                       PASS  equiv        6 of 6
   PASS  gatesim      24 of 24                     PASS  gatesim      22 of 22
   PASS  routing      6 of 6                       ERROR routing      5 of 6 (killed, out of memory)
   PASS  drc          3 of 3 (155 windows)         FAIL  drc          3 of 4 (838 windows)
   PASS  mutants      2 of 2                       PASS  mutants      2 of 2
   PASS  clocks, sdc, constrained, exceptions      PASS  clocks, sdc, constrained, exceptions
   OPEN  clocks       13 of 15 (port skew)         FAIL  levels       0 of 1
   OPEN  slack        52 of 54                     OPEN  slack        62 of 66
   OPEN  electrical   10 of 19                     OPEN  electrical   16 of 19
   OPEN  ir           0 of 2                       OPEN  ir           0 of 2
   FAIL  record       (stale pending row)          FAIL  record       (stale pending row)

   SIGNOFF FAIL hjp_partition (not signed off): 24 passed; failed: record;
     open: ir, slack, clocks, electrical
   SIGNOFF FAIL hjp_top (not signed off): 23 passed; failed: routing, drc,
     levels, record; open: ir, slack, electrical

With ``patience = 6`` the partition's timing audits finished (the bist
audit in about an hour), so ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` have their first verdict on a routed partition: all pass but
the port skew, 37.2 ps against 35.7 ps in func and bist (44 of 3,602 port
registers, worst ``u_load.taken_data[16]``). Both ``record`` items failed
only on their pending rows, which had no failure under them once the runs
wrote runs/signoff.csv; the rows are gone.

======================== ===================== =====================
Item                     hjp_partition         hjp_top
======================== ===================== =====================
Setup at SS, func, bist  -20.3 ps, 48 ends     -3.0 ps, 70 ends
Hold at FF               met (+1.6 ps)         met (+5.2 ps)
Slew over 320 ps         4 pins, 595 ps        8 pins, 329 ps
Port skew                37.2 ps (35.7)        met
Static IR drop           1.45% (1%)            3.42% (2%), see below
Mutants (all, control)   93.3%, 100%           86.7%, 80%
Coverage (lines, branch) 98.7%, 97.1%          99.3%, 98.3%
======================== ===================== =====================

The top's run found three things that r12 answers:

- ``drc``: 379 markers of M6.W.2 (M6 at most 0.64 um across) on the 838 of
  4,189 windows that the check reads. Each stack of vias from an M5 strap
  of the top's grid to a 1.6 um M8 strap had 14 rows of cuts, so its M6 pad
  was 1.6 um tall, with fill shapes of the same height beside it. The
  partition, whose M5 straps meet M6 straps of 0.288 um, has none.
- ``routing``: its DRC tile 17-3 was killed by the kernel when both runs
  together ran out of the machine's 47 GB; the item has no verdict here.
- ``levels``: it read no run of the partition's own, because the
  partition's run had not yet written its report when the top's item ran.

The top's drop of 3.42% is low for the same reason: its power check noted
that each partition's power was only what Liberty states, since the
partition's report was not there yet. The top's run of r12, made after the
partition's, reads 5.53%, as r09 did.

Flat timing did not run on these layouts; it ran on those of r12.
