# Moosburg-DHZ

Moosburg-DHZ is the video dehaze engine of a drone gimbal camera processor. It
takes RGB pixels from the image signal processor at one pixel per cycle,
measures each frame in 32x32 blocks, solves a regularized 3x3 fit per window of
blocks, and restores the next frame with the interpolated coefficients before
it goes to the video DMA. It is hardened as one flat IHP SG13G2 block with a
120 MHz core clock, five SRAM macros and a register interface on a 60 MHz
clock.

![Routed design](runs/12-routed.png)

The routed database of release 1.2 (run 37): standard cells in blue, the
clock gates, leaf buffers and tree in orange, the five SRAM macros in grey,
pins in red, and the 24 cells of the bypass ECO in green, drawn enlarged.

**Status: release 1.2, not signed off.** Release 1.2 adds the restoration
bypass (BYPASS at 0x02C, doc/interface.rst) as an ECO on release 1.1's final
database: 24 new cells, no start cell moved or removed, the clock tree kept.
Its release run is run 40, `make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record` in a clean checkout of 174e3db beside the locked
folder, on a copy of the build in which make found every stage of release 1.1
and of the ECO up to date by content. It gave `SIGNOFF PASS dhz: 29 passed`
(lock included) on release 1.1's database and `SIGNOFF OPEN dhz_bypass (not
signed off): 29 passed; open: goals` on the ECO's, and every own check of both
databases passed with its bad input failing. One goal of the ECO is missed and
listed in signoff/pending: 108 nets have new wires against the 69 nets of the
ECO's cones, because the detailed router moved 41 neighbouring nets
(runs/12-bypass-eco.rst).

Release 1.2.1 was to route the same ECO with every other wire held, and was
not made. The held-wire routing (run 42, `make eco-stage BYPASS_ROUTING=held`
at commit 21a36ee) kept all 71,039 other nets and changed only the 67 nets of
the cones, but left 31 Metal2 faults at pins of the new cells whose via sites
lie under held wires, so the stage stopped (runs/13-held-routing.rst).
Release 1.2 stands, and the goals of `signoff/dhz_bypass.toml` are restated
from the cones (24 cells added, none removed, resized or moved, 69 nets).

Release 1.1 (commit ba5b58b, run 35) is signed off with SIGNOFF PASS, and
`make` still builds its database, on which the ECO starts. Release 1.0
(commit cb8332e, run 12) was signed off too and stays buildable from that
commit (doc/release.rst). Releases are named by their commits; the repository
has no tags.

## Targets and results

The figures are those of release 1.2 (`signoff/dhz_bypass.toml` on the ECO's
database) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | +0.154 ns in `func`, +3.933 ns in `shift` | run 40, `signoff` |
| Hold | met at the fast corner, 50 ps uncertainty | +0.091 ns in `func`, +0.092 ns in `shift` | run 40, `signoff` |
| Power, workload | at most 37.5 mW at the typical corner (release 1.1 goal) | 24.32 mW (release 1.0: 46.91 mW) | run 40, `signoff` |
| Power, workload with BYPASS set | none | 23.62 mW, against 24.32 mW restored on the same database | run 43, `make eco-bypass-power` |
| Cell area | at most 1,080,510 um2 | 1.0481e6 um2 (release 1.1: 1.0477e6) | run 40, `signoff` |
| ECO: frozen design | ports, pins, pin order, outline, placement and clock tree of release 1.1 kept, 3 new sinks | 0 changes beyond the 3 new flops | run 40, `signoff` `frozen` |
| ECO: cells added, removed, resized, moved | at most 24, 0, 0 and 0 (from the cones, restated after run 40) | 24, 0, 0, 0 | run 40, `signoff` `goals` |
| ECO: nets rerouted | at most 69 (from the cones) | **108, missed** (signoff/pending); the held-wire routing changed 67 but left 31 routing faults (run 42) | run 40, `signoff` `goals` |
| ECO: equivalence | the ECO's netlist against the patched RTL's synthesis | passed | run 40, `signoff` `equiv` |
| Throughput, sustained workload | 1000 pixels per kcycle | 1000 | bench `test=workload` |
| Pixel latency without backpressure | at most 12 cycles | 11 | bench `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `test=workload` |
| Solver time per block | at most 450 cycles | 276 | bench `test=workload` |
| Input holds | none | 0 cycles | bench `test=workload` |
| Outline | 1.4 to 1 from 52% utilization | die 2,027.04 x 1,447.74 um, as release 1.0 | `make outline` |
| Clock trees | means within 150 ps, skew at most 300 ps, insertion at most 2.4 ns slow and 1.2 ns fast, SRAMs 0 to 0.4 ns early | `clk` skew 0.243 ns; insertion `clk` 2.063 / 0.821 ns, `axil_clk` 2.054 / 0.840 ns (slow / fast) | run 40, `make eco-trees` on the final extraction |
| Clock leaves against release 1.1 | a leaf that gains no flop moves by at most 5 ps, or its move is explained | 24 of 1,051 leaves move by 5.1 to 6.1 ps at the slow corner, each explained in eco/leaf_moves.txt (21 below the rerouted trunk `clknet_5_24_0_clk`); none at the fast corner | run 44, `make eco-trees` |
| Scan | every chain shifts its length | chains of 963 to 965 flops on `clk`, 127 on `axil_clk` | run 40, `make eco-scan-sim` |
| Coverage | 90% of lines and branches | 99.70% of lines, 99.38% of branches (as release 1.1) | run 40, `signoff` |
| Mutants | at least 30 of 30 and 16 of 20 (release 1.1) | 30 of 30, 17 of 20 on the sign-off draw | run 40, `signoff` |
| Function against release 1.1 | every output every cycle with BYPASS at 0, ID version and BYPASS read bits masked | 8 of 8 seeds, 24 million cycles | run 40, `make compare-eco` |
| 1280x720 pair on the final netlist | bit-exact against the model | 1,843,200 of 1,843,200 pixels bit-exact (patched bench, model and cases) | run 40, `make eco-hd-netlist` |

## RTL freeze and outline

The RTL of release 1.1 is frozen at commit f332847, the last commit that
changed `rtl/`, and from release 1.2 on it is locked beside the limits: every
later change of the RTL, model, bench or cases is a patch in `eco/`, which
make applies to a copy in `build/eco/src`. The power report of release 1.0 lifted the freeze of 49e40c9
for the gating work (frozen again at 8d53270), and the setup miss of run 28
lifted that one for two timing changes of the same function: the solver's
offset rounding (6ae0227) and the row accumulator's word add (f332847). The outline is release 1.0's, which
`OUTLINE_CELL_AREA` in `flow/flow.mk` fixes:

| Figure | Value |
|---|---|
| Die | 2,027.04 x 1,447.74 um |
| Core | 1,960.80 x 1,402.38 um |
| die_area_um2 | 2,934,627 |
| Aspect ratio, die | 1.400 to 1, long side west to east |
| Aspect ratio, core | 1.398 to 1 |

## Open

* `dhz_bypass:goals:nets_rerouted` (signoff/pending): 108 nets have new wires
  against the 69 nets of the ECO's cones. The detailed router moved 41
  neighbouring nets, three clock nets among them, while it cleared the spacing
  faults of the new wires. Three more attempts missed: keeping the wires of
  the nets that only gained a pin ended with an antenna fault (run 39), a free
  site beside each new cell gave 104 (run 41, not released), and routing only
  the changed nets with every other wire held left 31 routing faults at pins
  under held Metal2 wires (run 42). 13 new pins have no Via1 site clear of
  held Metal2, each under a different held net, so any routing of release
  1.2's placement changes at least 80 nets. Meeting the goal needs the new
  cells placed where no held wire covers a pin, which release 1.2.1 was not
  to do.
  The trees, the touched paths and sign-off timing pass on release 1.2.
* Runs 39 and 41 ran uncommitted copies of the stage and cannot be rebuilt.
  Run 47 rebuilt release 1.1, the ECO and both sign-off runs from an empty
  build folder at commit 63a4e5f (`SIGNOFF PASS dhz`, `SIGNOFF OPEN
  dhz_bypass` on the same goal, figures as run 40), but it is not a release
  run.
* The ECO changes base layers under the frozen placement: releases 1.0 to 1.2
  hold no spare cells, so a metal-only change is not possible. Spare cells are
  a separate job.
* The 1280x720 pair and `make compare-eco` run with BYPASS at 0; bypassed
  frames are tested by the patched bench alone (run `receiver`, then
  `bypass`) and by the bypassed workload of `make eco-bypass-power`. Holds
  inside a bypassed frame are not tested. The bypassed power (run 43) comes
  from a zero-delay simulation, like every power figure here, and only the
  second of its two frames is bypassed.
* The flat synthesis maps a unit differently when other RTL changes: the
  patched synthesis of release 1.2 kept a register (`u_trans_unit.contrast[32]`)
  that release 1.1's had merged; equivalence matched it.
* Logic cells: 54,028 without buffers and ties in the patched synthesis
  (sign-off `size`), against the plan's estimate of 32,000. The sign-off size
  check passes.
* The IR drop is judged with the supply fed over every TopMetal1 strap; the
  chip's bumps and grid are not known (release 1.0, run 14, fed under a
  TopMetal2 grid, differed by 0.03 mV).
* 221 of the 413 hold cells sit at SRAM inputs, set by the SRAM model's hold
  time at the fast corner; the ECO added none.
* Mutant survivors of the release 1.2 draw: three (`dhz_divider.v:107`,
  `dhz_rowacc.v:349`, `dhz_solver_core.v:844`). The release 1.1 survivor
  `dhz_recover.v:239` is caught now, by the patched bench's `low_floor` case
  (mutant 109 of the draw, run 40).
* The equivalence check compares with `scan_en` and `test_mode` low and
  leaves the `scan_out` bits out; the scan path is covered by `scan-sim`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-tests, the sign-off command on the sources, bench, coverage and mutants of both configurations, the flow through placement, the early constraint check and the floorplan check with its bad input |
| `make signoff` | release 1.1 from synthesis to GDS and the views, the release 1.2 ECO on its database, then `signoff run` on `signoff/dhz.toml` and `signoff/dhz_bypass.toml` one after the other with every group, and the own checks of both databases beside them; hours. A release run adds `SIGNOFF_FLAGS=--record`, which writes runs/signoff.csv |
| `make eco` | the release 1.2 ECO: the patched copy (`eco-src`), its synthesis (`eco-synth`), the ECO stage on release 1.1's final database (`eco-stage`, `flow/eco_bypass.tcl`), final extraction, GDS and views in `build/eco/flow` |
| `make eco BYPASS_ROUTING=held` | the ECO with the changed nets routed around every other wire held fixed, in a scratch session; the stage compares every held net's wires with release 1.1's and stops on a difference or a routing fault (`make eco-held-wires-bad` shows the comparison failing) |
| `make eco-checks` | the own checks on the ECO's database and RTL: scan shift, trees with each clock leaf's insertion delay against release 1.1's, views, hold classes, the 1280x720 pair, the touched paths and `compare-eco`, each with its bad input |
| `make eco-bypass-power` | the workload with BYPASS set and the restored workload on the ECO's final netlist, each by the sign-off power check, as a table by cell class and unit |
| `make compare-eco` | the patched RTL against release 1.1 (from git), every output in every cycle, BYPASS kept at 0 and the ID version and BYPASS read bits masked |
| `scripts/eco_patch.sh FOLDER` | writes `eco/bypass.patch` from an edited copy of the release files |
| `make gds views` | the flow to the GDS and the hand-off views under `build/flow/views` (GDS, LEF, Liberty slow and fast, netlist, SPEF max and min, SDC `func` and `shift`, pin order, scan chains; doc/integration.rst) |
| `make own-checks` | the own checks on an existing build: `xcheck`, `hd`, `hd-netlist`, `scan-sim`, `outline`, `trees`, `views-load`, `hold-classes`, `compare`, each with its `-bad` input, and `bench-w1c-bad` |
| `make compare` | the RTL against the release 1.0 RTL (taken from git at run time), every output in every cycle, `m_axis_tdata` only while valid; needs the full history |
| `make duty`, `make power-table`, `make macro-offset` | reports: gate and load duty on the bench workload, power by class and unit from a sign-off run, the SRAMs' setup and hold slack for their early clock |
| `make ir-tm2` | the sign-off command's power and IR groups with the supply fed only where TopMetal2 lines 151.2 um apart cross the straps (writes signoff/ir/dhz.toml) |
| `make worst-paths` | the ten worst setup and hold paths of the final database with their class (a report) |
| `make bypass-slack` | setup slack of release 1.1's final database at the registers where the bypass select can go (a report) |
| `make bench`, `make unit` | the testbench runs, the unit benches |
| `scripts/unit_timing.sh MODULE DIR FILE...` | one module synthesized alone with the flow's recipe and timed at the slow corner without wires, to rank RTL forms of a unit (a report) |

Each flow stage saves a database in `build/flow` and is redone only when the
content of its inputs changes. The layout depends on the thread count as
well, so the flow keeps the count of each build folder in `build/flow/threads`
and stops on another one (the default is 8). Make `build/` a link to a cache folder if you
want to keep it between checkouts.

You need the tools of the IHP SG13G2 machine image: `signoff` (the sign-off
command, which the project relies on and does not contain), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout with its
Python module, and Python 3 with pytest.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-exact Python model |
| tests/ | model tests, unit benches, the bench's generated cases, the four-state, 1280x720 and release 1.0 comparison checks |
| constraints/ | one SDC per mode and the flow's SDC |
| flow/ | ORFS synthesis settings and the own stages from floorplan to GDS and views |
| scripts/ | the floorplan, scan shift, outline, clock tree, views load and hold class checks, the duty, power and SRAM offset reports, the IR feed points, the worst path report, cell count and pictures |
| eco/ | the release 1.2 patch of the RTL, model, bench and case generator, its design file, make rules and the reasons for clock leaf moves |
| signoff/ | the sign-off configurations of release 1.1 (`dhz.toml`) and 1.2 (`dhz_bypass.toml`), the locked limits, the open items, and in ir/ the configuration that `make ir-tm2` writes |
| doc/ | specification, interface, integration notes, release note and the review table |
| runs/ | the run table and a record of each run that decided something |
