Release 1.3.1: release 1.3 laid out again from an empty build folder
====================================================================

Release 1.3's first layout (runs 49 to 54) left two items open: ``make
trees`` failed on the tree stage's database, where the SRAMs were clocked up
to 0.49 ns ahead of the registers' mean against a limit of 0.4 ns, and no run
had built the release from an empty build folder. Release 1.3.1 keeps the RTL
and the function of release 1.3 and changes the flow in two places. The tree
stage now pads early macro clocks itself, and the ECO stage gained the steps
that run 58's new layout needed to close setup. Every run here was made at 8
threads.

.. image:: 15-routed.png

The picture is ``scripts/layout_png.py`` on run 63's ``final.def``: standard
cells in blue, the clock gates, leaf buffers and tree in orange, the five
SRAMs in grey and the pins in red.

Runs
----

===== ======================================================== ============================================================
Run   Command and commit                                       Result
===== ======================================================== ============================================================
57    ``make FLOW_BUILD=<copy of run 54's build> cts.odb`` and The tree stage with the macro pads of 176cea7 on run 54's
      ``make trees TREES_STAGES=cts`` on the copy              placement: ``u_coef_even`` and ``u_coef_odd`` three pads,
                                                               ``u_cur`` two, ``u_trans`` one. SRAMs 0.189 to 0.270 ns
                                                               ahead at the slow corner, 0.070 to 0.108 ns at the fast one;
                                                               every tree item passed. Setup -0.369 ns and hold +0.045 ns,
                                                               as in run 49.
58    ``make release-place`` (9d310b1) in an empty build       Synthesis to placement took 10 minutes, and ``placed.def``
      folder, then ``make signoff FLOW_THREADS=8               is byte for byte run 49's. Global route -0.665 ns after
      SIGNOFF_FLAGS=--record`` at 176cea7                      repair, no overflow; routed extraction -0.195 ns. Final setup
                                                               -0.021 ns (``hold_count[26]``) and -0.002 ns
                                                               (``u_solver.u_core.term[38]``), hold +0.097 ns. Stopped in
                                                               the sign-off run.
59    ``make release`` with a sizing step in the ECO           ``repair_timing -sequence sizeup`` found no move on the
                                                               multiplier's path (-0.012 ns before and after). Stopped in
                                                               the ECO.
60    ``make release`` twice, with useful skew bounded by the  The multiplier's capturing leaves were already the latest
      registers' span                                          registers, so each took one pad instead of two, and the
                                                               estimate fell to -0.09 and -0.08 ns. Stopped in the ECO.
61    ``make release`` with the weak-driver step, the hold     Three buffers moved to their drivers (116 to 147 um). Final
      repair's smaller delay cells and 0.2 ns setup margin     setup +0.128 ns, hold +0.097 ns.
      (ac31e61)
62    ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``   Stopped once ``make trees`` failed on the final database:
      at ac31e61                                               ``clk`` skew 0.327 ns, the latest register
                                                               ``u_solver.u_core.term[42]`` behind two pads. The 22
                                                               sign-off checks that had finished passed, ``slack`` among
                                                               them.
63    ``make release`` with useful skew bounded by 0.26 ns     One pad on each multiplier leaf. Final setup +0.125 ns, hold
      (96b4283)                                                +0.100 ns, ``clk`` skew 0.284 ns.
64    ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``   ``SIGNOFF PASS dhz_patched: 29 passed``, and every own check
      at 96b4283 on run 63's build                             passed with its bad input failing. See below.
65    ``make eco-bypass-power eco-bypass-power-bad`` at       24.92 mW with BYPASS set against 25.62 mW restored on run
      96b4283 on run 63's build                                63's final netlist; both bad copies failed.
===== ======================================================== ============================================================

Macro clocks at the tree stage
------------------------------

The tree stage hangs each SRAM clock pin on the tree at the gates' level and
then balances the gates, which delays the early gates and not the SRAMs. On
run 54's placement the gates' level ended 0.44 to 0.49 ns ahead of the
registers' mean for three SRAMs. The stage now pads each macro whose clock
leads the mean by more than 0.3 ns (``CTS_MACRO_OFFSET``) with
``sg13g2_buf_1`` cells at its clock pin, one at a time and at most three, with
the procedure that the ECO stage already used (``flow/macro_clocks.tcl``):

========== ========================= ================= ==========================
SRAM       Before, slow corner (ns)  Pads              After, slow / fast (ns)
========== ========================= ================= ==========================
u_coef_even 0.484                    3                 0.189 / 0.080
u_coef_odd 0.497                     3                 0.197 / 0.090
u_cur      0.440                     2                 0.236 / 0.102
u_hist     0.203                     0                 0.208 / 0.070
u_trans    0.376                     1                 0.270 / 0.108
========== ========================= ================= ==========================

Setup and hold at the tree stage did not move (-0.369 and +0.045 ns), and
the ECO stage found the SRAMs 0.196 to 0.272 ns ahead on the routed
extraction and padded none.

Closing setup on the new layout
-------------------------------

With the SRAMs' clocks later, detailed routing came out differently from run
49, and run 58's ECO ended short on two paths:

.. code-block:: text

   hold_count[26]$_SDFF_PN0_/D           10.053   10.074   -0.021 (VIOLATED)
   u_solver.u_core.term[38]$_DFF_P_/D    10.039   10.041   -0.002 (VIOLATED)

The counter's path began with an ``sg13g2_dlygate4sd3_1`` (0.866 ns) that
the ECO's own hold repair had put at ``hold_count[26]``'s output, although
the worst hold path through it kept 0.788 ns at the fast corner. The repair
times its new nets without parasitics, so the ECO's estimate saw this path
above its 0.1 ns setup margin. The hold repair now leaves that cell out and
keeps a setup margin of 0.2 ns. The step that takes new delay cells off
failing paths now looks 0.1 ns further (it found none in runs 61 and 63).

The multiplier's path runs through about 40 gates of the partial-product
add, as in run 49. Useful skew had given each capturing leaf two pads, and
the multiplier could not gain from sizing. Three ``sg13g2_o21ai_1`` on the
path drove 0.025 to 0.034 pF with 0.45 to 0.55 ns edges, into placement
buffers at the far ends of their wires:

.. code-block:: text

     1    0.032    0.518    0.448    7.081 ^ _161657_/Y (sg13g2_o21ai_1)
     2    0.017    0.058    0.282    7.364 ^ place14863/X (sg13g2_buf_8)

The ECO now moves such a buffer next to its driver when the driver's edge is
slower than 0.3 ns and the buffer is its only load, at least 30 um away.
The extraction that the ECO times still holds the old wires, so the gain
shows only after the ECO's routing: run 61's final setup was +0.128 ns, with
the worst path in ``u_trans_unit``.

Run 62 then failed ``make trees``: the multiplier's leaves with two pads
arrived 0.327 ns after the earliest register on the final extraction, where
the ECO had estimated 0.273 ns. Useful skew now keeps each leaf within
0.26 ns of the earliest register, which left one pad on each leaf. Run 63:

================================ ========= =========== =========== ==========
Figure                           Run 53    Run 58      Run 61      Run 63
================================ ========= =========== =========== ==========
Routed extraction, setup (ns)    -0.047    -0.195      -0.195      -0.195
Final setup (ns)                 +0.050    -0.021      +0.128      +0.125
Final hold (ns)                  +0.053    +0.097      +0.097      +0.100
``clk`` skew, final (ns)         0.288     0.347       0.327       0.284
ECO cells added                  n/a       256         256         254
================================ ========= =========== =========== ==========

Sign-off
--------

Run 64 found every stage up to date by content and ran ``signoff run
signoff/dhz_patched.toml`` beside ``make release-checks``:

.. code-block:: text

   SIGNOFF PASS dhz_patched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C  0.12531 ns  u_trans_unit.multiplier_a[3]$_DFF_P_/Q to u_trans_unit.product[24]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.095197 ns u_solver.u_window.residue[6]$_DFF_P_/Q to u_solver.u_window.block_color[50]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C 3.6192 ns

================================ =============== ===============
Figure                           Release 1.3     Release 1.3.1
                                 (run 54)        (run 64)
================================ =============== ===============
Setup, ``func`` (ns)             +0.050          +0.125
Hold, ``func`` (ns)              +0.079          +0.095
Power, workload (mW)             25.64           25.62
Cell area (um2)                  1.0688e6        1.0690e6
IR drop                          0.083%          0.078%
``clk`` skew, tree stage (ns)    0.228           0.228
SRAMs ahead, tree stage (ns)     up to 0.486     0.189 to 0.270
``clk`` skew, final (ns)         0.288           0.284
SRAMs ahead, final (ns)          0.195 to 0.301  0.197 to 0.272
================================ =============== ===============

Coverage (99.70% of lines, 99.38% of branches) and the mutant draw (30 of 30,
17 of 20, with the same three survivors) are release 1.3's. The own checks
``hd``, ``eco-xcheck``, ``compare-eco`` (8 random and 4 directed seeds),
``scan-sim`` (chains of 992, 993 and 125 flops), ``outline``, ``trees`` on
both databases, ``views-load``, ``hold-classes`` and ``hd-netlist``
(1,843,200 of 1,843,200 pixels) passed, and each bad input failed.
``runs/signoff.csv`` holds run 64's figures.

What was not run
----------------

* The weak-driver step was judged on its routed result only, since the
  ECO's extraction cannot show it. An experiment that added an
  ``sg13g2_buf_4`` at each weak driver on run 58's final database read the
  paths 0.15 ns worse there, because the old wire's parasitics stayed on the
  driver's net, so that experiment is no guide either way.
* A step that would take gate balance buffers out above late-launching
  registers was tried on run 58's final database and found no buffer that it
  could take out within the tree limits. It is not in the flow.
