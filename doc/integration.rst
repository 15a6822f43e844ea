Lochinver-HJP integration notes
===============================

Lochinver-HJP is the star-join probe subsystem of a query engine, and the
chip holds four of them. Each takes fact rows from the column-scan unit at
its north edge, probes them against four dimension tables that the host
loads over the table-load port, and passes the surviving rows to the
aggregation unit at its south edge. The host reaches its registers over
APB4 on the west edge. These notes say what the chip around the subsystem
must do. The ports, registers and their behavior are specified in the
Lochinver-HJP interface, and the structure in the Lochinver-HJP plan.

Clocks
------

============== =========================================== ===============
Clock          Frequency                                   Relation
============== =========================================== ===============
``core_clk``   1.4 GHz in functional use and BIST,         Clocks every
               100 MHz in scan shift                       port but APB
``apb_pclk``   100 MHz                                     Asynchronous to
                                                           ``core_clk``
============== =========================================== ===============

The port budgets below count from the mean arrival of ``core_clk`` at the
subsystem's port registers, which the top's timing views give as the clock
latency. The chip's clock tree must deliver the neighbors' clocks with the
same latency, or the difference comes out of the budgets.

Resets
------

Both resets are active low. You may assert them asynchronously, and the
subsystem releases them in its own domains, so the chip can drive them
straight from its reset controller. Each may be asserted alone.

================= =========================================================
Reset             Minimum length
================= =========================================================
``core_rst_n``    56 ``core_clk`` cycles (40 ns), with both clocks running
``apb_presetn``   2 ``apb_pclk`` periods
================= =========================================================

The column-scan unit, the aggregation unit and the table-load source must
reset their link state with ``core_rst_n``.

- The column-scan unit starts with zero credits and sends a beat only for a
  credit that it has counted on ``rin_credit``.
- The aggregation unit starts its credit pulses on ``rout_credit`` only after
  it has seen ``rout_link_up`` high. Pulses sent while it is low are
  ignored.
- The table-load source abandons a frame that a core reset interrupts and
  starts again with a header.

A beat or credit presented while the logic behind the port is in reset is
ignored, and ``tl_ready`` stays low until the clear below has ended.

After ``core_rst_n`` rises, the subsystem clears all its tables, which takes
256 cycles. It then returns 64 credits on ``rin_credit``, one a cycle, and
raises ``tl_ready``. The host waits for ``STATUS.ready``, reloads the tables
and writes the partition registers before it sends rows, because a core
reset leaves every table invalid and every register at its reset value.

Row links
---------

The aggregation unit must grant between 32 and 64 credits on the rows-out
link. More than 64 outstanding credits overflow the counter in the last
partition. The minimum of 32 assumes that the aggregation unit returns each
credit within 14 cycles of taking the beat at its input while it is not
itself back-pressured. A slower turnaround needs more credits, within the
limit of 64, to keep the throughput target.

Test pins
---------

``scan_en``, ``test_mode`` and ``bist_en`` are static. In functional use all
three are held at 0. Change ``bist_en`` only while ``core_rst_n`` is low.
The tester drives ``scan_en`` and ``test_mode`` high for scan shift and the
84 chains through ``scan_in`` and ``scan_out``. The chains, their lengths and
their inversion are in the scan chain map of the hand-off.

Port budgets
------------

================================ ================== ===================
Ports                            Input delay        Output delay
================================ ================== ===================
``rin_``, ``tl_``, ``rout_``     320 ps             285 ps
``apb_``                         4 ns               4 ns
================================ ================== ===================

The delays are the time that the chip takes outside the subsystem in
``func`` and ``bist``. The minimum delay outside is taken as 0 on every
port. The credit and ready outputs and ``rout_link_up`` take the budget of
their interface.

Placement
---------

The outline is about 670 um wide and 575 um tall, and it is recomputed from
the first synthesis before the floorplan is frozen. The pins are on these
edges.

============================================= ==================================
Pins                                          Edge
============================================= ==================================
``rin_``, ``tl_``                             North, centered on the spine
                                              (x about 290 to 380)
``rout_``, ``rout_link_up``                   South, x about 350 to 435, east
                                              of the keep-out
APB, scan, test, BIST, clocks and resets      West, at the south-west corner
============================================= ==================================

Coordinates are in um from the subsystem's south-west corner. Place the
column-scan unit and the table-load source north of the subsystem, the
aggregation unit south of it, and the APB fabric and the tester's pins to
the west.

A keep-out of 45 x 60 um sits on the south edge at x 300 to 345 and y 0 to
60, across the end of the central spine. It is reserved for the chip's
thermal and process monitor at the engine's hot spot. The subsystem puts no
cells and no routing on M1 to M7 there, and its abstract leaves that area
free of obstructions on those layers. Reach the monitor from the south edge.
The subsystem's power mesh on M8 and M9 passes over it.

Power
-----

The subsystem carries its power mesh on M8 and M9 over the whole outline,
and its supply pins are on M9. The chip grid joins them from above. Give
the block owner the positions of the chip's feed points, because the top's
IR check uses them as its sources. The static IR drop within the subsystem
is held to 3% per rail at the typical corner (1% inside each partition and
2% at the top), and the chip's own drop comes on top of it.

=================================== =========================================
Load                                Power at the typical corner
=================================== =========================================
SRAM macros, 64 of 256 x 128        128 mW (2.0 mW each)
SRAM macros, 24 of 64 x 256         60 mW (2.5 mW each)
Standard cells                      from the workload run, recorded in runs/
=================================== =========================================

Hand-off
--------

================================ ==============================================
View                             Contents
================================ ==============================================
GDS of ``hjp_partition``         The hardened partition
GDS of ``hjp_top``               The subsystem with its four partitions merged
Flat netlist                     Both levels after scan insertion, one file
Partition budgets                The partition's port budgets in each mode
Scan chain map                   Chain order, length and inversion of all 84
                                 chains
BIST map                         Macro numbers 0 to 87 against their
                                 instances
LEF                              Abstract of ``hjp_top`` with pins, supply
                                 pins and the keep-out
Liberty                          Timing views of ``hjp_top`` at SS, TT and FF
SPEF                             Extracted parasitics of both levels at each
                                 corner
SDC                              Constraints of ``hjp_top`` for ``func``,
                                 ``shift`` and ``bist``
================================ ==============================================

The Makefile builds every view from the routed databases. The subsystem is
handed off when both levels sign off in every mode and BIST and scan shift
pass on the netlist.
