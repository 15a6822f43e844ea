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
       ``core_rst_n`` lasts at least 70 cycles, and the neighbors reset
       their link state with ``core_rst_n``.
     - ``hjp_top_tb:reset_core_apb``, ``hjp_top_tb:reset_apb``,
       ``hjp_top_tb:reset_traffic``, ``hjp_top_tb:rout_link`` and
       ``hjp_top_tb:reset_min`` (each reset alone and both together at
       their minimum length, in mid-traffic, with an access on the first
       edge after); ``hjp_partition_tb:reset``; ``make sim-random-top`` and
       ``make sim-random-partition`` (reset runs from random start states,
       seeds 1 to 6). The scan-shift netlist test drives the resets through
       the synchronizers' bypass with ``test_mode`` high (``make netsim``).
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
       the load model starting again with a header. ``hjp_top_tb:reset_min``
       resets the core in each of 22 cycles of a frame, and
       ``hjp_partition_tb:reset`` in each of 14, with the source starting
       again with a header and the rows keyed by the cut frame dropped.
     - closed
   * - R13
     - An APB reset in the middle of a write could let the core take a partly
       updated address or data word and write a wrong value into a live
       register.
     - high
     - Address, data, direction and strobes are held in bridge registers
       without reset, loaded only while no request or acknowledge is active,
       so an interrupted write completes whole or not at all.
     - ``hjp_top_tb:reset_apb`` (an APB reset in each core cycle of a write;
       the write lands whole or not at all) and the APB reset sweep of
       ``hjp_top_tb:reset_min`` with a 5 ns core clock.
     - closed
   * - R14
     - The top's IR run could count the partitions without their power and
       pass with too little current in its grid.
     - medium
     - The sign-off takes each hardened partition's power from its own run.
       That power must be the partition's full power, 47 mW of macros
       (16 x 2.0 + 6 x 2.5) plus its cells.
     - The top's IR run with each partition's power: 1.85% and 1.96% on the
       grid of runs/r14 with the r10 partition's 202 mW each; runs/r21:
       1.33% on VDD and 1.31% on VSS on r21c, with the recorded 202.5 mW of
       the r20h partition in each copy (857.6 mW for the subsystem);
       runs/r23: 1.79% and 1.87% on r23b with the r22c partition's 200.6 mW
       (850.0 mW).
     - closed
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
   * - R16
     - At a core clock of 6.3 ns or slower, an APB reset early in a write
       leaves the bridge one response behind, so the next request completes
       with the old response.
     - medium
     - The interface bounds the core clock at a period of 5 ns in ``func``
       and ``bist``, half the APB period. With the bridge that samples the
       core reset through a synchronizer, ``reset_min`` (seed 1) passes
       with ``+slow_core_ns=6.3`` and fails at 10 ns.
     - ``hjp_top_tb:reset_min`` runs its slow-core cases at 5 ns, and the
       reset, register and link runs pass with the whole bench at core
       periods of 1, 2, 4 and 5 ns.
     - closed
   * - C1
     - Hold repair filled the partition: 27,250 hold cells, 66.65%.
     - medium
     - Port budgets from the top's routed arrivals in both orientations,
       chains ordered by clock leaf, hold cells reported at every stage,
       utilization held within 1 point; the second hold round on the
       global routes pads only the ends that miss.
     - runs/r13: 17,409 hold cells, 63.13%; runs/r16 (r16f): 13,571 hold
       cells (944 um2), 62.91%; runs/r18 (r18g): 11,003 hold cells
       (725 um2), 62.87%, the target check passes.
     - closed
   * - C2
     - The partition's clock tree spreads from about 30 ps at the tree to
       85 ps routed, which drives hold padding and port skew.
     - medium
     - The port registers balanced among themselves: the drivers of nets
       that take a macro clock buffer sized at the tree stage, and early
       port registers given a leaf buffer of their own in the ECO stage on
       the extracted routes. The clock structure by region (trunk to the
       port strip, the pool and the bank rows) is not built.
     - runs/r13 (spread measured); runs/r18: port skew at SS 53.3 ps on
       r18g; runs/r20: 29.3 ps at SS against 35.7 at sign-off on r20h
       (PASS), with the register spread at 71.6 ps routed and 12,684 hold
       cells in the route stage, which put utilization at 63.08%; runs/r22:
       33.8 ps at SS on r22c (PASS) with 10,358 hold cells, and
       utilization at 62.65%, within its target.
     - open
   * - C3
     - Port paths: the partition's budgets disagreed with the top's
       arrivals, and the top's slew and minimum period followed from them.
     - medium
     - Least and some largest delays taken from the top (the plan, section
       Port budgets); table-load data registers in the port strip; the top
       buffers far-reaching partition outputs at their pins. Detoured port
       nets routed again within a length bound at both levels, and input
       paths held 15 ps (partition) and 12 ps (top) beyond the flow's hold
       and 20 ps (top) beyond its setup, since sign-off picks the budgets'
       reference register on its own extraction. The top's routing stage
       checks the routed repair on OpenROAD's extraction, as sign-off
       extracts, and sizes up paths under 5 ps there. The top's own inputs
       are padded for the flat design's reference register (the plan,
       section Port budgets).
     - runs/r18: partition sign-off setup +45.8 ps, hold +3.5 ps (r18g);
       runs/r19: the top's slack and slew met on r19d (setup +0.7 ps, hold
       +10.2 ps); runs/r20 and r21: partition sign-off setup +20.1 ps, hold
       +5.6 ps (r20h), top +3.6 ps and +13.4 ps (r21c); flat timing on
       r20h and r21c meets setup (+5.2 ps) and hold (+1.5 ps in shift) on
       the flow's extraction, but misses hold in shift by 1.8 ps on
       sign-off's (``tl_data[40]`` into the load distributor's skid
       register), which the top meets alone; runs/r22 and r23: partition
       +9.0 ps and +6.1 ps (r22c), top +9.9 ps and +2.4 ps (r23b), where
       flat timing missed hold by 9.8 ps on the top's ``rin_data`` and
       ``tl_data`` input paths; runs/r24: the top's tree clocks the
       partitions 6 ps after its registers and its inputs are padded for
       12 ps less of least delay in the flow, top +11.8 ps and +2.7 ps
       (r24b), and flat timing meets setup (+8.0 ps) and hold (+2.7 ps)
       on sign-off's extraction and +6.8 ps and +9.3 ps on the flow's.
     - open
   * - C4
     - Scan enable slew, 595 ps on four pins, unrepaired under case
       analysis.
     - medium
     - The scan enable's tree is repaired with its constant lifted at the
       tree, global-route and routed stages.
     - runs/r13: no scan flip-flop's SE pin among the 38 slew misses;
       runs/r16: six clock gates' test enables (398 ps) behind a detoured
       net of ``test_mode``'s tree, mended in r16f by routing both test
       controls' trees again and repairing ``test_mode``'s with its constant
       lifted; no slew miss at sign-off.
     - closed
   * - C5
     - Bank paths under their 30 ps targets.
     - medium
     - Placement and repair of r13; from r16c the ECO stage holds the bank
       paths to 30 ps by a flow-only setup uncertainty on their capture
       pins.
     - runs/r13: crossbar to SRAM +79.4 ps, read to compare +30.4 ps;
       runs/r16 (r16f): +72.6 ps and +43.3 ps (r16b without the margin:
       +21.7 ps); runs/r18 (r18g): +90.1 ps and +46.7 ps.
     - closed
   * - C6
     - Static IR drop over the shares.
     - medium
     - Grids derived from the current (the plan, section Power grid).
     - runs/r14: top 1.85% and 1.96%; runs/r17: top 1.54% and 1.35%;
       partition 1.05% and 1.00% with M5 at 5.4 um; M5 at 2.7 um (derived
       for 0.67%) built in r16a crowded the port strip past what the router
       clears and was stopped; runs/r18: strap pairs at the row ends beside
       macros, partition 0.61% and 0.63% at sign-off (r18g); runs/r20 and
       r21: partition 0.61% and 0.58% (r20h), top 1.33% and 1.31% (r21c),
       1.93% in all against 3%; runs/r22 and r23: partition 0.48% and 0.93%
       (r22c), top 1.79% and 1.87% (r23b), 2.80% in all.
     - closed
   * - C7
     - The top read a stale partition record.
     - medium
     - The partition's whole run with ``--record``, alone, before the
       top's.
     - runs/r16 (the partition's whole run on r16f), runs/r18 (on r18g,
       FAIL on port skew); runs/r20 (on r20h, SIGNOFF PASS, recorded), and
       the top's whole run on r21c read that record (runs/r21, levels
       PASS, SIGNOFF PASS).
     - closed
