r17: the top on the partitions of r16, with its own detour pass and hold aim
============================================================================

The top of r14 missed hold by 4.4 ps at FF on one row input
(``rin_data[1300]`` into the row input register), its minimum period by
18.3 ps (the partition view's own, which carried the partition's hash
stage), and the slew limit on 40 partition outputs (440 ps at
``u_part*/rout_data[1020]``).

Diagnosis
---------

- Slew. The top's net from ``u_part3/rout_data[1020]`` to its first buffer
  is 1.8 um long; the 440 ps come from inside the partition, whose net from
  that pin's output buffer (a BUFx4) to the pin, 22 um apart, ran 80 um up
  the east edge and back (runs/r16). The partition's ECO stage now routes
  its port nets again within a length bound.
- Hold. Sign-off counts the row inputs' least delay from a register near
  the mean clock arrival that it picks on its own extraction; it read the
  row input register 10.9 ps worse than the flow did (-4.4 against +6.5 ps
  at FF). The top's routed repair now aims hold 12 ps beyond zero.
- Minimum period. It follows the partition view; the partition of r16
  meets setup at sign-off with +17.7 ps.
- The top also routes its own detoured nets (ports, partition pins, nets
  behind slew misses and on late paths) again before its routed repair, as
  the partition's ECO stage does: one or two nets on each layout.

Layouts
-------

``top_r16t`` is the new top flow on the partition of r13b; r17 is the top
on the partition of r16c, and r17c and r17d on that of r16f. r17c missed
setup at sign-off on ``rin_data[739]`` into the row input register (-3.4
ps, 3 endpoints): sign-off counts the largest input delays from another
register than the flow (6 ps later), and the path carried eight hold
buffers from an earlier stage while the flow read its hold at +38.7 ps.
r17d (the committed flow) gives the registers that capture an input path
with under 15 ps of setup slack 10 ps more setup uncertainty while the
routed repair runs (334 registers), which takes such padding out. Sign-off
figures come from ``--only slack,electrical,grid,ir`` (r17, r17c) and
``--only slack,electrical`` (r17d).

=============================== ========= ========= ========= ========= =========
Figure                          r14       top_r16t  r17       r17c      r17d
=============================== ========= ========= ========= ========= =========
Partition layout                r13b      r13b      r16c      r16f      r16f
Setup at SS, flow               +6.1 ps   +6.2 ps   +6.5 ps   +2.9 ps   +10.2 ps
Hold at FF, flow                +6.5 ps   +12.2 ps  +12.2 ps  +13.2 ps  +13.2 ps
Setup at SS, sign-off           +7.9 ps   +8.5 ps   +3.5 ps   -3.4 ps   +4.9 ps
Hold at FF, sign-off            -4.4 ps   +3.1 ps   +11.9 ps  +14.5 ps  +13.7 ps
Minimum period, sign-off        -18.3 ps  -18.3 ps  met       met       met
Slew over 320 ps, sign-off      40 pins   40 pins   0         0         0
Grid check                      pass      not run   pass      pass      not run
Static IR drop, VDD and VSS     not run   not run   1.54%,    1.54%,    not run
                                                    1.35%     1.50%
Router markers                  0         0         0         0         0
=============================== ========= ========= ========= ========= =========

The top's IR drop of r17c (1.54% on VDD near (398.8, 575.9), 1.50% on
VSS) meets its 2% share, and with the partition's 1.0023% (r16f) the
subsystem adds up to 2.54% against the 3% of the specification. r17d
changes only the routed repair of r17c, and its IR was not run.

Flat timing
-----------

``make flat-timing`` (the project's own flat run in sta, both levels' final
netlists and SPEF, each partition copy by its orientation) on r16f and
r17d first read setup -971.2 ps at SS in func and bist: it timed the BIST
controller's mode registers through the partitions' ``bist_en`` pins into
every bank's data select. The top's constraints cut those paths at the
block pins and each partition holds ``bist_en`` constant in every mode, but
in the flat netlist the pins are hierarchical and no ``-to`` names them.
The flat script now cuts the same paths through the pins, and the four
flat sessions of func and bist were run again (the shift sessions ran
before the cut, which can only remove paths):

=========== ======= ============== ============ =============== ===============
Corner      Mode    Check          Flat (ps)    Levels alone    Across R0, MY
=========== ======= ============== ============ =============== ===============
SS          func    setup          +10.8        +10.0           +66.4, +67.2
SS          bist    setup          +10.8        +10.0           +66.4, +67.2
SS          shift   setup          +204.7       +204.7          +6,973, +6,752
FF          func    hold           +5.4         +5.4            +33.3, +26.5
FF          bist    hold           +5.4         +5.4            +33.3, +26.5
FF          shift   hold           +5.3         +0.7            +49.2, +52.2
=========== ======= ============== ============ =============== ===============

Flat timing meets setup and hold in every mode on these layouts; r12's
misses (-4.4 ps setup, -1.4 ps hold in shift) are gone. The table is
``build/flat/flat_timing.rpt``.

Not run here: the top's whole sign-off (its ``drc`` alone takes most of
two hours) and therefore its record; see the run table for what ran.
