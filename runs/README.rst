Runs
====

==== ============== ============ ========== ========= ======= ========= ===== ===============
Run  Level          Stage        WNS (ps)   TNS (ps)  Hold    Overflow  DRC   Area (um2)
==== ============== ============ ========== ========= ======= ========= ===== ===============
r01  hjp_partition  synthesis    estimate   n/a       n/a     n/a       n/a   42,564 (LANES 2)
r02  hjp_partition  placement    +21.5      0         +24.3   not run   n/a   14,616 cells
r03  hjp_top        placement    +85.2      0         -6.6    not run   n/a   8,592 cells
r04  both           RTL benches  n/a        n/a       n/a     n/a       n/a   n/a
r05  hjp_partition  global route +24.9      0         +9.6    16,472    n/a   110,572 cells
r06  hjp_partition  routed       -191.9     -85,773   +1.0    0         50    not extracted
r07  hjp_partition  routed       -59.0      -4,031    +3.7    0         0     256,244 cells
r08  hjp_top        routed       -19.3      -93       +0.7    0         0     62,976 cells
r09  both           sign-off     -68.2      -895      +1.4    0         0     whole, recorded
r10  hjp_partition  routed       -11.5      -1,606    +3.8    0         0     routed repair
r10  hjp_top        routed       +7.5       0         +7.9    0         0     routed repair
r11  both           sign-off     -20.3      -425      +1.6    0         0     whole, recorded
r12  hjp_top        routed       +10.7      0         +11.5   0         0     grid via stacks
r13  hjp_partition  routed       -18.3      -80       +3.6    0         0     budgets, leaves
r14  hjp_top        routed       +6.1       0         +6.5    0         0     grid from current
r16  hjp_partition  routed       +7.6       0         +2.9    0         0     detours, ECO
r17  hjp_top        routed       +2.9       0         +13.2   0         0     on r16f
r18  hjp_partition  routed       +41.7      0         +10.0   0         0     row-end straps
r19  hjp_top        routed       +9.6       0         +13.6   0         0     on r18g
r20  hjp_partition  sign-off     +20.1      0         +5.6    0         0     port skew, PASS
r21  hjp_top        sign-off     +3.6       0         +13.4   0         0     whole, PASS
r22  hjp_partition  sign-off     +9.0       0         +6.1    0         0     pool channel, PASS
r23  hjp_top        sign-off     +9.9       0         +2.4    0         0     whole, PASS
r24  hjp_top        sign-off     +11.8      0         +2.7    0         0     flat budgets
==== ============== ============ ========== ========= ======= ========= ===== ===============

Timing is at SS with ideal clocks and placement wire estimates, 21 ps of
setup uncertainty and 5% derates (10% on the SRAMs).
Run r05 gives setup and hold after the clock tree (hold at FF) and the
global routing overflow; it did not route. From r06 on the figures are
those of the layout flow on extracted wires (setup at SS, hold at FF), the
DRC column counts the router's markers, and the area column counts cells
with fill. Run r08 also holds the whole sign-off of both levels. Run r09
gives the partition's sign-off slack (setup at SS, hold at FF) of its
recorded whole run; r10 gives the flow's figures after the routed repair.
Run r11 gives the partition's sign-off slack of the whole runs on the
layouts of r10, and r12 the top's flow figures with the grid's via stacks
cut to four rows, with the top's whole run and flat timing on them. Run
r13 gives the flow's figures of the partition's layout r13b, with the port
budgets taken from the top and the chains ordered by clock leaf, and r14
the top's flow figures on that partition with the grid derived from the
current. Run r16 gives the flow's figures of the partition's layout r16f,
whose ECO stage routes detoured nets again and repairs the bank paths and
input holds with flow-only margins, and r17 those of the top on it (r17c).
Run r18 gives the flow's figures of the partition's layout r18g, with extra
strap pairs at the row ends beside macros, clock leaves in the ECO stage's
detour pass and the ECO's hold repair aimed 10 ps beyond zero, and r19 those
of the top on it (r19d), whose input paths take a 20 ps setup margin in the
routed repair. Run r20 gives the partition's sign-off slack of its recorded whole
run on layout r20h, whose port registers are balanced among themselves (SIGNOFF
PASS), and r21 the top's sign-off slack of its recorded whole run on layout r21c,
whose routing stage checks the routed repair on OpenROAD's extraction
(SIGNOFF PASS). Run r22 gives the partition's sign-off slack of its recorded
whole run on layout r22c, built from the RTL with the mended row pool and
compactor and a pool channel of 18 um (SIGNOFF PASS), and r23 the top's
sign-off slack of its recorded whole run on layout r23b, built from the RTL
with the mended load distributor and APB bridge (SIGNOFF PASS). Run r24
gives the top's sign-off slack of its recorded whole run on layout r24b, whose
partitions are clocked later against its registers and whose inputs are padded
for the flat design's earlier reference (SIGNOFF PASS); flat timing meets there.
