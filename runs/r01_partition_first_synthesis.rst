r01: first synthesis of the partition and the lane count
=========================================================

The partition was synthesized at full size with the project's synthesis
script at 714 ps (SS Liberty of LVT, RVT and SLVT, registers kept as
written) once for each value of ``LANES``. The counts come from
``make count-lanes``.

======== ======== =========== =========== ==========================
LANES    Cells    Registers   Area (um2)  Against the estimate
======== ======== =========== =========== ==========================
2        72,776   26,243      42,564      +4.0% (70,000 cells)
4        76,549   26,797      43,132      +9.4%
======== ======== =========== =========== ==========================

The plan sets ``LANES`` to the value that comes nearest the estimate, so the
partition is built with two lanes. Two lanes give 0.94 rows per lane per
cycle by the plan's arbitration model, against the 0.62 that the
specification asks for. A beat then issues as two groups, and the latency
through a partition becomes 12 cycles (56 through the top), within the limits
of 14 and 70.

Both counts hold far more registers than the 21,600 of the estimate. The row
path alone takes about 19,600 (ten row registers of 1,540 bits, the head
register and the compactor's three held rows), and the pool's arrival stamps,
the banks' load and BIST registers and the hash stages the rest. Fourteen
chains of at most 1,600 flip-flops hold only 22,400, so each partition has 18
chains and the top's scan ports are 84 bits wide. The area at 62% gives a
core of about 304 x 243 um, a little larger than the 290 x 240 um of the
first floorplan.

The same RTL at an earlier point gave 76,419 cells and 26,805 registers at
four lanes, which was the count that set the chain number.
