r16: detoured nets routed again, hold padding only where it misses, M5 at 2.7 um tried
======================================================================================

The partition of r13b left 38 slew misses at sign-off (40 in the flow), a
setup miss of -18.3 ps in the flow and -9.1 ps at sign-off, and 63.13%
utilization against 62% within 1 point. Its routed repair had undone both
its rounds. r13 read the slew misses as nets too long for a repeater over
the pool; that reading was wrong.

Diagnosis
---------

Each net behind a slew miss was measured on r13b's routed design (its pins'
box against the length of its routed wire):

=================== ======== ========= ==================================
Net                 Box (um) Wire (um) Load
=================== ======== ========= ==================================
net15272            86.3     341.2     ``_092389_/A``, 530 ps at sign-off
net15266            83.4     386.8     ``_083115_/A``
net15278            145.6    351.6     ``_106737_/A2``, ``_114987_/A2,A3``
_023410_            83.0     365.5     ``_092535_/A``
net15320            97.6     338.4     ``_092545_/A``
rout_data[1020]     22.0     about 300 port net, up the east edge and back
=================== ======== ========= ==================================

The nets ran three to four and a half times their box, round the crowded
gcells between the port strip and the pool (the global routes already held
the detour: 81 to 190 guide boxes on these two-pin nets). The routed repair
buffered them, and its buffers' new nets were detoured again, so it read
setup at -103 ps after each round and undid it. The top's 40 slew misses
(440 ps at ``u_part*/rout_data[1020]``) come from the same kind of detour
inside the partition: that pin's net from its output buffer, 22 um away,
runs up the east edge by 80 um and back.

On r13b, 691 signal nets run longer than 1.5 times their box plus 20 um,
273 longer than twice, 88 longer than three times.

Fix
---

- The ECO stage (``flow/route_eco.tcl``) extracts the routed design, takes
  the nets behind slew misses, on the worst path of each endpoint under
  20 ps of setup slack, and of every port, keeps those whose wire exceeds
  1.5 times their box plus 20 um, and routes them again with a bound of 1.2
  times their box plus 20 um (``set_net_routing -max_length``). The routed
  repair then runs once more, and the marker rounds follow.
- During that search and repair, the banks' clock pins and the result
  registers' clock pins take 30 ps more setup uncertainty, so that the
  crossbar-to-SRAM and read-to-compare paths are repaired to the
  specification's 30 ps; the constraints as written come back for the
  reports.
- The second hold round on the global routes pads only the ends that miss
  (it had taken 3,835 cells for 11 ends in r13b).
- The top routes its own detoured nets (ports, partition pins, slew misses,
  late paths) again before its routed repair, and its routed hold repair
  aims 12 ps beyond zero: sign-off counts the row inputs' budget from
  another register than the flow's mean arrival and read the row input
  register 10.9 ps worse than the flow in r14.

Trials on r13b's routed design
------------------------------

========================================= ========= ========= =========
Step (flow, extracted)                    Setup SS  Hold FF   Slew over
========================================= ========= ========= =========
r13b as routed                            -18.3 ps  +3.6 ps   40 pins
22 detoured nets routed again             -17.0 ps  +3.0 ps   6 pins
then the routed repair (both rounds kept) +15.5 ps  +3.0 ps   0
the ECO stage as committed, first form    +10.6 ps  +4.0 ps   0
========================================= ========= ========= =========

The 22 nets went from 6,466 um to 2,548 um of wire (net15272 from 341 to
99 um), with no router marker, and the design's whole wire fell by
3,400 um. The top, rebuilt on r13b with its own detour pass and the 12 ps
hold aim (``top_r16t``), read hold at FF +3.1 ps and setup +8.5 ps at
sign-off (``--only slack,electrical``), against -4.4 and +7.9 in r14; its
40 slew misses stayed, since they come from the partition's port nets.

Layouts
-------

r16a built the partition's M5 straps at 2.7 um, as the plan's grid
derivation chose, on the same netlist and settings. The port strip could
not give up the tracks: the global routes read setup -177.9 ps (TNS
-9,970 ps) against -85.7 ps (-595 ps) at 5.4 um, 16% of the die asked for
more than detailed routing can fill (12% before), and detailed routing
still had 1,057 markers after 18 minutes, where 5.4 um had none after 9.
It was stopped, and the grid stays at 5.4 um.

r16b is r13b's flow (the stages up to the tree are identical, cell for
cell) with the second hold round padding only missing ends and the ECO
stage's detour pass. r16c to r16f change only the ECO stage, each on
r16b's routed design:

- r16c holds the bank paths to 30 ps in the ECO stage's search and repair.
- r16d and r16e give the registers that capture an input path with little
  hold slack more hold uncertainty, and take the scan enable's buffer tree
  among the detour candidates. r16d's search took paths under 10 ps and
  found none, so its design equals r16c's; r16e took paths under 20 ps
  (197 registers) and 15 ps more, but searched before the detours were
  routed again, and the shortened port net of ``rin_data[1213]`` then
  dropped its hold from over 20 to 8.5 ps in the flow, so sign-off still
  read -5.8 ps there. The slew misses of r16c stood too: the clock gates'
  test enables hang on ``test_mode``, not on ``scan_en``.
- r16f searches the input registers after the detours are routed again,
  takes the trees of both ``scan_en`` and ``test_mode`` among the detour
  candidates with their constants lifted, and lifts ``test_mode``'s
  constant for the routed repair (the repair lifts ``scan_en``'s itself).

=================================== =========== =========== =========== ===========
Figure (flow, extracted)            r13b        r16b        r16c        r16f
=================================== =========== =========== =========== ===========
Hold cells                          17,409      13,486      13,486      13,571
Hold cell area                      1,158 um2   939 um2     939 um2     944 um2
Utilization, target check           63.13%      62.91%      62.91%      62.91%
Setup at SS                         -18.3 ps    +7.1 ps     +8.0 ps     +7.6 ps
Hold at FF                          +3.6 ps     +2.7 ps     +3.2 ps     +2.9 ps
Slew over 320 ps                    40 pins     0           0           0
Crossbar to SRAM (target 30 ps)     +79.4 ps    +71.9 ps    +72.1 ps    +72.6 ps
Read to compare (target 30 ps)      +30.4 ps    +21.7 ps    +42.8 ps    +43.3 ps
Detoured nets routed again          none        89          89          104
Their wire before, after (um)       n/a         8,426,      8,426,      10,267,
                                                2,382       2,384       3,558
Router markers                      0           0           0           0
=================================== =========== =========== =========== ===========

Every target of the partition's target check passes on r16c and r16f (SLVT
7.39%, utilization 62.91%, layers, bank paths, chains). In r16b the routed
repair of the route stage kept its first round and undid the other two,
which read setup at -81 ps, and the ECO stage's repair then kept its round.
The second hold round took 523 cells where r13b's took 3,835.

Sign-off (``--only slack,electrical``, the same checks as the whole run):

=================================== =========== =========== =========== ===========
Figure (sign-off)                   r13b        r16c        r16e        r16f
=================================== =========== =========== =========== ===========
Setup at SS, func and bist          -9.1 ps     +17.7 ps    +17.7 ps    +17.7 ps
Hold at FF, every mode              +2.0 ps     -4.8 ps     -5.8 ps     +3.4 ps
Slew over 320 ps (pins, worst)      38, 530 ps  6, 398 ps   6, 397 ps   0
=================================== =========== =========== =========== ===========

The hold misses of r16c and r16e were four row inputs into the row port
register (``rin_data[1213]`` the worst), and the slew misses the test
enables of six clock gates behind one detoured net of ``test_mode``'s tree.
r16f meets both.

Whole sign-off with ``--record`` on r16f
----------------------------------------

``signoff run signoff/hjp_partition.toml -j 8 --record``, alone on the
machine but for layout and check runs of the top and flat timing, took 1 h 32 min (``runs/signoff.csv``
is its record). Its verdict is SIGNOFF FAIL: 26 checks passed (drc, lvs,
routing, equiv, rtl, gatesim, bench, coverage, mutants, slack, electrical,
corners, parasitics, power, macros, grid, crossings, sdc, constrained,
exceptions among them), and ``ir`` and ``clocks`` failed:

- ``ir``: VDD 1.0023% against 1%, at ``macro_clock_buffer17333`` (214.4,
  98.6), on the pending list. VSS now meets its share, so its pending row,
  read at the run's start, failed as stale; it is removed.
- ``clocks``: the port skew now passes (34.5 ps against 35.7 ps at SS, 0 of
  3,606 port registers over), so its pending row failed as stale and is
  removed. New: 18 clock pins of one leaf net read 117.7 ps of slew at TT
  against 60 ps. The net (``clknet_leaf_24__029856_``, a BUFx12 with 29
  sinks in a 54 um box) has 181 um of wire on r16, against 105 um on r13b:
  the route stage detoured it, and the ECO stage's detour pass takes signal
  nets only. Taking the clock nets into that pass is the next fix.

The two stale rows are removed; the run was not repeated with the
corrected list. Setup +17.7 ps and hold +3.4 ps in every mode, power
201.2 mW (202.0 in r11).

