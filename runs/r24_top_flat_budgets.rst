r24: the top's input budgets against the flat arrivals
======================================================

Flat timing of r22c and r23b missed hold at FF on the top's own input
paths, ``rin_data`` into the row input register and ``tl_data`` into the
load distributor's port register and frame tracker, which the top met
alone. The top was laid out again on the partition's r22c with its
partitions clocked later against its own registers and its inputs padded
for an earlier reference. The partition is unchanged.

Cause
-----

The port budgets count from the register nearest the mean clock arrival
at the registers. At the top alone that mean takes the top's 15,758
registers, since each partition is a timing view; the flat run takes all
120,986, and 105,228 of them are the partitions'. The run below loaded the
flat design at each corner on sign-off's extraction of r22c and r23b and
took the mean arrival (midway between early and late) of each level's
registers in func:

============= ========= ========= ========= ========= ========= =========
Corner        Top       u_part0   u_part1   u_part2   u_part3   All
============= ========= ========= ========= ========= ========= =========
FF            457.5 ps  452.4 ps  450.9 ps  444.7 ps  445.5 ps  449.6 ps
SS            653.0 ps  646.5 ps  646.2 ps  640.7 ps  642.4 ps  645.1 ps
============= ========= ========= ========= ========= ========= =========

The tree stage had balanced the partitions to the top's registers within
3 ps on the placement's wires (+1.0, +1.0, -2.8 and +0.9 ps at SS), so the
routed tree on sign-off's extraction reads the top's registers 7.5 to 11.5
ps later against the partitions'. The flat reference register (a register
of u_part0) arrived early at 418.7 ps at FF, where the top's
(``u_station_23.down_mask[2]``) arrived early at 430.9 ps: 7.9 ps of the
12.2 ps come from the means and the rest from the partition register's
wider spread between early and late arrival. ``rin_data[804]`` into
``u_rin_port.down_data[804]`` met hold by 2.4 ps alone and missed by 9.8
ps flat.

In shift the flat run read -15.3 ps from a reference 7.9 ps earlier still.
Case analysis holds the clock gates' SE at 1 there, and the kit's condition
on the gates' falling arc let no rising edge through, so the registers
behind every gate were untimed and out of the mean. The flat sessions now
read copies of the sequential views without that condition (commit
cab0d79); on r22c and r23b shift then reads -9.8 ps, the same path and
reference as func.

Layouts
-------

========= ================================================ ====================================
Run       Change                                           Result
========= ================================================ ====================================
r24a      The flow's mode gives the core clock's inputs    Setup -53.4 ps on the global routes
          -20 ps of least delay                            (``tl_data[70]`` into the load
                                                           distributor's skid register), under
                                                           the gate of -45 ps, hold -15.1 ps
                                                           into ``port_words_left[5]``; stopped
r24b      -12 ps of least delay; the tree stage aims the   Routed, no router marker; flow:
          partitions' registers 6 ps after the top's at    setup +11.2 ps at SS, hold +4.5 ps
          SS, within 4 ps, from nine buffer cells          at FF (in the flow's mode)
========= ================================================ ====================================

The table-load inputs pass the port buffer and an AO32 or AO331 before the
register, and their hold padding costs about twice as much at SS as it
gains at FF. In r24a no window was left between hold and setup. In r24b
the routed repair stopped on ``tl_valid`` into ``port_words_left[1]`` at
+4.5 ps of hold in the flow's mode, that is 16.5 ps against sign-off's
reference, short of its aim of 12 ps beyond the padded budget.

The tree stage of r24b (``build/hjp_top/cts/reports/partition_clocks.rpt``):

========= ======== ======== ========================================
Partition Gap, SS  Gap, FF  Buffers at the clock pin
========= ======== ======== ========================================
u_part0   +4.3 ps  +3.3 ps  BUFx2_ASAP7_75t_R
u_part1   +5.9 ps  +6.2 ps  BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_L
u_part2   +4.4 ps  +0.4 ps  BUFx4_ASAP7_75t_R
u_part3   +4.2 ps  -0.8 ps  BUFx2_ASAP7_75t_R
========= ======== ======== ========================================

On sign-off's extraction of r24b the same run read:

============= ========= ========= ========= ========= ========= =========
Corner        Top       u_part0   u_part1   u_part2   u_part3   All
============= ========= ========= ========= ========= ========= =========
FF            460.0 ps  456.8 ps  460.3 ps  453.8 ps  451.2 ps  456.1 ps
SS            655.4 ps  655.4 ps  656.6 ps  653.9 ps  652.7 ps  654.8 ps
============= ========= ========= ========= ========= ========= =========

The flat mean now lies 3.9 ps before the top's at FF and 0.6 ps at SS. The
flat reference came 6.5 ps before the top's at FF (``skid_data[40]`` of
the port: +9.5 ps alone, +3.0 ps flat) and 3.9 ps after it at SS
(``tl_data[103]`` into ``down_data[103]``: setup +11.8 ps alone, +8.0 ps
flat).

Sign-off
--------

The top's whole sign-off ran on r24b with ``--record`` (``signoff run
signoff/hjp_top.toml --record -j 8``, about 90 minutes, beside the flat
sessions), reading the partition's recorded PASS on r22c. Its verdict is
SIGNOFF PASS with 29 checks passed::

    PASS  slack        66 of 66 items passed
          setup/func/SS: 0.011831 ns, tl_data[103] to u_load_dist.u_port.down_data[103]$_DFFE_PP_/D
          hold/func/FF: 0.002719 ns, u_station_12b.down_data[20]$_DFF_P_/QN to u_bist_ctrl.map_q[21]$_DFF_P_/SI
    PASS  ir           drop/VDD 1.7211 % (at most 2), drop/VSS 1.8407 %
    PASS  levels       hjp_partition: build/signoff/hjp_partition/report.json says PASS
    SIGNOFF PASS hjp_top: 29 passed

An earlier start of the same run was killed by the kernel for memory at
the equivalence check, while four flat sessions of about 7.5 GB each ran
beside it; it was started again with one flat session at a time.

=============================== ============ ============
Figure (sign-off)               r23b         r24b
=============================== ============ ============
Setup at SS                     +9.9 ps      +11.8 ps
Hold at FF                      +2.4 ps      +2.7 ps
Static drop, VDD and VSS        1.79, 1.87%  1.72, 1.84%
Both levels, worst rail         2.80%        2.78%
Power, subsystem                850.0 mW     848.9 mW
Cell area                       9,716.9 um2  9,595.3 um2
Mutants (all, control)          27, 18 (1)   28, 19
Coverage (lines, branches)      99.3, 98.4%  99.3, 98.4%
=============================== ============ ============

(1) On the bench of commit 200dd06 (runs/r23).

The own target checks pass but for the M8 grid's lowest strap, as before
(SLVT 2.33% of the cells, channels 9.84 um, both levels' drop 2.775%).

Flat timing
-----------

Both kinds of flat run were made on r22c and r24b. All eighteen sessions
of ``make flat-timing`` read the flow's extraction; the flat sessions of
every mode and corner were run again on sign-off's own SPEF files of both
levels (``FLAT_DIR=build/flat_signoff_rc`` with the four ``FLAT_*_SPEF_*``
variables pointing at the partition's whole run and the top's slack run of
the same layout, whose extraction equals the whole run's). Every session
meets:

============ ====== ============== ============== ==============
Extraction   Check  func           shift          bist
============ ====== ============== ============== ==============
Sign-off's   setup  +8.0 ps        +259.2 ps      +8.0 ps
Sign-off's   hold   +2.7 ps        +2.7 ps        +2.7 ps
Flow's       setup  +6.8 ps        +250.7 ps      +6.8 ps
Flow's       hold   +9.3 ps        +9.3 ps        +9.3 ps
============ ====== ============== ============== ==============

Setup is at SS and hold at FF; shift runs at 10 ns. The worst hold on
sign-off's extraction is a scan path of the top's own
(``u_station_12b.down_data[20]`` into ``u_bist_ctrl.map_q[21]``), which
reads the same at the top alone, and the worst input path is
``tl_data[40]`` into the load distributor's skid register at +3.0 ps. On
the flow's extraction the flat run reads the levels' mean arrivals at SS
as 620.6 ps for the top's registers and 620.9 to 623.1 ps for the
partitions'.

``make handoff`` builds the hand-off package from these layouts (46 files,
its flat netlist proven module by module). Not run: the partition's whole
sign-off, whose layout and inputs are those of r22 (its stages were kept by
content).

Clean checkout
--------------

``make signoff SIGNOFF_FULL_JOBS=6`` ran from a clean clone of commit
ac676b9 (the flow and constraints of r24b). It rebuilt both layouts with
the same final DEF and netlist as above (equal SHA-256), and the whole
sign-off of each level gave SIGNOFF PASS (28 checks for the partition, 29
for the top, ``record`` among them). Of the own checks, the route gates,
the partition's target checks, the scan map, the scan-shift, X-propagation
and BIST netlist runs of both levels passed, and the top's target checks
failed on the M8 grid's lowest strap alone (pending). Its flat timing
had not finished when this record was written and has no verdict; the same
sessions on the same layouts pass above.
