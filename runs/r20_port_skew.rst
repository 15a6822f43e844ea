r20: the partition's port registers balanced among themselves
=============================================================

The partition's whole sign-off on r18g failed on one item (runs/r18): the
port skew at SS, 53.3 ps against 35.7 on 25 of 3,610 port registers
(``u_append.p9_count[1]`` at 339.7 ps, mean 286.3 ps). Sign-off measures
each register at a port against the mean of the registers at ports, at each
corner; TT (34.9 ps) and FF (25.6 ps) passed.

The flow had no measure of it. The clock report (``scripts/clock_report.tcl``)
now gives, at each corner, the port registers' mean arrival and the largest
distance from it, with the register that has it: registers that a data input
reaches, or that reach an output, through logic alone, the clock, scan and
test control ports left out. It finds 3,602 such registers where sign-off
counts 3,610, and read r18g at +46.6 ps at SS where sign-off read +53.3 ps.

Diagnosis
---------

Late side (r18g). The tree stage hangs each macro's clock pin, behind a
buffer of its own, on the input net of the nearest register leaf. On r18g one
such buffer, 60 um away, loaded ``clkbuf_5_22__f_core_clk`` (a BUFx4) to
43.4 fF; its output reached 274.4 ps at SS, and the three leaves behind it,
which clock the port strip's control registers, came 22 to 31 ps after the
port registers' mean on the placement estimate and 45 to 53 ps after it
routed.

Early side (r20a). With that driver sized (below), r20a put the late side at
+17.4 ps but the early side at -41.8 ps at SS (flow). Most port registers sit
in the port strip behind one clock gate; its branch runs from a BUFx16f at
the strip's middle up and down 218 um of mostly M5 wire. The estimate timed
that net at 7.8 ps, the extraction at 23.6 ps (4.27 kOhm, 48 fF), and the
strip's leaves came out 40 ps later than at the tree while the bank side's
came out as estimated. The strip's registers set the port registers' mean, so
the few port registers on bank and pool leaves (bank results, auxiliary data,
configuration registers) fell 37 to 42 ps early.

Per leaf at SS, r20a (distance of the leaf's port registers from their mean):

=========================== ======== ========== ========== ============
Leaf                        Port     Tree stage Routed     Place (um)
                            regs     (ps)       (ps)
=========================== ======== ========== ========== ============
``clknet_leaf_36_core_clk`` 1 of 56  -7.5       -41.8      64, 74
``clknet_leaf_46_core_clk`` 32 of 39 -6.6       -39.2      161, 100
``clknet_leaf_44_core_clk`` 15 of 35 -5.7       -38.9      162, 112
``clknet_leaf_19__029858_`` 47 of 47 +6.3       +17.4      288, 89
``clknet_leaf_153_core_clk`` 1 of 1  +12.3      +15.3      273, 116
=========================== ======== ========== ========== ============

Runs
----

========= ================================================ ====================================
Run       Change                                           Result
========= ================================================ ====================================
r20a      Drivers of nets that take a macro buffer sized   Flow: port skew -41.8 ps at SS
          to keep their leaves' arrival                    (early side), +17.4 late; setup
                                                           +11.5 ps, hold +10.2 ps
r20b      The tree with wires of at most 60 um between     14 levels, insertion 336 to 353 ps
          cells                                            at SS (+75 ps); stopped at the tree
r20c      The tree built and repaired on estimates from    Port skew -20.0 ps at the tree;
          the extraction rules                             detailed routing stalled at about
                                                           200 markers for 15 passes; stopped
r20d      Wires of at most 100 um (7 threads, beside       Insertion +60 ps; setup -253.6 ps
          r20c)                                            on the global routes, under the
                                                           route gate; stopped
r20e      Early port registers given a leaf buffer at the  71 buffers; global routes missed
          tree stage (aim 10 ps on estimates from the      both gates: setup -310.3 ps on one
          rules)                                           detoured net, hold -38.0 ps at FF
                                                           on row inputs
r20f      As r20e with the setup gate at -350 ps           Hold -38.0 ps at FF on the global
                                                           routes, under the hold gate;
                                                           the gate went back to -250 ps
r20h      As r20a, with the early port registers given a   71 buffers, no router marker; flow:
          leaf buffer in the ECO stage on the extracted    port skew -19.1 ps at SS, -18.1 ps
          routes (aim 15 ps)                               at FF; setup +11.4 ps, hold +10.0 ps
========= ================================================ ====================================

r20g was stopped in placement while the step moved to the ECO stage. r20d ran
at 7 threads beside r20c, so it does not repeat at the flow's 8; it was not
carried further.

Fixes
-----

- Tree stage (``flow/cts.tcl``): before the macros are hung, the arrival at
  each load of the leaf input nets that will take a macro buffer is noted;
  after the hang, each such net's driver takes the cell from the tree's list
  that brings its loads back nearest to that arrival, then the macro buffers
  are sized to their leaves' registers, and both again once. On r20a
  ``clkbuf_5_22__f_core_clk`` went from BUFx4 to BUFx8 (its leaves within
  6.6 ps of their arrival before the hang), and five drivers from BUFx12 or
  BUFx8 to BUFx16f or BUFx24.
- ECO stage (``flow/route_eco.tcl``): on the extracted routes, the port
  registers of each leaf that arrive more than 15 ps
  (``route(port_aim)``) before the port registers' mean get a buffer of their
  own on the leaf, of the cell among BUFx2, BUFx3 and BUFx4 (SLVT and RVT)
  that brings them nearest the mean. Every other cell stays locked while the
  new buffers are legalized (one moved 14 um for want of room), the rows are
  filled again, and the leaf nets and the new nets are routed again before
  the routed repair.
- The same step is written for the tree stage (``cts(port_aim)``), off on the
  partition after r20e.

What is given up: 71 buffers of up to 0.16 um2 and one more level on 71
leaves for 1 to 32 registers each; setup at SS is +11.4 ps in the flow
(+41.7 ps on r18g), the worst path inside ``u_probe``, launched from a
register 61 ps later than its capture register.

Before and after
----------------

=============================== ============ ============ ============
Figure (flow, final database)   r18g         r20a         r20h
=============================== ============ ============ ============
Port skew at SS                 +46.6 ps     -41.8 ps     -19.1 ps
Port skew at FF                 n/a          -31.1 ps     -18.1 ps
Register spread at SS           84.5 ps      67.5 ps      71.6 ps
Setup at SS                     +41.7 ps     +11.5 ps     +11.4 ps
Hold at FF                      +10.0 ps     +10.2 ps     +10.0 ps
Hold cells                      11,003       13,787       13,867
Router markers                  0            0            0
=============================== ============ ============ ============

The r18g row's port skew is the clock report run on r18g's final database
after the fact; its other figures are the flow's reports of r18g.

Sign-off
--------

The partition's whole sign-off ran on r20h with ``--record`` (``signoff run
signoff/hjp_partition.toml --record -j 8``, 42 minutes, alone but for the
top's layout and its ``slack`` and ``electrical`` checks). Its verdict is
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record do not apply to the partition::

    PASS  clocks       15 of 15 items passed
          port_skew/func/SS/core_clk: 0.029264 ns (at most 0.0357),
          u_row_p0.q[39]$_DFF_P_/CLK at 0.3191, mean 0.2899; 0 of 3610 port registers over
    PASS  slack        54 of 54 items passed
    PASS  ir           drop/VDD 0.60771 % (at most 1), drop/VSS 0.58071 %
    SIGNOFF PASS hjp_partition: 28 passed

=============================== ============ ============
Figure (sign-off)               r18g         r20h
=============================== ============ ============
Port skew at SS                 53.3 ps      29.3 ps
Port skew at TT                 34.9 ps      27.9 ps
Port skew at FF                 25.6 ps      27.6 ps
Setup at SS                     +45.8 ps     +20.1 ps
Hold at FF                      +3.5 ps      +5.6 ps
Clock slew at TT                37.6 ps      50.5 ps
Static drop, VDD and VSS        0.61, 0.63%  0.61, 0.58%
Power                           201.8 mW     202.5 mW
Verdict                         FAIL         PASS
=============================== ============ ============

The flow's clock report put the widest port register 19.1 ps before the
mean at SS; sign-off found ``u_row_p0.q[39]`` 29.3 ps after it, so it read
the late side at least 10 ps wider than the flow did. The own target checks pass but for
utilization, at 63.08% against 62% within 1 point (pending): the route stage
took 12,684 hold cells, against 10,612 on r18g, since the global routes read
hold at FF at -79.0 ps before repair (-26.4 ps on r18g).
