Runs 42 to 47: the bypass ECO routed with every other wire held
================================================================

Release 1.2 misses its goal on rerouted nets (108 against 69) because the
detailed router moved 41 neighbouring nets while it cleared the new wires.
Release 1.2.1 was to route the same ECO, with the same cells in the same
places, so that every wire outside the cones stays as release 1.1 drew it
(doc/plan.rst, Routing of the changed nets). The held-wire routing did not
finish clean, so no release 1.2.1 was made and release 1.2 stands. Every run
here used the build of release 1.1 and 1.2 that run 40 left, copied, with
``FLOW_THREADS=8``.

Trials before the first commit
------------------------------

Two trial runs of the scratch session ran before its scripts were committed,
and are not counted as attempts. The first, with the router's default of 64
passes, was stopped by hand in pass 12, with 33 faults left since pass 10 and
five minutes a pass. The second stopped the router after pass 3 (48 faults)
and then tried the antenna repair. It found one antenna net, which the layer
hop repair (``repair_antennas -jumper_only``) did not clear, and each repair
round routed again and raised the faults to 177. Its copy of the wires into
the patched database crashed in the decoder's ``getRule``, which the committed
script no longer calls. The goals of ``signoff/dhz_bypass.toml`` were restated
between these trials and run 42, from the cones (doc/plan.rst, Goals).

Run 42: the held-wire stage
---------------------------

``make eco-stage BYPASS_ROUTING=held ECO_BUILD=build/eco_held
FLOW_THREADS=8`` at commit 21a36ee, 35 minutes, almost all of it in the
detailed router on one core. The placing step is release 1.2's, and it gave
the same 24 cells in the same places and the same 67 changed nets. The
scratch session then read::

    Changed nets to route: 67
    Held nets: 71039, with 938482 shapes as special wires
    [INFO GRT-0014] Routed nets: 67
    #stdCellValidPlanarAp  = 0
    #stdCellValidViaAp     = 985

The detailed router's faults by pass:

==== === === === == == == == == == == == == ==
Pass 0   1   2   3  4  5  6  7  8  9  10 11 12
==== === === === == == == == == == == == == ==
     342 178 138 48 46 46 38 38 36 36 33 33 31
==== === === === == == == == == == == == == ==

The stage stopped with ``Error: 31 routing faults left on the changed nets``
(28 shorts and 3 spacing faults, all on Metal2), after it had copied the 67
routed nets into ``eco_routed.odb`` for inspection. The antennas were not
checked, since the routing was not clean.

``scripts/held_blockers.py`` names the pin behind each fault. 28 shorts sit on
14 pins of 11 new cells, and the 3 spacing faults on pins of three existing
cells (``_202963_/B``, ``_173991_/C`` and ``u_recover.c4_parity/D``). Every
fault is against a held Metal2 wire, 17 held nets in all, two of them clock
nets (``clknet_leaf_52_clk`` over ``bank0_bypass/D`` and
``u_status.u_cg_hold.u_cell_clone_759_sinks`` over ``eco_write_middle/C``).
For example, ``eco_read_bypass_low`` (``sg13g2_and4_1``) has three of its five
pins under held vertical Metal2 wires::

    pin A  Metal1 x 1081.205-1081.560   under _013555_                   Metal2 x 1081.34-1081.54
    pin D  Metal1 x 1082.795-1083.145   under _013277_                   Metal2 x 1082.78-1082.98
    pin X  Metal1 x 1083.685-1084.165   under scan_enable_tree_1_564_net Metal2 x 1083.74-1083.94

.. image:: 13-held-faults.png

The picture shows ``eco_read_bypass_low`` in run 42's routed copy (window
1079.6 to 1085.6 um by 1110.6 to 1115.6 um): Metal1 pins in dark blue, held
Metal2 wires in green, the changed nets' Metal2 in red and the router's faults
in magenta. It was drawn by ``scripts/held_picture.py`` from the DEF of
``eco_routed.odb``. A via's pads take the colour of the changed wire that they
touch, since vias carry no net name in the DEF reader.

The new cells went into fill runs, over which release 1.1 had routed Metal2
freely. The router's pin access found via access points only
(``#stdCellValidPlanarAp = 0``), and it places them without regard to routed
wires, so a pin whose via sites lie under a held wire can't be reached unless
the wire or the cell moves. Release 1.2's
router moved the wire, and the cells must keep their places in this job, so
the faults are not a matter of more passes.

``scripts/held_access.py`` then tried every Via1 site on the 17 pins behind the
faults, on a 5 nm grid and with either pad, against every held Metal2 shape at
the 0.21 um spacing, leaving the Metal1 side unchecked::

    eco_read_bypass_low/A | blocked | held Metal2 over the pin: _013555_
    eco_bypass_select/A1 | open at Via1_XY 993.885 943.365 | held Metal2 over the pin: u_recover.c4_parity
    13 of 17 pins have no Via1 site whose Metal2 pad clears every held Metal2 shape by 0.21 um

The 13 blocked pins are all on new cells, each under a different held net. The
router found no planar access point in this design, so any routing of release
1.2's placement must move at least these 13 nets, and changes at least 80
nets against the goal of 69. The goal can't be met by routing alone, and the
new cells would have to move to pins that no held wire covers. The four open
pins (two of them on existing cells) were left with faults by the router
itself.

On the copied-back database the held-wire comparison passes, which shows that
the method itself kept every other wire::

    FIGURE nets_with_changed_wires 67
    PASS held wires: 71039 held nets unchanged, 67 changed nets with new wires

Against release 1.2
-------------------

========================================= ====================== ====================
Figure                                    Release 1.2 (run 40)   Held wires (run 42)
========================================= ====================== ====================
Nets with changed wires                   108                    67
Held nets with changed wires              41                     0
Clock nets among them                     3                      0
Routing faults after detailed routing     0                      31
Antenna nets                              0                      not checked
Touched-pin slack, setup and hold (ns)    +0.511, +0.109         not measured
Tree, ``clk`` skew (ns)                   0.243                  not measured
Sign-off slack, setup and hold (ns)       +0.154, +0.091         not measured
========================================= ====================== ====================

The release 1.2 column's first three rows come from ``scripts/held_wires.py``
on release 1.2's final database, which agrees with the sign-off figure of 108.
The three clock nets are ``clknet_5_24_0_clk``, ``clknet_leaf_52_clk`` and
``u_status.u_cg_hold.u_cell_clone_759_sinks``. The held method stopped ahead
of its final extraction, so the last three rows have no held figure.

The four attempts at the goal of 69:

======= ============================================ ============ ========================
Run     Method                                       Nets changed Outcome
======= ============================================ ============ ========================
37      every changed net routed in the database     108          released as 1.2
39      wires kept on nets that only gain a pin      none         antenna fault, stopped
41      a free site beside each new cell             104          not released
42      only the changed nets, every other held      67           31 routing faults,
                                                                  stopped
======= ============================================ ============ ========================

Run 43: workload power with BYPASS set
--------------------------------------

``make eco-bypass-power eco-bypass-power-bad`` at commit 21a36ee, on release
1.2's final database. The bypassed run is the workload case with BYPASS written
to 1 before the first frame (``tests/eco/workload_bypass.py``). The power
check passed in both runs (168 s and 172 s)::

    PASS power compare: bypassed 23.625 mW, restored 24.322 mW, written to build/eco/checks/bypass_power.rst

Clock (11.237 mW) and macros (0.167 mW) are equal. The 0.698 mW saved are in
logic (0.591 mW) and flip-flops (0.106 mW). Both bad copies of the run, one
whose power line says FAIL and one without a figure, were refused. The figures
are in doc/integration.rst.

Run 44: leaf insertion delays of release 1.2
--------------------------------------------

``make eco-trees eco-trees-bad`` at commit 21a36ee, on release 1.2's final
database. The tree checks pass as in run 40 (``clk`` skew 0.243 ns). The new
leaf comparison against release 1.1::

    PASS slow leaf delays: 1051 leaves matched, 25 moved more than 5.0 ps (1 with a new or lost sink, 24 explained), largest move +7.3 ps at u_regfile.u_cg_settings.u_cell_clone_399_sinks
    PASS fast leaf delays: 1051 leaves matched, 0 moved more than 5.0 ps (0 with a new or lost sink, 0 explained), largest move +3.3 ps at u_recover.u_cg_stage4.u_cell_clone_313_sinks

Of the 24 explained moves (``eco/leaf_moves.txt``), 21 are leaves below
``clknet_5_24_0_clk``, which release 1.2's router rerouted and which lost 5 fF,
so each leaf came 5 to 6 ps earlier. Three gained coupling from nets that the
ECO routed anew: ``u_coef.u_cg_pixel.u_cell_clone_132_sinks`` 5.4 fF to
``net18154``, the status gate's output 0.8 fF to ``net18006``, and the stage 8
gate's output 0.35 fF to a neighbour that was not traced. The three leaves that
gained a flop moved by +7.3, +3.1 and -1.3 ps. The bad case fails on a leaf
made 10 ps late, a leaf left out and a cut row, and passes once the late leaf
has a reason.

Run 45: release 1.2 rebuilt by the refactored stage
---------------------------------------------------

The stage's closing steps moved into ``flow/eco_finish.tcl`` and
``flow/eco_common.tcl``, and its stamp now holds the routing method, so ``make
eco FLOW_THREADS=8`` at commit 95e299c ran release 1.2's method again on
release 1.1's database. It gave the same summary as run 37 (``61 cells
added, 40 removed, 17 resized, 0 moved, 67 nets rerouted``, fill included),
the same netlist, the same flow slack (+0.046 ns setup, +0.080 ns hold), and
``scripts/held_wires.py`` found every wire of the final database equal to
release 1.2's::

    PASS held wires: 71106 held nets unchanged, 0 changed nets with new wires

Run 46: the held-wire comparison on a bad input
-----------------------------------------------

``make eco-held-wires-bad ECO_BUILD=build/eco_held
BYPASS_HELD_BASE=build/eco_held/flow/eco_routed.odb`` at commit 1c6de14. The
comparison passes on run 42's routed copy, and fails on a copy with the held net
``_000235_`` shifted by one Metal2 track::

    FAIL held wires: _000235_ is not in the changed set and its wires differ
    FAIL held wires: 1 held nets changed and 0 lost, of 71039

Run 47: everything from an empty build folder
---------------------------------------------

``make signoff FLOW_THREADS=8`` in a clean checkout of 63a4e5f beside the
locked folder, with an empty build folder and without ``--record``, 137
minutes. It built release 1.1 from synthesis, the ECO by the ``reroute``
method, both sign-off runs and every own check of both databases, and make
exited 0::

    SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dhz_bypass (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

``lock`` passed in both. The detailed router's fault counts of release 1.1
repeat those of the earlier build pass for pass, and the figures equal run 40's:
``dhz`` setup +0.154 ns, hold +0.091 ns, 24.32 mW, 1.0477e6 um2; ``dhz_bypass``
setup +0.154 ns, hold +0.091 ns, 24.32 mW, 1.0481e6 um2, cells added, removed,
resized and moved 24, 0, 0, 0 (the restated goals pass) and ``nets_rerouted``
108 against 69, the one open item. The leaf comparison gave run 44's lines.
This is not a release run, so runs/signoff.csv was not written again.

Not done
--------

No release 1.2.1 was made, and no sign-off run was made on a held-wire
database. Run 47 is not a release run. The held method's closing steps (``flow/eco_held_final.tcl``, the
antenna check on the copied wires, fill, final extraction, GDS and views) have
not run, because no routing came out clean. A way to a clean held routing is to
place the new cells where no held wire covers a pin, which this job did not
allow.
