Lochinver-HJP interface
=======================

Lochinver-HJP probes fact rows against four dimension tables. Rows enter at
the north edge in beats of four, pass the four hash-probe partitions in order
(``u_part0`` to ``u_part3``), and leave at the south edge with one attribute
slot filled by each partition. A row whose key finds no entry in a
partition's table is dropped there. This document gives what you see at the
ports and registers of both levels, ``hjp_top`` and ``hjp_partition``, and is
written to be verified from. The pipeline, floorplan and clocking are in the
Lochinver-HJP plan.

Clocks and resets
-----------------

=============== ============================================================
Signal          Use
=============== ============================================================
``core_clk``    Core clock, 714 ps (1.4 GHz) in the modes ``func`` and
                ``bist``, 10 ns in scan shift
``apb_pclk``    APB clock, 10 ns, asynchronous to ``core_clk``
``core_rst_n``  Core reset, active low
``apb_presetn`` APB reset, active low
=============== ============================================================

In ``func`` and ``bist``, ``core_clk`` must run at a period of at most 5 ns,
half the ``apb_pclk`` period, so that the APB bridge's handshake keeps every
rule below.

Both resets are asserted asynchronously and released synchronously in their
own domain. At the partition level ``core_rst_n`` is already synchronous to
``core_clk``, because the top drives it from its own synchronizer.

Data format
-----------

A beat is four rows. Row *r* occupies bits ``384r+383:384r`` of the data bus
and is valid when bit *r* of the mask is set.

=========== ========= =======================================================
Row bits    Field     Use
=========== ========= =======================================================
31:0        header    Passed through unchanged
63:32       key 0     Foreign key 0
95:64       key 1     Foreign key 1
127:96      key 2     Foreign key 2
159:128     key 3     Foreign key 3
255:160     measures  Passed through unchanged
287:256     slot 0    Attribute slot 0
319:288     slot 1    Attribute slot 1
351:320     slot 2    Attribute slot 2
383:352     slot 3    Attribute slot 3
=========== ========= =======================================================

A partition reads the key that its ``KEY_SEL`` names and writes the slot that
its ``SLOT_SEL`` names. Every other bit of a surviving row leaves as it came.
Key value 0 is the null key. It never matches, so its row is dropped.

A table word is one bucket of 128 bits. Entry 0 is bits 63:0 (attribute in
63:32, key in 31:0) and entry 1 is bits 127:64 (attribute in 127:96, key in
95:64). An entry whose key is 0 is empty.

Probe
-----

Each partition computes, for the selected key *k* of every valid row,
``h = k * HASH_MULT mod 2^32``. The bank is ``h[31:28]`` and the bucket is
``h[27:20]``. The row survives when *k* is not 0 and one entry of that bucket
holds *k*. When both entries hold *k*, the attribute of entry 0 is used. A
surviving row leaves with its attribute in slot ``SLOT_SEL``. The host builds
the table image with the same function and keeps at most two keys in a
bucket.

Each beat uses the ``KEY_SEL``, ``SLOT_SEL`` and ``HASH_MULT`` values that the
partition holds in the cycle in which the beat enters the hash stage. A
configuration write during traffic therefore applies to a beat whole, never
to part of it, and which beats near the write see the new value is not
specified. ``AGE_LIMIT`` and ``FLUSH_CYCLES`` take effect at once.

Row order
~~~~~~~~~

Row order is free. A partition parks beats in its row buffer when it cannot
issue them, takes parked beats ahead of new ones when they have waited
``AGE_LIMIT`` cycles, and packs the survivors of several beats into one. Rows
can therefore leave in a different order from the one in which they arrived,
both within a beat and between beats. Every row that survives all four
partitions leaves exactly once. Use the row header to match rows.

Output beats
~~~~~~~~~~~~

A partition packs survivors into the low rows of a beat, so ``rout_mask`` is
``0001``, ``0011``, ``0111`` or ``1111`` whenever ``rout_valid`` is high, and
``0000`` otherwise. Data in rows whose mask bit is 0 is not specified. A beat
leaves as soon as it holds four survivors. A partial beat leaves at once when
no other beat is being probed in the partition, and otherwise when its oldest
survivor has waited ``FLUSH_CYCLES`` cycles in the compactor. With
``FLUSH_CYCLES`` at 0 it never waits.

Latency
~~~~~~~

A partition probes ``LANES`` rows at a time. The subsystem is built with
``LANES`` = 2, so a beat issues as two groups, rows 0 and 1 and then rows 2
and 3, and each group is arbitrated on its own.

Without contention (the partition idle, credits available, no load, and no
two live rows of a group on one bank) a beat takes exactly 12 cycles (11 at
``LANES`` = 4) from ``rin_valid`` at the partition's ports to its survivors'
``rout_valid``, and 56 cycles through ``hjp_top``. The limits are 14 and 70. A beat whose rows
all drop produces no output.

Throughput
~~~~~~~~~~

With uniform keys, every row matching and the sender always ready, each
partition sustains at least 0.62 rows per lane per cycle, which at two lanes
is 1.24 rows or 0.31 beats a cycle. A group spends as many cycles in
arbitration as its most requested bank has requests, so a group whose two
live rows share a bank adds one cycle. A row whose mask bit is 0 or whose key
is 0 requests no bank.

Row links
---------

Rows in and rows out use credits. ``rin_valid`` carries a beat with
``rin_data`` and ``rin_mask``, and ``rin_credit`` returns one credit to the
sender as a pulse of one cycle. ``rout_valid``, ``rout_data``, ``rout_mask``
and ``rout_credit`` do the same towards the next receiver.

- A sender starts with zero credits and may send one beat for each credit it
  holds. A beat on ``rin_valid`` without a credit is a protocol error.
- A beat with ``rin_mask`` 0000 is legal. It uses and returns a credit and
  produces no output.
- After its reset ends, a receiver first clears its tables (256 cycles) and
  then returns its full credit count as one pulse a cycle. A partition's
  count, and so that of the top's rows-in link, is 64.
- A partition returns one credit when a beat leaves its row buffer for the
  hash stage. It keeps a count of the credits it owes (64 when its clear
  ends, plus one for each beat that leaves) and sends one pulse in every
  cycle in which that count is not zero, so the first returns can follow the
  announcement directly. Into an idle partition that owes no other credit,
  a beat's credit pulse comes exactly 5 cycles after its ``rin_valid`` (4 at
  ``LANES`` = 4).
- The aggregation unit must grant between 32 and 64 credits on the rows-out
  link and return each credit within 14 cycles, counted from the cycle in
  which ``rout_valid`` carries the beat to the cycle of its ``rout_credit``
  pulse. The credits may be granted at any time after ``rout_link_up``
  rises. Fewer or later credits lower only throughput. A credit is held from
  the moment a beat enters the hash stage of partition 3 until the
  aggregation unit returns it, a loop of 14 cycles plus that turnaround, so
  fewer credits or a slower return can hold throughput below 0.62 rows per
  lane per cycle. More than 64 outstanding credits overflow the
  partition's counter.
- ``rout_link_up`` (top only) rises once every register on the rows-out
  credit path (the south port register, its station and partition 3's credit
  input) has left reset, and stays high until the next core reset. The aggregation unit must
  start its credit pulses only after it has seen ``rout_link_up`` high.
  Pulses on ``rout_credit`` while ``rout_link_up`` is low are ignored.
- A beat or credit presented while the logic behind the port is in reset is
  ignored.
- After ``core_rst_n`` rises, with no APB request pending, ``rout_link_up``
  rises within 16 core cycles and before the first ``rin_credit`` pulse, and
  the 64 rows-in credits follow on consecutive cycles, the first within 300
  core cycles.

Table load
----------

The table-load port (``tl_data``, ``tl_valid``, ``tl_ready``) is a 128-bit
valid/ready stream. A word is taken in a cycle in which ``tl_valid`` and
``tl_ready`` are both high. ``tl_valid`` must not fall, and ``tl_data`` must
not change, until the word is taken. The stream is framed. A frame is a
header word and, for a write, the data words that follow it.

======== ========= ==========================================================
Header   Field     Value
======== ========= ==========================================================
1:0      op        0 write, 1 clear, 2 and 3 reserved
4:2      target    0 to 3 one partition, 4 all partitions, 5 to 7 reserved
7:5      reserved  Ignored
11:8     bank      Bank of a write
19:12    bucket    First bucket of a write
28:20    count     Number of data words of a write, 0 to 511
127:29   reserved  Ignored
======== ========= ==========================================================

- A write's data words fill buckets ``bucket``, ``bucket + 1`` and so on,
  modulo 256, of bank ``bank``. A later word overwrites an earlier one in the
  same bucket.
- A clear has no data words. It writes zeros to every bucket of all 16 banks
  of the target partitions in 256 cycles.
- A header with a reserved op is taken and has no effect. No data words
  follow it, whatever its count field holds.
- A header with a reserved target is taken and has no effect, and so are the
  data words that its op and count announce.
- The partition level ignores the target field. The top passes a frame only
  to the partitions that it names. A frame to all partitions passes each word
  to all four in the same cycle.

Loads against probes
~~~~~~~~~~~~~~~~~~~~

A load to a partition stops beats from entering its hash stage, waits until
the probes already past that point have read the table (at most 13 cycles,
because three beats can wait in the hash and arbitration stages and each can
replay for four cycles),
writes its words, and lets beats in again after its last word. Every beat
therefore probes either the whole table from before the load or the whole
table after it, and the beat that was waiting in the issue stage probes the
new one. Beats that arrive during a load are parked and are probed after it.
A load never waits for a credit, so a load to all partitions completes while
the row chain is backed up. A write takes one data word a cycle at most, and
a partition keeps ``tl_ready`` low while it waits for the probes to drain or
runs a clear.

Rows that are parked when a load or clear starts are probed against the new
table.

At the top, a beat taken at ``rin_`` 300 or more cycles after the last word
of a frame is taken at ``tl_`` probes the new table in every partition, and a
beat taken earlier probes, in each partition, either the table from before
the frame or the table after it. At the partition, a beat taken at ``rin_``
in the same cycle as a load's header, or later, probes the new table. The
300 cycles cover a partition that is still running an earlier clear (256
cycles) and its drain. To keep to this rule for any sequence of frames, the
top holds ``tl_ready`` low from the cycle after it takes a clear's header
until every partition that the clear names has finished it.

Registers
---------

The registers are reached over APB4 (32-bit data, 12-bit address) and live
in the core clock domain. Address bits 1:0 are ignored. ``apb_pstrb`` selects
the bytes written and ``apb_pprot`` is ignored. Partition *p* has its
registers at ``0x100 + 0x20 * p``.

=========== ================ ===== ========== ====================================
Offset      Name             Type  Reset      Bits
=========== ================ ===== ========== ====================================
0x000       STATUS           RO    0          0 idle, 1 ready
0x010       BIST_CTRL        WO    0          0 start
0x014       BIST_STATUS      RO    0x7F00     0 done, 1 fail, 2 running,
                                              14:8 first failing macro
0x018       BIST_MAP0        RO    0          Fail bits of macros 31 to 0
0x01C       BIST_MAP1        RO    0          Fail bits of macros 63 to 32
0x020       BIST_MAP2        RO    0          Fail bits of macros 87 to 64 in
                                              bits 23:0
p + 0x00    KEY_SEL          RW    *p*        1:0 foreign key probed
p + 0x04    SLOT_SEL         RW    *p*        1:0 attribute slot filled
p + 0x08    HASH_MULT        RW    0x9E3779B1 31:0 multiplier, bit 0 reads 1
p + 0x0C    AGE_LIMIT        RW    256        11:0 cycles before a parked beat
                                              takes priority
p + 0x10    FLUSH_CYCLES     RW    8          7:0 cycles before a partial beat
                                              is flushed under traffic
=========== ================ ===== ========== ====================================

- Bits that a register does not define read 0 and ignore writes.
- ``STATUS.idle`` is 1 when no beat is in the subsystem, no beat is parked,
  and no load or clear is running. ``STATUS.ready`` is 1 when every
  partition has finished its post-reset clear.
- Writing 1 to ``BIST_CTRL.start`` starts a March C- run when ``bist_en`` is
  high, and has no effect otherwise. It reads 0.
- ``BIST_STATUS.first failing macro`` is the lowest-numbered failing macro,
  or 127 when none has failed. Macro *22p + m* is bank *m* of partition *p*
  for *m* below 16, and row-buffer macro *m - 16* otherwise.
- A configuration write takes effect in the partitions within four core
  cycles of the access completing on the core side.
- An access to an address that is not in the table completes with
  ``apb_pslverr`` set. A read then returns 0, and a write has no effect. A
  write to a read-only register also completes with ``apb_pslverr`` set and
  no effect.
- ``AGE_LIMIT`` must be at least 256 for full throughput. A smaller value is
  legal, but it makes most beats pass through the row buffer's macros and
  lowers throughput towards 0.5 beats per cycle. While the next receiver
  returns its credits at full rate and no load is running, a parked beat
  waits at most ``AGE_LIMIT + 448`` cycles. Cycles in which the next
  receiver holds back its credits are not counted, so a beat that has
  already waited ``AGE_LIMIT`` cycles when such a stall ends leaves within
  448 cycles of the credits' return, however long the stall.

APB timing
~~~~~~~~~~

An access takes a few ``apb_pclk`` cycles, because the bridge hands the
request to the core domain through two-stage synchronizers and waits for the
acknowledge. ``apb_pready`` is low until the access completes. The address,
data, direction and strobes are held in bridge registers that are loaded
only when no request or acknowledge is active, so an access that a reset
interrupts completes whole or has no effect.

Memory BIST
-----------

``bist_en`` selects the BIST mode. It is static and must be changed only
while ``core_rst_n`` is low. With ``bist_en`` high, a pulse of one core cycle
on ``bist_start``, or a write of ``BIST_CTRL.start``, runs March C- on all 88
macros, with the four partitions in parallel, and ``bist_done`` rises within
3,500 core cycles. ``bist_done`` stays high until the next start, and
``bist_fail`` is high with it when any macro failed. The map and the first
failing macro are read in ``BIST_STATUS`` and ``BIST_MAP0`` to ``BIST_MAP2``.
A start while a run is in progress is ignored.

Start BIST only while ``STATUS.idle`` is 1. A run overwrites every table and
every row-buffer entry. After a run that passes, every table holds zeros, as
after a clear. After a run that fails, the tables must be cleared and
reloaded. Rows sent while ``bist_en`` is high give no specified result, but
credits are conserved.

Scan and test
-------------

``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are for the tester.
In functional use ``scan_en`` and ``test_mode`` are held at 0.
``test_mode`` opens every clock gate and bypasses every reset synchronizer.
Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and holds flip-flops
of one clock domain. The chain lengths and order are in the scan chain map
of the hand-off.

Resets
------

======================= ======================================================
Event                   Effect
======================= ======================================================
``core_rst_n`` alone    Every core register returns to its reset value and
                        every beat in the subsystem, parked or in flight, is
                        lost. The tables are taken as invalid. After the reset
                        ends, each partition clears its tables (256 cycles),
                        and only then does the top return 64 credits on
                        ``rin_credit`` and raise ``tl_ready``. ``tl_ready``,
                        ``rin_credit``, ``rout_valid``, ``rout_mask`` and
                        ``rout_link_up`` are low from the moment
                        ``core_rst_n`` falls. ``rout_link_up``
                        rises as the internal reset ends. The host must reload
                        the tables and registers. The APB side stays up, and an
                        access while the core is in reset completes with
                        ``apb_pslverr`` set and no effect. An access under
                        way when ``core_rst_n`` falls completes normally or
                        with ``apb_pslverr`` set and no effect.
``apb_presetn`` alone   The APB bridge returns to idle and ``apb_pready`` is
                        low while the reset is asserted. The core and its
                        registers keep running. An access that the reset
                        interrupts completes whole in the core or has no
                        effect, never in part. The master must repeat it if
                        it needs its result.
Both                    As a core reset, and the bridge starts idle.
======================= ======================================================

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 70 core cycles (50 ns, five
``apb_pclk`` periods) with both clocks running, so that the APB side sees the
reset and completes any access that it had under way. After ``core_rst_n``
rises, the core's internal reset is held until the synchronized APB request
has been seen low, and the core ignores a request that is already high when
its reset ends. ``apb_presetn`` must stay low for at least two ``apb_pclk``
periods.

An access starts in its setup phase, at the first ``apb_pclk`` edge that
samples ``apb_psel`` high. After ``apb_presetn``, an access may have its setup
phase at the first ``apb_pclk`` edge that samples ``apb_presetn`` high. The
APB side samples the core reset through a two-stage synchronizer. It sees the
core down from the second ``apb_pclk`` edge after ``core_rst_n`` falls, and
up again from the third edge after ``core_rst_n`` rises. An access that
starts on or before that third edge completes with ``apb_pslverr`` set and
no effect. Accesses that start on the fourth edge or later complete
normally, also while the partitions run their post-reset clear.

The column-scan unit, the aggregation unit and the table-load source must
reset their link state with ``core_rst_n``. The table-load source abandons a
frame that a core reset interrupts and starts again with a header.

Ports of hjp_top
----------------

=================== ===== ====== ============================================
Port                Dir   Width  Use
=================== ===== ====== ============================================
core_clk            in    1      Core clock
core_rst_n          in    1      Core reset, asynchronous assert
apb_pclk            in    1      APB clock
apb_presetn         in    1      APB reset, asynchronous assert
rin_data            in    1536   Rows in, north edge
rin_mask            in    4      Row valid bits
rin_valid           in    1      Beat present
rin_credit          out   1      Credit pulse to the column-scan unit
tl_data             in    128    Table-load word, north edge
tl_valid            in    1      Word present
tl_ready            out   1      Word taken
rout_data           out   1536   Rows out, south edge
rout_mask           out   4      Row valid bits
rout_valid          out   1      Beat present
rout_credit         in    1      Credit pulse from the aggregation unit
rout_link_up        out   1      Rows-out link out of reset
apb_paddr           in    12     APB4 slave, west edge
apb_psel            in    1
apb_penable         in    1
apb_pwrite          in    1
apb_pwdata          in    32
apb_pstrb           in    4
apb_pprot           in    3
apb_pready          out   1
apb_prdata          out   32
apb_pslverr         out   1
scan_en             in    1      Scan shift enable, west edge
test_mode           in    1      Test mode
scan_in             in    84     Chains 0 to 71 of the partitions (18 each,
                                 partition *p* at 18p), 72 to 83 of the top
scan_out            out   84     Chain outputs
bist_en             in    1      BIST mode, static
bist_start          in    1      BIST start pulse
bist_done           out   1      BIST finished
bist_fail           out   1      BIST found a fault
=================== ===== ====== ============================================

Ports of hjp_partition
----------------------

The partition has the parameter ``LANES`` (2 or 4, default 2). The top
reaches every port through registers, so all of them are synchronous to
``core_clk``.

=================== ===== ====== ============================================
Port                Dir   Width  Use
=================== ===== ====== ============================================
core_clk            in    1      Core clock
core_rst_n          in    1      Reset, synchronous (see below)
rin_data            in    1536   Beat in
rin_mask            in    4      Row valid bits
rin_valid           in    1      Beat present
rin_credit          out   1      Credit pulse to the sender
rout_data           out   1536   Beat out
rout_mask           out   4      Row valid bits, packed low
rout_valid          out   1      Beat present
rout_credit         in    1      Credit pulse from the next receiver
tl_data             in    128    Table-load word
tl_valid            in    1      Word present
tl_ready            out   1      Word taken
cfg_key_sel         in    2      ``KEY_SEL``
cfg_slot_sel        in    2      ``SLOT_SEL``
cfg_hash_mult       in    32     ``HASH_MULT``, bit 0 taken as 1
cfg_age_limit       in    12     ``AGE_LIMIT``
cfg_flush_cycles    in    8      ``FLUSH_CYCLES``
sts_idle            out   1      No beat in the partition, none parked, no
                                 load. Registered, so low from the second
                                 cycle after a beat's ``rin_valid`` and from
                                 the cycle after a word is taken at ``tl_``
sts_ready           out   1      Post-reset clear done
sts_bist_map        out   22     Fail bit of each macro, numbered as *m* above
bist_en             in    1      BIST mode, static
bist_start          in    1      Start pulse, ignored unless ``bist_en``
bist_done           out   1      High from the end of a run to the next start
bist_fail           out   1      With ``bist_done``, some macro failed
scan_en             in    1      Scan shift enable
test_mode           in    1      Test mode
scan_in             in    18     Chain inputs
scan_out            out   18     Chain outputs
=================== ===== ====== ============================================

``core_rst_n`` acts at the first ``core_clk`` edge that samples it low. The
outputs are low from that edge, and one cycle of reset is enough.

At the partition level the table-load stream carries only frames for that
partition, a clear takes the same 256 cycles, and the partition's credits
are announced after its own post-reset clear. ``cfg_`` inputs are sampled
into the partition's own registers, so a change reaches the hash stage two
cycles later. ``bist_done`` rises within 2,600 cycles of ``bist_start``.
