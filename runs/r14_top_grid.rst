r14: the top's power grid from the current
===========================================

The top dropped 5.53% (VDD) and 4.78% (VSS) against its 2% share in r12.
The sign-off draws each partition's 0.289 A at the middle of each of its M6
pin straps, so the current enters along the partition's centre line, and
half of ``u_part2``'s current passed the one M7 strap 2 um from that line
(the plan's section Power grid gives the derivation). The grid now stacks an
M9, an M8 and an M7 pair on each partition's centre line, gives every pin
row an M8 strap of its own at 5.4 um, and keeps M5 at M7's 10.8 um pitch.

Each trial was built to GDS in a folder of its own with the r10 partition's
views and judged by the sign-off's ``ir`` item; routing is the flow's route
gate, setup and hold the flow's final figures.

===== ============================================ ===== ===== ===================== ==================
Trial Grid                                         VDD   VSS   Worst place           Routing, setup,
                                                                                     hold
===== ============================================ ===== ===== ===================== ==================
r12   M7 0.544 at 10.8 um, M8 and M9 1.6 at        5.53% 4.78% partition centres     clean, +10.7 ps,
      21.6 um                                                                        +11.5 ps
1     M7 pairs on the centre lines, 0.096 um       1.85% 1.96% spine corner by       clean, +11.1 ps,
      apart; M8 1.6 at 5.4 um beside the pin                   ``u_part0`` (306.3,   +7.0 ps
      rows; M9 pairs on the centre lines, 21.894               569.2)
      um pitch
2     as 1, M5 pitch 10.884 um, a pair 1.5 um      n/a   n/a   n/a                   236 markers,
      inside each spine edge                                                         +9.1 ps, +7.3 ps
3     as 1, M5 at 10.8 um, a pair 1.5 um inside    1.20% 1.12% south strip, lowest   clean, +6.4 ps,
      the spine's west edge                                    row (421.6, 1.4) for  +7.8 ps
                                                               VDD, spine's north
                                                               end for VSS
===== ============================================ ===== ===== ===================== ==================

In trial 1 the partitions' centres see 4.1 to 5.9 mV. For a pin row of
``u_part0`` the report's currents give about 2.4 mV on the M6 pin (5.75 mA
over 0.32 um) and 1.7 mV in V6, and most of the rest lies in the 0.55 um of
M7 up to the V7 array, close to the shares above. The worst cells are now
the spine's, at the corner where the north strip meets ``u_part0``. Their
rails end 9 um from the nearest M5 pair, because the pair of that pitch at
the spine's edge falls over the partition's halo. The M5 to M8 stack there
carries 0.43 mA (3 mV).

Trial 2 moved the M5 pairs to a pitch of 10.884 um, so that one pair stood
1.5 um inside each edge of the spine. That pitch drifted against the
partitions' M7 pairs, which keep 10.8 um and reach past the partitions'
edges, and where the two met near the die's east and west ends the router
left 236 markers, 181 of them V7 cut spacing. The M5 pitch must therefore
stay equal to M7's. Trial 3 keeps 10.8 um and only moves the pairs, so that
one stands 1.5 um inside the spine's west edge and one 2.2 um inside its
east edge, and its grid script stops if an M5 pair overlaps a partition's M7
pair. That takes the spine's corner off the top of the list. The worst
cells are now those of the south strip's lowest row on VDD (8.4 mV) and of
the spine's highest row on VSS (7.8 mV), where the rows lie beyond the last
M8 pair, and the partitions' centres stay at 4.1 to 6.0 mV. With the r11
partition's 1.45% the subsystem would drop 2.65% in all, and 1.9% with the
partition grid below.

The sign-off's other checks ran on trials 1 and 3 for about 30 minutes
each; ``routing`` did not finish in that time on either, and ``drc`` was
not run.

========================== ================================ ================================
Check                      Trial 1                          Trial 3
========================== ================================ ================================
grid                       pass, 7 of 7                     pass, 7 of 7
slack                      only the partition view's        setup -3.7 ps on 19 ``rin_data``
                           minimum period (-4.8 ps, r12)    inputs, and the minimum period
electrical                 8 pins over 320 ps, worst 329 ps 8 pins over 320 ps, worst 330 ps
========================== ================================ ================================

Trial 1 is the committed grid. Trial 2 showed that the M5 pitch must equal
M7's. Trial 3 moved the spine's hot corner off the list (1.20% and 1.12%),
but its setup misses on the row inputs could not be told apart from the
top's new partition-output buffers, so it stays out of the flow until a run
of it meets setup at sign-off.

The partition's grid was derived the same way on a copy of r10's routed
partition: M5 at 2.7 um gives 0.67% and 0.63% against the 1% share, for 74
of the port strip's 417 M5 tracks (37 today). It is not built yet.

The top was then built with this grid on the partition of r13 (layout r13b,
309.9 x 248.4 um), with the partitions' far-reaching outputs buffered at
their pins (3,329 of them) and the paths into the partitions' ``bist_en``
pins untimed. The die is 712.2 x 591.8 um (421,480 um2, against the goal of
423,000), and it routed with no router marker.

===================================== ============= =============
Figure                                r12           r14
===================================== ============= =============
Setup at SS (flow)                    +10.7 ps      +6.1 ps
Hold at FF (flow)                     +11.5 ps      +6.5 ps
Setup at SS, sign-off                 +8.7 ps       +7.9 ps
Hold at FF, sign-off                  +7.5 ps       -4.4 ps
Minimum period at partition pins      -4.8 ps       -18.3 ps
Slew over 320 ps, sign-off            8 pins        40 pins
===================================== ============= =============

The sign-off figures come from ``--only slack,electrical,grid`` (grid
passes). The hold miss is one ``rin_data`` input into the top's row input
register. The minimum period is the partition view's own, which carries the
partition's -9.1 ps hash stage. The slew misses are partition outputs that
drive the spine, worst 440 ps at ``u_part3/rout_data[1020]``, whose loads lay
within 50 um of the pin at placement and so got no buffer there. Not run on
this layout: ``ir`` (it needs the partition's finished run), ``routing``,
``drc`` and the rest of the whole run, and flat timing.

The sign-off's bench check at the top, run on this commit's benches, reads
0.945 rows per lane per cycle (0.933 in r08, before the bench drew its table
keys per bucket) and passes all 16 items.
