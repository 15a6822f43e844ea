r13: partition budgets from the top, chains by clock leaf, outline at 62%
=========================================================================

The partition of r10 held about 27,000 hold cells (1,809 um2), which put
its utilization at 66.65%, and it had every least port delay at 0. Three
causes were fixed at their source, and the outline was sized to the locked
goal of 77,000 um2.

- Port budgets. ``make port-budgets`` measures every partition pin of the
  routed top (r12) against the instance's mean register arrival, in both
  orientations (runs/r13_port_budgets_r12.rst, the plan's section Port
  budgets). The least input delays are now 10 to 35 ps, and the largest
  input delays of ``core_rst_n``, ``bist_en``, ``tl_valid``, ``rin_valid``
  and ``rout_credit`` drop to what the top takes plus about 10 ps.
- Scan links. After the tree each chain is stitched again so that it takes
  every clock leaf's flip-flops in one run. Links between leaves fell from
  13,836 to 1,948 (r13b), and the hold cells ending on scan inputs from about
  8,700 (r10) to 860 (r13a).
- The flow mode no longer times paths from ``bist_en``, which every sign-off
  mode holds constant: its fan-out into each bank's data select had taken
  the setup repair's buffers, and the tree stage's setup went from -40.5 to
  +25.3 ps on the same floorplan. The top now leaves the paths into the partitions' ``bist_en``
  pins untimed too, backed by a bench check (``hjp_top_bist_static``) that
  each copy changes only while its partition is in reset.

The core is sized for 62% with 13.5% for the tree and repairs (307.75 x
246.24 um, die 76,981 um2). The table-load data registers join the port
strip, and the scan enable's tree is repaired with its constant lifted at
the tree and global-route stages and in the routed repair.

Three layouts were built. r13a had the second hold round on the updated
global routes at the first round's 5 ps margin: it took 2,950 cells for a
worst miss of 2.5 ps, and ``core_rst_n`` into the status and BIST registers
missed by 13 ps against its 250 ps budget. r13b took that round to zero and
the measured largest delays. r13c also moved the table-load ready register
back to the load controller (it missed by 18 ps from the strip) and put the
setup round ahead of the second hold round; its global routes crowded more
(6,415 tracks over 115% against 4,771) and detailed routing still had 13 to
177 markers after 35 minutes, so it was stopped, and the flow keeps r13b's
settings: the committed files give r13b's stage inputs exactly.

===================================== ============= ============= =============
Figure                                r10           r13a          r13b
===================================== ============= ============= =============
Hold cells (area)                     27,250        18,158        17,409
                                      (1,809 um2)   (1,206 um2)   (1,158 um2)
Utilization, target check             66.65%        63.35%        63.13%
Die area                              74,041 um2    76,981 um2    76,981 um2
Setup at SS (flow)                    -11.5 ps      -22.6 ps      -18.3 ps
Hold at FF (flow)                     +3.8 ps       +9.7 ps       +3.6 ps
Crossbar to SRAM (target 30 ps)       +8.8 ps       not run       +79.4 ps
Read to compare (target 30 ps)        +12.0 ps      not run       +30.4 ps
Router markers                        0             0             0
Setup at SS, sign-off (func, bist)    -20.3 ps      not run       -9.1 ps
Slew over 320 ps, sign-off            4 pins        not run       38 pins
===================================== ============= ============= =============

The sign-off figures of r13b come from ``--only slack,electrical,clocks``
(stopped in the clock audit, so ``clocks`` has no verdict there) and from
the whole run with ``--record`` that followed it; see the run table for
that run's result. The remaining setup miss is the hash stage from
``p2_mult`` into ``p3_row``, 4 endpoints.

What is still open and why:

- Slew. The 38 pins are on nets from port-strip registers across the east
  pool column into the pool channel (85 um, no room for a repeater over the
  macros). On r13b the routed repair undid both its rounds, because its own
  reading of setup lost, and left them; on r13a the same repair had kept its
  rounds and left 2.
- Utilization, 0.13 points over. The hold cells left are mostly on the row
  pipeline, whose stages sit on separately gated branches of the tree: the
  register clocks spread over about 30 ps at the tree and 73 to 85 ps on the
  routes, so the global-route hold round pads about 4,000 endpoints. The
  clock structure of the partition (a planned trunk and balanced gated
  branches) is the fix, and was not done here.
- The clock spread itself (84.9 ps at SS on r13b) and the port skew that
  follows from it.

Not run here: flat timing on these layouts, and the top's whole sign-off.
