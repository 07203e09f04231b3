Runs 29 to 35: the setup miss closed in the RTL, release 1.1
=============================================================

Run 28 left setup missed by 0.039 ns on 13 endpoints, all from
``u_solver.eps_n[1]`` (bit 1 of the solver core's accumulator) into the
offset register, which drives ``even_din[48:63]``. The path runs through the
sticky OR of 35 accumulator bits, the 21-bit increment of the rounding and
the 16-bit clamp compare behind it. The ECO's useful skew was at the room
that the trees' 0.3 ns skew limit leaves, so these runs change the RTL, with
the same function, and lay the design out again. Every run is
``make gds views build/flow/1_synth.v FLOW_THREADS=8`` in an empty build
folder unless said otherwise.

Run 29: release 1.1 again
-------------------------

Commit b9ab937 (the RTL of run 28). Stopped in detailed routing once the RTL
changed. After the tree +0.006 ns and at global route -0.427 ns after repair
(-0.789 ns before it): run 22's figures at both stages, so the flow repeats at
8 threads.

Run 30: the offset rounds on its own (6ae0227)
----------------------------------------------

The offset register loads only when ``result_dest`` is ``D_OFF``, so it now
rounds from the accumulator alone, and both the floor and the floor plus one
are clamped ahead of the round-up term, which only selects between them. The
mantissa and cofactor rounding lost the offset branch. A SAT miter in Yosys
of the old and new offset logic over all 56 accumulator bits proved them
equal, and failed on a copy with the tie rule inverted.

* After the tree **-1.095 ns** (before repair -8.964 ns), at global route
  -1.569 ns. The worst path was no longer the solver's: it ran from
  ``u_rowacc.work_line_first`` through the row accumulator's word add (about
  60 ``nand2``/``nand3`` stages in series) into ``u_rowacc.carry``. The flat
  synthesis had mapped the add into a longer chain than in run 29, where the
  same path met after repair: timed on the two synthesized netlists before
  placement, the path into ``carry`` took 18.51 ns against 17.15 ns. Stopped
  in detailed routing.

Run 31: the word add in four sections (8fe4f88)
-----------------------------------------------

The add of the stored word in four 16-bit sections, each upper one with and
without a carry in, selected by the carry below.

* Placement -1.335 ns, after the tree **-1.813 ns** on the same path.
  Stopped after the tree.

Runs 32 and 33: the ABC delay target
------------------------------------

Two clones with ``ABC_CLOCK_PERIOD_IN_PS`` at 7000 and at 6000 ps in place
of 8333 (not committed), stopped after synthesis. Both syntheses gave a chip
area of 1,838,065.1 um2, equal to run 31's at 8333 ps: the flow's ABC area
script names no delay target, so ABC reads no period and this setting cannot
steer the mapping.

Unit timing
-----------

``scripts/unit_timing.sh`` synthesizes one module alone with the flow's
recipe and times it at the slow corner without wires (``CANDIDATES=4`` for
``u_rowacc``):

=================================================== ================ ===========
RTL form                                             worst path (ns)  area (um2)
=================================================== ================ ===========
``dhz_rowacc``, carry select over two halves (1.1)   6.39             74,920.8
``dhz_rowacc``, four sections (8fe4f88)              7.73             74,212.8
``dhz_rowacc``, one 64-bit add (f332847)             4.73             76,693.8
``dhz_solver_core``, 1.1, into the offset            5.88             118,559.4
``dhz_solver_core``, 6ae0227, into the offset        4.89             118,689.1
``dhz_solver_core``, 6ae0227, worst (cofactors)      5.50             118,689.1
``dhz_solver_core``, mantissa rounding as a select   5.52             119,062.4
=================================================== ================ ===========

The single add lets synthesis keep the parallel-prefix carry of the flow's
Kogge-Stone map; the carry selects came out as longer chains. The mantissa
rounding as a select gave nothing and was not taken.

Run 34: the flow on f332847
---------------------------

The offset rounding of run 30 and the row add as one 64-bit add, in a clean
clone of f332847 (the SAT miter of the old and new add over both 64-bit
operands and the carry proved them equal).

======================================== ============ ============
Figure                                   Run 22       Run 34
======================================== ============ ============
setup, placement                         n/a          +0.084 ns
setup after the tree (flow)              +0.006 ns    +0.005 ns
setup at global route, before repair     n/a          -0.742 ns
setup at global route, after repair      -0.427 ns    -0.195 ns
setup, routed extraction before the ECO  n/a          +0.035 ns
setup, final (flow)                      -0.201 ns    +0.045 ns
hold, final (flow)                       +0.086 ns    +0.080 ns
======================================== ============ ============

Run 22's setup rows before the final one are from runs/09-power-recovery.rst;
its final setup is before any setup ECO. At global route the worst path of
run 34 was in ``u_trans_unit`` (``spread[20]`` to ``spread[34]``). The ECO
found no chain of setup-repair buffers and put one pad each in front of two
leaves, ``u_rowacc.u_cg_work.u_cell_clone_473_leaf`` and
``u_trans_unit.u_cg_front.u_cell_clone_826_leaf`` (0.091 and 0.093 ns), whose
setup lay under the 0.08 ns target. The whole flow took about an hour.

.. image:: 11-routed.png

The picture is ``scripts/layout_png.py`` on run 34's ``final.def``.

Run 35: the release run
-----------------------

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in the clone of run 34,
moved to commit ba5b58b (which takes the setup row out of signoff/pending and
declares the RTL freeze at f332847); every flow stage was found up to date.
The command gave::

    PASS  slack        39 of 39 items passed, 128 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dhz: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

(``lock`` is not applicable in a clone outside the project folder, as in run
28.) Figures recorded in runs/signoff.csv: ``setup_slack_ns=0.154041``
(``u_trans_unit.head[28]`` to ``u_trans_unit.multiplier_b[18]``, ``func``,
slow corner), ``hold_slack_ns=0.090548`` (``raw_in_data[55]`` into the
pass-through, fast corner), ``power_mw=24.32``, ``cell_area_um2=1.0477e+06``,
``synth_cells=111753``, bench 1000, 11, 2, 276, no input hold. Shift mode:
setup +3.936 ns, hold +0.092 ns. Coverage 99.70% of lines and 99.38% of
branches; mutants 30 of 30 and 16 of 20, with the survivors of doc/plan.rst.
IR drop 0.118% (VSS) and 0.079% (VDD); DRC, LVS and antenna clean.

The flow's final extraction read +0.045 ns: the flow also times the scan
enable into the clock gates, which the sign-off modes hold constant.

Every own check passed and each bad input failed: ``xcheck``, ``hd`` and
``hd-netlist`` (the 1280x720 pair bit-exact on the RTL and on the final
netlist), ``scan-sim``, ``outline``, ``trees`` (runs/11-trees_final.txt:
``clk`` skew 0.243 ns at the slow corner, insertion 2.063 and 0.821 ns),
``views-load``, ``hold-classes`` (runs/11-hold_classes.txt: 413 hold cells,
221 of them at SRAM inputs), ``bench-w1c-bad`` and ``compare`` (the RTL of
f332847 against release 1.0, 8 seeds of 3,000,000 cycles).

Run 36: the release bars
------------------------

``signoff run signoff/dhz.toml --release -j 8`` in the clone of run 35 at
commit 42113ad (records and notes only since ba5b58b), on the same build. It
gave ``SIGNOFF PASS dhz: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``, with the same setup, hold and power figures, and ``record``
passed (21 of 21 items: runs/signoff.csv as run 35 wrote it). The clone has no
locked folder beside it, so ``lock`` had nothing to compare; ``signoff lock``
in the project folder gave ``LOCK PASS``.
