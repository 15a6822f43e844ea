Lochinver-HJP protocol models
=============================

Two Murphi models check the row links and the probe pipeline of a partition
before their RTL is written. ``formal/credit_links.m`` follows the messages
of one partition's two links: beats and credits between the column-scan
unit, a spine station, the partition and its next receiver, with the
reservations that the compactor settles at P9 and a core reset in
mid-traffic. ``formal/probe_pipeline.m`` steps the same partition cycle by
cycle from the pool and head register through P1 to P8, with the in-order
replay at P4 and the table-load window. Both are checked exhaustively by
rumur, the Debian package of the same name.

Running the models
------------------

You run them with ``make model``, which calls::

    bash formal/run_models.sh

The script generates each verifier with rumur on four threads, compiles it
with ``cc -O2 -mcx16``, and runs it with a limit of 300 s. It prints the
progress of each run and closes with a line such as ``formal: 4 passed, 0
failed``. It exits non-zero when a model fails, runs past the limit or
cannot be built, and when rumur, the C compiler or ``patch`` is missing.
Generated files and logs go to ``build/formal/``.

The options below run patched copies of the models, each of which must give
a counterexample. The script prints the failed property and the rules of the
trace, and the full trace is in the run's log.

=============== ============================================================
Option          Runs
=============== ============================================================
(none)          the committed models, which must pass
``--faults``    each ``formal/faults/*.patch``, a deliberate test bug
``--findings``  each ``formal/findings/*.patch``, the design without a rule
                that the specification adds
``--all``       all three sets
=============== ============================================================

Credit link model
-----------------

The model is asynchronous. Each rule is one event at one place, and any
enabled rule can fire next, so every ordering of the events on the two links
is covered. It contains the following parts.

- The column-scan unit, which sends four beats after each reset, one for
  each credit that it holds.
- The north spine station, a register on the row bus and on the
  ``rin_credit`` return.
- The partition: P0, a pool of three entries, the head register, P1, its
  counter of next-receiver credits, the reservations in P2 to P8, the
  compactor at P9 and P10.
- The next receiver (the aggregation unit) with three entries, its
  ``rout_credit`` pulses through the south station, and its credit
  announcement after its reset.
- ``core_rst_n`` and the top's internal reset. The model starts in the
  power-on reset and can take one more core reset at any point of the
  traffic. ``core_rst_n`` is released first, at the column-scan and
  aggregation units, and the internal reset later.

At P9 the number of surviving rows of an arriving beat is chosen freely from
0 to 4. Each beat carries a small identifier, and a scoreboard records its
survivors at P9 and counts the rows that reach the next receiver. P1 takes
either the arriving beat or the head, which covers every effect of
``AGE_LIMIT`` and of the bypass.

============================== ==========================================
Property                       Form
============================== ==========================================
``rin`` credit conservation    Credits at the column-scan unit, pulses
                               owed and in flight, beats in the station,
                               P0, the pool, the head and P1 add up to 3
``rout`` credit conservation   Credits in the counter, reservations in P2
                               to P8 and at P9, beats in P10 and at the
                               receiver, pulses owed and in flight add up
                               to 3
No overflow                    Assertions on every pool and receiver write
                               and every counter increment
One reservation                The compactor holds a reservation exactly
                               when it holds survivors, and never two
No loss or duplication         No beat reaches P9 twice, no row arrives
                               twice, and when the run is complete every
                               survivor has arrived
Deadlock freedom               From every state the run can complete, with
                               everything sent, drained and accepted
                               (liveness), and no state lacks a next event
Unexpected messages            A beat that reaches a station or partition
                               in reset or clear, or a credit that reaches
                               a sender or station in reset, is an error
============================== ==========================================

The hardware ignores a beat or credit that reaches logic in reset. The model
treats either as an error, because with credits it can happen only through a
stale credit or a lost one.

Probe pipeline model
--------------------

The model has two lanes and two banks. Each beat arrives with a bank for
each lane, chosen freely, so every conflict pattern is covered. It contains
the following registers and rules, and no stall or bypass beyond them.

- The sender with three credits, one for each pool entry, and its
  ``rin_credit`` pulse, counted one cycle after the beat leaves P1.
- P0, the pool as a FIFO of three entries, the head register, and the read
  in flight between them. A read is issued only in a cycle without a pool
  write, and its data is captured into the head one cycle later.
- The P1 choice in the order that the specification gives: an aged head
  first, then the bypass, then the head. ``AGE_LIMIT`` is 2.
- P2 to P4, which move as a block and stall together while the beat at P4
  has pending lanes. Each cycle, for each bank, the lowest pending lane that
  wants it issues.
- P5 to P8, which never stall, with the lane results of each stage and one
  result register for each lane in front of P8.
- The counter of the next receiver's four credits. A beat that leaves P8
  either returns its credit at once (all rows dropped) or has it returned by
  the next receiver at any later cycle.
- The load window. A header of zero, one or two data words closes the move
  from P1 to P2, the partition waits until P2 to P5 are empty, writes one
  word a cycle, and reopens after the last word. A header for all
  partitions also withholds every credit of the next receiver until the load
  ends, because the next partition takes the same load and moves no beat to
  its own P2.

=============================== ==========================================
Property                        Form
=============================== ==========================================
Table version                   Every lane result carries the table version
                                that it read, and all lanes of a beat at P8
                                must carry the same one. No probe is read
                                in a cycle in which a word is written
Issue once                      A lane result that would overwrite an
                                unconsumed one, or a lane without a result
                                at P8, is an error
Order                           Beats leave P8 in the order in which they
                                entered P1
Drain bound                     P2 to P5 are empty within 3 x ``LANES`` + 1
                                cycles of the header (7 at two lanes)
Single port                     The pool is never read and written in one
                                cycle, and the head is never overwritten
Credits                         Both links conserve their credits
Deadlock freedom                From every state the pipeline can drain and
                                the load can end (liveness), and no state
                                only repeats itself
=============================== ==========================================

The script checks the pipeline three ways.

- At full size for every invariant and assertion. The liveness pass over
  3.7 million states runs past the limit, so the script removes the
  liveness property from this copy.
- With a two-entry pool for liveness.
- At four lanes with a single bank, so that every lane of every beat
  conflicts, for the drain bound of 13 cycles at four lanes.

Results
-------

The runs below took place on the project's machine on four threads, while
other jobs were running. The times include the liveness pass where the run
has one.

========================== ============ ====================== ============
Run                        States       Rules fired            Time
========================== ============ ====================== ============
``credit_links``           6,803,054    32,980,194             61 to 70 s
``probe_pipeline``         3,711,822    21,694,939             51 s
``probe_pipeline`` with    302,647      1,886,381              26 to 28 s
two pool entries
``probe_pipeline`` at four 49,194       167,228                2 to 3 s
lanes, one bank
========================== ============ ====================== ============

The drain bound is tight. With the bound lowered by one cycle (6 at two
lanes, 12 at four lanes) each run gives a counterexample. The ``--all`` run
takes about three minutes.

Decisions
---------

The architecture and the specification leave the points below open, or
state them only in part. Each model takes one answer, and the specification
must state each as a rule, because the RTL and the testbenches depend on
it.

Links and compactor:

- A partition sends ``rin_credit`` from one count of credits owed. The count
  is loaded with 64 when the post-reset clear ends and grows by one when a
  beat moves from P1 to P2, and the partition sends one pulse in every cycle
  in which the count is not zero. Without this rule the announcement (64
  pulses on consecutive cycles) and the return of a credit for an issued
  beat fall in the same cycle. The first beats reach P2 a few cycles after
  the first pulse of the announcement, and ``rin_credit`` carries at most
  one pulse a cycle.
- The aggregation unit starts its pulses only after ``rout_link_up`` rises.
- The column-scan unit is out of reset before partition 0 ends its 256-cycle
  clear.
- A partition counts ``rout_credit`` pulses from its first cycle out of
  reset, also during its clear.
- When a flush falls due in the cycle in which a beat reaches P9, the
  compactor merges that beat first and emits at most one beat. When the held
  and arriving rows exceed four, the full beat takes the held rows first,
  and the rest stays held with the arriving beat's reservation.
- A partial beat costs one credit of the next receiver, like a full one.

Pipeline:

- The stall holds P1 to P4 as one block, so a bubble in P2 or P3 is kept.
- The header closes the move from P1 to P2 in the cycle in which it is
  taken. The first data word is written in the first cycle that starts with
  P2 to P5 empty, and P1 to P2 reopens in the cycle after the last word (for
  a write of zero words, in the cycle after that empty cycle).
- The drain bound counts from the header cycle to the first cycle with P2 to
  P5 empty. It is 3 x ``LANES`` + 1 cycles, 13 at four lanes. Three beats
  can wait in P2 to P4, each can replay for ``LANES`` cycles, and the last
  then spends one cycle in P5.
- P1 can take a beat when it is empty or when its beat moves to P2 in that
  cycle.
- A head refill is issued when the head is empty or is taken in that cycle,
  with at most one read in flight. P1 never takes read data straight from
  the macro.
- A beat's age counts from the cycle in which it is written to the pool.
- One result register for each lane is enough. The next beat's first result
  is written into it at the earliest at the clock edge at which the beat
  before it leaves P8, which the model checks.

Note that the pool holds at most its credit count less one, because a beat
is parked only while P1 holds a beat that still owns a credit. The design's
pool therefore never holds more than 63 beats.

Protocol problems found
-----------------------

Two statements of the Lochinver-HJP architecture do not hold in the models,
and the specification already corrects both. One gap remains open.

- The architecture bounds the load drain at eight cycles. At four lanes,
  two beats in P3 and P4 whose four keys all map to one bank already keep
  P2 to P5 busy for nine cycles, and three beats for 13. The finding
  ``drain_bound_8`` gives this counterexample, and the specification's
  figure of 13 passes.
- The aggregation unit resets with ``core_rst_n`` and would announce its
  credits as soon as ``core_rst_n`` is released, while the top's internal
  reset still holds the south station and partition 3's credit input. The
  finding ``early_rout_credit`` loses the first pulse two events after
  power-on.
  ``rout_link_up`` in the specification closes this gap, and the committed
  model waits for it.
- The announcement of 64 credits and the return of credits for issued beats
  can need two ``rin_credit`` pulses in one cycle. Neither the architecture
  nor the specification says how they combine. The model uses the
  count of owed credits above, and the specification must state that rule.
  The message model has no cycles, so it does not show the collision
  itself.

Counterexamples and bench tests
-------------------------------

Each counterexample below is a case that the partition or top testbench
must run. The traces vary between runs, because the verifier explores on
four threads, but the failing property stays the same.

==================================== ==================================================
Fault or finding                     Counterexample and bench test
==================================== ==================================================
``no_refund_all_drop``               After reset, one beat with all rows dropped reaches
                                     P9 and its reservation is neither refunded nor
                                     spent, so rows-out credit conservation fails.
                                     Partition bench: with the next receiver returning
                                     no credit, send more all-miss beats than it has
                                     credits (64), then a matching beat, whose
                                     survivors must leave.
``held_without_reservation``         A beat with one survivor reaches P9 and its
                                     reservation is refunded while the row stays
                                     held, so the later partial beat leaves without
                                     one. Partition bench: with the next receiver's
                                     credits withheld after its 64, send beats with
                                     one survivor each under traffic, and check that
                                     at most 64 beats leave on ``rout_valid``.
``merged_keeps_reservation``         Two beats with one survivor each meet at P9, and
                                     the second keeps its reservation, so the
                                     compactor holds two. Partition bench: after
                                     traffic that merges survivors, stop and let every
                                     credit return, then check that the partition
                                     again issues 64 beats with the next receiver's
                                     credits withheld.
``load_waits_for_p1``                The next receiver returns no credit, five beats
                                     use up its four credits, and the fifth waits in
                                     P1 when a header arrives. A load that waits for
                                     P1 never writes. Top bench: withhold
                                     ``rout_credit`` until a beat waits in P1 of every
                                     partition, send a write to all partitions, check
                                     that ``tl_ready`` rises within 13 cycles of the
                                     header and the load completes, then release the
                                     credits and check every row against the table it
                                     probed.
``head_refill_in_write_cycle``       Beats arrive while a load holds P1 and are parked,
                                     and the refill read falls in a cycle with a pool
                                     write. Partition bench: send a beat in every cycle
                                     during a load and while the head is empty, and
                                     check that every parked beat leaves the pool
                                     exactly once with its own rows.
``drain_bound_8`` (finding)          At four lanes, beats whose four keys map to one
                                     bank stand in P2 to P4 when a header arrives, and
                                     P2 to P5 are still busy after eight cycles.
                                     Partition bench: fill P2 to P4 with such beats,
                                     send a header, and check that the first data word
                                     is taken 13 cycles after the header at the latest.
``early_rout_credit`` (finding)      ``core_rst_n`` is released and the aggregation unit
                                     sends a pulse while the internal reset holds the
                                     south station, so the pulse is lost. Top bench:
                                     an aggregation model that pulses ``rout_credit``
                                     before and from the first cycle of
                                     ``rout_link_up``, then traffic that needs every
                                     credit.
==================================== ==================================================

What the models leave out
-------------------------

The credit link model has no time. It does not model ``FLUSH_CYCLES``,
``AGE_LIMIT``, the length of the 256-cycle clear or the limit of one pulse a
cycle, and it takes one partition with one station on each link instead of
the chain of four partitions with one, two and one stations between them.
It counts survivors for each beat but does not follow the rows' order or
data, and it does not model table loads, an APB reset or more than one core
reset after power-on. The core reset reaches every part in the same event.

The pipeline model starts after the credit announcement and has no reset.
It does not model keys, the hash, bucket contents, or the compactor beyond
the refund at P8. It issues each beat as one group of two rows, so the
split of a four-row beat into two groups at ``LANES`` = 2 is not covered,
and it checks four lanes only with every key in one bank. A load has at most
two data words with no gap in ``tl_valid``, and a clear is not modelled
apart from a write. ``AGE_LIMIT`` is 2, so the model says nothing about
throughput or about the longest park wait (``AGE_LIMIT`` + 448 cycles),
which the partition bench measures. The sender counts a credit one cycle
after it is returned, with no station in between. Liveness is checked with
a two-entry pool only.
