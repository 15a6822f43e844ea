r21: the top on r20h, checked on sign-off's extraction
=====================================================

The partition's layout r20h changes its views, so the top was laid out again
on it (r21a), and sign-off's ``slack`` and ``electrical`` checks ran on it
(``signoff run signoff/hjp_top.toml --only slack,electrical -j 4``). Both
levels were built on a new machine from the committed flow (``make
layout-hjp_partition``, ``make layout-hjp_top``), and r20h and r21a came out
with the figures of their first builds.

Miss and cause
--------------

r21a missed setup at sign-off on one endpoint, which the flow read at
+13.7 ps::

    fail setup/func/SS: -0.00871 ns (at least 0), bist_start to u_bist_ctrl.start_q$_DFF_P_/D;
         1 of 38630 endpoints miss, by 0.00871 ns in all

The path runs from ``bist_start`` through three buffers and an AND gate, and
takes 269 ps at sign-off against 244 ps in the flow. Sign-off's reference
register came 31 ps later and its capture clock 32 ps later than the flow's,
so those cancel. The difference is in the wires: sign-off extracts with
OpenROAD, and the flow with the router's own extraction. The two SPEF files
of the final top were compared net by net:

=============================== ============ ============
Net                             Flow (fF)    OpenROAD (fF)
=============================== ============ ============
``bist_start``                  9.15         11.37
``net755`` (second buffer out)  8.74         10.44
``clknet_1_0_0_core_clk``       17.28        18.34
=============================== ============ ============

Summed over all nets above 2 fF, the flow's extraction reads 5.1% more than
OpenROAD's, so the difference lies net by net and is no scale factor.

OpenROAD's SPEF, written by ``flow/extract_rc.tcl`` from the top's DEF with
the kit's via resistances, is the same file as sign-off's, byte for byte but
for the header. The router's timer read the path on that SPEF at -8.0 ps,
within 0.8 ps of sign-off. On all endpoints under 30 ps, the two
extractions agree within 0.5 ps in the median and 2.0 ps for nine in ten;
this path is the outlier at 21.6 ps. Hold differs by at most 5.0 ps.

At the point where the routing stage picks its input margins, the path had
+51 ps on OpenROAD's wires, with its second buffer a BUFx6f. The routed
repair, on the router's extraction, sized that buffer down to a BUFx2 (458
cells were sized down in its first round), which left the path at +13.7 ps
in the flow and -8.7 ps at sign-off.

Runs
----

========= ================================================ ====================================
Run       Change                                           Result
========= ================================================ ====================================
r21a      The top on r20h, flow of r19d                    Flow setup +8.7 ps, hold +12.0 ps;
                                                           sign-off setup -8.7 ps on
                                                           ``bist_start``, hold +13.4 ps
r21b      Input margins chosen on OpenROAD's extraction,   Flow setup +9.3 ps, hold +10.2 ps;
          each with the gap between the extractions        the path still read -8.1 ps on
          added, before the routed repair                  OpenROAD's wires, since the repair
                                                           sized it down afterwards; dropped
r21c      As r21a, then a check on OpenROAD's extraction   1 endpoint under 5 ps (-4.6 ps in
          after the routed repair, sizing up the cells of  the flow's mode), ``rebuffer755``
          paths under 5 ps with every other cell locked    BUFx2 to BUFx3 in place; sign-off
                                                           setup +3.6 ps, hold +13.4 ps
========= ================================================ ====================================

Fix
---

The top's routing stage (``flow/hjp_top/route.tcl``) writes a DEF after the
routed repair and has OpenROAD extract it (``flow/extract_rc.tcl``). On
those wires, endpoints with under 5 ps of setup slack
(``route(signoff_setup_margin)``) are repaired by sizing alone, never down,
with every unchanged cell locked; the sized cells are legalized, the rows
filled again, and their nets routed again. The stage then reads the result
once more on OpenROAD's extraction (``signoff_rc_setup_mended.rpt``: no
endpoint under 5 ps on r21c).

Figures
-------

=============================== ========= =========
Figure                          r21a      r21c
=============================== ========= =========
Partition layout                r20h      r20h
Setup at SS, flow               +8.7 ps   +8.7 ps
Hold at FF, flow                +12.0 ps  +12.0 ps
Setup at SS, sign-off           -8.7 ps   +3.6 ps
Hold at FF, sign-off            +13.4 ps  +13.4 ps
Electrical, sign-off            pass      pass
Router markers                  0         0
SLVT share of cells             3.39%     3.39%
=============================== ========= =========

r21c's top holds 64,406 cells, 184 hold cells and 739 clock tree cells.
Its setup margin at sign-off is 3.6 ps, on the same path.

The partition was not checked this way: its routed repair and ECO stage
still read the router's extraction alone, and its sign-off met setup by
20.1 ps and hold by 5.6 ps on r20h (runs/r20).

Flat timing on r20h and r21c
----------------------------

All eighteen sessions of ``make flat-timing`` ran on r20h and r21c, on the
flow's extraction of both levels (57 minutes, beside the top's whole run).
Three flat sessions ran again on sign-off's own SPEF files of both levels
(``make flat-flat-fast-shift flat-flat-fast-func flat-flat-slow-func
FLAT_DIR=build/flat_signoff_rc`` with ``FLAT_TOP_SPEF_*`` and
``FLAT_PART_SPEF_*`` set to ``build/signoff/LEVEL/parasitics/*.spef``):

======= ======= ======= =================== ============== ==============
Corner  Mode    Check   Flow's extraction   Sign-off's     Top alone,
                        (flat)              (flat)         partition alone
======= ======= ======= =================== ============== ==============
SS      func    setup   +5.2 ps             +8.4 ps        +6.4, +11.6
SS      bist    setup   +5.2 ps             not run        +6.4, +11.6
SS      func    hold    +25.4 ps            +25.3 ps       +32.7, +25.4
FF      func    hold    +10.0 ps            +5.6 ps        +14.2, +10.0
FF      shift   hold    +1.5 ps             -1.8 ps        +14.2, +1.4
FF      bist    hold    +10.0 ps            not run        +14.2, +10.0
======= ======= ======= =================== ============== ==============

The miss is ``tl_data[40]`` into ``u_load_dist.u_port.skid_data[40]``, one
of the top's own input paths, at FF in shift, where the flat run counts the
least input delay from the register nearest the flat design's mean clock
arrival, which the partitions' registers pull about 77 ps earlier than the
top's own (runs/r19). The top meets the path alone, and the partitions'
copies meet every path flat. It stays in the pending list; the flow's own
flat check, which reads the flow's extraction, passes.

Whole sign-off of the top
-------------------------

The top's whole sign-off ran on r21c with ``--record`` (``signoff run
signoff/hjp_top.toml --record -j 8``, 1 h 53 min, beside flat timing and
CI), after the partition's recorded PASS on r20h, at commit 84bf6d2. Its
verdict is SIGNOFF PASS: 29 checks passed, levels among them, and frozen,
antenna, rebuilt, faults and record do not apply::

    PASS  levels       build/signoff/hjp_partition/report.json says PASS
    PASS  slack        66 of 66 items passed (setup +3.563 ps, hold +13.432 ps)
    PASS  ir           drop/VDD 1.3267 % (at most 2), drop/VSS 1.3113 %
    PASS  drc          ran 258 rules
    PASS  mutants      28 of 30 caught (93.3%), 19 of 20 control (95%)
    SIGNOFF PASS hjp_top: 29 passed

The subsystem draws 857.6 mW at TT in the workload, with each partition
copy at its recorded 202.5 mW. The own target checks of the top pass but for
the M8 grid's lowest strap (pending, runs/r14); the drop of both levels adds
up to 1.934% against 3%.
