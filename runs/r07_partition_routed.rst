r07: the partition routed clean
===============================

After r06 the RTL took two changes (the age of a parked beat now counts its
arrival cycle, and the append stage fills its slot by a case), and the
layout took three. A soft placement blockage keeps cells out of the south
mouth of the pool channel, 6 um below to 12 um above the pool's lower edge.
Hold is repaired a second time after the incremental global route, because
the clock nets that the update moves change the skew between neighbouring
scan links (hold read -30 ps at FF before). The routed repair stays off.

A try with the pool channel widened from 16 to 20 um drew more logic into the
channel and overflowed global routing again (4,527 nets across an edge of
4,010 tracks), so the channel stays at 16 um.

============================== ================ ================
Stage                          Setup SS (ps)    Hold FF (ps)
============================== ================ ================
Clock tree, after repair       -30.4            +9.5
Global route, after repair     -134.8           +2.9
Final, extracted               -59.0            +3.7
============================== ================ ================

Detailed routing converged to no marker in 792 s, with no antenna fault and
no unrouted net, so the ECO stage had nothing to do. The whole flow from
synthesis to the timing views takes about 17 minutes on eight threads.
Register clock arrivals spread over 72 ps at SS (268.7 to 340.7 ps). The
partition holds 256,244 cells with fill (26,256 flip-flops, 7.1% SLVT by
count), and the hold repairs added about 25,000 delay cells and buffers.

The worst setup paths run from the table-load port (``tl_data``) into the
load controller's data register and from the row port registers into the
write data of pool macro 2. The bank paths meet timing but not their 30 ps
targets: crossbar to SRAM +5.4 ps (bank 15) and read to compare +11.2 ps
(bank 8).

The sign-off of this layout is in the run table and in signoff/pending.
Not done here: the routed repair (off), and the clock spread on the global
routes, which the tree does not yet plan for.
