Runs 11 and 12: closure and release 1.0
=======================================

Run 11 is ``make gds views build/flow/1_synth.v`` with 8 threads on commit
309eb36 in a new checkout with an empty build folder, then
``signoff run signoff/dhz.toml -j 8 --record`` and ``make -k own-checks``
on its databases. The own-check list, the views' scan chain file and the
worst path report were added while it ran (commit a05933b); none of them is
an input of a flow stage. Its sign-off figures are recorded in
runs/signoff.csv (commit c69fe6a).

Run 12 is the release run: a fresh clone with ``build/`` linked to an empty
folder, ``make gds views build/flow/1_synth.v FLOW_THREADS=8`` started on
commit a05933b, the clone moved to commit cb8332e while the flow ran (the
commits between change runs/signoff.csv, signoff/pending and the
``signoff`` recipe of the Makefile, inputs of no flow stage), then
``make signoff FLOW_THREADS=8`` on cb8332e, which found every stage up to
date by content and ran the sign-off command with the own checks beside
it.

Run 12's final DEF, final netlist, LEF and slow Liberty model are byte for
byte the same as run 11's (md5), and its flow figures are the same: final
+0.056/+0.051 ns, 286 hold buffers and 24 diodes in the ECO.

.. image:: 07-routed.png
   :width: 100%

The routed database of run 11: standard cells in blue, the clock tree
(cloned gates, leaf buffers, balance buffers and the tree's own buffers) in
orange, macros in grey, pins in red.

Flow
----

======================================== ========== ========== ==========
Stage (flow's own timing)                WNS (ns)   TNS (ns)   Hold (ns)
======================================== ========== ========== ==========
placement                                +0.034     0.000      -0.644
clock trees, after hold repair           +0.048     0.000      +0.041
global route, after repair               -0.379     -3.597     -0.060
routed, before the ECO                   +0.080     0.000      -0.115
final                                    +0.056     0.000      +0.051
======================================== ========== ========== ==========

Global routing ended with no overflow (26.68% of the resources). Detailed
routing ended with 0 violations; after the ECO the wire is 3.34 m with
456,948 vias. The ECO inserted 286 hold buffers (run 10: 302, run 7: 755)
and placed 24 antenna diodes. The stages up to the
clock trees gave the same figures as run 10; the leaf net rename
(``<gate>_gclk``) moved the routed result slightly (final +0.056/+0.051 ns
against +0.052/+0.046 ns).

Sign-off
--------

From ``build/signoff/full`` of run 11 (times are seconds into the run)::

    PASS  slack        39 of 39 items passed, 262 s
    PASS  power        4 of 4 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  gatesim      24 of 24 items passed, 1674 s
    PASS  rtl          7 of 7 items passed, 1790 s
    PASS  drc          3 of 3 items passed, 5792 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed: lock, design, bench, size, placement, structure,
antenna, grid, crossings, coverage, equiv, parasitics, electrical, slack,
corners, macros, exceptions, clocks, constrained, sdc, power, routing, ir,
mutants, lvs, gatesim, rtl, drc and goals. DRC took 96 minutes because the
own checks ran beside it. The equivalence group notes that it compared with
``scan_en`` and ``test_mode`` low, that the eight ``scan_out`` bits are not
compared, and that 13 of 22,169 compare points rest on 20,000 random cycles
instead of a proof.

Before and after
----------------

Run 7 is the last signed-off run before the closure work (runs/05-signoff.rst).

=========================================== =============== ===============
Figure                                      Run 7           Run 11
=========================================== =============== ===============
``clk`` skew, slow, final (make trees)      0.858 ns        0.263 ns
``axil_clk`` skew, slow, final              0.044 ns        0.038 ns
``clk`` insertion, slow / fast              3.264 / 1.358   2.103 / 0.844
``axil_clk`` insertion, slow / fast         3.315 / 1.352   2.158 / 0.882
tree match, slow / fast                     0.051 / 0.006   0.056 / 0.038
setup, ``func``, slow                       +0.122 ns       +0.056 ns
hold, ``func``, fast                        +0.095 ns       +0.063 ns
setup, ``shift``, slow                      +3.519 ns       +3.219 ns
hold, ``shift``, fast                       +0.095 ns       +0.063 ns
hold cells, total (tree stage, global       not kept        743 (307, 150,
route, ECO)                                                 286)
hold buffers of the routed ECO              755             286
cell area                                   1,079,138 um2   1,080,510 um2
power, workload, typical corner             50.09 mW        46.91 mW
static IR drop, worst rail                  0.14%           0.18% (2.18 mV,
                                                            VSS)
=========================================== =============== ===============

The power fell by 3.2 mW, mostly in the clock network (21.67 mW of clock
power in run 11; run 7's split was not recorded), since the tree is shallower.

Hold cells by class
-------------------

``make hold-classes`` (scripts/hold_classes.tcl) follows the worst hold path
through each of the final database's 743 hold cells at the fast corner and
sorts it by cause; runs/07-hold_classes.txt has the tables. Run 7's database
was not kept, so its classes are not known; run 10 is the first with them.

============================ ======== ======== ===================================
Class                        Run 10   Run 11   Cause
============================ ======== ======== ===================================
SRAM inputs                  566      557      ``A_DIN`` needs 0.3 to 0.4 ns of hold
                                               at the fast corner in the kit's SRAM
                                               model; 479 cells on ``A_DIN``, 74 on
                                               ``A_ADDR``
between the clocks           80       80       0.20 ns hold uncertainty with the
                                               150 ps pin skew
input ports                  70       65       minimum input delay 0 ns against the
                                               insertion delay
scan data                    35       34       short flop-to-flop scan hops
skew inside ``clk``          8        7        the remaining 0.26 ns spread
============================ ======== ======== ===================================

The skew class is small now (7 cells); what remains is set by the SRAM
model's hold time, the crossing uncertainty and the 0 ns port minimum, all
outside the tree.

Worst paths
-----------

``make worst-paths`` (scripts/worst_paths.tcl) on run 11's final database
with the flow's constraints; runs/07-worst_paths.txt has the ten of each.
The flow's constraints time ``scan_en`` at the functional period, which
sign-off's ``func`` mode holds at 0; those paths are scan-class here.

====== ========== ========================================== ====================================
Slack  Class      From                                       To
====== ========== ========================================== ====================================
+0.056 inside_clk ``u_rowacc.work_line_first``               ``blk_clips[24]``
+0.142 scan       ``scan_en``                                clock gate SCE (5 of the 10 worst)
+0.164 inside_clk ``blk_sums[35]``                           ``blk_clips[43]``
+0.167 port       ``s_axis_tlast``                           ``u_input.x_next[8]``
====== ========== ========================================== ====================================

The ten worst hold paths are at +0.051 to +0.095 ns: six SRAM ``A_DIN``
inputs of the coefficient memories, three ``raw_in_data`` inputs of the
pass-through and one crossing (``frame_count[0]`` to ``s_axil_rdata[0]``).

Own checks
----------

=================== =====================================================
Check               Run 11
=================== =====================================================
``xcheck``          13 of 13 passed; the bad input fails
``hd``              1,843,200 pixels match, 1000 pixels per kcycle, latency
                    11, pass-through 2, solver 276 cycles, no input hold;
                    11 of 11 bad inputs rejected
``hd-netlist``      the same pair on the final netlist: 1,843,200 pixels
                    match, the same figures, 1,843,361 cycles, 948 s at 4
                    threads; 3 of 3 bad inputs rejected (an inverted
                    driver, two swapped input nets, a cut-off run)
``scan-sim``        every chain shifts its full length (963, 964 and 126
                    flops); the swapped chain fails
``outline``         die 2,027.04 x 1,447.74 um, 1.4001 to 1, start
                    utilization 51.93%; the widened die fails
``trees``           ``clk`` skew 0.263 ns (limit 0.300), insertion and tree
                    match within limits at both corners, at the tree stage
                    and on the final extraction; the bad input fails
``views-load``      parent timing with the LEF and each Liberty model
                    passes at both corners; the wrong corner's model fails
                    with 1199 arcs out
``hold-classes``    743 cells classified, 0 unassigned; the database without
                    hold cells and the missing SPEF fail
``bench-w1c-bad``   the good RTL passes; the early and late W1C copies fail
=================== =====================================================

Run 12: the release run
-----------------------

From ``build/signoff/full.log`` of the clone::

    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5074 s
    SIGNOFF PASS dhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` ended with exit code 0. The record group compared the run's
19 main figures with runs/signoff.csv from run 11 and found them all
within 2%; they are the same to the last digit. The lock group (``N/A``) had
nothing to compare in the clone's folder, which has no lock folder beside it; in
run 11, in the project's own checkout, it passed with 2 of 2 items.

The own checks of run 12 ran beside the command and gave the same figures
as run 11's table above: ``xcheck`` 13 of 13, ``hd`` and ``hd-netlist``
1,843,200 pixels bit-exact with 1000 pixels per kcycle, latency 11,
pass-through 2, solver 276 cycles and no input hold (``hd-netlist`` in
773 s at 4 threads), ``trees`` ``clk`` skew 0.263 ns, ``views-load`` passing
at both corners and failing on the wrong corner with 1199 arcs out,
``hold-classes`` 743 cells, 0 unassigned; every bad input failed as it
must (``hd-bad`` 11 of 11, ``hd-netlist-bad`` 3 of 3, ``bench-w1c-bad``
early and late).
