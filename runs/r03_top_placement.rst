r03: the top placed on the partition's placed views
===================================================

The top was synthesized with the partitions as boxes (35,803 cells, 15,824
registers) and placed on the placed-stage LEF and Liberty of the partition,
each corner written in its own session. Die 700.3 x 582.1 um, spine 90.1 um,
channels 9.8 um, south strip 75.1 um, keep-out x 317 to 362 um and y 0 to
60 um, corridor 15.1 um, 12 top chains (11 of about 1,430 on core_clk, one of
89 on apb_pclk).

========================================== ============ ===========
Path                                       First        Final
========================================== ============ ===========
Worst setup slack                          -54.0 ps     +85.2 ps
Load distributor, near stages' ready       -54.0 ps     +204.5 ps
Reset leaf to the partitions               -42 ps       met
tl_ready                                   -16.4 ps     +201.5 ps
========================================== ============ ===========

The placer had spread the distributor's four near stages up to 230 um along
the spine, so the broadcast handshake crossed it in one cycle. A 44 x 34 um
fence at the tl_ pins now holds the port stage, the frame logic, the near
stages and the gates that feed only them. The reset synchronizer reached
every partition through one gate in a single cycle, so the RTL now gives
every unit a registered reset leaf, and two further synchronizers next to
the north and south pins hold the port outputs low in reset. The hold miss
of -6.6 ps is on rin_data inputs straight into the port registers and is
left to the clock tree stage.

Not run: clock tree, routing, IR drop. The early sign-off passed every item
it judges, but the partition's final views did not exist yet, so paths into
the partitions were judged only on the placed-stage views.
