Lochinver-HJP design review
===========================

This table keeps the faults found in the review of the plan, each with its
failing case, its severity, the fix now in the Lochinver-HJP plan and
interface, and the test or run that covers it. R1 to R9 come from the review
of the architecture, and R10 to R15 are cases that the specification
settles. High severity means lost or wrong rows, a hang, or a wrong register
value, and medium means a missed target or margin. A row stays open until
its test lands and passes. Bench runs are named as ``bench:run`` (partition
bench ``hjp_partition_tb``, top bench ``hjp_top_tb``); every run named here
passes in the sign-off's bench check at both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A stream whose rows all miss in partition 0 sends nothing on, so
       partition 0 runs out of credits after 64 beats and the subsystem hangs.
     - high
     - The credit is a reservation that the compactor settles at P9. It keeps
       exactly one while it holds survivors, a leaving beat spends one, and
       every other returns to the partition's counter.
     - formal/credit_links.m (conservation, no overflow, no deadlock).
       ``hjp_partition_tb:r1_credits`` (1,000 all-miss beats, then matching
       traffic; 50% match rate with credits withheld) and ``hjp_top_tb:r1``.
     - closed
   * - R2
     - With ``rout_credit`` withheld, a write to all partitions waits forever
       for partition 2, whose P1 holds a beat without a credit, and
       ``tl_ready`` stays low.
     - high
     - A load closes only the move from P1 to P2 and waits for P2 to P5 to
       drain, at most 13 cycles. The beat in P1 probes the new table.
     - formal/probe_pipeline.m. ``hjp_partition_tb:loadpark`` and
       ``hjp_partition_tb:backpressure``, ``hjp_top_tb:tableload``
       (``rout_credit`` withheld for 500 cycles with a broadcast write).
     - closed
   * - R3
     - A pool read lands a cycle late, so a beat read in cycle *c* reaches P1
       only after cycle *c* + 1, and a sender that is always ready gets 0.50
       beats per cycle.
     - high
     - A head register holds the oldest parked beat. Its refill is read in
       the cycle in which P1 takes the head, and in any cycle without a write.
     - ``hjp_partition_tb:workload`` and ``hjp_top_tb:workload``, sender always
       ready (FIGURE rows_per_lane_cycle 0.942 and 0.933, at least 0.62).
     - closed
   * - R4
     - After a clear the pool holds 64 beats, and conflict-free traffic then
       bypasses in every cycle, so 57 beats stay parked for as long as it
       lasts.
     - high
     - ``AGE_LIMIT`` (reset value and lower bound 256) gives a parked beat
       priority over arrivals once it has waited that long. A parked beat
       then waits at most ``AGE_LIMIT`` + 448 cycles.
     - ``hjp_partition_tb:r4_age`` (pool filled during a clear, then
       conflict-free traffic, waits against ``AGE_LIMIT`` + 448, and the
       exact priority cycle). ``hjp_top_tb:workload`` (latency bound).
       formal/probe_pipeline.m.
     - closed
   * - R5
     - A core reset just after an APB write has raised its request lets the
       core perform the write after the reset while the host gets
       ``apb_pslverr``, and the row links keep credits from before the reset.
     - high
     - The internal core reset is held until the APB request is seen low, the
       core ignores a request that is high when its reset ends,
       ``core_rst_n`` lasts at least 56 cycles, and the neighbors reset
       their link state with ``core_rst_n``.
     - ``hjp_top_tb:reset_core_apb``, ``hjp_top_tb:reset_apb``,
       ``hjp_top_tb:reset_traffic`` and ``hjp_top_tb:rout_link``;
       ``hjp_partition_tb:reset``.
     - closed
   * - R6
     - With ``LANES`` = 3 a beat issues as groups of three and one, 2.184
       cycles a beat, or 0.611 rows per lane per cycle.
     - medium
     - ``LANES`` is 2 or 4.
     - ``$fatal`` at elaboration in ``hjp_partition``; ``make check-lanes``
       elaborates 2 and 4 and sees 3 refused.
     - closed
   * - R7
     - A lone beat with one survivor waited ``FLUSH_CYCLES`` in the
       compactor, so an idle partition took 11 + ``FLUSH_CYCLES`` cycles.
     - medium
     - The compactor flushes at once when no beat is between P1 and P8.
     - ``hjp_partition_tb:latency`` (12 cycles, every mask) and
       ``hjp_partition_tb:compact``; ``hjp_top_tb:latency`` (56 cycles).
     - closed
   * - R8
     - At FF the load and BIST legs into the banks arrive after about 39 ps
       against 58 ps of SRAM hold and uncertainty, and a hold buffer after
       the select would cost the functional path 42 to 51 ps at SS.
     - medium
     - Hold repair goes on the load and BIST legs ahead of the select, never
       between the select and the SRAM pin.
     - Sign-off timing of the routed partition (runs/r07, r08): hold at FF
       met in every mode with the select nets held. The crossbar-to-SRAM path
       has +5.4 ps against the 30 ps target (own target check).
     - open
   * - R9
     - The registers come to about 21,600 flip-flops per partition, too many
       for 13 chains of 1,600, and scan flip-flops take about 7,900 of the
       11,300 um2 that 62% leaves for cells.
     - medium
     - 14 chains per partition. The outline is recomputed from the first
       synthesis before it is frozen.
     - 18 chains per partition (runs/r01). ``make scan-map`` and the own
       target check: 1,459 at most, balanced within 0.05%.
     - closed
   * - R10
     - Credit pulses that the aggregation unit sends while the top's internal
       reset is still held are lost, and the rows-out link then runs short
       of credits until the next reset.
     - high
     - The aggregation unit starts its pulses after ``rout_link_up`` rises.
       All partitions and stations leave reset from one reset pipeline in the
       same cycle, and receivers announce credits only after their 256-cycle
       clear.
     - ``hjp_top_tb:rout_link`` (pulses before and from the first cycle of
       ``rout_link_up``, then 32 and 64 credits). formal/credit_links.m.
     - closed
   * - R11
     - An asynchronous core reset in the middle of an SRAM access can disturb
       the macro, and probes after the reset would read a damaged table.
     - high
     - A core reset invalidates every table. Each partition clears its tables
       after every reset before it announces credits, and the host reloads
       them.
     - ``hjp_top_tb:reset_traffic`` (tables back to reset, rows dropped until
       reload) and ``hjp_partition_tb:reset`` (tables empty after a reset).
     - closed
   * - R12
     - After a core reset in mid-frame, a load source that carries on sends
       data words that the partition decodes as a header.
     - high
     - The load source resets with ``core_rst_n`` and starts again with a
       header (the Lochinver-HJP integration notes, section Resets).
     - ``hjp_top_tb:reset_traffic`` resets the core with a frame half sent and
       the load model starting again with a header. A reset in each cycle of
       a frame is not run yet.
     - open
   * - R13
     - An APB reset in the middle of a write could let the core take a partly
       updated address or data word and write a wrong value into a live
       register.
     - high
     - Address, data, direction and strobes are held in bridge registers
       without reset, loaded only while no request or acknowledge is active,
       so an interrupted write completes whole or not at all.
     - ``hjp_top_tb:reset_apb`` (an APB reset in each core cycle of a write;
       the write lands whole or not at all).
     - closed
   * - R14
     - The top's IR run could count the partitions without their power and
       pass with too little current in its grid.
     - medium
     - The sign-off takes each hardened partition's power from its own run.
       That power must be the partition's full power, 47 mW of macros
       (16 x 2.0 + 6 x 2.5) plus its cells.
     - The top's IR run with each partition's power. The partition's own run
       reads 1.45% (runs/r08); the top's whole sign-off has not run yet.
     - open
   * - R15
     - Without a stated rows-out credit count, an aggregation unit that
       grants too few credits stalls partition 3 and lowers the throughput.
     - medium
     - The count is 32 to 64. The loop from P1 to P2 of partition 3 to the
       credit's return is 14 cycles plus the aggregation unit's turnaround.
       32 covers a turnaround of up to 14 cycles at one beat a cycle, with
       the held reservation and a replay margin. 64 is the counter's range.
     - ``hjp_top_tb:rout_link`` grants 32 and then 64 credits, and
       ``hjp_top_tb:workload`` runs with 64. formal/credit_links.m.
     - closed
