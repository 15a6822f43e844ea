r22: the partition with the mended row pool and compactor
=========================================================

Two faults of the partition's RTL were mended: the row pool's parked beats
kept their age modulo 8,192 cycles, and a ``FLUSH_CYCLES`` of 0 held a
partial beat for a cycle. The pool now counts its parked beats by the
2,048-cycle marks that have passed them (four counts of seven bits), and the
compactor's flush is due at once when ``FLUSH_CYCLES`` is 0. Synthesis gives
72,731 cells and 26,285 registers, against 72,947 and 26,256 before. The
partition was laid out again from the new RTL.

Layouts
-------

========= ================================================ ====================================
Run       Change                                           Result
========= ================================================ ====================================
r22a      A two-bit mark count in each of the 64 entries,  Repaired global routes overflowed
          read with the stamp (first mend)                 by 21,476; setup -393.4 ps on the
                                                           global routes, under the route
                                                           gate of -250 ps; stopped
r22b      Four mark counts for the whole pool              First global route failed
                                                           (GRT-0116): 139% of capacity near
                                                           (229.1, 54.7) um, 4,553 nets across
                                                           an edge of the pool channel with
                                                           3,730 tracks; stopped
r22c      As r22b, pool channel 18 um wide (16 um)         Routed, no router marker; flow:
                                                           setup +11.4 ps at SS, hold +10.0 ps
                                                           at FF
========= ================================================ ====================================

The congestion lies at the south end of the pool channel, where both
columns' pins face each other and the row data enters. The layout of the
earlier RTL, rebuilt to the route stage for comparison, read 140% at the
same place (near (208.6, 54.7) um) and passed, so the channel was already
at its limit and the few hundred cells of the mend tipped it. Whether r22a
overflowed because of its larger pool logic was not isolated. Widening the
channel by 2 um takes 0.25 um from each bank channel and 1 um from the
spine strip, since the core's outline is fixed.

The route stage of r22c left one ring of wire on a clock leaf
(``clknet_leaf_0_core_clk``, M1), which the ECO stage routed again. The
route gate (``make check-route-hjp_partition``) now reads the ECO stage's
report, the last that routes the partition.

=============================== ============ ============
Figure (flow)                   r20h         r22c
=============================== ============ ============
Setup at SS                     +11.4 ps     +11.4 ps
Hold at FF                      +10.0 ps     +10.0 ps
Hold cells                      13,867       10,358
Utilization                     63.08%       62.65%
SLVT cells                      9.44%        8.62%
Crossbar to SRAM, worst         +60.2 ps     +98.0 ps
Read to compare, worst          +49.5 ps     +46.4 ps
Router markers                  0            0
=============================== ============ ============

Utilization now meets the target of 62% within 1 point, with 3,509 fewer
hold cells, and leaves the pending list.

Sign-off
--------

The partition's whole sign-off ran on r22c with ``--record`` (``signoff run
signoff/hjp_partition.toml --record -j 8``, 45 minutes, beside the top's
layout and its ``slack`` and ``electrical`` checks and the flat timing). Its
verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record do not apply to the partition::

    PASS  clocks       15 of 15 items passed
          port_skew/func/SS/core_clk: 0.033805 ns (at most 0.0357),
          u_pool.bist_mismatch[3]$_DFF_P_/CLK at 0.3099, mean 0.2761; 0 of 3638 port registers over
    PASS  slack        54 of 54 items passed
    PASS  ir           drop/VDD 0.48214 % (at most 1), drop/VSS 0.93386 %
    PASS  mutants      all 28 of 30 caught, control 20 of 20 caught
    SIGNOFF PASS hjp_partition: 28 passed

=============================== ============ ============
Figure (sign-off)               r20h         r22c
=============================== ============ ============
Setup at SS                     +20.1 ps     +9.0 ps
Hold at FF                      +5.6 ps      +6.1 ps
Port skew at SS                 29.3 ps      33.8 ps
Port skew at TT                 27.9 ps      30.8 ps
Port skew at FF                 27.6 ps      29.5 ps
Clock slew at TT                50.5 ps      55.4 ps
Static drop, VDD and VSS        0.61, 0.58%  0.48, 0.93%
Power                           202.5 mW     200.6 mW
Mutants (all, control)          30, 20       28, 20
Coverage (lines, branches)      98.7, 97.1%  98.8, 97.2%
Verdict                         PASS         PASS
=============================== ============ ============

The worst setup path runs from ``core_rst_n`` into the ``KEY_SEL`` register
of lane 0 and the worst hold from the pool's head register into a row
register's scan input. The port skew and the drop on ``VSS`` lie closer to
their limits than on r20h (1.9 ps and 0.07 points of margin).

Two mutants of the new draw survived: 3, ``u_append.collect`` stuck at 1
in the append stage, and 25, the load controller's buffer push stuck off.
The draw moved with the RTL. Neither can change an output of the
partition (a beat's later write in the append stage always overwrites the
first, and the load controller's buffer is never filled), which formal
proofs on the RTL confirmed; the argument stands in
``tb/partition/README.rst``.
