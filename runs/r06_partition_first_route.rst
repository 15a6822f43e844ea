r06: first detailed route of the partition
==========================================

The partition was taken from synthesis through detailed routing with the
20 um port strip of the r05 trial (``make route-hjp_partition``). The flow
now reads the constraints in a mode of its own, ``flow``, which is ``func``
with ``bist_en`` left free, so that the repairs after the tree and after
global routing see the BIST legs into the macros too. A first try also left
``scan_en`` free, and the whole scan-enable tree then had to meet the
functional period: placement ended 1,284 ps short on it, so ``scan_en`` and
``test_mode`` stay under case analysis in the flow.

============================== ================ ================
Stage                          Setup SS (ps)    Hold FF (ps)
============================== ================ ================
Clock tree, before repair      -72.0            -37.9
Clock tree, after repair       -65.5            +9.1
Global route, after repair     -225.9           -12.3
Detailed route, extracted      -191.9           +1.0 (SS +16.8)
============================== ================ ================

Global routing had no overflow, with a local peak of 144% at (225.7,
50.2) um. On the global routes the register clock arrivals spread over
93.5 ps, against 30.3 ps at the tree, and the east third of the partition,
which holds the port strip, came out 40 to 70 ps later than the west. The
worst paths run from the row port registers in the strip to the pool's
mask registers and write data, through buffers that drive 59 fF of wire.
The tree stage added 11,907 hold buffers and the repair on the global
routes 6,573 more.

Detailed routing took 1,639 s and left 50 router markers (30 shorts), all
at the south mouth of the 16 um channel between the two pool columns, whose
macro pins all face that channel. The routed repair of the router ran three
rounds in 624 s and undid each, since every round brought new markers. A
routing ECO that removed and routed again the 64 nets at the markers left
29, and rounds that also took the neighbouring wires made it worse (48 to
77). Extraction refuses a layout with shorts, so this run has no SPEF, no
final design and no views.

Changes for the next run: the pool channel widens from 16 to 20 um, the
routed repair is off, and the ECO stage reroutes only the nets at the
markers, for up to four rounds. Not addressed yet: the clock spread on the
global routes, and the hold buffers, which fill the port strip.
