r10: timing repair on the extracted routes
==========================================

The routed layouts of r09 missed setup on paths that the repairs before
detailed routing judged on estimated wires. At the partition the worst ones
ran from ``tl_data`` into the load register through a weak input buffer
driving a long wire, and through two hold cells that hold no longer needed
(134 ps of hold slack at FF on that path, against 135 ps of delay in the
cells). The router's routed repair, off since r06, was tried again on the
clean routes of r09, and is now on at both levels: three rounds of
extraction, repair, routing and extraction, each undone if it loses.

Before that, a repair of the project's own was tried on the extracted
routes: remove the spare hold cells, repair slew and setup, and route the
changed nets again. It took the partition's total negative slack from
-4,031 to -657 ps, but the worst path fell to -130 ps, because the repair
judges new and changed nets on estimated wires and shrank a driver whose new
wire went round the pool macros. It was not kept.

================================ ============= ============= ===============
Figure                           r09           r10           Source
================================ ============= ============= ===============
Partition setup at SS (flow)     -59.0 ps      -11.5 ps      final stage
Partition TNS at SS (flow)       -4,031 ps     -1,606 ps     final stage
Partition hold at FF (flow)      +3.7 ps       +3.8 ps       final stage
Partition setup at SS            -68.2 ps      -20.3 ps      sign-off slack
Partition slew over 320 ps       22 pins       4 pins        sign-off
Top setup at SS (flow)           -19.3 ps      +7.5 ps       final stage
Top hold at FF (flow)            +0.7 ps       +7.9 ps       final stage
Top setup at SS                  -23.9 ps      -3.0 ps       sign-off slack
Top min period at partition pin  -13.7 ps      -4.8 ps       sign-off slack
Crossbar to SRAM                 +5.4 ps       +8.8 ps       target check
Read to compare                  +11.5 ps      +12.0 ps      target check
================================ ============= ============= ===============

Neither level routed with a router marker, an antenna fault or an unrouted
net. On the partition the rounds aim 10 ps beyond zero, because sign-off
reads setup about 9 ps worse than the flow. A trial of the same repair with
a 5 ps aim, on the same routes but six threads, reached -2.6 ps in the flow;
the figures above are those of the flow as committed, on eight threads.

Of sign-off, only ``slack`` and ``electrical`` (``--only``) ran on these
layouts; the whole run and its record are those of r09. The four slew misses
left at the partition are on two scan-enable branches into the row input
registers, which the routed repair does not touch while scan_en is held by
case analysis. The partition's worst paths are now ``tl_valid`` and
``tl_data`` into the load register, the top's ``rin_data`` into its row
input registers. Flat timing was not run on these layouts.

The placement stage's repair also takes the router's option for ports under
case analysis from a hook now (``tools/hooks``) instead of naming it in the
stage; the placement came out the same (setup -47.3 ps with ideal clocks).
