# Moosburg-DHZ

Moosburg-DHZ is the video dehaze engine of a drone gimbal camera processor. It
takes RGB pixels from the image signal processor at one pixel per cycle,
measures each frame in 32x32 blocks, solves a regularized 3x3 fit per window of
blocks, and restores the next frame with the interpolated coefficients before
it goes to the video DMA. It is hardened as one flat IHP SG13G2 block with a
120 MHz core clock, five SRAM macros and a register interface on a 60 MHz
clock.

![Routed design](runs/15-routed.png)

The routed database of release 1.3.1 (run 63): standard cells in blue, the
clock gates, leaf buffers and tree in orange, the five SRAM macros in grey and
pins in red.

**Status: release 1.3.1, signed off by the sign-off command, with every own
check passing.** Release 1.3 repairs three defects of release 1.2's RTL and
lays the repaired RTL out anew, and release 1.3.1 lays the same RTL out again
from an empty build folder with a tree stage and an ECO stage that meet every
tree limit (doc/release.rst):

* A frame's last pixels keep their own airlight, floor and bypass when two
  starts of frame follow within the pipeline's depth. The recovery settings are
  read at cycle 1 and travel with the pixel (doc/plan.rst, Shadow banks).
* Both resets are asserted, not only released, through the two-flop
  synchronizer of their own domain, so every port output and register changes
  on a reset only after an edge of its own clock.
* The command levels and SOLVER_MAX, which the other domain reads, clear
  synchronously, so a clear or restart accepted before a register reset is no
  longer lost.

The RTL is release 1.1's `rtl/` with `eco/bypass.patch`, which holds release
1.2's bypass and these repairs. `make signoff` lays it out from synthesis in
`build/release/flow` and signs it off with `signoff/dhz_patched.toml`. The
build began in an empty build folder (run 58, `make release-place` at 9d310b1
and `make signoff` at 176cea7), and the stages that the flow changes of
ac31e61 and 96b4283 touched were made again by content (runs 61 and 63). Its
release run is run 64, `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`
at commit 96b4283: `SIGNOFF PASS dhz_patched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check passed with its bad input failing, `make trees` on the tree stage's database and on the final one among them.
Release 1.3's first layout (commit 74dc65e, run 54) also passed sign-off, but
`make trees` failed there on the tree stage's database.

Release 1.2 (commit 174e3db) was an ECO on release 1.1's database and was not
signed off (one ECO goal missed, runs/12-bypass-eco.rst). Its ECO rules and
scripts stay in the tree outside the build and CI, in `eco/bypass_eco.mk`,
`scripts/eco_checks.mk`, `signoff/dhz_bypass.toml` and the `flow/eco_*`
scripts, and run at commit e873a1a. Release 1.1 (commit ba5b58b, run 35) is
signed off with SIGNOFF PASS, and `make signoff-1.1` still builds and signs
off its database. Release 1.0 (commit cb8332e, run 12) stays buildable from
that commit. Releases are named by their commits; the repository has no tags.

## Targets and results

The figures are those of release 1.3.1 (`signoff/dhz_patched.toml`, run 64)
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | +0.125 ns in `func`, +3.619 ns in `shift` (release 1.3: +0.050 ns) | run 64, `signoff` |
| Hold | met at the fast corner, 50 ps uncertainty | +0.095 ns in `func`, +0.095 ns in `shift` | run 64, `signoff` |
| Power, workload | at most 37.5 mW at the typical corner (release 1.1 goal) | 25.62 mW (release 1.3: 25.64 mW, release 1.2: 24.32 mW, release 1.0: 46.91 mW) | run 64, `signoff` |
| Power, workload with BYPASS set | none | 24.92 mW, against 25.62 mW restored on the same database | run 65, `make eco-bypass-power` |
| Cell area | at most 1,080,510 um2 | 1.0690e+06 um2 (release 1.3: 1.0688e6, release 1.2: 1.0481e6) | run 64, `signoff` |
| IR drop | at most 2% | 0.078% | run 64, `signoff` |
| Throughput, sustained workload | 1000 pixels per kcycle | 1000 | bench `test=workload` |
| Pixel latency without backpressure | at most 12 cycles | 11 | bench `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `test=workload` |
| Solver time per block | at most 450 cycles | 276 | bench `test=workload` |
| Input holds | none | 0 cycles | bench `test=workload` |
| Candidate transmissions | planned 8, 4 to 12 accepted | 4 (ID bits 7:0) | `rtl/dhz.v` |
| Outline | 1.4 to 1 from 52% utilization | die 2,027.04 x 1,447.74 um, as release 1.0 | run 64, `make outline` |
| Clock trees | means within 150 ps, skew at most 300 ps, insertion at most 2.4 ns slow and 1.2 ns fast, SRAMs 0 to 0.4 ns early (0.2 ns fast) | final: `clk` skew 0.284 ns, SRAMs 0.197 to 0.272 ns early (slow), 0.087 to 0.119 ns (fast); insertion `clk` 2.155 / 0.862, `axil_clk` 2.179 / 0.889 ns (slow / fast). Tree stage: skew 0.228 ns, SRAMs 0.189 to 0.270 ns early (slow), 0.070 to 0.108 ns (fast) | run 64, `make trees` |
| Scan | every chain shifts its length | chains of 992 and 993 flops on `clk`, 125 on `axil_clk` | run 64, `make scan-sim` |
| Coverage | 90% of lines and branches | 99.70% of lines, 99.38% of branches | run 64, `signoff` |
| Mutants | at least 30 of 30 and 16 of 20 (release 1.1) | 30 of 30, 17 of 20 on the sign-off draw | run 64, `signoff` |
| Function against release 1.1 | every output every cycle with BYPASS at 0, outside the intended differences of release 1.3 (tests/compare/README.rst) | 8 random and 4 directed seeds of 3 million cycles; the directed seeds masked 34 to 60 pixels after bank reloads and saw 9 to 13 dropped clears and 7 to 17 dropped restarts each | run 64, `make compare-eco` |
| 1280x720 pair on the final netlist | bit-exact against the model | 1,843,200 of 1,843,200 pixels bit-exact (patched bench, model and cases) | run 64, `make hd-netlist` |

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

* The useful skew of the ECO keeps each padded leaf within 0.26 ns of the
  earliest register on its own estimate, which read a padded leaf 0.05 ns
  early against the final extraction (run 62). Release 1.3.1's final `clk`
  skew is 0.284 ns against the limit of 0.3 ns.
* The ECO's step that moves a buffer to its weak driver is judged only after
  the ECO's routing, because the extraction that the ECO times still holds
  the old wires (runs/15-release-131.rst).
* The repairs were judged in zero-delay simulation. A settings write mixed by
  a register reset and the metastable sampling that release 1.2 allowed can't
  show there, so those two effects of the old reset are covered by the
  structure alone (both resets now change only on their own clock's edges,
  and `signoff` `crossings` passes).
* The patched bench's `bank_reload` case covers 32x96 frames, each followed at
  once by a start of frame cut after 1, 2, 3, 5, 8 or 9 pixels and then by a
  second start of frame, with the airlight and floor, or BYPASS alone,
  changed for the later frames. It uses its own generated images, so it
  checks the restored pixels of those images only. It fails on release 1.2
  (frame 2, pixel (24, 95)) and passes on release 1.3.
* `make compare-eco`'s random seeds do not produce two starts of frame right
  after a frame's end, nor a register reset right after a restart, so those
  masks are exercised by its four directed seeds alone. `make
  compare-eco-bad` shows that the bank-reload and clear masks hide real
  differences, but has no such run for the dropped restart, whose first
  difference is not always on a pixel or a register read
  (tests/compare/README.rst).
* A pixel accepted on the two `clk` edges before a core reset takes effect is
  dropped, and a write or read accepted on the `axil_clk` edge before a
  register reset takes effect loses its response. The documents say so; a
  master that is not reset with the block must not wait for that response.
* A RESTART accepted up to three `clk` edges before a start of frame leaves
  that frame restored, and the next one is a first frame (doc/interface.rst,
  Events and resets); this is as in release 1.2.
* The flat synthesis maps a unit differently when other RTL changes: release
  1.3's global route read -0.648 ns (-0.665 ns in release 1.3.1) on the
  solver's multiplier add, which the flow's ECO closes after routing
  (runs/14-release-13.rst, runs/15-release-131.rst).
* `make bench-w1c-bad` runs on release 1.1's `rtl/` only.
* The IR drop is judged with the supply fed over every TopMetal1 strap; the
  chip's bumps and grid are not known.
* Power figures come from zero-delay simulations of the workload, and the
  bypassed workload has only its second frame bypassed. Holds inside a
  bypassed frame are not tested.
* Mutant survivors of the release 1.3.1 draw: three (`dhz_divider.v:107`, `dhz_rowacc.v:349`, `dhz_solver_core.v:844`), as in release 1.2.
* The equivalence check compares with `scan_en` and `test_mode` low and
  leaves the `scan_out` bits out; the scan path is covered by `scan-sim`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-tests, the sign-off command on the sources, bench, coverage and mutants of releases 1.1 and 1.3, and release 1.3's flow through placement with the early constraint check and the floorplan check with its bad input |
| `make signoff` | release 1.3.1: the patched copy (`eco-src`), the flow from synthesis to GDS and the views in `build/release/flow` (`make release`), then `signoff run signoff/dhz_patched.toml` with every group and the own checks beside it (`make release-checks`); hours. A release run adds `SIGNOFF_FLAGS=--record`, which writes runs/signoff.csv |
| `make release-checks` | the own checks of release 1.3.1: `hd`, `eco-xcheck`, `compare-eco` on the patched RTL, and `scan-sim`, `outline`, `trees`, `views-load`, `hold-classes` and `hd-netlist` on its database, each with its bad input |
| `make signoff-1.1` | release 1.1 from `rtl/` to GDS and the views in `build/flow`, `signoff run signoff/dhz.toml` and `make own-checks` |
| `make compare-eco` | the patched RTL against release 1.1 (from git), every output in every cycle, BYPASS kept at 0 and the intended differences of release 1.3 masked |
| `make eco-bypass-power` | the workload with BYPASS set and the restored workload on release 1.3's final netlist, each by the sign-off power check, as a table by cell class and unit |
| `scripts/eco_patch.sh FOLDER` | writes `eco/bypass.patch` from an edited copy of the release files |
| `make gds views` | release 1.1's flow to the GDS and the hand-off views under `build/flow/views`; `make release` does the same for release 1.3 under `build/release/flow/views` (GDS, LEF, Liberty slow and fast, netlist, SPEF max and min, SDC `func` and `shift`, pin order, scan chains; doc/integration.rst) |
| `make own-checks` | release 1.1's own checks: `xcheck`, `hd`, `hd-netlist`, `scan-sim`, `outline`, `trees`, `views-load`, `hold-classes`, `compare`, each with its `-bad` input, and `bench-w1c-bad` |
| `make compare` | release 1.1's RTL against the release 1.0 RTL (taken from git at run time), every output in every cycle, `m_axis_tdata` only while valid; needs the full history |
| `make duty`, `make power-table`, `make macro-offset` | reports: gate and load duty on the bench workload, power by class and unit from a sign-off run, the SRAMs' setup and hold slack for their early clock |
| `make ir-tm2` | the sign-off command's power and IR groups with the supply fed only where TopMetal2 lines 151.2 um apart cross the straps (writes signoff/ir/dhz.toml) |
| `make worst-paths` | the ten worst setup and hold paths of the final database with their class (a report) |
| `make bench`, `make unit` | the testbench runs, the unit benches |
| `scripts/unit_timing.sh MODULE DIR FILE...` | one module synthesized alone with the flow's recipe and timed at the slow corner without wires, to rank RTL forms of a unit (a report) |

The reports and `make own-checks` act on `build/flow` (release 1.1); give
`FLOW_BUILD=build/release/flow` for release 1.3's database.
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
| tests/ | model tests, unit benches, the bench's generated cases, the four-state and 1280x720 checks, and the lockstep comparison with releases 1.0 and 1.1 |
| constraints/ | one SDC per mode and the flow's SDC |
| flow/ | ORFS synthesis settings and the own stages from floorplan to GDS and views |
| scripts/ | the floorplan, scan shift, outline, clock tree, views load and hold class checks, the duty, power and SRAM offset reports, the IR feed points, the worst path report, cell count and pictures |
| eco/ | the patch of the RTL, model, bench and case generator (releases 1.2 and 1.3), its design file and make rules, and release 1.2's ECO rules (`bypass_eco.mk`, not included) |
| signoff/ | the sign-off configurations of release 1.1 (`dhz.toml`), 1.2 (`dhz_bypass.toml`, run at e873a1a) and 1.3 (`dhz_patched.toml`), the locked limits, the open items, and in ir/ the configuration that `make ir-tm2` writes |
| doc/ | specification, interface, integration notes, release note and the review table |
| runs/ | the run table and a record of each run that decided something |
