Runs 13 to 18: release bars, feed points, strict antennas, run 7's hold cells and a second mutant draw
=======================================================================================================

These runs read the release layout (run 11's build, byte for byte that of
run 12) or rebuild an older one. None of them changed the layout.

Run 13: the release bars
------------------------

``signoff run signoff/dhz.toml --release -j 8`` in the project checkout on
commit a085171, on run 11's build (``build/signoff/release``, 30 minutes)::

    PASS  drc          3 of 3 items passed, 1669 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock group passed here as well, which the clean clone of run 12 could
not run. The release bars leave the kit's extra DRC rules and the density
check out; run 11's full run ran both and passed.

Run 14: supply fed under a TopMetal2 grid
-----------------------------------------

``make ir-tm2`` writes signoff/ir/dhz.toml, the sign-off configuration with
``power.sources`` only where TopMetal2 lines of each net, 151.2 um apart,
would cross the TopMetal1 straps (270 points on VDD, 252 on VSS), and runs
the power and IR groups with it. Its first run was made with the target's
two commands by hand, the second by the target; both gave the same figures.

====== ============================= ===================================
Rail   Fed over every strap (run 11) Fed at the crossings (run 14)
====== ============================= ===================================
VDD    1.11 mV (0.09%)               1.14 mV (0.10%)
VSS    2.18 mV (0.18%)               2.20 mV (0.18%)
====== ============================= ===================================

The straps spread the current well: a strap carries about 1.6 mA, and 151 um
of 2.2 um TopMetal1 drops well under 0.1 mV. The drop is in Metal1 to
Metal5. doc/integration.rst now asks the chip for TopMetal2 lines at most
151.2 um apart and gives the run 14 figures.

Run 15: the strict antenna reading
----------------------------------

``make antenna-strict`` runs the kit's antenna deck with two changes: a
net's ratio counts as protected only by a diode of its own, and a driver
joined only through a higher metal protects nothing. On the release GDS
(25 minutes, ``build/checks/antenna/summary.txt``)::

    over 200 Ant.b_Metal4 ratio 206.3 at polygon: (1448.095,208.17;1448.095,208.73;1448.225,208.73;1448.225,208.17)
    over 200 Ant.b_Metal4 ratio 206.3 at polygon: (1448.095,206.145;1448.095,207.13;1448.225,207.13;1448.225,206.145)
    over 200 Ant.b_Metal4 ratio 202.3 at polygon: (1343.305,236.42;1343.305,237.42;1343.435,237.42;1343.435,236.42)
    over 200 Ant.b_Metal4 ratio 202.3 at polygon: (1342.42,234.95;1342.42,235.69;1342.55,235.69;1342.55,234.95)
    4 gates over the ratio of 200, 0 over 220

The four gates lie on two nets. The first pair is inside ``u_hist.u_macro``,
7 um from its ``A_DIN[21]`` pin; the second is the ``D`` input of
``u_solver.u_window.hist_word[4]``, driven by that macro's read data. The
ratios are 1 and 3% over the rule's 200, within the 220 that this reading
lets stand, so no diode was added. The kit's own deck, which sign-off runs,
passes them. The check fails above 220, and on its bad inputs
(tests/cases/antenna/over_limit.lyrdb with a gate at 230, and an empty
report).

Run 16: run 7's hold cells by class
-----------------------------------

Run 7's database was not kept, so its hold cells had no classes; run 10 was
the first run with them. Run 16 is ``make gds FLOW_THREADS=8`` in a clean clone of
commit 4a6ddc3 (run 8's record commit, with run 7's flow), 1 hour 50
minutes beside other work. It reproduces run 7: the flow's final timing is
+0.155 ns setup and +0.073 ns hold, the ECO inserted 755 hold buffers, and ``make trees`` gives 0.858 ns of ``clk`` skew and 3.264 ns of
mean insertion at the slow corner on the final extraction, as run 7 did.
``make hold-classes`` on it (runs/08-run7_hold_classes.txt):

============================ ========== ========== =====================================
Class                        Run 16     Run 11     Cause of the change
                             (= run 7)  (release)
============================ ========== ========== =====================================
skew inside ``clk``          263        7          the tree now balances gated and free
                                                   sinks (0.858 to 0.263 ns)
scan data                    674        34         short scan hops failed on the same
                                                   skew
input ports                  102        65         insertion delay 3.26 to 2.10 ns
between the clocks           69         80         the 0.20 ns hold uncertainty
SRAM inputs                  291        557        the macros were clocked about 0.5 ns
                                                   early in run 7; now they sit inside
                                                   the register spread and the SRAM
                                                   model's hold time on ``A_DIN`` is
                                                   met by delay cells
total                        1,399      743
tree stage                   469        307
global route                 159        150
ECO                          771        286
============================ ========== ========== =====================================

The classifier counts 771 cells first seen in the ECO database of run 16,
against the 755 buffers that the ECO's repair reported; the difference of 16
was not traced. Fixing the tree halved the hold cells. The SRAM class grew because the early macro clock of run 7,
which hid the SRAM hold time, is gone; a designed early offset for the
macros would trade those cells for setup margin on the SRAM inputs and was
not tried.

Run 17: a second mutant draw
----------------------------

The sign-off command draws its mutants from a seed. With ``--seed 2`` the
1.0 bench failed the mutant group (``build/signoff/mutants_seed2``)::

    FAIL  mutants      1 of 2 items passed, 277 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Of the seven survivors in group ``all``, four change what the ports show:
the exponent of a window whose largest value has 17 bits, the rounding of
``S`` on a candidate tie, row 15 of the coefficient memory with both parity
tags, and word 256 of the odd coefficient memory, which only a frame of 17
block columns and 14 block rows followed by a second frame reaches. No bench
case reached any of them. Two new cases do, from the model as every case:
``extremes`` and ``coef_depth``. The command allows twelve bench runs, so
each follows an existing case in the same simulation (``+then=NAME``, after
both resets). The RTL is unchanged. With the new bench, on commit 245abaf's
bench files:

=================================== ================= =================
Draw                                ``all``           ``control``
=================================== ================= =================
sign-off draw, 1.0 bench            29 of 30          16 of 20
sign-off draw, new bench            29 of 30          16 of 20
``--seed 2``, 1.0 bench             23 of 30 (fails)  17 of 20
``--seed 2``, new bench             27 of 30          17 of 20
=================================== ================= =================

A copy of the RTL with ``A_ADDR[8]`` of the odd coefficient macro tied high
fails the new run (``BENCH FAIL pixel 244256 (frame 2, x 0, y 17)``). The
three survivors of ``all`` that remain (a divider ``busy`` without reset, and
two read enables held high during writes) and the three of ``control``
change nothing at the ports; doc/plan.rst gives the reason for each. Two of
those reasons rest on reading the RTL alone, with no proof or run behind
them. The longest bench run is now 6.6 s, against the limit of 40 s.

Run 18: make signoff with the new bench
---------------------------------------

``make signoff FLOW_THREADS=8`` in the project checkout on commit 245abaf,
on run 11's build. Every flow stage was up to date by content, so the
command and the own checks ran on the release layout. The command took 91
minutes, most of it in DRC beside the own checks::

    PASS  bench        16 of 16 items passed, 42 s
    PASS  gatesim      24 of 24 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 5462 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of runs/signoff.csv: setup +0.056 ns, hold +0.063 ns,
46.91 mW. Every own check passed but one. ``bench-w1c-bad`` failed on the
unchanged RTL, because its script still looked for the log of a run named
``test=collisions``, which now runs as ``test=collisions,then=extremes``.
The script now takes the run's name from design.json (commit 5819ec7), and
``make bench-w1c-bad`` then passed on its own: the unchanged RTL passes, and
the early and late copies fail on the W1C edge check. The new own check
``antenna-strict`` passed with the figures of run 15.
