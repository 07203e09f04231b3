Runs 19 to 23: power recovery, release 1.1
===========================================

Release 1.0 draws 46.91 mW on the sustained workload at the typical corner.
Release 1.1 lowers that with the function, the outline and the bench figures
unchanged. These runs measured the release, tried the clock structure on its
placement, and laid out and signed off the changed design.

Run 19: the release layout, measured
------------------------------------

``make final FLOW_THREADS=8`` in a clone of commit 9d624ac (the release
layout, whose flow inputs are those of cb8332e) with an empty build folder,
then ``signoff run signoff/dhz.toml --only power`` on its final database.

By cell class, from ``make power-table`` on run 19's sign-off power run:

=====================================  =======  ==========
Class                                  Cells    Power (mW)
=====================================  =======  ==========
flip-flops                             6,873    21.84
clock gates and clones                 1,126    3.92
gate leaf buffers                      1,126    7.13
gate balancing buffers                 2,782    5.87
clock tree buffers                     315      4.70
hold delay cells                       743      0.10
macros                                 5        0.17
logic, inverters and data buffers      61,132   3.19
fill, taps and antenna diodes          115,391  0.00
total                                  189,493  46.91
=====================================  =======  ==========

Of 6,873 flip-flops, 3,808 draw 4 uW or more and 2,454 under 0.5 uW.

By unit, with each register, clock gate, leaf buffer and gate delay given the unit of its gate:

======================================  =======  ==========
Unit                                    Cells    Power (mW)
======================================  =======  ==========
(clock tree)                            3,097    10.57
``u_coef``                              3,158    6.30
``u_recover``                           1,706    5.42
``u_rowacc``                            1,439    5.37
``u_trans_unit``                        2,800    4.72
``u_solver``                            4,013    4.25
(logic without a unit in its name)      170,158  3.19
``u_passthru``                          238      1.65
``u_moments``                           298      1.41
``u_shadow``                            213      1.20
``u_input``                             219      1.19
``u_status``                            101      0.49
``u_outbuf``                            104      0.41
``u_candidates``                        115      0.38
``u_cur``                               207      0.16
(hold cells)                            743      0.10
``u_regfile``                           159      0.05
``u_core_reset``                        11       0.03
``u_axil_reset``                        11       0.02
``u_hist``                              208      0.01
``u_coef_even``                         208      0.00
``u_coef_odd``                          208      0.00
``u_trans``                             79       0.00
======================================  =======  ==========

The sign-off command gave ``power_mw=46.913``, the figure of release 1.0. The
clock network (tree, gates, leaf buffers and the delays in front of the
gates) takes 21.62 mW and the flip-flops 21.84 mW; 3,808 flip-flops draw
4 uW or more, which is a flop clocked in almost every cycle.

The duty of every clock gate and of every enable group of 8 bits or more
comes from ``make duty``: the RTL elaborated by yosys and run under the
bench's workload (two 128x96 frames, 52,278 cycles, a pixel accepted in 47.0%
of them). The full tables are in 09-duty-1.0.rst and 09-duty-1.1.rst. On
average 4,399 of the 6,952 flops of the release RTL are clocked in a cycle.
The six ``u_cg_pixel`` gates pass every cycle and clock 2,736 flops, and
``u_trans_unit.u_cg_main`` (636 flops), ``u_shadow.u_cg_bank`` (162) and the
solver's multiplier and window gates (268) also pass every cycle, while their
units work in well under 10% of the cycles. The enable groups that waste the
most are the row accumulator's wait and work slots (217 and 256 bits,
loading in 0 and 7% of cycles), the shadow banks (162 bits, once a frame),
``c1_cv`` and ``c1_dv`` in ``u_coef`` (172 bits, 1.5%) and the
``u_trans_unit`` candidate, spread and best registers (160 bits, under 1%).

The changes were ranked from these tables. A flop clocked in every cycle
draws about 4.8 uW, and its leaf buffer's share follows it, so the saving of
a gate change is about 4.8 uW for each flop-cycle it stops. The clock gates'
own clock pins, the tree and the delays in front of the gates never stop.

==== ================================================ ============================= ===========================
Rank Change                                           From the tables               Estimate
==== ================================================ ============================= ===========================
1    pixel data by valid (u_input to u_recover)       2,736 flops at duty 1.0,      about 6 mW
                                                      pixel in 47% of cycles
2    activity gates in u_trans_unit and the solver    904 flops at duty 1.0, units  about 4 mW
                                                      busy under 6% of cycles
3    delays in front of the gates                     2,782 cells, 5.87 mW, never   3 to 4 mW
                                                      stopped
4    load groups (row accumulator slots, shadow       about 1,100 bits, gates at    about 4 mW
     banks, coefficient entries, trans registers,     duty 0.47 to 1.0, loads
     status counters)                                 under 8%
5    fewer gate clones (wider clusters)               1,126 gates, 3.92 mW, clock   about 0.5 mW
                                                      pins never stopped
==== ================================================ ============================= ===========================

Left out: the hold cells (0.10 mW) and the macros (0.17 mW) draw too little;
the logic (3.19 mW) follows the data, which the workload fixes. A gate that
drives its registers without a leaf buffer saves only the buffer's own
share, because the registers' clock pins switch either way, and it would
arrive a buffer earlier than the others and need a delay in front of the
gate, which never stops; so every gate keeps its leaf buffer. The load
groups under gates that are already mostly stopped (the divider's
``divisor_held``, the window's read registers) would save under 0.01 mW.

Run 20: first placement of the gated RTL
----------------------------------------

``make stitch FLOW_THREADS=4`` on the first half of the RTL changes (commit
9b5b6f1), in a folder of its own, to see the new enables in placement. The
placed design met timing (+0.034 ns at placement, -0.032 ns after scan
stitching, on a ``u_trans_unit`` data path that the tree stage repairs), and
no new enable was among the worst paths.

Run 21: the clock structure on the release placement
----------------------------------------------------

The tree stage was run on run 19's stitched database with 4 threads, once for
each change to flow/cts.tcl and flow/balance_gates.tcl, and judged at the
tree stage.

======== ======================================================= ======== ============== ==========================
Try      Change                                                  Clones   Balance cells  Result
======== ======================================================= ======== ============== ==========================
release  one ``sg13g2_buf_1`` a pass in front of each early      1,052    2,782          184 groups still early
         gate, 6 passes                                                                  after the last pass
A        a buffer in front of the highest tree buffer whose      1,052    stopped        the latest gate rose each
         gates are all early                                                             pass (2.32 to 3.02 ns)
A3       as A, the buffer of the tree buffer's own size, and     1,052    1,168          clk insertion 2.336 ns
         earlier buffers counted as tree buffers                                         against 2.194 ns
D        no balancing at all                                     1,052    0              gates 1.83 to 2.31 ns
E        as A3, a gate's own buffer behind it, subtrees only     1,052    1,673          latest rose 2.32 to
         when 50 ps more than the tolerance early                                        2.38 ns, not settled
F        as E, clones within 220 um                              911      1,386          latest rose 2.23 to
                                                                                         2.31 ns, not settled
G        as F, target fixed at the first pass, a gate's step     911      544            settled in 3 passes,
         measured, no step past the target                                                gates 2.229 to 2.247 ns
======== ======================================================= ======== ============== ==========================

Try D showed where the spread starts. Without balancing, the gates' clock
pins sit at 8, 9 or 10 buffers below the root (818, 250 and 38 gates), at
1.69, 1.76 and 1.90 ns on average, and a gate's sinks follow its clock pin
(correlation 0.94). The extra levels are the buffers that the clock net
repair adds on long tree wires, not the leaf loads, which spread the gates'
own delay by only 0.29 to 0.39 ns. Try A's latest gate rose because one pass
could delay a group twice, in front of a shared buffer and again lower down;
counting the earlier passes' buffers as part of the tree ended that. Tries E
and F still crept upwards, because a gate just past the tolerance overshot
the latest with a step of 0.1 ns. Try G settled.

Tries E, F and G stopped with an error after the setup repair of the tree
stage, because flow/cts.tcl was edited while they ran and OpenROAD reads its
script as it goes. Their balancing figures are complete; their repair and
insertion figures are not, and the full flow (run 22) gives those.

Run 22: the gated RTL to GDS
----------------------------

``make gds views FLOW_THREADS=8`` on commit bc9c5f8 (the final RTL and the
new clock structure) in an empty build folder, then ``signoff run --only
power`` and ``--only slack`` on its final database.

======================================== ================== ==================
Figure                                   Release 1.0        Run 22
======================================== ================== ==================
gate clones and RTL gates                1,126              1,023
balance buffers at the gates             2,782              499
mean insertion, ``clk``, slow / fast     2.103 / 0.844 ns   2.039 / 0.813 ns
setup after the tree (flow)              +0.048 ns          +0.006 ns
setup at global route, after repair      -0.379 ns          -0.427 ns
setup, final (flow)                      +0.052 ns          -0.201 ns
hold, final (sign-off)                   +0.063 ns          +0.086 ns
hold cells                               743                394
cell area                                1,080,510 um2      1,045,773 um2
power, workload, typical corner          46.913 mW          24.151 mW
======================================== ================== ==================

The power fell by 22.76 mW, 48.5%, against the 20% that release 1.1 asks.
Most of it is the flip-flops (21.84 to 9.66 mW), which now clock in about a
third of the cycles, and the clock cells below the tree (16.92 to 6.13 mW).
The tree itself stayed at 4.9 mW.

By cell class:

=====================================  =======  ==========
Class                                  Cells    Power (mW)
=====================================  =======  ==========
flip-flops                             6,873    9.66
clock gates and clones                 1,023    2.51
gate leaf buffers                      1,023    2.78
gate balancing buffers                 499      0.84
clock tree buffers                     297      4.90
hold delay cells                       394      0.08
macros                                 5        0.17
logic, inverters and data buffers      60,153   3.21
fill, taps and antenna diodes          116,515  0.00
total                                  186,782  24.15
=====================================  =======  ==========

Of 6,873 flip-flops, 835 draw 4 uW or more and 4,095 under 0.5 uW.

By unit:

======================================  =======  ==========
Unit                                    Cells    Power (mW)
======================================  =======  ==========
(clock tree)                            351      5.46
``u_coef``                              3,186    4.49
(logic without a unit in its name)      170,304  3.21
``u_recover``                           1,801    3.19
``u_rowacc``                            1,473    1.80
``u_passthru``                          245      1.65
``u_solver``                            4,043    1.34
``u_moments``                           295      0.81
``u_input``                             226      0.63
``u_trans_unit``                        2,797    0.44
``u_outbuf``                            113      0.36
``u_candidates``                        117      0.21
``u_cur``                               207      0.16
``u_status``                            109      0.16
(hold cells)                            394      0.08
``u_shadow``                            238      0.06
``u_regfile``                           157      0.05
``u_core_reset``                        12       0.03
``u_axil_reset``                        11       0.02
``u_hist``                              208      0.01
``u_coef_even``                         208      0.00
``u_coef_odd``                          208      0.00
``u_trans``                             79       0.00
======================================  =======  ==========

Setup misses by 0.201 ns at the slow corner on 35 of 15,114 endpoints,
4.29 ns in all, every one on the solver's compare cone from ``eps_n`` into
``even_din``. The sign-off command gives the same figure. The path has 7.4
ns of logic, as in release 1.0, but its launching register sits under
``u_cg_accumulator`` and sees the clock at 2.142 ns, while ``even_din``
under ``u_cg_offset`` sees it at 1.916 ns, so 0.23 ns of skew runs against
it. Release 1.0 clocked the two within 0.1 ns. The ECO stage removed no
delay cell there, because none is on the path. No further ECO round was run:
it would have left no time for the release run. The miss is listed in
signoff/pending.

Run 23: the release run of 1.1
------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit b391901, with its build folder linked to run 22's. Every flow stage
was up to date by content, so the run went straight to the sign-off command
and the own checks.

The clock trees pass on the final extraction (09-trees_final.txt): ``clk``
skew 0.176 ns at the slow corner (0.263 ns in release 1.0), the two trees'
means 23 ps apart, and every SRAM inside its early-clock limits, 0.179 to
0.374 ns before the registers at the slow corner and 0.071 to 0.153 ns at
the fast one. The 394 hold cells sort as follows (09-hold_classes.txt):

=========================== ============ ============
Class                       Release 1.0  Run 23
=========================== ============ ============
SRAM inputs                 557          214
between the clocks          80           112
input and output ports      65           57
scan                        34           11
skew inside ``clk``         7            0
total                       743          394
=========================== ============ ============

The SRAMs' early clock took 343 cells off their inputs. The crossing class
grew, because the new gates' delays behind them move ``clk``'s registers
against ``axil_clk``'s.

The sign-off command gave::

    PASS  drc          3 of 3 items passed, 4550 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN dhz (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group passed but ``slack``, whose setup miss (-0.201 ns, the figure of
run 22) is the one row of signoff/pending: power 24.151 mW and cell area
1,045,773 um2 against their goals, IR, DRC, LVS, routing, antennas, gate
simulation on both netlists, equivalence, crossings, coverage and mutants.
The lock group is not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` passes in the project checkout. The run recorded
its figures in runs/signoff.csv, committed after it.

Every own check passed, each with its bad input failing: ``xcheck``, ``hd``
and ``hd-netlist`` (the 1280x720 pair, 1,843,200 pixels bit-exact on the RTL
and on the final netlist), ``scan-sim``, ``outline``, ``trees``,
``views-load``, ``hold-classes``, ``bench-w1c-bad`` and ``compare`` (8 of 8
seeds; both faulty copies fail on 8 of 8).

Not run in this session: a setup ECO round on the routed database, and the
release bars (``signoff run --release``).

