r04: both benches on the RTL
============================

``signoff run --only lock,design,bench`` at both levels passed every item:
12 runs of the partition bench in 27 s and 10 runs of the top bench in 38 s.

================================== ========= ======
Figure                             Partition Top
================================== ========= ======
bench_rows_per_lane_cycle          0.942     0.940
bench_latency_cycles               12        56
bench_bist_cycles                  n/a       2,586
================================== ========= ======

Before this run the benches found these faults in the RTL, each fixed at its
cause: tl_ready high for one or two edges after core_rst_n fell, a write set
up on the second apb_pclk edge after both resets taking effect, the
partitions' reset unknown for two edges at start-up in four-state
simulation, and the second group of a two-lane beat using a configuration
written between its groups. The specification was settled where the benches
found it silent: the credit return cycle, the APB edge from which an access
after a core reset lands, the load-guard rule at the top, and the bounds on
rout_link_up and the credit announcement.

Not run: coverage, mutants and gate-level simulation of the sign-off.
