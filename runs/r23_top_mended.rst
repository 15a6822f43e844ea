r23: the top with the mended load distributor and APB bridge
============================================================

Two faults of the top's RTL were mended. The load distributor now holds
``tl_ready`` low from the cycle after it takes a clear's header until every
partition that the clear names has finished it, so no clear waits or runs
ahead of a frame whose last word is taken. The APB bridge samples
``core_rst_n`` through a two-stage synchronizer and one more register, and
the register file's read data and error have no reset. Synthesis gives
35,919 cells, against 35,806 before. The top was laid out again on the
partition's r22c.

Layouts
-------

========= ================================================ ====================================
Run       Change                                           Result
========= ================================================ ====================================
r23a      The new RTL on r22c                              Flow: setup +9.9 ps, hold +12.7 ps;
                                                           sign-off slack missed setup in
                                                           shift by 2.29 ns at SS on
                                                           ``core_rst_n`` into the bridge's
                                                           new synchronizer
r23b      The handshake synchronizers' one-period bound    Flow: setup +9.9 ps, hold +12.7 ps;
          names them alone, so the core reset's            sign-off slack and electrical pass
          synchronizer keeps the reset section's bound     (setup +9.9 ps, hold +2.4 ps)
========= ================================================ ====================================

In r23a the constraints' bound of one core period on the first stage of
the handshake synchronizers matched the new synchronizer too, by its name
pattern. In func and bist the reset section's 2 ns bound from the port took
precedence, but in shift, where ``core_rst_n`` is timed as a tester input
with 2 ns of input delay, the path took the 714 ps bound::

    fail setup/shift/SS: -2.2898 ns (at least 0), core_rst_n to
         u_apb_bridge.u_core_sync.meta$_DFF_P_/D; 1 of 38675 endpoints miss

The flow's figures of r23b equal those of r23a, since the flow's own mode
had the reset section's bound on that path in both.

Sign-off
--------

The top's whole sign-off ran on r23b with ``--record`` (``signoff run
signoff/hjp_top.toml --record -j 8``, 94 minutes, beside the flat timing, a
separate mutant run and a CI clone), reading the partition's recorded PASS
on r22c. Its verdict is SIGNOFF PASS: 29 checks passed, levels among them::

    PASS  slack        66 of 66 items passed
          setup/func/SS: 0.009892 ns, u_load_dist.g_part[2].u_far.down_valid to u_part2/tl_valid
          hold/func/FF: 0.002438 ns, rin_data[804] to u_rin_port.down_data[804]
    PASS  ir           drop/VDD 1.7887 % (at most 2), drop/VSS 1.8689 %
    PASS  levels       hjp_partition build/signoff/hjp_partition/report.json says PASS
    SIGNOFF PASS hjp_top: 29 passed

=============================== ============ ============
Figure (sign-off)               r21c         r23b
=============================== ============ ============
Setup at SS                     +3.6 ps      +9.9 ps
Hold at FF                      +13.4 ps     +2.4 ps
Port skew at SS, core_clk       n/a          8.6 ps
Static drop, VDD and VSS        1.33, 1.31%  1.79, 1.87%
Both levels, worst rail         1.93%        2.80%
Power, subsystem                857.6 mW     850.0 mW
Mutants (all, control)          28, 19       27, 18 (1)
Coverage (lines, branches)      99.3, 98.3%  99.3, 98.4%
Verdict                         PASS         PASS
=============================== ============ ============

(1) The whole run used the bench of commit 200dd06. Its new survivors, 2 (a
bit of partition 1's head age) and 96 (a row-buffer entry of partition 2
that takes every written mask), were then caught by two new cases in the
``workload`` and ``tableload`` runs, and the sign-off's lock, design,
bench, coverage and mutant checks passed again on that bench alone (28 of
30 and 19 of 20, survivors 8, 20 and 110 as the bench notes explain).

Hold at FF is thin on the row inputs: the top alone meets ``rin_data[804]``
by 2.4 ps at sign-off, against 12.7 ps in the flow, whose extraction reads
these nets lighter. The worst drop lies at the east row ends of the spine
strip (u_station_out.down_data[248] at (399.3, 102.3) um, 12.5 mV). Its
cause was not examined, and the sum of both levels, 2.80% on VSS against
3%, has less margin than on r21c.

Flat timing
-----------

All eighteen flat sessions ran on the flow's extraction of r22c and r23b
(``make flat-timing``, 43 minutes beside the whole runs). Setup meets (+11.9
ps at SS), and hold meets in func and bist (+0.4 ps at FF), but hold at FF
in shift misses by 8.7 ps (-159.3 ps in all)::

    fast   shift  hold   whole design                     -8.7        6.8      -15.5
    fast   shift  hold   top endpoints                    -8.7        9.1      -17.8

Every miss lies on ``tl_data`` into the load distributor's port register or
its new frame tracker (``u_load_dist.u_port.down_data[67]`` at -8.7 ps,
``u_load_dist.port_in_frame`` at -6.9 ps), the top's own input paths, which
the top meets alone (+9.1 ps in shift). The flat run counts the least input
delay from the register nearest the flat design's mean arrival, and these
registers sit early on the tree. On r21c the same class of path read +1.5
ps on the flow's extraction.

The flat func and shift sessions at FF and the func session at SS ran again
on sign-off's own SPEF files of both levels (``FLAT_DIR=build/flat_signoff_rc``
with ``FLAT_PART_SPEF_fast``, ``FLAT_TOP_SPEF_fast`` and their slow
counterparts pointing at the whole runs' ``parasitics`` folders):

========================= ============= ============= ==============
Flat, sign-off's wires    Worst         In all        Top alone
========================= ============= ============= ==============
Hold at FF, shift         -15.3 ps      -1,139.3 ps   +4.9 ps
Hold at FF, func          -9.8 ps       -1,114.0 ps   +2.4 ps
Setup at SS, func         +9.5 ps       0             +9.9 ps
========================= ============= ============= ==============

In func the listed misses are ``rin_data`` into the row input register
(``u_rin_port.down_data[804]`` at -9.8 ps, 26 of the 30 listed) and
``tl_data`` into the load distributor. The misses stay pending. They are
input paths whose least delay the flat run counts from another clock
arrival than the top's budgets do, so the top's routing stage, which holds
these inputs between a setup margin and a hold aim, cannot see them; a fix
needs the input budgets of the plan's Port budgets section set against the
flat arrivals.
