Run 10: clock gates cloned by location, to sign-off
===================================================

Run 10 is ``make gds`` with 8 threads on the working tree that follows
commit 7cbeec5, in an empty build folder, followed by ``make trees`` and
``signoff run signoff/dhz.toml -j 8`` on its final database. The net rename
of the leaf clock nets in flow/cts.tcl (``<gate>_gclk``) came after it and has
not been run.

.. image:: 06-routed.png
   :width: 100%

Orange marks the clock tree: cloned gates, their leaf buffers, the balance
buffers and the tree's own buffers. They spread evenly over the core.

Clock tree structure
--------------------

Each clock gate is cloned so that each copy drives at most 8 registers
within 150 um, through one ``sg13g2_buf_4`` leaf buffer placed at the group's
centroid. The tree builder then builds ``clk`` and ``axil_clk`` down to the
gates only, so that every register sits two levels below a gate and the
gated and free sinks are balanced together. The SRAM clock pins hang on the
nearest leaf net with a ``sg13g2_buf_8`` at the macro, with no designed
offset. A last pass (flow/balance_gates.tcl) puts ``sg13g2_buf_1`` cells in
front of each gate whose sinks arrive more than 0.1 ns before the latest.

============================== ============ ============ ==========
Figure (make trees)            Run 7        Run 10       Limit
============================== ============ ============ ==========
``clk`` skew, slow, final      0.858 ns     0.260 ns     0.300 ns
``axil_clk`` skew, slow, final n/a          0.041 ns     0.300 ns
``clk`` insertion, slow        3.264 ns     2.089 ns     2.4 ns
``axil_clk`` insertion, slow   3.315 ns     2.143 ns     2.4 ns
``clk`` insertion, fast        1.358 ns     0.840 ns     1.2 ns
``axil_clk`` insertion, fast   1.352 ns     0.877 ns     1.2 ns
tree match, slow               n/a          +0.054 ns    0.150 ns
============================== ============ ============ ==========

At the tree stage the ``clk`` skew was 0.117 ns. It grew to 0.260 ns on the
final extraction because routed wires to the gates differ from the
placement estimate: the gates' own arrivals span 1.656 to 1.948 ns, while
each gate's sinks spread by 2 ps or less (runs/06-final_slow_gates.txt, the
earliest and latest gates). The macros arrive from 2.061 to 2.158 ns, inside
the register spread.

Timing and hold repair
----------------------

============================= ========== ========== ==========
Stage (flow's own timing)     WNS (ns)   TNS (ns)   Hold (ns)
============================= ========== ========== ==========
clock trees                   +0.048     0.000      +0.041
global route, after repair    -0.379     -3.597     -0.060
routed, before the ECO        +0.076     0.000      -0.115
final                         +0.052     0.000      +0.046
============================= ========== ========== ==========

The worst global-route path (``u_rowacc.work_line_first`` to
``blk_clips[13]``, -0.379 ns) carries a hold delay cell of 0.647 ns that the
tree stage put in. The routed ECO inserted 302 hold buffers, against 755 in
run 7. ``scripts/hold_classes.tcl`` sorted all 759 hold cells of run 10 by
cause (runs/06-hold_classes.txt): 566 at SRAM inputs (486 on ``A_DIN``), 80
between the clocks, 70 at input ports, 35 on scan data and 8 from skew inside
``clk``. Its run ended in FAIL, because the SPEF read gave 1001 warnings (see
below). Run 7's database was not kept, so there are no class counts before.

Sign-off
--------

The command gave SIGNOFF FAIL. Slack (setup +0.052 ns, hold +0.057 ns),
clocks, electrical, routing, antenna, grid, DRC and LVS passed. Two faults of
the run caused the rest:

- The leaf buffer and its output net had the same name. Yosys stops on the
  netlist (``Cannot add cell ... u_cell_leaf because a signal with the same
  name was already created``), which failed rtl, structure, crossings and
  gatesim, and 993 nets lost their parasitics in the SPEF read, which failed
  parasitics, power and ir. The net is now named ``<gate>_gclk``, not yet run.
- ``make gds`` does not build ``build/flow/1_synth.v``, which equiv and
  gatesim read. ``make signoff`` builds it.

The 1280x720 frame pair ran on run 10's final netlist (with instances
renamed for Verilator) and passed: 1,843,200 pixels bit-exact, 1000 pixels a
kcycle, latency 11 cycles, input hold 0, in 501 s at 4 threads. The views
load check passed at both corners (worst arc deviation 0.002 ns) and failed
on the wrong corner's Liberty.
