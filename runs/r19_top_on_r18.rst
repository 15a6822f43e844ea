r19: the top on the partitions of r18, input margins for clock gates and at 20 ps
=================================================================================

Each partition layout of r18 (r18e, r18f, r18g) changes the partition's views,
so the top was laid out again on each (r19 on r18e, r19b on r18f, r19c and
r19d on r18g), and sign-off's ``slack`` and ``electrical`` checks ran on each
(``signoff run signoff/hjp_top.toml --only slack,electrical -j 4``, beside
the partition's whole run). The top's whole run was not made on these
layouts: it reads the partition's recorded whole run, which ran at the same
time.

Misses and causes
-----------------

Each miss was an input path, where the flow and sign-off count the largest
input delays from the register nearest the mean clock arrival, each on its
own extraction (runs/r17):

- r19: ``bist_start`` into ``u_bist_ctrl.start_q``, -11.2 ps at sign-off
  (1); an input path into a register, whose 10 ps margin fell short.
- r19b: ``rin_valid`` into the row input's clock gate enable, -7.1 ps at
  sign-off against +0.6 ps in the flow. A clock gate's clock pin is no
  register clock, so the input margin skipped the gate.
- r19c: ``rin_data[565]`` into its row input register, -1.0 ps at sign-off
  against +7.7 ps in the flow, behind seven hold buffers; the 10 ps margin
  fell short.
- r19d: no miss (+0.7 ps at sign-off, +9.6 ps in the flow).

(1) The flow's end report of r19 was overwritten by r19b before it was
read; its worst setup end was +8.0 ps, so the flow read this path at +8.0 ps
or more.

Fixes
-----

- The clock gates that capture an input path now take the input setup
  margin through their clock input (``is_clock`` on an input pin), since
  they have no register clock pin (74 pins in r19c).
- The margin is 20 ps (was 10), given to the capture pins of input paths
  under 25 ps (was 15) of setup slack while the routed repair runs (537
  pins in r19d).

Figures
-------

=============================== ========= ========= ========= =========
Figure                          r19       r19b      r19c      r19d
=============================== ========= ========= ========= =========
Partition layout                r18e      r18f      r18g      r18g
Setup at SS, flow               +8.0 ps   +0.6 ps   +7.7 ps   +9.6 ps
Hold at FF, flow                +14.3 ps  +14.1 ps  +13.6 ps  +13.6 ps
Setup at SS, sign-off           -11.2 ps  -7.1 ps   -1.0 ps   +0.7 ps
Hold at FF, sign-off            +10.7 ps  +11.0 ps  +10.9 ps  +10.2 ps
Electrical, sign-off            pass      pass      pass      pass
Router markers                  0         0         0         0
=============================== ========= ========= ========= =========

r19d's top holds 229 hold cells and 705 clock tree cells among 65,052
cells; the routing stage took 7 detoured nets again.

The setup margin at sign-off is 0.7 ps on r19d. The flow-to-sign-off
difference on input paths was 6 to 9 ps in r17 and r19; the 20 ps margin
reaches about +10 ps in the flow on the load distributor's skid registers,
so a layout that lands differently can still miss.

Flat timing on r18g and r19d
----------------------------

Four of the flat run's sessions ran on these layouts (``make
flat-flat-slow-func flat-flat-slow-bist flat-flat-fast-func
flat-flat-fast-shift``, side by side; the partition-alone and top-alone
sessions, the fast bist and slow shift sessions and the table were not
run):

======= ======= ======= =============================================== ==================
Corner  Mode    Check   Flat, worst (class)                             Partition copies
======= ======= ======= =============================================== ==================
SS      func    setup   +19.7 ps                                        across edges +57.0
SS      bist    setup   +19.7 ps                                        across edges +59.2
FF      func    hold    -0.4 ps (top): ``rin_data[310]`` into its row   +10.0 ps
                        input register, 2 ends, -0.5 ps in all
FF      shift   hold    -6.6 ps (top): ``tl_data[41]`` into the load    +10.1 ps
                        distributor's skid register, -46.9 ps in all
======= ======= ======= =============================================== ==================

The flat misses lie on the top's own input paths, which the top's sign-off
meets alone (+10.2 ps of hold at FF). In the flat run those paths count
their least input delay from the register nearest the mean clock arrival of
the flat design, 389.7 ps at FF for ``tl_data[41]``, while the capture
register sits at 466.8 ps: the six hold buffers of the path (83 ps) fall
6.6 ps short of the 77 ps between them plus uncertainty and hold time. The
paths inside the partitions' copies hold 10.0 ps or more in the flat run
(+3.5 ps in the partition's own sign-off). This stands as a listed miss in
``signoff/pending`` (flat-timing).
