Lochinver-HJP plan
==================

Lochinver-HJP is the star-join probe subsystem of the analytics accelerator.
It takes fact rows from the column-scan unit in beats of four 384-bit rows,
probes each row against four dimension tables, and hands the surviving rows to
the aggregation unit with one attribute slot filled per table. The subsystem
is built in ASAP7 for a core clock of 1.4 GHz.

Four hash-probe partitions (``hjp_partition``, instances ``u_part0`` to
``u_part3``) do the probing, one dimension each, in a fixed order. The
partition is hardened once and placed four times. The top (``hjp_top``)
holds the port registers, the spine stations that carry the row bus between
the partitions, the table-load distributor, the BIST controller, the register
file and the APB bridge. The subsystem contains 88 SRAM macros and about
315,000 cells.

A partition holds a row buffer with credit return, a multiplicative hash of
the key field that ``KEY_SEL`` selects, a lane-to-bank request crossbar whose
arbiter replays conflicting lanes, 16 table banks, an append stage that fills
the row's slot or drops the row, and a compactor that packs the survivors
into full beats. Each bank is a 256 x 128 SRAM of 256 buckets with two
entries (32-bit key, 32-bit attribute).

What you see at the ports and registers, with every outcome that
verification checks, is in the Lochinver-HJP interface. This plan gives the
structure behind it, the reasons for its rules, and the sizes and margins.
The RTL is frozen at commit b57057f, after the first routed runs of both
levels. An RTL change from there needs a reason from a report, a review or a
failing test, written in its commit message. Figures marked as estimates are
replaced by those of the synthesis, placement and routing runs, which are
recorded in runs/.

Clocking
--------

================= ============= ==============================================
Clock             Period        Use
================= ============= ==============================================
``core_clk``      714 ps        Everything but the APB bridge, in ``func``
                                and ``bist``
``core_clk``      10 ns         Scan shift
``apb_pclk``      10 ns         APB bridge, asynchronous to ``core_clk``
================= ============= ==============================================

====== ==================================================================
Mode   Conditions
====== ==================================================================
func   ``scan_en``, ``test_mode`` and ``bist_en`` at 0
shift  ``scan_en`` and ``test_mode`` at 1, both clocks at 100 MHz
bist   ``bist_en`` at 1, March C- at speed on ``core_clk``
====== ==================================================================

Setup is checked at the SS corner (0.63 V, 100 C) and hold at SS and FF
(0.77 V, 0 C). The typical corner (0.7 V, 25 C) is used for power and IR
drop. The clock uncertainty is 21 ps for setup and 8 ps for hold in every
mode. Cells and nets take 5% OCV derates, early and late. The SRAM views
exist only at the typical corner, so the macros take a derate of 10% either
way. All SRAM timing in this plan therefore rests on typical-only views and
is an estimate.

The core clock enters on the west edge. It has one tree at the top, rooted
at the middle of the spine, and a tree of its own inside each partition that
the top balances against the latency in the partition's timing view. Every
stage of the row data has one clock gate (``hjp_clock_gate``), and
``test_mode`` opens every gate. Flat timing across both levels, with
extracted parasitics, is run in addition to the per-level sign-off, because
a path between a partition register and a spine station crosses both trees.

The only crossings between the clocks are in the APB bridge. The request,
the acknowledge and the bridge's view of ``core_rst_n`` each pass a
two-stage synchronizer (``hjp_sync``).
Address, data, direction and strobes, and the read data going back, are held
in registers that do not change while a request or acknowledge is active.
Their paths into the other domain are bounded by a maximum delay of one core
period, which is shorter than the two core cycles that the synchronized
request needs, and their hold checks are cut.

Resets
------

``core_rst_n`` passes a reset synchronizer at the top (asynchronous assert,
release after two ``core_clk`` edges, bypassed by ``test_mode``). Its output
resets a release register, which rises only once the core side sees the APB
request low. After the release, a reset pipeline of two register stages
(a trunk register and one leaf register per destination) drives every
partition, every station, the load distributor, the register file and the
BIST controller. All of them leave reset in the same cycle. The partitions
therefore see ``core_rst_n`` as a synchronous reset.

``rout_link_up`` rises a few cycles after the leaves, once every register on
the rows-out credit path (the ``rout_credit`` port register, the return
station, and the credit input register and counter in ``u_part3``) is out of
reset. The aggregation unit starts its credit pulses only after it sees
``rout_link_up`` high, so no credit is sent into logic that is still in
reset (R10). Inside the subsystem the same holds by construction. Every
receiver first clears its tables for 256 cycles before it announces
credits, and by then every sender on the chain has been out of reset for
256 cycles.

A core reset can be asserted in the middle of an SRAM access, which may
disturb the macro's contents. Every table is therefore taken as invalid
after any core reset. Each partition clears its 16 banks (256 cycles, all
banks at once) after every reset before it announces its 64 credits, and the
host reloads the tables (R11). The table-load source resets with
``core_rst_n`` and starts again with a header, so a data word of an
interrupted frame is never decoded as a header (R12).

The APB side samples the core reset as data, through a two-stage
synchronizer and one more register, and no asynchronous reset reaches its
logic. It sees the core down from the second ``apb_pclk`` edge after
``core_rst_n`` falls and up from the third edge after it rises. While the
core is down, the bridge completes every access with ``apb_pslverr`` set and
drops any request it had raised. The register file's read data and error
have no reset and change only when an access is performed, so a read whose
acknowledge a core reset meets still returns its true value. The core ignores a
request that is already high when its reset ends, so a write raised before
the reset can never take effect after it (R5). The bridge's holding
registers have no reset and are loaded only while no request or acknowledge
is active. An APB reset during a write therefore leaves the core to
complete it whole or to have no effect, never to take a partly updated
value (R13).

The minimum length of ``core_rst_n`` is 70 core cycles (50 ns, five
``apb_pclk`` periods). The bridge sees the reset at the second
``apb_pclk`` edge after it asserts and completes the access under way at
the third, so the master sees ``apb_pready`` no more than 40 ns after the
reset asserts, and the core's synchronizer sees the request low within
three more core cycles. In normal use the access is therefore complete and
the request low when the core's synchronizer releases. The hold on the
release register covers a reset that ends earlier. ``apb_presetn`` needs two ``apb_pclk`` periods.
After it, the bridge raises no new request until the acknowledge of an
interrupted one has fallen, so the four-phase handshake stays in step.

Partition pipeline
------------------

A beat moves through eleven register stages. Stages P1 to P4 stall
together only while a beat replays in arbitration, and nothing after P4
ever stalls.

===== ======================================================================
Stage Work
===== ======================================================================
P0    Port register for ``rin_``
P1    Issue register, loaded from P0 (bypass) or from the head register of
      the pool, and selection of the key field for each lane
P2    Hash, first half (partial products reduced to four rows)
P3    Hash, second half (last reduction and carry-propagate add), bank and
      bucket
P4    Arbitration and request crossbar, whose bank input select drives the
      SRAM pins
P5    SRAM read and compare of both entries, bank result register
P6    Response crossbar by groups of four banks
P7    Response crossbar by lane
P8    Append, which fills slot ``SLOT_SEL`` or drops the row
P9    Compactor
P10   Port register for ``rout_``
===== ======================================================================

Eleven stages give 11 cycles without contention at ``LANES`` = 4, against
the limit of 14. The design is built with ``LANES`` = 2, whose second group
leaves the issue register a cycle later, so a beat takes 12 cycles. The
remaining stages are available for the request distribution, the response
gather or the compactor if placement shows that they need them. The row data (1,536 bits
and the mask) travels beside the probe from P1 to P8 in flip-flops.

The latency through the top is the sum below.

============================================================= ==========
Path                                                          Cycles
============================================================= ==========
North port register and station to ``u_part0``                2
Four partitions, 12 each                                      48
Stations between partitions (one, two and one)                4
Station and south port register                               2
Total, against the limit of 70                                56
============================================================= ==========

The 14 cycles of margin are available for more stations if the top's
placement needs them.

Arbitration and throughput
--------------------------

Each lane requests bank ``h[31:28]``. The beat at P4 issues every lane whose
bank no lower lane wants, and the other lanes replay in the next cycle. A
beat therefore stays at P4 for as many cycles as its most requested bank has
requests, and P1 to P4 stall for the extra cycles.

The sustained rate is one beat per E[max bank load] cycles. For four uniform
keys over 16 banks, the 16\ :sup:`4` = 65,536 assignments divide as follows.

============== ============= ===========
Largest load   Assignments   Probability
============== ============= ===========
1              43,680        0.6665
2              20,880        0.3186
3              960           0.0146
4              16            0.0002
============== ============= ===========

E[max bank load] = 88,384 / 65,536 = 1.349, so a partition sustains 0.741
beats per cycle. With four rows per beat and four lanes this is 0.741 rows
per lane per cycle, 19% above the target of 0.62. A row whose mask bit is 0
or whose key is 0 requests no bank. Skewed keys raise the largest bank load and lower the
rate below this figure.

``LANES`` may be 2 or 4. A beat issues in groups of ``LANES`` rows, and a
group never spans two beats.

====== ================================ ============ ==================
LANES  Groups per beat                  Cycles/beat  Rows/lane/cycle
====== ================================ ============ ==================
4      one of 4, E[max] = 1.349         1.349        0.741
3      one of 3 (E[max] = 1.184) and 1  2.184        0.611
2      two of 2, E[max] = 1.0625        2.125        0.941
====== ================================ ============ ==================

Three lanes fall below the target, so the RTL rejects ``LANES = 3`` at
elaboration (R6). The pool's single port and the age rule below take some
of the margin at four lanes when the sender is always ready, and the
workload run measures what is left.

Credits and reservations
------------------------

Every link carries one credit per entry of the receiver's row buffer, 64 on
each inner link. A beat moves from P1 to P2 only when it takes one credit of
the next receiver (the next partition, or the aggregation unit after
``u_part3``). From then on the credit is a reservation, and the compactor
settles it at P9 by these rules.

- A beat that leaves at P10, full or partial, spends one reservation.
- While the compactor holds survivors, it keeps exactly one reservation, for
  the beat that will carry them.
- Every other reservation returns to the partition's own counter at P9. This
  covers a beat whose rows all dropped and a beat whose survivors were merged
  into another.

No credit is lost or created (R1). At most one reservation returns in a
cycle, so the counter takes at most two increments (a refund and a credit
pulse) and one decrement per cycle. The protocol model of the links checks
conservation, the absence of overflow, and freedom from deadlock.

Rows-out credit count
~~~~~~~~~~~~~~~~~~~~~

The credit of a beat that leaves ``u_part3`` is away for the loop below,
counted from the cycle in which the beat moves from P1 to P2.

================================================================ ==========
Segment                                                          Cycles
================================================================ ==========
P2 to P10 of ``u_part3``                                         9
South station and ``rout_`` port register                        2
Aggregation unit, ``rout_valid`` at its input to its credit      *A*
``rout_credit`` port register and return station                 2
Credit input register of ``u_part3``                             1
Loop                                                             14 + *A*
================================================================ ==========

The average rate of 0.74 beats per cycle needs 0.74 (14 + *A*) credits in
flight. A run of conflict-free beats issues one beat a cycle, however, and
two thirds of all beats are conflict-free. To keep such a run from waiting,
the count must cover the loop at the full rate, plus the one reservation
that the compactor holds and a margin of three cycles for a beat that
replays at P4. The count is thus at least 14 + *A* + 1 + 3 = 18 + *A*. The
minimum of 32 in the Lochinver-HJP interface covers an aggregation-unit
turnaround *A* of up to 14 cycles at the full rate, or about 23 cycles at
the average rate. The maximum of 64 is the range of the partition's
counter, which is sized for a partition's 64 row-buffer entries (R15).

Row buffer pool
---------------

A single-port macro can either write or read a beat in a cycle, so a buffer
that every beat passes through carries at most 0.5 beats per cycle. The row
buffer is therefore a parking pool beside the issue register. It is built
from six 64 x 256 macros (1,536 bits, 64 entries), with the lane masks and
the arrival times of the parked beats in a register array beside them. The
pool is kept in arrival order.

The rules for P1 and the pool are as follows, in order of priority.

1. Once the oldest parked beat has waited ``AGE_LIMIT`` cycles since its
   arrival, P1 takes it from the head register ahead of any arriving beat.
   While such a beat waits, every arriving beat is parked, also in the cycles
   in which the head register is being refilled.
2. Otherwise a beat that arrives while P1 can take it bypasses the macros.
3. P1 takes the head, when it can, in a cycle in which no beat arrives.
4. A beat that arrives while P1 is stalled or taken is written to the pool.

The oldest parked beat is read ahead into a head register (1,540
flip-flops), so P1 loads it with no read latency (R3). The refill read goes
out in the cycle in which P1 takes the head, and the next beat is in the
head two cycles later. A refill that waited for the head to be empty would
cost each parked beat a third cycle. A refill is issued only in a cycle
without a write.

The age of the head must saturate rather than wrap. A beat that waited
through a long stall of the next receiver must still have priority when the
stall ends. Each parked beat carries a 13-bit arrival stamp, so a beat that
waits 8,192 cycles or more would read back its age modulo 8,192. The pool
therefore also counts its beats by the 2,048-cycle marks that have passed
them. A beat that three marks have passed has waited over 4,096 cycles and
enters the head with its age saturated. For any other beat the stamp
difference is exact. Because the pool is in order, four counts serve all 64
entries.

Age limit
~~~~~~~~~

Without the age rule, a pool filled during a clear stays filled under
conflict-free traffic, because P1 is free in every cycle and every arrival
bypasses (R4). With it, a parked beat gains priority after ``AGE_LIMIT``
cycles.

The limit must lie above the time that a full pool takes to drain under
traffic. Below it, parked beats reach the limit before the head, the head
takes priority over nearly every arrival, and those arrivals are parked in
turn. Every beat then passes through the macros, and the throughput falls
towards 0.5 beats per cycle. In that regime a beat costs the port a write
and a read, so 64 parked beats need at least 128 cycles to drain. With
replays and the port conflicts of random arrivals, the drain time of a full
pool is about 230 cycles (the Lochinver-HJP architecture, section Partition
pipeline). The reset value of 256 lies above it, and the Lochinver-HJP
interface states 256 as the lower bound for full throughput.

While the next receiver returns credits at full rate and no load is running,
a parked beat B waits at most ``AGE_LIMIT`` + 448 cycles. Once B has waited
``AGE_LIMIT`` cycles, every beat ahead of it has waited longer and has
priority when it reaches the head. At most 64 beats are ahead of B, and each
of them needs at most 6 cycles to leave.

- 3 cycles of stall while the beat ahead of it replays at P4 (a beat spends
  at most 4 cycles there, and the first of them is not a stall).
- 2 cycles for the refill read and its data.
- 1 cycle of issue.

In addition, every arriving beat is parked and takes the port for one
cycle, which can delay a refill. Each arrival needs a credit of the sender.
The sender holds at most 64 minus the beats in the partition when B becomes
old, and gets one more for each beat that leaves ahead of B, so fewer than
64 beats arrive before B leaves. The wait after ``AGE_LIMIT`` is thus at
most 64 x 6 + 64 = 448 cycles, or 7 cycles for each beat ahead.

Table load
----------

A load to a partition stops beats from moving from P1 to P2, waits until P2
to P5 are empty, writes its words, and reopens after its last word. The
beat held in P1 probes the new table. A beat thus probes the whole table
from before the load or the whole table after it.

The drain takes at most 13 cycles. When issue closes, P2 to P4 hold at most
three beats. Each spends at most four cycles at P4, and the last then needs
one cycle in P5, which gives 3 x 4 + 1 = 13. The drain always ends, because
nothing after P4 stalls and the beats in P2 to P4 already hold their
credits. A load therefore never waits for a credit, and a load to all
partitions completes while the row chain is backed up (R2). The partition
keeps ``tl_ready`` low during the drain and during a clear.

A write takes one data word a cycle. A clear writes zeros to all 16 banks
at once in 256 cycles. The top passes a frame only to the partitions that
its header names, and a frame to all partitions reaches all four in the same
cycle. The distributor therefore holds each word until every named
partition is ready. It also takes no word at ``tl_`` from the cycle after it
takes a clear's header until every partition that the clear names has
finished it, which it sees as the partition's ``tl_ready`` rising again once
the clear has left the distributor's stages. When the last word of any frame
is taken, no clear is then waiting or running ahead of it in a partition, so
the frame starts after at most the few words and drains ahead of it, well inside
the interface's 300 cycles. Headers are told from data words at the port
register's input as well as at the decode, because the port's ready is
registered and must fall in the cycle after a clear is taken.

Compactor
---------

The compactor packs survivors into the low rows of a beat. It holds at most
three rows, and an arriving beat adds at most four, so it emits at most one
beat a cycle. It emits a full beat as soon as it has four survivors.

A partial beat leaves at once when no beat is between P1 and P8. A lone beat
is thus never held, and the latency without contention stays at 11 cycles
at ``LANES`` = 4 and 12 at ``LANES`` = 2 (R7). Under traffic a partial beat leaves when its oldest survivor has
waited ``FLUSH_CYCLES`` cycles (reset value 8) without completing a beat.

Memories
--------

Every macro is instantiated through a wrapper (``hjp_sram_256x128`` around
``fakeram_256x128``, ``hjp_sram_64x256`` around ``fakeram7_64x256``). The kit
ships no simulation model for the 64 x 256 macro, so the project writes
models for both, with plain writes and a fault-injection hook that the
testbench reaches through a package.

============================ ============== ============== ========
Macro                        Size (um)      Area (um2)     Count
============================ ============== ============== ========
``fakeram_256x128`` (bank)   16.72 x 84.0   1,404.5        16
``fakeram7_64x256`` (pool)   33.25 x 46.8   1,556.1        6
Macros of one partition                     31,808         22
============================ ============== ============== ========

Both macros have every signal pin on one long edge, on M4. On the bank, the
read data lies along the first 37 um of that edge, the write data along the
next 37 um, and the address and control pins at the far end. The kit's views
give a clock-to-output of 218 ps and a setup and hold of 50 ps on every
input. These views are typical only and serve every corner.

Each bank input has three sources: the probe crossbar (address and enable),
the load and clear path, and BIST. The load and BIST sources are registered
next to the bank and merged first by a select on ``bist_en``. The functional
path from the crossbar to the SRAM pins therefore passes a single two-input
select.

The short legs from the load and BIST registers miss hold at FF (R8). A scan
flip-flop's clock-to-output (27 ps) and one AO22 (14 ps) give about 39 ps
after the early derate, against 50 ps of hold and 8 ps of uncertainty. This
fails by about 19 ps on the 2,208 bank inputs of each partition (16 banks of
128 data, 8 address and 2 control pins). The repair goes on those legs ahead
of the select, where one HB3xp67 (about 25 ps at FF) covers it. It must
never go on the net between the select and the SRAM pin, because a hold
buffer there costs the functional path 42 to 51 ps at SS. The 1,584 inputs of
the pool macros have the same miss on their functional leg from P0, and that
leg has setup slack to spare, so the repair may go anywhere on it.

Memory BIST
-----------

Each partition has one March C- engine that tests its 22 macros in parallel.
March C- makes ten accesses per word (one write, four read and write pairs,
one read), one access a cycle. The banks take 10 x 256 = 2,560 cycles, and
the pool macros finish in 640 cycles beside them. A partition raises
``bist_done`` within 2,600 cycles of its start, which leaves 40 cycles for
its start-up and the result pipeline.

The top's BIST controller starts the four engines in the same cycle and
collects their maps. The whole run, against the limit of 3,500 cycles, is
2,600 cycles plus a few cycles of start and result pipeline at the top,
which leaves a margin of about 890 cycles (25%). The 88-bit map and the
lowest failing macro are readable over APB. Each engine compares the 128 or
256 read bits of each macro in the channel next to its read pins and
registers one fail bit per macro, so the compare fits in the read cycle at
1.4 GHz.

Scan
----

Every flip-flop is on a scan chain of at most 1,600 flip-flops, and a chain
never mixes clock domains. Scan ports are declared in the RTL of both
levels. Scan flip-flops are swapped and stitched by location in the flow,
and no chain ends on the first stage of a synchronizer. In the partition,
once the clock tree stands, each chain keeps its flip-flops but is stitched
again so that it takes every clock leaf's flip-flops in one run, in the
order of the first stitch. Only the links between leaves then see the
tree's skew in shift: in run r13 they fell from 13,836 to 1,948, and
the stitch stage's chain table is replaced by the tree stage's. ASAP7's scan
flip-flop (SDFHx1) has only an inverted output, so chains invert, and the
scan chain map records the parity of each chain. No scan flip-flop has an
asynchronous reset. The few registers with one (the reset synchronizers)
therefore take a scan mux ahead of a flip-flop with reset, and ``test_mode``
bypasses them.

================== ========= ============= ===============
Level              Chains    Flip-flops    Longest chain
================== ========= ============= ===============
``hjp_partition``  18        26,256        1,459
``hjp_top``, core  11        15,739        1,431
``hjp_top``, APB   1         90            90
Subsystem          84
================== ========= ============= ===============

The first synthesis gave 26,805 flip-flops in a partition (26,256 in the
routed run r07, whose counts the table gives), above the 21,600 of the
estimate and the 22,400 that 14 chains can hold, so each partition has
18 chains, which leave room for the flip-flops that later repair adds. The
chains of the core domain are balanced within each level. The APB domain is
too small for a chain of full length, so it forms one short chain of its
own. At
100 MHz a full load of 1,600 bits takes 16 us.

Floorplan
---------

The outline is about 670 um wide and 575 um tall (1.17 times as wide as
tall). Coordinates below are in um from the south-west corner.

========================== =============== =============== ==================
Region                     x               y               Contents
========================== =============== =============== ==================
``u_part0`` (R0)           0 to 290        325 to 565      Partition 0
``u_part1`` (MY)           380 to 670      325 to 565      Partition 1
``u_part2`` (R0)           0 to 290        75 to 315       Partition 2
``u_part3`` (MY)           380 to 670      75 to 315       Partition 3
Spine                      290 to 380      75 to 575       Stations, load
                                                           distributor, north
                                                           port registers
South-west strip           0 to 300        0 to 75         APB bridge,
                                                           register file, BIST
                                                           controller, reset
                                                           control
Keep-out                   300 to 345      0 to 60         Thermal and process
                                                           monitor
Corridor                   300 to 345      60 to 75        Wires from the
                                                           south-west strip
South-east strip           345 to 670      0 to 75         Output station,
                                                           ``rout_`` port
                                                           register
========================== =============== =============== ==================

The east partitions are mirrored (MY), so every partition's ports sit on its
spine edge. The plain channels between ``u_part0`` and ``u_part2`` and
between ``u_part1`` and ``u_part3`` are 10 um (y 315 to 325). The keep-out
allows no cells and no routing on M1 to M7. It sits on the south edge across
the end of the spine, with its center 12.5 um west of the spine's center
line. The corridor above it (15 um) and the 10 um of the spine west of it
carry the wires from the south-west strip into the spine.

Pins
~~~~

=================================================== ===========================
Pins                                                Edge
=================================================== ===========================
``rin_``, ``tl_``                                   North, centered on the spine
``rout_``, ``rout_link_up``                         South, x 350 to 435
``apb_``, scan, test, BIST, clocks and resets       West, at the south-west
                                                    corner
=================================================== ===========================

On the partition's spine edge the ``rin_`` and ``rout_`` bits are
interleaved in bit order, with the table-load pins at the north end and the
configuration, status, BIST, scan, clock and reset pins at the south end.
Because the east partitions are mirrored, bit *i* of ``rout_data`` of
``u_part0`` faces bit *i* of ``rin_data`` of ``u_part1`` one pin pitch away.
The hops from ``u_part0`` to ``u_part1`` and from ``u_part2`` to ``u_part3``
therefore cross the spine straight, and the hop from ``u_part1`` to
``u_part2`` runs down the spine through two stations.

Inside a partition
~~~~~~~~~~~~~~~~~~

The partition is drawn in its own orientation (R0, spine edge on the east).
From the spine edge inwards, it holds three regions.

=================== ========== ============================================
Region              Width (um) Contents
=================== ========== ============================================
Spine-edge strip    40         Port registers, P1 and the head register, the
                               row data of P2 to P8, the append stage, the
                               compactor
Pool                80         Six 64 x 256 macros in two columns of three,
                               in MY, pins facing the strip
Banks               166        16 banks in two rows of eight around a
                               central band
Margin              4
Total               290
=================== ========== ============================================

In the routed layout (run r07) both pool columns face a 16 um channel
between them, with gaps of 2 um between the macros of a column, and the
port registers stand in a strip 20 um wide along the spine edge. A 12 um
strip overflowed global routing, and a 20 um channel drew more logic into
it and overflowed again. Cells are kept out of the channel's south mouth,
where the wires into the lowest macros' pins crowd.

The central band (about 64 um tall) holds the hash, the arbiter, the request
distribution and the response crossbar. Banks are paired with their pin
edges facing a shared channel of about 6 um, which holds the compare, the
result register and the load and BIST registers of both banks. The south row
is placed in R0 and MY, and the north row in MX and R180, so that the
address and control pins of every bank face the band. The read data pins
then lie at the outer end of the channel, where the compare reduces 128 read
bits to a hit and an attribute before the result travels to the band.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. A partition takes 1% (7 mV at the typical 0.7 V)
and the top 2% (14 mV). IR drop is analyzed at the typical corner.

============================== ===================================
Item                           Power
============================== ===================================
``fakeram_256x128``            2.0 mW each
``fakeram7_64x256``            2.5 mW each
Macros of one partition        16 x 2.0 + 6 x 2.5 = 47 mW
Macros of the subsystem        188 mW
Cells                          from the workload run (runs/)
============================== ===================================

A partition routes on M1 to M6. It has M1 and M2 rails, M5 and M6 straps,
and its power pins on M6. Over the macros, whose power pins are M4 straps,
the M5 straps connect by vias. The top routes signals on M1 to M7, has M7
straps that land on the partitions' M6 pins, and carries a mesh on M8 and
M9 over the whole outline. Over the keep-out only M8 and M9 are present.

The sign-off's IR run at the top takes each hardened partition's power from
the partition's own run by default. That power must be the partition's
full power, its 47 mW of macros plus its cells. The first top IR run must
confirm that each of the four instances is counted with it (R14).

Power grid
~~~~~~~~~~

The subsystem draws 857 mW in the workload run of r12, which is 1.22 A on
each rail at 0.7 V. Each partition draws 202 mW (0.289 A), of which 47 mW
are its macros, and the top's own cells draw 49 mW (70 mA). The static drop
budget is 7 mV inside a partition and 14 mV at the top. The grids below are
sized from these currents and the kit's resistances, and each layer and via
level gets a share of its level's budget.

Kit figures
^^^^^^^^^^^

The sheet and via resistances are those of the kit's extraction rules, which
the sign-off's IR check also uses. The technology LEF carries none, and the
platform's rules have none for M8 and M9. The width limits are the deck's.

===== ========== ============== ====================== ==============
Layer Ohm/square Widest shape   Widths in use          Via below
===== ========== ============== ====================== ==============
M1    1.268      rails only     0.018 (rails)
M2    0.832      rails only     0.018 (rails)          V1, 17.2 ohm
M5    0.463      0.48 (M5.W.2)  0.12                   V4, 11.8 ohm
M6    0.380      0.64 (M6.W.2)  0.288 (partition pins) V5, 11.8 ohm
M7    0.401      0.64 (M7.W.2)  0.544                  V6, 8.2 ohm
M8    0.401      2.0 (M8.W.5)   1.6                    V7, 8.2 ohm
M9    0.401      2.0 (M9.W.5)   1.6                    V8, 6.3 ohm
===== ========== ============== ====================== ==============

Via resistances are for one cut, and V2 and V3 take 17.2 ohm. Widths are in
um. Widths on M5 to M7 must be odd multiples of the layer's minimum (M5.W.3
to M7.W.3), and M8 and M9 keep 1.0 um between shapes whose facing edges are
1 um long or more (M8.S.8, M9.S.8). V6 cuts stand at a pitch of 0.078 um
(V6.S, 0.045 um apart), and V7, V8 and the stacks from M5 to M8 at 0.114 um.
A stack from an M5 strap keeps at most four rows of cuts, so that its M6 pad
stays within M6.W.2 (r12).

How the sign-off loads the grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the top the sign-off feeds each rail over its M9 pin straps along their
whole length, so M9 carries no current of its own. It draws each
partition's current at the middle of each of the partition's M6 supply pins,
which puts 45 points a rail on the partition's centre line (x = 153.09 um
for the west column and 547.18 um for the east one). That is 6.4 mA a pin
strap, and 0.289 A a rail along one 241 um line per partition. A real
partition draws its current along the whole strap, so this model is the
harsher one, and the top grid is sized for it.

Inside a partition the sign-off feeds each rail over the partition's M6
straps, and every cell and macro draws at its own pins.

Where the drop sat in r11 and r12
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ======= ==================================== ===============================
Level and rail Drop    Worst place                          Largest shares
============== ======= ==================================== ===============================
Top, VDD       38.7 mV ``u_part2``, centre (153.1, 195.8)   M6 pin, M7 and M8
Top, VSS       33.4 mV ``u_part3``, centre (547.2, 195.5)   M6 pin, M7 and M8
Top cells, VSS 30.2 mV spine, north end (306.5, 551.9)      M5 to M8 stacks, M5 straps
Partition, VDD 10.1 mV row end beside a bank (221.7, 145.5) rails, V5, V2 to V4 stack
============== ======= ==================================== ===============================

At the top, 0.145 A of ``u_part2``'s 0.289 A passed the one M7 strap that
lay 2 um east of the centre line (x = 155.08 um). The M6 pin between that
strap and the centre carried 6.95 mA over 2 um of 0.288 um M6 (2.6 ohm),
which is 18 mV. The other 20 mV lay on the way from the nearest M9 strap,
4.4 um further east, through M8 segments of up to 12 mA and that one M7
strap between M8 straps 21.6 um apart.

The spine's worst cells sat at its north end, where the port register and
the table-load distributor put up to 6 mA into 40 x 40 um. Each M5 to M8
stack (four cuts on each of V5, V6 and V7, 7.05 ohm) carried up to 1.4 mA
there, which is 10 mV, and the 0.12 um M5 straps (3.9 ohm/um) ran 10.8 um
each way from an M8 strap.

Inside the partition the worst cells stood at a row end beside a bank's
halo. The rails there reach the M5 strap 4.3 um away, because the strap
over the halo crosses no rail. Of the 10.1 mV, the V5 via under that strap
(two cuts, 0.34 mA) takes 2.0 mV, the M5 strap 1.0 mV, the V2 to V4 stack
(20 ohm, 74 uA) 1.5 mV and the rails the rest, about 5.6 mV. VSS drops the
same 10.2 mV at the same place.

Top grid
^^^^^^^^

Because the sign-off draws a partition's current on its centre line, the
top stacks a pair of straps on each of M9, M8 and M7 over that line, and
every VDD and VSS pin row of the partition gets an M8 strap of its own. The
table gives each level's share of the 14 mV for one pin row of 6.4 mA.

============================== ====================================== ======== =======
Level                          Sizing                                 Ohm      Share
============================== ====================================== ======== =======
M6 pin, via to the centre line M7 pair 0.096 um apart on the line,    0.42     2.7 mV
                               0.32 um of M6
V6                             4 x 7 cuts on 0.288 x 0.544 um         0.29     1.9 mV
M7, V7 array to the pin row    0.3 to 0.55 um of 0.544 um M7          0.3      1.9 mV
V7                             5 x 14 cuts on 0.544 x 1.6 um          0.12     0.8 mV
M8, V8 array to V7 array       M9 pair 1.0 um apart on the line,      0.25     1.6 mV
                               about 1 um of 1.6 um M8
V8                             14 x 14 cuts on 1.6 x 1.6 um           0.03     0.2 mV
Margin                                                                         5.0 mV
============================== ====================================== ======== =======

The M6 pin strap is the partition's and cannot widen, so its share is bought
with distance. 3 mV allow 0.36 um at 6.4 mA, and a pair of 0.544 um M7
straps 0.096 um apart puts each via array 0.32 um from the centre. The M7
straps keep their 10.8 um pitch over the rest of the partition, and the
narrower pair leaves the top's M7 tracks as they were.

M8 is sized by the pin rows, not by current. A VSS pin row lies 0.384 um
below each VDD row, and two M8 straps must keep 1.0 um apart, so no M8
strap can lie over both. Each M8 pair therefore straddles a pin-row pair,
VSS below and VDD above, and leaves 0.31 um of M7 between the edge of each
V7 array and its pin row. The pitch is the pin rows' 5.4 um. The north
partitions' rows lie 253.44 um above the south ones, which is 0.36 um off
the 5.4 um pitch, so the grid script centres the M8 pairs on the mean and
each row is 0.18 um off its ideal place. M8 carries nothing but power at the
top, so 1.6 um straps at 5.4 um cost no signal tracks.

The M9 pairs sit on the centre lines of both partition columns, 394.09 um
apart. Their pitch is 21.894 um (18 pitches), the one nearest the old
21.6 um, with 1.0 um between the straps of a pair. M9 also carries nothing
but power.

The top's cells are fed through the same M8 straps. At 5.4 um each M5 to M8
stack serves 10.8 x 5.4 um, about 0.22 mA at the north end of the spine
(1.5 mV), and no M5 strap runs more than 2.7 um from an M8 strap.

The grid script derives the offsets of M7, M8 and M9 from the partitions:
the M9 and M7 pairs from each partition's middle, and the M8 pairs from the
lowest VDD and VSS shapes of each partition's M6 pins. Their widths,
spacings and pitches are settings.

Partition grid
^^^^^^^^^^^^^^

A partition may use M1 to M6 only, and its M6 straps are its pins. The 7 mV
are shared for the r11 hot spot as 3 mV for the rails, 1.5 mV for V5, 1 mV
for M5, 1 mV for the V2 to V4 stack and 0.5 mV of margin. The rails' drop
grows with the square of the distance from a row's end to the nearest M5
strap. At 4.3 um it was 5.6 mV, so 3 mV allow 3.1 um, and a row can end
anywhere between two straps. An M5 pitch of 2.7 um, half the M6 pitch, keeps
every row end within that. It also halves the current in each V5 via and
each V2 to V4 stack. Wider M5 straps or denser M6 straps reach neither
share, because the rails are the largest part.

The proposals were tried on a copy of the routed partition of r10. Its grid
was stripped and built again by the router's grid commands, as the flow
builds it, and solved by OpenROAD's ``analyze_power_grid`` with the kit's
resistances (``setRC.tcl``, with ``set_layer_rc`` for M8 and M9) and the
instance powers of the partition's sign-off run, macros included. The
unchanged grid gives 1.45% on both rails there, exactly the sign-off's
figures, at the same cells.

======================= ===== ===== ==================== ===============
Proposal                VDD   VSS   M5 tracks taken      M6 tracks taken
======================= ===== ===== ==================== ===============
r11, M5 0.12 at 5.4 um  1.45% 1.45% 8.8% (560 of 6,333)  15.4%
M5 0.216 at 5.4 um      1.19% 1.25% 12.4% (784)          15.4%
M6 0.288 at 2.7 um      1.32% 1.32% 8.8% (560)           30.8%
M5 0.12 at 3.6 um       0.92% 0.90% 13.3% (840)          15.4%
M5 0.12 at 2.7 um       0.67% 0.63% 17.7% (1,120)        15.4%
======================= ===== ===== ==================== ===============

A strap pair with the wide-wire spacing of 0.072 um beside it takes 10 M5
tracks (0.048 um pitch), 14 at 0.216 um, or 13 M6 tracks (0.064 um pitch).
The port strip (20 um, 417 M5 tracks) loses 37 of them to the straps now, 56
at 3.6 um and 74 at 2.7 um. The pool channel (16 um, 333 tracks) loses 30
now, 44 at 3.6 um and 60 at 2.7 um. No M6 track changes, so the pins on the
spine edge and the top's view of the partition stay as they are.

The grid for the partition is therefore M5 at 2.7 um, with 2.3 mV left of
its 7 mV. In the flow's grid section it would read::

    set grid(straps) {
        {M5 0.12 0.072 2.7 0.3}
        {M6 0.288 0.096 5.4 0.513}
    }

An M5 pitch of 3.6 um also meets the share on this placement, with 0.5 mV
left. Where a row ends beside a bank depends on the placement, though, so
3.6 um is the fallback if the port strip cannot give up the 19 further
tracks.

The grid at 2.7 um was built in r16a, on the same netlist, placement
settings and tree as r13b. The port strip could not give up the tracks: the
global routes read setup -177.9 ps (TNS -9,970 ps) against -85.7 ps (-595
ps) at 5.4 um, 16% of the die asked for more than detailed routing can fill
(12% at 5.4 um), and detailed routing still had 1,057 markers after 18
minutes, where the grid at 5.4 um had none after 9. The run was stopped and
the flow keeps M5 at 5.4 um (runs/r16). The next attempts are a denser M5
that leaves out the port strip and the pool channel, and the 3.6 um
fallback, which takes 19 fewer tracks in the strip; neither is built yet.

Sizes and margins
-----------------

Period budgets
~~~~~~~~~~~~~~

The budgets below are estimates from the kit's SS Liberty at light load,
with the derates above, before placement. The measured slack of each path
comes from the first placement and routing runs, recorded in runs/. The
period is 714 ps, and 21 ps of uncertainty leave 693 ps for each path. The
crossbar-to-SRAM and read-to-compare paths must keep 30 ps of setup slack in
``func`` after insertion. The estimates use LVT cells. SLVT, which may make
up at most 28% of the cells, is the reserve for paths that miss after
placement.

================ ========= ========= ========= =========
Item (ps)        Read and  Crossbar  Hash P2   Hash P3
                 compare   to SRAM
================ ========= ========= ========= =========
Launch           240       70        70        70
Logic x 1.05     247       229       389       423
Wire x 1.05      10        79        10        10
Setup            24        55        24        24
Clock skew       20        20        20        20
Total            541       453       513       547
Slack of 693     152       240       180       146
================ ========= ========= ========= =========

The launch is the SRAM's clock-to-output of 218 ps with its 10% derate, or a
scan flip-flop's 67 ps with 5%. The setup is the SRAM's 50 ps with 10%, or a
flip-flop's 24 ps.

- The compare is an XNOR, a 32-input AND in three levels, and the entry
  select (buffer and AO22), about 235 ps at SS.
- The crossbar path is the bank compare against lower lanes (76 ps), the
  grant (40 ps), the one-hot lane select (64 ps), the test select (38 ps),
  and up to 150 um of buffered wire across the band.
- The hash uses radix-4 Booth recoding (17 rows for the low 32 bits of the
  product). P2 recodes and reduces to four rows with four levels of full
  adders. P3 does the last two levels and a 32-bit parallel-prefix add. In
  one stage the hash would need about 940 ps, hence two stages.

The path with the widest fanout is the stall. It runs from the conflict
detection at P4 to the clock gates of P1 to P4, and through the issue
decision at P1 to the enable and address pins of the pool macros, about
150 um away. With its SRAM setup it is estimated at about 520 ps, which
leaves about 170 ps.

Pins on the spine edge
~~~~~~~~~~~~~~~~~~~~~~

=================================================== ==========
Partition pins                                      Count
=================================================== ==========
``rin_`` (1,536 data, 4 mask, valid, credit)        1,542
``rout_`` (1,536 data, 4 mask, valid, credit)       1,542
``tl_``                                             130
``cfg_``                                            56
``sts_``                                            24
BIST                                                4
Scan and test                                       30
Clock and reset                                     2
Total                                               3,330
=================================================== ==========

The spine edge is 240 um long and is crossed by the horizontal layers.

====== ========================================== =========== ================
Layer  Pitch (technology LEF and track grid)      Tracks      Free for pins
====== ========================================== =========== ================
M2     no pitch in the LEF (18 nm width and       6,222       5,333 off the
       spacing), 7 tracks per 270 nm row                      rails
M4     48 nm                                      5,000       5,000
M6     64 nm                                      3,750       about 3,080
                                                              beside the straps
====== ========================================== =========== ================

The pins go on M4 and M6, and M2 is left to the cells near the edge. The
3,330 pins take 41% of the 8,080 free tracks on those layers, or 82% at
every other track. At every other track the pins fill about 200 um of the
240 um edge.

At the top, the vertical layers M3, M5 and M7 give the spine (90 um) 5,781
tracks. Between the north and south pairs it carries about
1,900 wires (the hop from ``u_part1`` to ``u_part2``, the table-load data of
the south pair, and the control pins of the north pair), which is 33%. The
south-west strip reaches the spine through about 1,520 tracks (the corridor
and the 10 um west of the keep-out) with about 470 wires of configuration,
status, BIST and scan, which is 31%.

Port budgets
~~~~~~~~~~~~

Each partition port is timed against the mean clock arrival at the
partition's registers. The budgets are measured on the top's routed layout,
with the partition as its timing view, by ``make port-budgets``: at each
partition pin of the four instances the earliest arrival at FF and the
latest at SS are taken against that instance's mean register arrival (the
arrival at its clock pin plus the partition's own mean insertion, 204.5 ps
at FF and 300.2 ps at SS in run r10). For an output the least delay is the
hold that the top's capturing register asks of it. The east pair is
mirrored (MY), so each group is measured in both orientations. The whole
table of run r12 is in runs/r13_port_budgets_r12.rst.

================== ================= ================= ===============
Port group         Earliest, FF (ps) Latest, SS (ps)   Delays in the
                   R0 / MY           R0 / MY           SDC, least /
                                                       largest (ps)
================== ================= ================= ===============
``rin_data``       +22.2 / +21.7     +323.4 / +291.0   15 / 250
``rin_mask``       +25.9 / +24.2     +209.7 / +243.8   15 / 250
``rin_valid``      +42.6 / +37.6     +217.7 / +211.7   30 / 230
``rout_credit``    +36.9 / +34.5     +227.3 / +209.3   25 / 240
``tl_data``        +21.2 / +18.1     +306.1 / +304.5   10 / 250
``tl_valid``       +33.8 / +29.2     +196.6 / +186.9   20 / 210
``cfg_``           +22.1 / +18.4     +373.1 / +288.4   10 / 250
``core_rst_n``     +22.1 / +29.0     +177.1 / +186.0   10 / 200
``bist_en``        +28.5 / +18.7     +178.5 / +175.8   10 / 200
``bist_start``     +44.8 / +58.1     +276.7 / +264.1   35 / 250
``rout_data`` out  -18.2 / -15.0     +308.9 / +344.5   -25 / 250
================== ================= ================= ===============

The least input delay of each group is its earliest arrival in either
orientation, less 5 ps for the tree's and the top's changes, rounded down
to 5 ps. Before run r13 every least delay was 0, which asked the partition
to pad each input for the whole spread of its port registers' clock; about
4,000 of the 25,000 hold cells sat on ``rin_data``. The other outputs ask
for no hold at the top (their least delays measure +6 to +89 ps) and keep 0.
Where the latest arrival stays well inside 250 ps, the largest delay is
that arrival with about 10 ps more, rounded up to 10 ps, so that the
partition is not asked for time that the top does not take (``core_rst_n``
into the status and BIST registers missed by 13 ps against 250 ps in run
r13).

The latest arrivals disagree with the budget of 250 ps in the SDC. The
top's station and load-distributor registers are clocked about 48 ps after
the partitions' mean, and their outputs reach the partition pins through
an x1 inverter and an x2 buffer, so ``rin_data`` arrives up to 323 ps and
``tl_data`` up to 306 ps after the mean, and ``rout_data`` needs its data
345 ps before the next edge at the worst station. Each level passes alone
because the top is timed with the partition's view, which shows the short
path behind each pin, and gains about 29 ps of common clock path that the
partition's own check does not see. Flat timing of run r12 still missed
setup by 4.4 ps. The budgets are brought into agreement from the top's
side: its launching and capturing registers must be clocked at the
partitions' mean and drive the pins with sized buffers, so that the
latest arrival stays within 250 ps. Until that is done, flat timing is the
check of these paths.

The subsystem's own ports count their budgets from the mean clock arrival
at the registers. At the top alone that mean takes only the top's 15,758
registers, because each partition is a timing view there; flat timing, as
an integrator sees the subsystem, takes all 120,986, nine in ten of them
the partitions'. The two references agree only as far as the partitions'
registers are clocked with the top's. If a partition's registers come g ps
after the top's on average, the flat mean comes 0.87 g ps after the top's.
The reference register of flat timing, a partition's, also spreads wider
between early and late arrival than the top's: its early arrival came a
further 2.6 to 4.3 ps before, and its late arrival 4.5 ps after. Flat hold
on an input is then the top's own hold plus 0.87 g less 3 to 4 ps at FF,
and flat setup on an input the top's own less 0.87 g and 4.5 ps at SS (run
r24). Two measures hold both within reach:

- The top's tree stage clocks the partitions' registers 6 ps after the
  top's at SS on the placement's wires. Sign-off's extraction of the
  routed tree reads the top's registers 4 to 12 ps later against the
  partitions' than the tree stage does (runs r23 and r24). On r24b g came
  to -2.7 to +1.2 ps at SS and -8.8 to +0.3 ps at FF, where r23b, balanced
  to zero, had -12.3 to -6.5 ps and -12.8 to -5.1 ps.
- The flow's mode of the top's SDC gives the core clock's inputs a least
  delay of -12 ps instead of 0, so that hold repair pads them for a
  reference up to 12 ps earlier. Sign-off's modes keep 0. More would close
  the table-load inputs' window between hold and setup: with -20 ps the
  global routes missed setup by 53.4 ps on ``tl_data`` into the load
  distributor's port register (run r24).

The APB clock reaches only the top's registers, so its ports have the same
reference in both. A partition's own inputs are no ports in the flat
design: each is a path from a top register, timed across the partition's
edge.

Outline
~~~~~~~

The core is sized from the synthesized cells, with flip-flops counted as
their scan twins, 13% added for the clock tree, the repairs and the hold
cells, and the macros, at 62%. In the routed layout of run r10 the tree,
the repairs and about 27,000 hold cells (1,809 um2) had added 25% to the
synthesized 13,361 um2, which put the core at 66.65%. The locked outline
of 77,000 um2 allows 13.5% at 62% (core 307.75 x 246.24 um, die 76,981
um2). With the chains ordered by clock leaf and the input budgets above,
run r13 ended with 17,409 hold cells (1,158 um2) and 63.13%, 0.13 points
over the 1-point tolerance. Most of the hold cells left pad the row
pipeline, whose stages sit on separately gated branches of the tree that
spread apart once routed.

Area
~~~~

Partition utilization is (standard cells + macros) / core area, 62% on the
routed partition.

========================================= =============== =====================
Item                                      Estimate        Measured
========================================= =============== =====================
Core of a partition                       290 x 240 um,   from the first
                                          69,600 um2      placement (runs/)
Cells and macros at 62%                   43,152 um2
Macros                                    31,808 um2
Left for standard cells                   11,344 um2      from the first
                                                          placement (runs/)
Partition cells                           70,000          from the first
                                                          synthesis (runs/)
Partition flip-flops                      21,600          from the first
                                                          synthesis (runs/)
Scan flip-flops (SDFHx1, 0.3645 um2)      7,873 um2
Hold buffers on SRAM inputs (3,792)       about 330 um2
Top cells                                 35,000          from the first
                                                          synthesis (runs/)
========================================= =============== =====================

Scan flip-flops take about 7,900 of the 11,300 um2 for standard cells, so the
outline is recomputed from the first synthesis before it is frozen. Counting
every register that this plan names (ten row registers of 1,541 bits, the
head register, three held rows in the compactor, the bank input registers
and the probe registers) gives about 24,000 flip-flops, more than the
estimate of 21,600. If the first synthesis gives more than 22,400, the
partition needs a fifteenth chain, which changes the scan ports, and the
core grows to keep 62%. ``LANES`` is set after the first synthesis to the
value, 2 or 4, that comes nearest these estimates.
