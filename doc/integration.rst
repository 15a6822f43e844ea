Lochinver-HJP integration notes
===============================

Lochinver-HJP is the star-join probe subsystem of a query engine, and the
chip holds four of them, one for each engine. Each takes fact rows from the
column-scan unit at its north edge, probes them against four dimension
tables that the host loads over the table-load port, and passes the
surviving rows to the aggregation unit at its south edge. The host reaches
the registers over APB4 on the west edge. Inside, four copies of the
hardened partition ``hjp_partition`` sit around the spine of ``hjp_top``,
and the east pair is mirrored (MY).

You can place the subsystem as a block of its own, from the top's GDS, LEF
and Liberty views, or time it flat from the netlist of both levels. The
ports, registers and their behavior are specified in the Lochinver-HJP
interface, and the structure in the Lochinver-HJP plan. These notes say
what the chip around the subsystem must connect and keep.

================================== ============================================
Ports of ``hjp_top``               Connect to
================================== ============================================
``rin_data``, ``rin_mask``,        The column-scan unit of the engine
``rin_valid``, ``rin_credit``
``tl_data``, ``tl_valid``,         The table-load source
``tl_ready``
``rout_data``, ``rout_mask``,      The aggregation unit of the engine
``rout_valid``, ``rout_credit``,
``rout_link_up``
``apb_*``                          The chip's APB fabric, on ``apb_pclk``
``core_clk``, ``core_rst_n``       The engine's core clock and reset
``apb_pclk``, ``apb_presetn``      The APB clock and reset
``scan_*``, ``test_mode``          The tester, or tied to 0
``bist_en``, ``bist_start``,       The chip's test controller, or ``bist_en``
``bist_done``, ``bist_fail``       and ``bist_start`` tied to 0
``VDD``, ``VSS``                   The chip grid, from M9 up
================================== ============================================

The figures below come from the runs named beside them (recorded in
``runs/``) and from ``runs/signoff.csv``, which holds the last whole
sign-off of each level: run r22 (layout r22c) for ``hjp_partition`` and run
r24 (layout r24b) for ``hjp_top``, both SIGNOFF PASS. Flat timing across
both levels meets on these layouts. The design is not signed off: the
top's own target check of the M8 grid fails (its lowest strap), which
``make signoff`` from a clean checkout also reports. The hand-off
carries these layouts.

Clocks
------

============== ============================== ================================
Clock          Period                         Relation
============== ============================== ================================
``core_clk``   714 ps (1.4 GHz) in ``func``   Clocks every port but APB
               and ``bist``, 10 ns in shift
``apb_pclk``   10 ns                          Asynchronous to ``core_clk``
============== ============================== ================================

The only crossings between the clocks are in the APB bridge, which
synchronizes its request and acknowledge, so you need no phase relation
between them. Deliver ``core_clk`` to the west pin (``core_clk`` on M4 at
y 66.9 um). The subsystem's tree is rooted in the middle of the spine and
balances each partition against the insertion delay in the partition's
timing view.

The port budgets count from the mean arrival of each clock at the
subsystem's registers, not from the clock pin. The hand-off's SDC files
name the register nearest that mean and give its arrival at each corner.
At the slow corner it lies 570 ps (early) to 651 ps (late) after the pin for
``core_clk`` and 119 ps to 136 ps for ``apb_pclk``. Your neighbors must see
their clocks at the same time, or the difference comes out of the budgets.

Resets
------

Both resets are active low. You may assert them asynchronously, and each
is released inside the subsystem by a synchronizer in its own domain, so
you can drive them straight from the chip's reset controller. Either may
be asserted alone, and no order is required between them.

================= ========================================================
Reset             Minimum length
================= ========================================================
``core_rst_n``    70 ``core_clk`` cycles (50 ns), with both clocks running
``apb_presetn``   Two ``apb_pclk`` periods
================= ========================================================

The core reset must be that long because the APB side has to see it and
complete any access that it had under way before the core is released. At power-up,
start both clocks, hold both resets for their lengths and release them in
any order.

After ``core_rst_n`` rises the subsystem runs this sequence:

1. ``rout_link_up`` rises within 16 core cycles, when no APB request is
   pending.
2. Each partition clears its tables (256 cycles).
3. The subsystem returns 64 credits on ``rin_credit``, one a cycle, the
   first within 300 core cycles, and raises ``tl_ready``.
4. ``STATUS.ready`` reads 1, and the host reloads the tables and writes the
   partition registers before it sends rows. A core reset leaves every table
   invalid and every register at its reset value.

An APB access that starts on or before the third ``apb_pclk`` edge after
``core_rst_n`` rises completes with ``apb_pslverr`` set and no effect.

Row links and table load
------------------------

Both row links use credits, one per row-buffer entry, returned as pulses of
one cycle.

- The column-scan unit starts with zero credits after every core reset and
  sends a beat only for a credit that it has counted on ``rin_credit``.
  The subsystem grants 64.
- The aggregation unit grants between 32 and 64 credits on ``rout_credit``
  and returns each within 14 cycles of taking its beat. It starts its
  credit pulses only after it has seen ``rout_link_up`` high, because pulses
  sent while it is low are ignored. More than 64 outstanding credits
  overflow the counter of the last partition.
- The table-load source resets its link state with ``core_rst_n``. It
  abandons a frame that a core reset interrupts and starts again with a
  header, so that no data word is taken for a header.

The column-scan unit and the aggregation unit also reset their link state
with ``core_rst_n``. A beat or credit presented while the logic behind the
port is in reset is ignored.

Port budgets
~~~~~~~~~~~~

======================================== ============= ==============
Ports                                    Input delay   Output delay
======================================== ============= ==============
``rin_``, ``tl_`` (north)                320 ps        285 ps
``rout_``, ``rout_link_up`` (south)      320 ps        285 ps
``bist_start``, ``bist_done``,           320 ps        285 ps
``bist_fail``
``apb_``                                 4 ns          4 ns
Scan and test pins, in shift             2 ns          2 ns
======================================== ============= ==============

The delays are the time that the chip takes outside the subsystem, counted
from the reference register above. The minimum delay outside is taken as
0 on every port. Both reset ports are bounded by 2 ns to their
synchronizers.

Placement
---------

The top's abstract is 700.272 um wide and 582.12 um tall. Coordinates below
are in um from its south-west corner.

=============================== ======= ================= =============
Pins                            Edge    Span              Layers
=============================== ======= ================= =============
``rin_`` (1,542 pins)           North   x 306.1 to 394.1  M5, M7
``tl_`` (130 pins)              North   x 346.6 to 353.4  M5, M7
``rout_``, ``rout_link_up``     South   x 365.2 to 450.1  M5, M7
(1,543 pins)
APB, scan, test, BIST, clocks   West    y 1.0 to 70.0     M4, M6
and resets
``VDD``, ``VSS``                Top     whole height      M9
=============================== ======= ================= =============

Place the column-scan unit and the table-load source north of the
subsystem, the aggregation unit south of it, and the APB fabric and the
tester's pins to the west.

The keep-out at x 315.144 to 360.144 and y 0 to 60, on the south edge across
the end of the spine, is reserved for the chip's thermal and process
monitor at the engine's hot spot. The subsystem puts no cells and no routing
on M1 to M7 there (checked on the final layout of run r24), and its
abstract has no obstruction there on those layers. Reach the monitor from
the south edge. The subsystem's M8 and M9 grid passes over it.

Power
-----

The subsystem routes signals on M1 to M7 and carries its grid on M8 and M9
over the whole outline. Its supply pins ``VDD`` and ``VSS`` are its M9
straps, and the chip grid must join them from above. Give the block owner the positions of the chip's feed points,
because the top's IR check takes them as its sources. Each partition carries
its power pins on M6, joined by the top's M7 straps.

=================================== ============ ==============================
Level                               Power        Source
=================================== ============ ==============================
``hjp_partition``, one copy         200.6 mW     Sign-off power check, run r22
``hjp_top``, four partitions        848.9 mW     Sign-off power check, run r24
included
SRAMs of one partition              47 mW        16 x 2.0 + 6 x 2.5 mW
=================================== ============ ==============================

The static IR drop budget is 3% per rail at the typical corner, 1% inside a
partition and 2% at the top, and the chip's own drop comes on top of it.
The partition reads 0.48% on ``VDD`` and 0.93% on ``VSS`` (run r22), and
the top 1.72% on ``VDD`` and 1.84% on ``VSS`` (run r24), 2.78% in all on
``VSS``.

Scan and BIST
-------------

``scan_en``, ``test_mode`` and ``bist_en`` are static. In functional use
hold all three at 0.

For scan shift, drive ``scan_en`` and ``test_mode`` high and both clocks at
10 ns. ``test_mode`` opens every clock gate and bypasses every reset
synchronizer. The subsystem has 84 chains between ``scan_in`` and
``scan_out``. Chain *i* of partition *p* is chain *18p + i* at the top
(18 chains of 1,460 or 1,461 flip-flops in each partition), chains 72 to 82
belong to the top's core domain (1,432 or 1,433), and chain 83 holds the 90
flip-flops of the APB domain and shifts on ``apb_pclk``. Every stage has
only an inverted output, so a chain of odd length returns the complement of
the bits shifted in. The scan chain map of the hand-off gives the order,
length and inversion of every chain, traced from the final netlists.

For memory BIST, set ``bist_en`` high while ``core_rst_n`` is low, release
the reset, wait for ``STATUS.ready``, and start March C- with a pulse of one
core cycle on ``bist_start`` or a write of ``BIST_CTRL.start``. All 88
macros are tested, the four partitions in parallel. ``bist_done`` rises
within 3,500 core cycles (2,586 in run r04) and ``bist_fail`` rises with it
when a macro failed. ``BIST_STATUS`` gives the first failing macro and
``BIST_MAP0`` to ``BIST_MAP2`` one fail bit per macro, numbered as in the
BIST map of the hand-off. A run overwrites every table, so the host must
clear and reload the tables after a failing run.

Timing
------

================================== ============ ================= ======
Figure                             Limit        Measured          Run
================================== ============ ================= ======
Partition setup at SS              WNS >= 0     +9.0 ps           r22
Partition hold at FF               WNS >= 0     +6.1 ps           r22
Top setup at SS                    WNS >= 0     +11.8 ps          r24
Top hold at FF                     WNS >= 0     +2.7 ps           r24
Flat setup at SS                   WNS >= 0     +8.0 ps (1)       r24
Flat hold at FF                    WNS >= 0     +2.7 ps (1)       r24
================================== ============ ================= ======

(1) On sign-off's extraction of both levels, in func, shift and bist. On
the flow's extraction flat setup reads +6.8 ps and flat hold +9.3 ps. The
subsystem's ports take their budgets from the mean clock arrival at all
its registers, as flat timing counts them; the top's own input paths meet
hold flat by 3.0 ps (``tl_data`` into the load distributor's skid
register).

Estimates
~~~~~~~~~

The kit's SRAM views exist only at the typical corner, and the sign-off
takes them with a derate of 10% either way at every corner. Every figure
that times a path into or out of a macro therefore rests on typical-only
views and is an estimate. This covers the partition's and the flat setup
and hold figures above, the partition's timing views, the stand-alone SDC
slacks, the SRAM power of 47 mW per partition and the IR drop figures that
include it. The BIST cycle count and the top's own slack, whose paths do
not enter a macro, are not estimates.

Hand-off
--------

``make handoff`` builds the package below from the routed layouts, in the
folder that ``HANDOFF`` names. Its ``MANIFEST`` gives the commit that it
was built from, whether the tree was clean, and a SHA-256 checksum of every
file.

==================================== ==========================================
File                                 Contents
==================================== ==========================================
``hjp_partition/``, ``hjp_top/``     GDS, LEF, netlist, Liberty at SS, TT and
                                     FF, and SPEF at each corner of the level
``*/sdc/LEVEL_MODE_CORNER.sdc``      Stand-alone constraints of each level,
                                     mode and corner
``flat/hjp_flat.v``                  Netlist of both levels in one file
``flat/*_proven.txt``                Checksums of the netlists that were
                                     proven equal to the RTL
``budgets/hjp_partition.sdc``        The partition's port budgets, in every
                                     mode
``budgets/top_context.rst``, .csv    The top's registers on each side of each
                                     partition port group, by orientation
``scan/``                            Scan chain map and BIST map
==================================== ==========================================

The top's Liberty views are written from the functional mode, one corner a
session, from constraints without port drivers, because a driver would be
counted into every arc of the model.

Each stand-alone SDC holds every value written out and needs no script of
the sign-off. Its port delays refer to the reference register by name,
because a delay folded into a number would lose the timer's reconvergence
credit between that register and a launching register (56 ps on the top's
outputs at SS). The hand-off checks each file for a ``source`` line, a
helper call and a variable, and times the level with it against its own
constraints: the worst setup and hold slack, overall and on the port paths,
must agree within 0.1 ps.

The flat netlist is the partition's final netlist followed by the top's,
each under a line that gives its checksum. The partition's netlist was
proven equal to the partition RTL, and the top's netlist to the top RTL with
the partition a box at its pins, both with ``scan_en`` and ``test_mode`` at 0
and the scan outputs left out. The hand-off checks that the file holds
exactly those two modules, each identical to the proven netlist, and that
every other master is a kit cell or an SRAM macro.

The partition budgets are those of the partition's constraints, one set
for both orientations. The budget folder also holds the table that the
plan's section Port budgets names, where it names one, and for each
orientation the top's registers on each side of every port group beside
the group's budget.
