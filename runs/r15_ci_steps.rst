r15: CI step times
==================

A fresh clone of commit 41a88fa ran ``.ci/run`` in 44 minutes (18:58 to
19:43), at a lower priority beside the partition's whole sign-off on five
cores. 36 of 38 steps passed. The two that failed were fixed in 20575ee and
run again on the same clone, where both passed: ``early_partition`` (the
port entry for all ports was tighter than the named ones, which the sign-off
refuses) and ``targets_top`` (the top grid's short M8 edge, now in the
pending list). A whole CI run on 20575ee was not made, for lack of time.

The critical path is the chain of layout steps, each waiting for the one
before; everything else runs beside it.

=========================== ========= ========================================
Step                        Time (s)  Runs
=========================== ========= ========================================
layout_partition            1,089     on the critical path
layout_top                  377       on the critical path
place_partition, place_top  159, 159  on the critical path
netsim                      163       on the critical path
targets_partition           160       on the critical path
targets_bad                 120       on the critical path
equiv_partition             87        on the critical path
mutants_top                 1,323     beside the layouts
mutants_partition           614       beside the layouts
early_partition             429       beside the layouts
coverage_top, _partition    253, 141  beside the layouts
bench_top, _partition       217, 123  beside the layouts
equiv_final (four steps)    29 to 149 beside the top's steps
=========================== ========= ========================================

The partition's routing (about 18 minutes at eight threads) sets the floor.
CI reaches 30 minutes only if the top stops waiting for the routed
partition, for example by placing it against the partition's abstract from
the tree stage, which ``signoff help closing`` warns changes its latency by
some 40 ps; that was not tried.

A later fresh clone, of commit 9221012 (the flow of r16f and r17d, with the
partition's longer ECO stage and the top's detour pass), ran all 38 steps
and passed them in 2,385 s (39.8 minutes) with an empty HOME, while the
machine ran nothing else but flat timing sessions of three threads.

A fresh clone of commit 2ed1d60 (the flow of r18g and r19d) ran all 38 steps
and passed them in 4,224 s (70.4 minutes) with an empty HOME, while the
machine also ran the partition's whole sign-off at eight jobs and the top's
slack and electrical checks at four, so its time says little about CI
alone. The run before it had stopped in the top's clock tree stage on a full
disk; CI now checks for 12 GB of free space first.

On a new machine, a fresh clone of commit 84bf6d2 (the flow of r20h and
r21c, with the top's check on sign-off's extraction) ran all 38 steps and
passed them in about 41 minutes with an empty HOME, beside the top's whole
sign-off and flat timing. A fresh clone of commit c85036b, alone on the
machine, passed all 38 in about 36 minutes; its longest steps were the
top's mutants (1,035 s, beside the layouts) and the partition's layout
(842 s).

A fresh clone of commit 7b99570 (the flow of r22c and r23b, with the reset
race bench as a new step) ran all 39 steps and passed them in about 31
minutes with an empty HOME, beside the last hour of the top's whole
sign-off. Its longest steps were the top's mutants (1,018 s, beside the
layouts) and the partition's layout (785 s).

A fresh clone of commit ce66240 (the flow of r22c and r24b) ran all 39
steps and passed them in about 30 minutes with an empty HOME, beside a
``make signoff`` from another clean checkout. Its longest steps were the
top's mutants (955 s) and the partition's layout (656 s).
