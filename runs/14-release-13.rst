Release 1.3: the repaired RTL laid out anew
============================================

Release 1.3 repairs three defects of release 1.2's RTL (doc/design_review.rst,
R13-1 to R13-3): a settings bank reloaded under the last pixels of the frame
that uses it, a command lost to a register reset, and resets that reached the
ports and the other clock domain between clock edges. The repairs add about
200 flops to the recovery stages, so the patched RTL was laid out from
synthesis with release 1.1's flow and settings instead of patched into release
1.2's database. Runs 48 to 56 were made at 8 threads.

Runs
----

===== ======================================================== ============================================================
Run   Command and commit                                       Result
===== ======================================================== ============================================================
48    ``make FLOW_BUILD=build/try12/flow RTL_FILES=<release    A fresh layout of release 1.2's RTL, to gauge the flow on the
      1.2's patched RTL> build/try12/flow/final.odb``, at      patched sources: after the tree +0.028 ns, global route
      e873a1a                                                  -0.458 ns after repair, hold -0.182 ns. Stopped in detailed
                                                               routing once run 49 could start.
49    The same on the repaired RTL in ``build/release/flow``,  Placement -0.152 ns, after the tree -0.369 ns, global route
      the RTL of commit 13cd63d (``make release`` runs the     -0.648 ns after repair (no overflow), routed extraction
      same sub-make)                                           -0.047 ns, after the flow's ECO +0.081 ns (estimate), final
                                                               +0.073 ns setup and +0.071 ns hold.
50    ``signoff run signoff/dhz_patched.toml --only            21 passed. Failed: ``electrical`` (one SRAM output at
      logic,timing,layout,decks,gatesim`` on run 49            64.41 fF against 64 fF) and ``gatesim`` (the bench before its
                                                               reset rules were changed). DRC took 41 minutes.
51    ``make release`` at d1c52d7 (``ECO_MACRO_LOAD``): the    The ECO buffered ``u_coef_odd.u_macro/A_DOUT[1]``. Final
      ECO stage and everything after it again                  +0.076 ns setup, +0.070 ns hold.
52    ``make signoff FLOW_THREADS=8``                          ``SIGNOFF FAIL dhz_patched: 28 passed; failed: gatesim``.
      ``SIGNOFF_FLAGS=--record`` at d1c52d7 on run 51's build  Setup +0.076 ns, hold +0.085 ns, 25.62 mW, 1.0669e6 um2. Own
                                                               checks: every one passed but ``make trees``.
53    ``make release`` with the flow's ECO of 74dc65e (the     The ECO padded three SRAM clocks and took out one balance
      tree steps), run from the working tree just before that  buffer. Final +0.050 ns setup, +0.053 ns hold; ``make
      commit: the ECO stage and everything after it again      trees`` passes on the final database.
54    ``make signoff FLOW_THREADS=8``                          ``SIGNOFF PASS dhz_patched: 29 passed``. Setup +0.050 ns,
      ``SIGNOFF_FLAGS=--record`` at 74dc65e on run 53's build  hold +0.079 ns, 25.64 mW, 1.0688e6 um2. Own checks: ``make
                                                               trees`` failed on the tree stage only; ``hd-netlist`` not
                                                               reached.
55    ``make hd-netlist hd-netlist-bad`` on run 53's build, in 1,843,200 of 1,843,200 pixels bit-exact; the three bad cases
      ``make release-checks``' sub-make, at 74dc65e with the   (an inverted output driver, two swapped input nets, a
      fix of ``flow/release.mk``                               time-out) each failed.
56    ``make eco-bypass-power`` and ``eco-bypass-power-bad``   24.94 mW with BYPASS set against 25.64 mW restored on run
      at fceb41f on run 53's build                             53's final netlist; both bad copies failed.
===== ======================================================== ============================================================

Timing of the new layout
------------------------

The patched RTL synthesizes differently from release 1.1's, as every RTL
change has here. At global route the worst path ran from
``u_solver.u_core.u_mult.part_high[1]`` into ``u_solver.u_core.term[43]``
through about 40 gates of the multiplier's partial-product add:

.. code-block:: text

   2.417 ^ u_solver.u_core.u_mult.part_high[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   ...
  10.619 ^ u_solver.u_core.term[43]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.648   slack (VIOLATED)

The same module synthesized alone (``scripts/unit_timing.sh``) arrives at
4.80 ns, so the flat synthesis maps the add as a longer chain here. The
routed extraction was 0.6 ns better than the global route's estimate, as
before, and the flow's ECO closed the rest without any RTL change: it took
out 7 buffers of setup-repair chains (-0.047 to -0.038 ns) and delayed five
capture leaves of ``u_mult.u_cg_term`` and one of ``u_trans_unit`` by up to
0.174 ns (+0.081 ns).

Capacitance at an SRAM output
-----------------------------

Run 50 failed ``electrical`` on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coef_odd.u_macro/A_DOUT[1] 64.41 fF (at most 64)

The net runs 290 um from the macro to ``u_coef.read_odd[1]``. The flow's ECO
buffers the pins that are over their limits on the routed extraction, and
this one was not, but the ECO's own routing lengthened it. The ECO now also
buffers every macro output loaded over ``ECO_MACRO_LOAD`` (58 fF, 90% of the
limit). Run 52 passed ``electrical``.

Gate-level runs from random starts
----------------------------------

Run 52's ``gatesim`` failed every run from the random and all-ones starts:

.. code-block:: text

   BENCH FAIL s_axil_rvalid without a read (test workload, cycle 2)

With the reset asserted through the synchronizer, a netlist that starts with
the synchronizer's flops at 1 keeps its register port out of reset for two
``axil_clk`` edges, and the bench judged the port from the first edge. The
core side was already left unjudged for its first ``JUDGE_CORE`` edges, so
the bench now treats the register port the same way for ``JUDGE_AXIL`` edges.
``signoff run --only gatesim`` on run 51's database with that bench passed 24
of 24.

Clock trees
-----------

``make trees`` failed on run 52's database:

=========================================== ============ ============ =========
Figure (slow corner unless named)           Tree stage   Run 51 final Run 53 final
=========================================== ============ ============ =========
``clk`` skew (limit 0.300 ns)               0.228        0.372        0.288
``u_coef_even`` ahead of the mean (0.400)   0.478        0.536        0.247
``u_coef_odd``                              0.486        0.471        0.274
``u_cur``                                   0.437        0.468        0.271
``u_coef_even``, fast corner (0.200)        0.203        0.219        0.099
``u_coef_odd``, fast corner                 0.212        0.207        0.126
=========================================== ============ ============ =========

The tree stage hangs each SRAM on the nearest gate-level net of its tree
(``u_cur`` 372 um from its driver), which left three SRAMs more than 0.4 ns
ahead of the registers. The skew came from one branch: the eight
``u_passthru.stage1_data`` flops behind ``u_cg_stage1.u_cell_clone_266`` at
2.449 ns, behind a gate balance buffer 80 um from the gate, while the next
latest branch was at 2.365 ns. The flow's ECO now pads each SRAM clock pin
with ``sg13g2_buf_1`` cells while the SRAM leads the registers' mean by more
than ``ECO_MACRO_OFFSET`` (0.32 ns), and takes the gate balance buffer out of
the latest register's branch while it trails the earliest by more than
``ECO_LATE_LIMIT`` (0.26 ns). Run 53 added three pads at ``u_coef_even``, two
each at ``u_coef_odd`` and ``u_cur``, and took out
``clk_gate_balance_52119872``. The later SRAM clocks raised the ECO's hold
buffers from 161 to 273, and setup fell from +0.076 to +0.050 ns in the flow's
final report.

The tree stage's own database still misses the SRAM offsets, which ``make
trees`` checks on it as well; the miss is listed in signoff/pending. Moving
the SRAMs later in the tree stage itself means another layout from the tree
on, which this release did not have time for.

Sign-off
--------

Run 54 gave ``SIGNOFF PASS dhz_patched: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` and wrote runs/signoff.csv:

========================== ========== ========== ==========
Figure                     Run 52     Run 54     Release 1.2
========================== ========== ========== ==========
Setup, ``func`` (ns)       +0.076     +0.050     +0.154
Hold, ``func`` (ns)        +0.085     +0.079     +0.091
Setup, ``shift`` (ns)      n/a        +3.609     +3.933
Power, workload (mW)       25.62      25.64      24.32
Cell area (um2)            1.0669e6   1.0688e6   1.0481e6
IR drop (%)                n/a        0.083      n/a
Coverage, lines (%)        99.70      99.70      99.70
Mutants                    30/30,     30/30,     30/30,
                           17/20      17/20      17/20
========================== ========== ========== ==========

Power rose by 1.3 mW over release 1.2. By the sign-off power figures, 0.8 mW
of it is in the clock and 0.5 mW in the flip-flops (release 1.2's figures are
those of the restored run in doc/integration.rst); which registers add it was
not traced. The cell area rose by 20,700 um2: 478 hold cells (``make
hold-classes``, run 54) against 413 in release 1.2, and about 200 more
flops. Both stay under their
goals (37.5 mW, 1,080,510 um2).

The own checks ran beside it. ``make trees`` failed on the tree stage's
database only, as above. In ``make release-checks`` the failing trees check
stopped the recipe before ``hd-netlist``, so ``flow/release.mk`` now runs the
1280x720 pair in the same sub-make, and run 55 ran it on the same database.
``make compare-eco`` passed 8 seeds of 3,000,000 cycles, every bad copy
failed it, and ``hd``, ``eco-xcheck``, ``scan-sim``, ``outline``,
``views-load`` and ``hold-classes`` passed with their bad inputs failing.

The picture is ``scripts/layout_png.py`` on run 53's ``final.def``
(``runs/14-routed.png``).

Not run
-------

* No run started from an empty build folder at the release's commit. Run 54
  found runs 49, 51 and 53's stages up to date by content.
* CI (.ci/run) passed in a clean clone with an empty HOME at commit cdfdb19,
  whose build files are those of 74dc65e, in 16 minutes.
* ``CANDIDATES`` = 8 was not simulated or laid out in these runs.
