Runs
====

==== ============== ============ ========== ========= ======= ========= ===== ===============
Run  Level          Stage        WNS (ps)   TNS (ps)  Hold    Overflow  DRC   Area (um2)
==== ============== ============ ========== ========= ======= ========= ===== ===============
r01  hjp_partition  synthesis    estimate   n/a       n/a     n/a       n/a   42,564 (LANES 2)
r02  hjp_partition  placement    +21.5      0         +24.3   not run   n/a   14,616 cells
r03  hjp_top        placement    +85.2      0         -6.6    not run   n/a   8,592 cells
r04  both           RTL benches  n/a        n/a       n/a     n/a       n/a   n/a
r05  hjp_partition  global route +24.9      0         +9.6    16,472    n/a   110,572 cells
==== ============== ============ ========== ========= ======= ========= ===== ===============

Timing is at SS with ideal clocks and placement wire estimates, 21 ps of
setup uncertainty and 5% derates (10% on the SRAMs).
Run r05 gives setup and hold after the clock tree (hold at FF) and the
global routing overflow; it did not route.
