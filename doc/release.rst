Releases
========

Each release is named by its commit; the repository carries no tags. A
release is built by ``make signoff FLOW_THREADS=8`` in a clean checkout of
its commit. From release 1.3 on, ``make signoff-1.1`` builds and signs off
release 1.1 in the same checkout.

Release 1.3.1
-------------

Release 1.3.1 is commit 96b4283; the commits after it add the records of its
runs. It keeps release 1.3's RTL, patch, bench and function, and lays them
out again with two changes of the flow (runs/15-release-131.rst):

* The tree stage pads each SRAM clock that leads the registers' mean by more
  than 0.3 ns at the slow corner, so that ``make trees`` now passes on the
  tree stage's database as well as on the final one.
* The ECO stage moves a buffer beside its weak driver on a path under the
  setup target, repairs hold without the largest delay cell and with 0.2 ns
  of setup margin, and keeps each leaf that useful skew pads within 0.26 ns
  of the earliest register.

The build began in an empty build folder (run 58); the ECO stage and the
stages after it were made again by content at ac31e61 and 96b4283 (runs 61
and 63). Its release run is run 64, ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` at commit 96b4283: ``SIGNOFF PASS dhz_patched: 29
passed`` (lock included), setup +0.125 ns and hold +0.095 ns in ``func``,
25.62 mW on the workload, 1.0690e6 um2 of cells, and every own check passed
with its bad input failing. ``make compare-eco`` now also runs four directed
seeds that exercise the bank-reload and dropped-command masks.

Release 1.3
-----------

Release 1.3 is commit 74dc65e; the commits after it add the records of its runs. It keeps release 1.2's ports,
registers, ID version and function, and repairs three defects of release
1.2's RTL:

* A settings bank could be loaded again for a later frame while the last
  pixels of the frame that used it were still in recovery, when two starts of
  frame followed within the pipeline's depth. Up to eight pixels then left
  with the later frame's airlight, floor or bypass. The recovery settings are
  now read at cycle 1 and travel with the pixel.
* A register reset just after the edge that accepted a STATUS clear or a
  CONTROL.RESTART could remove the command before the core sampled it, and
  registers that the other domain reads (the command levels, the write
  handshake, SOLVER_MAX) were cleared asynchronously. Both resets are now
  asserted through their two-flop synchronizers, and the command levels and
  SOLVER_MAX clear synchronously.
* A reset of one domain alone changed that domain's port outputs between its
  clock's edges. Every port output now changes on a reset only just after an
  edge of its own clock; doc/interface.rst (Events and resets) gives the
  edges.

The RTL is release 1.1's ``rtl/`` with ``eco/bypass.patch``. The patched bench
adds the cases ``bank_reload``, ``reset_commands`` and ``reset_timing``, each
of which fails on release 1.2, and it expects the repaired reset timing.
``make compare-eco`` compares the patched RTL with release 1.1 outside the
intended differences (tests/compare/README.rst).

The repaired RTL is laid out from synthesis in ``build/release/flow`` with
release 1.1's flow, outline and settings, and signed off with
``signoff/dhz_patched.toml``, which has release 1.1's power and area goals
and no ECO goals. The flow's ECO gained three steps on the way
(runs/14-release-13.rst): it buffers macro outputs loaded over 58 fF, pads
SRAM clocks that lead the registers by more than 0.32 ns, and takes a gate
balance buffer out of a branch that trails the earliest register by more than
0.26 ns.

Its release run is run 54, ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` at commit 74dc65e on the build folder of runs 49, 51
and 53: ``SIGNOFF PASS dhz_patched: 29 passed`` (lock included),
setup +0.050 ns and hold +0.079 ns in ``func``, 25.64 mW on the workload,
1.0688e6 um2 of cells. Every own check passed with its bad input failing,
except ``make trees`` on the tree stage's database, which signoff/pending
lists. The 1280x720 pair on the final netlist ran afterwards on the same
database (run 55), because the failing trees check stopped the recipe that
holds it, and passed. The run did not start from an empty build folder.

Release 1.2's ECO rules (``eco/bypass_eco.mk``, ``scripts/eco_checks.mk``),
its scripts (``flow/eco_bypass.tcl`` and the other ``flow/eco_*`` files, the
held-wire scripts) and ``signoff/dhz_bypass.toml`` stay in the tree, outside
the build and CI. They run at commit e873a1a, which builds release 1.1, the
ECO and both sign-off runs with ``make signoff``.

Release 1.2.1, not made
-----------------------

Release 1.2.1 was to keep release 1.2's function, patch, cones and cell
placement, and to route the ECO with every wire outside the cones held as
release 1.1 drew it, so that the goal of at most 69 rerouted nets is met. The
held-wire routing is committed as a method of the ECO stage (``make eco
BYPASS_ROUTING=held``, doc/plan.rst). Its run (run 42, commit 21a36ee, runs/13-held-routing.rst)
kept all 71,039 held nets and changed only the 67 nets of the cones, but left
31 Metal2 routing faults: 14 pins of 11 new cells and 3 pins of existing cells
have their via sites under held Metal2 wires, and the cells were to keep their
places. 13 of these pins have no Via1 site clear of held Metal2, each under a
different held net, so any routing of this placement changes at least 80 nets
against the goal of 69. The stage stopped there, so no release 1.2.1 was made
and release 1.2 stands. The fourth attempt is named in signoff/pending.

Commits after 174e3db add, beside the held method:

- the ECO goals restated from the cones (24 cells added, none removed,
  resized or moved, at most 69 rerouted nets; doc/plan.rst, Goals), which
  release 1.2's figures meet except on rerouted nets;
- each clock leaf's insertion delay against release 1.1's in ``make
  eco-trees``, with the moves of release 1.2's leaves explained in
  ``eco/leaf_moves.txt`` (run 44);
- the workload power with BYPASS set, ``make eco-bypass-power``: 23.62 mW
  against 24.32 mW restored on release 1.2's database (run 43).

Run 47, ``make signoff FLOW_THREADS=8`` from an empty build folder at commit
63a4e5f, rebuilt both databases and gave ``SIGNOFF PASS dhz: 30 passed`` and
``SIGNOFF OPEN dhz_bypass (not signed off): 30 passed; open: goals``, with
run 40's figures. It is not a release run.

Release 1.2
-----------

Release 1.2 is commit 174e3db. It adds the restoration bypass, BYPASS at 0x02C
(doc/interface.rst), as an ECO on release 1.1's final database, and changes
nothing else at the ports and registers but the ID version (0x02). Its release
run is run 40 (runs/12-bypass-eco.rst): ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of 174e3db with the locked folder
beside it, on a copy of the build of runs 34 and 37, whose stages it found up
to date by content. It gave ``SIGNOFF PASS dhz: 29 passed`` (``lock``
included) on release 1.1's database, with its record of runs/signoff.csv
unchanged, and ``SIGNOFF OPEN dhz_bypass (not signed off): 29 passed; open:
goals`` on the ECO's database. Every own check of both databases passed, and
each bad input failed. Later commits add ``make eco-xcheck`` (23785c4, run on
its own: it passes), share one timing set-up among three reports, and hold
this note and the run records; none changes an input of the layout.

The change
~~~~~~~~~~

- ``rtl/``, the flow's stages and release 1.1's configuration are unchanged,
  so ``make`` rebuilds release 1.1's database and ``signoff/dhz.toml`` still
  passes on it. The RTL is locked beside the limits.
- ``eco/bypass.patch`` holds the RTL, model, bench and case generator of 1.2.
  ``make eco-src`` applies it to a copy in ``build/eco/src`` and writes the
  three cases that it changes (``collisions``, ``bypass``, ``low_floor``).
- The bypass bit is copied into the setting banks at the start-of-frame
  pixel and selected by the pixel's frame parity in recovery stage 4, which
  then loads a transmission above 1.0, so stage 5 limits it to exactly 1.0
  and every pixel leaves with its input color.
- ``flow/eco_bypass.tcl`` (``make eco-stage``) builds the cones of the three
  new and five changed registers into release 1.1's final database: 24 cells,
  each in the fill run nearest to its nets, no start cell moved or removed, no
  clock cell added. The flops join chains of their own clock, which grow to
  965 flops at most.
- ``signoff/dhz_bypass.toml`` signs off the ECO with the same limits, its own
  design file (``eco/design.json``), a ``frozen`` table against release 1.1's
  final database and goals from the cones (doc/plan.rst, Release 1.2 ECO).
- The patched bench keeps every run of 1.1 with BYPASS at 0, accepts the ID
  version 0x02 and probes 0x044 instead of 0x02C in ``collisions``. Run
  ``receiver`` goes on with ``bypass`` and run ``aborted`` with
  ``low_floor``, which shows the release 1.1 mutant survivor of
  ``dhz_recover.v:239``.
- New own checks: ``make eco-own-checks`` (the release 1.1 checks on the ECO's
  database), ``eco-touched``, ``compare-eco``, each with its bad input, in
  ``make eco-checks``. New report: ``make bypass-slack``.

Results
~~~~~~~

======================================= ================== ==================
Figure                                  Release 1.1        Release 1.2
======================================= ================== ==================
setup, ``func`` / ``shift``, slow       +0.154 / +3.936 ns +0.154 / +3.933 ns
hold, ``func`` / ``shift``, fast        +0.091 / +0.092 ns +0.091 / +0.092 ns
power, workload, typical corner         24.32 mW           24.32 mW
cell area                               1.0477e6 um2       1.0481e6 um2
static IR drop, worst rail              0.118%             0.118%
flops                                   6,873              6,876
longest scan chain                      964                965
hold cells                              413                413
``clk`` skew, slow                      0.243 ns           0.243 ns
coverage, lines / branches              99.70% / 99.38%    99.70% / 99.38%
mutants, sign-off draw                  30 of 30, 16 of 20 30 of 30, 17 of 20
ECO: cells added / removed / resized    n/a                24 / 0 / 0
ECO: cells moved, nets rerouted         n/a                0, 108 (goal 69)
bench figures                           1000, 11, 2, 276   1000, 11, 2, 276
======================================= ================== ==================

The bench figures are pixels per kcycle, latency, pass-through and solver
cycles; the input holds none. Both columns come from run 40, and the release
1.1 figures equal those of run 35. DRC, LVS, antennas, equivalence with the
patched synthesis, ``frozen`` and the power and area goals passed for
release 1.2.

Open items
~~~~~~~~~~

- ``dhz_bypass:goals:nets_rerouted`` stays in signoff/pending: 108 nets have
  new wires against the 69 of the cones, because the detailed router moved 41
  neighbouring nets. The best of three attempts gave 104 (runs/12-bypass-eco.rst,
  runs 38, 39 and 41).
- Bypassed frames are not part of the 1280x720 pair or of ``make
  compare-eco``, and holds inside a bypassed frame are not tested.
- Releases 1.0 to 1.2 hold no spare cells.
- The release 1.1 items below on the flat synthesis, IR feed, SRAM hold cells
  and equivalence still stand.

Building releases 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built by ``make signoff FLOW_THREADS=8`` in a clean checkout of
174e3db. In later checkouts ``make eco FLOW_THREADS=8`` builds the same
database, because ``BYPASS_ROUTING`` defaults to release 1.2's method (run 45
rebuilt it from the refactored stage at commit 95e299c), and ``make signoff``
judges it against the restated goals. Release 1.1 is built by ``make gds
views`` in any checkout from release 1.2 on, because its RTL and stages are
unchanged; ``signoff run signoff/dhz.toml`` signs it off with its record.
Release 1.0 is built from its commit, as below.

Release 1.1
-----------

Release 1.1 is commit ba5b58b. It recovers power on the same outline, with
the function and every bench figure of release 1.0. Its release run is run 35
(runs/11-rtl-timing.rst): ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of ba5b58b, on the build of run
34, whose stages it found up to date by content. It gave ``SIGNOFF PASS``.
The earlier candidates are recorded too: run 23 (commit b391901, before the
setup ECO) in runs/09-power-recovery.rst, and run 28 (commit 630e778,
``SIGNOFF OPEN`` with setup missed by 0.039 ns) in runs/10-setup-eco.rst.
This note and the run records were committed after run 35 and change no
input of the build.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The RTL gates the pixel stages' data by the stall and the entering valid,
  moves register groups of 8 bits or more behind gates of their own load
  term, and gates ``u_trans_unit`` and the solver by activity (doc/plan.rst,
  Clock gating for power). The kit gates went from 74 to 116, and the flops
  clocked in an average workload cycle from 4,399 to 1,689 of 6,952
  (runs/09-duty-1.0.rst, runs/09-duty-1.1.rst).
- Two timing changes of the same function close setup (doc/plan.rst, Timing
  in the RTL): the solver's offset register rounds from the accumulator
  alone, with the round-up term only selecting between two clamped values,
  and the row accumulator adds a stored word in one 64-bit add. The RTL is
  frozen at commit f332847.
- ``m_axis_tdata`` is defined only while ``m_axis_tvalid`` is high
  (doc/interface.rst). Every other output is as in release 1.0 in every
  cycle after reset, which ``make compare`` checks against the release 1.0
  RTL.
- The clock gates are cloned over 220 um instead of 150 um (1,023 gates and
  clones instead of 1,126), and the gates are balanced in front of shared
  tree buffers and behind the gates instead of in front of every gate (499
  balance buffers instead of 2,782).
- The SRAMs keep the clock of the gates' level, 0 to 0.4 ns before the
  registers at the slow corner, which ``make trees`` checks; hold cells went
  from 743 to 394.
- A setup ECO on the routed database takes out chains of the earlier setup
  repair's buffers on near-critical paths and delays the leaves of failing
  capture registers by pads within the trees' skew room (doc/plan.rst,
  Useful skew in the ECO): on run 22's layout setup went from -0.201 ns to
  -0.039 ns; on the release layout it found no chain and padded two leaves.
- New own checks: ``make compare`` and ``compare-bad``. ``make
  antenna-strict`` is gone. New reports: ``make duty``, ``make
  power-table``, ``make macro-offset``, ``scripts/unit_timing.sh``.
- The sign-off configuration holds the power goal (at most 37.5 mW) and the
  cell area goal (at most 1,080,510 um2), and leaves three hold branches
  that the gates make unreachable out of the coverage.

Results
~~~~~~~

======================================= ================== ==================
Figure                                  Release 1.0        Release 1.1
======================================= ================== ==================
power, workload, typical corner         46.91 mW           24.32 mW
cell area                               1,080,510 um2      1.0477e6 um2
setup, ``func``, slow                   +0.056 ns          +0.154 ns
hold, fast                              +0.063 ns          +0.091 ns
hold cells                              743                413
mean insertion, ``clk``, slow / fast    2.103 / 0.844 ns   2.063 / 0.821 ns
coverage, lines / branches              99.7% / 99.4%      99.7% / 99.38%
mutants, sign-off draw                  29 of 30, 16 of 20 30 of 30, 16 of 20
bench figures                           1000, 11, 2, 276   1000, 11, 2, 276
======================================= ================== ==================

The bench figures are pixels per kcycle, latency, pass-through and solver
cycles; the input holds none. The release run gave ``SIGNOFF PASS dhz: 28
passed``, with every own check passing and its bad input failing; IR, DRC,
LVS and the power and area goals passed.

Open items
~~~~~~~~~~

Nothing fails, and signoff/pending is gone. These stay open:

- The release bars (``signoff run --release``, run 36) passed on run 35's
  build: ``SIGNOFF PASS dhz: 29 passed``, with runs/signoff.csv compared. Its
  clone had no locked folder beside it, so the lock group had nothing to
  compare there; ``signoff lock`` passes in the project folder.
- The branch coverage is 99.38% against 99.4%: the five uncovered branches
  are those of release 1.0, and the gating removed points from the total.
- Mutant survivor ``dhz_recover.v:239`` (a case item of the leading-zero
  count stuck at 1): the recovery unit bench fails on it, the locked bench
  does not, and why its cases with a floor of 0 miss it was not traced.
- The flat synthesis maps a unit differently when other RTL changes (run
  30); a later RTL change needs a layout before its timing is known.
- The release 1.0 items below on cell count, IR feed, SRAM hold cells and
  equivalence still stand. Release 1.1 has 54,192 logic cells without
  buffers and ties (``scripts/count_cells.py`` on run 34's synthesized
  netlist).

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit: in a clean checkout, ``git
checkout cb8332e``, then ``make gds views FLOW_THREADS=8`` in an empty build
folder gives its layout and hand-off set. Its testbench predates the one
locked with release 1.1, so the sign-off command's lock group is expected to
fail on that commit; this was not run.

Release 1.0
-----------

Release 1.0 of Moosburg-DHZ is commit cb8332e, built by ``make signoff``. Its
release run is run 12 (runs/07-release.rst), ``make signoff`` in a clean
checkout of that commit; this note and the run record were committed after it
and change no input of the build. Every figure below comes from that run unless it names
another.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL in rtl/, frozen at commit 49e40c9: the dehaze engine at 120 MHz
  with its register interface at 60 MHz, eight scan chains and five SRAM
  macros.
- The flow: ORFS synthesis and the project's own stages from floorplan to
  GDS in flow/, which rebuild the layout byte for byte at 8 threads.
- The hand-off set, built by ``make views`` from the final database into
  ``build/flow/views``: GDS, LEF abstract, Liberty models at the slow and fast
  corners, netlist, SPEF at both extraction corners, SDC for ``func`` and
  ``shift``, the pin order and the scan chains. doc/integration.rst says how
  to use each of them.
- The sign-off configuration in signoff/ with the locked limits, the
  testbench, the bit-exact model and the own checks.

Building the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~

On a machine with the tools that the README lists, in a clean checkout of
the release commit::

    make gds views FLOW_THREADS=8     # the layout and the views, about an hour
    make views-load                   # the views in a parent, both corners
    make signoff FLOW_THREADS=8       # all of it, with the sign-off command and the own checks

The flow repeats exactly at a fixed thread count; another count gives another
layout, which must be signed off again.

Results
~~~~~~~

The sign-off command gave ``SIGNOFF PASS``: every group passed or had nothing
to judge (lock, frozen, rebuilt, levels, faults), and every
own check passed with its bad input failing.

======================================= =========================================
Figure                                  Release run
======================================= =========================================
setup, ``func`` / ``shift``, slow       +0.056 ns / +3.219 ns
hold, ``func`` and ``shift``, fast      +0.063 ns
``clk`` skew, slow, final extraction    0.263 ns (limit 0.300 ns)
mean insertion delay, slow              ``clk`` 2.103 ns, ``axil_clk`` 2.158 ns
mean insertion delay, fast              ``clk`` 0.844 ns, ``axil_clk`` 0.882 ns
static IR drop, worst rail              0.18% (2.18 mV, VSS)
power, workload, typical corner         46.91 mW
cell area                               1,080,510 um2 in a die of
                                        2,027.04 x 1,447.74 um
DRC, LVS, router violations             0, clean, 0
1280x720 pair on the final netlist      1,843,200 pixels bit-exact, 1000 pixels
                                        per kcycle, latency 11 cycles,
                                        pass-through 2, solver 276 cycles, no
                                        input hold
======================================= =========================================

The README's targets table gives every target with its figure.

Open items
~~~~~~~~~~

Nothing fails; signoff/pending is empty. These stay open:

- Cell count: 54,653 logic cells against the plan's estimate of about
  32,000, at the smallest candidate count that the limits allow; the limit of
  the sign-off command (96,000) is met.
- IR drop: 0.18% is judged with the supply fed over every TopMetal1 strap,
  because the chip's bump positions are not known. The chip's grid must feed
  the straps as doc/integration.rst says.
- Hold cells: 557 of 743 sit at SRAM inputs, caused by the SRAM model's hold
  time at the fast corner (0.3 to 0.4 ns on ``A_DIN``), and 80 between the
  clocks, from the 0.20 ns hold uncertainty that carries the 150 ps pin skew.
- The stricter copy of the kit's antenna deck was not run on the GDS.
- Five mutants survive the bench (29 of 30 and 16 of 20 caught, against 26
  and 14 required); one shows the divider's redundant overflow flag (DR-19).
- Equivalence compares with ``scan_en`` and ``test_mode`` low, without the
  ``scan_out`` bits, and 13 of 22,169 compare points rest on 20,000 random
  cycles instead of a proof. The scan path is covered by ``make scan-sim``.

Changes after 1.0
~~~~~~~~~~~~~~~~~

The layout and the hand-off set are those of 1.0. The work on the main branch
after the release is recorded in runs/08-after-release.rst:

- The release bars (``signoff run --release``) pass on the release layout
  (run 13).
- doc/integration.rst asks the chip for TopMetal2 lines at most 151.2 um
  apart. Fed only at their crossings with the straps, the block drops 2.20 mV
  on VSS and 1.14 mV on VDD (``make ir-tm2``, run 14).
- ``make antenna-strict`` read the release GDS with a stricter copy of the
  kit's antenna deck and found two nets at ratios of 202.3 and 206.3 (run
  15). It was taken out again in release 1.1, because antennas are judged by
  the sign-off command.
- Run 7, rebuilt, gives the hold cells before the closure work by class
  (run 16).
- Two bench cases, ``extremes`` and ``coef_depth``, catch mutants of a second
  draw that the 1.0 bench let through (run 17).
- The flow stops on a build folder made at another thread count.
