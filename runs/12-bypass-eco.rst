Runs 37 to 40: release 1.2, the bypass ECO
===========================================

Release 1.2 adds BYPASS (doc/interface.rst) as an ECO on release 1.1's final
database (doc/plan.rst, Release 1.2 ECO). Release 1.1's database was the build
of runs 34 and 35, which ``make gds views`` found up to date by content. Every
ECO run is ``make eco FLOW_THREADS=8``.

Slack before the patch
----------------------

``make bypass-slack`` read release 1.1's final database at the slow corner
before the patch was written (``build/eco/reports/bypass_slack.txt``)::

    0.689    u_recover.c4_half_up[23]$_DFF_P_              u_recover.c3_high[0]$_DFF_P_/Q
    1.748    u_recover.c4_half_up[13]$_DFF_P_              u_recover.c3_high[0]$_DFF_P_/Q
    1.664    u_recover.c5_table_error[12]$_DFF_P_          u_recover.c4_half_up[5]$_DFF_P_/Q
    4.365    s_axil_rdata[12]$_SDFF_PN0_                   s_axil_araddr[8]

Stage 5, which limits the transmission, would need the select on 38 register
bits with at least 1.664 ns. Stage 4 needs it on two, ``c4_half_up[23]``
(0.689 ns) and ``[13]`` (1.748 ns), which leave room for one gate, so the
select went into stage 4.

Run 37: the ECO stage
---------------------

The patched synthesis (``make eco-synth``) has 6,877 flops against 6,873: the
three new ones and ``u_trans_unit.contrast[32]``, which the flat synthesis of
release 1.1 had merged away. Equivalence matches it as a merged register
(run 38).

The stage took five tries before it ran through; the first two stopped on
script faults (an output pin named ``Y`` on ``sg13g2_and4_1``, and names
without the database's escaped brackets). The three that decided something:

* The gates of the write and read decode were tied to the port nets
  themselves, because the port nets carry an antenna diode beside their input
  buffer and the script took a port with two loads for an unbuffered one.
  The router then ran wires from the north edge to the gates, and the stage
  stopped on two antenna faults (``s_axil_wdata[0]``, ``s_axil_araddr[5]``).
  Fix: diodes are left out when the port's input buffer is looked for.
* Both bank bits took the leaf of their gate with the fewest loads, near the
  blend registers 400 um south of their reader, and both joined chain 4,
  which grew to 966. Fix: each bit takes the leaf nearest to ``c3_parity``
  with fewer than 8 loads (``u_cg_bank0`` clone 505 and ``u_cg_bank1`` clone
  516, 7 loads each), and each new flop joins the shortest chain of its clock
  within 250 um. Chains 3 and 4 now hold 965 flops and chain 7 127.
* The sign-off command could not read the ECO's netlist: 13 new cells had the
  names of the nets that they drive (``Cannot add cell `\eco_bypass_next'``
  in Yosys), and 12 nets showed partial parasitics. Fix: the new nets end in
  ``_net``, and the script stops on any cell and net of one name.

The cone list and goals of doc/plan.rst were written from the cones after
the first tries of the stage had run and before the last one and run 38.

The last try: 24 cells added (3 flops, a tie, 20 gates), 57 fill cells taken
out from under them and 37 put back in the gaps, 67 nets routed again, no
antenna fault, and the detailed router went from 343 faults to 0. The flow's
final extraction::

    Setup with extracted parasitics:
    worst slack max 0.046
    Hold with extracted parasitics:
    worst slack min 0.080

Release 1.1 read +0.045 and +0.080 ns there. ``make eco-touched`` timed the
register pins on the 67 nets: setup at least +0.511 ns (``c4_half_up[23]``,
0.178 ns less than before) and hold at least +0.109 ns (``bank1_bypass``), so
no repair cell was needed.

Run 38: sign-off of the ECO
---------------------------

``signoff run signoff/dhz_bypass.toml -j 7`` on run 37's database gave
``SIGNOFF FAIL dhz_bypass: 28 passed; failed: frozen, goals, record``. Every
check of function, timing, layout, IR, DRC and LVS passed, equivalence with
the patched synthesis included. The three failures:

* ``frozen``: the 57 fill cells listed as exceptions match no change,
  because the check does not count fill. They were taken out of the list,
  and ``frozen`` then passed on its own (ports, pins, pin order, outline,
  placement, clock tree: 0 changes; 3 new sinks allowed).
* ``goals``: ``nets_rerouted`` is 108 against the goal of 69. The goal counts
  the cones' nets; the check counts every net whose wires changed. Of the
  108, 67 are the nets that the ECO routes again, and 41 are neighbours that
  the detailed router moved while it cleared the new wires' spacing faults,
  among them ``clknet_5_24_0_clk``, ``clknet_leaf_52_clk`` and
  ``u_status.u_cg_hold.u_cell_clone_759_sinks``. The trees still pass
  (``make eco-own-checks``: ``clk`` skew 0.243 ns, as before).
* ``record``: runs/signoff.csv held no row of ``dhz_bypass`` yet.

Run 39: keeping the wires of nets that only gain a pin
------------------------------------------------------

A scratch copy of the stage destroyed the wires only of nets that lost a pin
or are new, and kept those of the nets that only gain one (the port nets, the
clock leaves, the reset and scan enable nets). The router started from 213
faults instead of 343 and cleared them, but the stage stopped on an antenna
fault on ``eco_bypass_c3_net``. It was not followed further, and
``nets_rerouted`` stays listed in signoff/pending with the figure of run 38.

Run 40: the release run
-----------------------

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
174e3db at ``/work/rel12``, beside the locked folder, on a copy of the build
of runs 34 and 37. Every stage of release 1.1 and of the ECO was found up to
date by content, so the run went straight to the sign-off command, which ran
on both configurations one after the other, and the own checks of both
databases beside it. ``make`` exited with 0::

    SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        12 of 13 items passed, 0 s
            fail nets_rerouted: 108 (at most 69) [open: 108 nets with changed wires in run 38 ...]
    SIGNOFF OPEN dhz_bypass (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

``lock`` passed in both verdicts. The mutant draw of ``dhz_bypass`` caught
30 of 30 and 17 of 20; mutant 109, the release 1.1 survivor at
``dhz_recover.v:239`` (line 242 of the patched RTL), failed run ``aborted``,
then ``low_floor``. The survivors are ``dhz_divider.v:107``,
``dhz_rowacc.v:349`` and ``dhz_solver_core.v:844``, as in release 1.1. The record of ``dhz`` in runs/signoff.csv
came out unchanged, and the rows of ``dhz_bypass`` were written by this run.
The figures of ``dhz`` equal those of run 35 (setup +0.154 ns, hold +0.091 ns,
24.32 mW); those of ``dhz_bypass`` are in the table below and in
doc/release.rst. ``make eco-xcheck`` came after the release commit (23785c4)
and was run on its own in the project's build: it passes, and it failed on the
patched RTL while it still expected ID version 0x01.

Run 41: a free site beside each new cell
----------------------------------------

A scratch copy of the stage placed each new cell only in a fill run with at
least one site to spare on each side, so that its pins had room on Metal1 and
Metal2. The router started from 399 faults, ended with none and no antenna
fault, and ``signoff run --only frozen`` on its database read
``nets_rerouted=104`` with every ``frozen`` item passing. Four nets fewer is
no reason to release the layout again, so release 1.2 keeps run 37's
database, and the pending row names 104 as the best figure of the three
attempts (runs 37, 39 and 41).

Own checks on the ECO's database
--------------------------------

``make eco-checks`` in run 40 (the same results as on run 37's database
before it):

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
``eco-scan-sim``                every chain shifts its new length (963, 964, 964, 965, 965,
                                964, 964 and 127 flops); 6,876 flops, 3 more than release 1.1
``eco-trees``                   ``clk`` skew 0.243 ns, tree gap -0.009 ns slow, +0.018 ns fast
``eco-views-load``              1,200 arcs at both corners within the check's tolerance
``eco-hold-classes``            413 hold cells, none added by the ECO
``eco-hd-netlist``              1,843,200 of 1,843,200 pixels bit-exact on the final netlist,
                                with the patched bench, model and case generator
``eco-touched``                 setup +0.511 ns, hold +0.109 ns at the touched register pins
``compare-eco``                 8 of 8 seeds, 3,000,000 cycles each, against release 1.1
=============================== ==============================================================

Each has a bad input that fails it (``-bad`` targets).

Before and after
----------------

======================================= ================== ==================
Figure                                  Release 1.1        Release 1.2
======================================= ================== ==================
setup, ``func``, slow (sign-off)        +0.154 ns          +0.154 ns
hold, fast (sign-off)                   +0.091 ns          +0.091 ns
setup at ``c4_half_up[23]``             +0.689 ns          +0.511 ns
power, workload, typical corner         24.32 mW           24.32 mW
cell area                               1.0477e6 um2       1.0481e6 um2
flops                                   6,873              6,876
longest scan chain                      964                965
coverage, lines / branches              99.70% / 99.38%    99.70% / 99.38%
mutants, sign-off draw                  30 of 30, 16 of 20 30 of 30, 17 of 20
======================================= ================== ==================

The ECO's cells are marked green in the picture (``scripts/layout_png.py`` on
run 37's ``final.def`` with the ``added`` cells of
``build/eco/flow/reports/eco_changes.txt``): the register file's decode under
the north channel, the bank bits and their select beside the recovery unit's
stage 3, and the two stage-4 gates to the west.

.. image:: 12-routed.png
