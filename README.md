# Moosburg-DHZ

Moosburg-DHZ is the video dehaze engine of a drone gimbal camera processor. It
takes RGB pixels from the image signal processor at one pixel per cycle,
measures each frame in 32x32 blocks, solves a regularized 3x3 fit per window of
blocks, and restores the next frame with the interpolated coefficients before
it goes to the video DMA. It is hardened as one flat IHP SG13G2 block with a
120 MHz core clock, five SRAM macros and a register interface on a 60 MHz
clock.

![Routed design](runs/07-routed.png)

The routed database of the release run: standard cells in blue, the clock
tree in orange, the five SRAM macros in grey, pins in red.

**Status: signed off, release 1.0.** The release run, run 12, is
`make signoff` in a clean checkout of commit cb8332e (tag `v1.0`; the
record and these notes came after it). The sign-off command gave
`SIGNOFF PASS dhz: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults` (the clone has no lock folder beside it; the lock group
passed in run 11), and every own check passed with its bad input failing
(runs/07-release.rst). Its layout is byte for byte that of run 11, which
recorded the sign-off figures in runs/signoff.csv.

After the release, the main branch added bench cases, own checks and notes,
but no change to the layout (runs/08-after-release.rst). Run 18, `make signoff`
on commit 245abaf with the release layout, gave `SIGNOFF PASS dhz: 30 passed;
not applicable: frozen, rebuilt, levels, faults`, and every own check passed
but `bench-w1c-bad`, whose script missed the renamed collisions run. It was
mended in 5819ec7 and then passed on its own. The release bars
(`signoff run --release`, run 13) pass as well.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | +0.056 ns in `func`, +3.219 ns in `shift` | run 12, `signoff` |
| Hold | met at the fast corner, 50 ps uncertainty | +0.063 ns in `func` and `shift` | run 12, `signoff` |
| Throughput, sustained workload | 1000 pixels per kcycle | 1000 (128x96 pair), 1000 (1280x720 pair on the RTL and on the final netlist) | bench `test=workload`, `make hd`, `make hd-netlist` |
| Pixel latency without backpressure | at most 12 cycles | 11 | bench `test=workload`, `make hd-netlist` |
| Pass-through latency | exactly 2 cycles | 2 | bench `test=workload`, `make hd-netlist` |
| Solver time per block | at most 450 cycles | 276 | bench `test=workload`, `make hd-netlist` |
| Input holds, 1280x720 back to back | none | 0 cycles | `make hd`, `make hd-netlist` |
| Size | about 32,000 cells (estimate) | 54,653 logic cells at 4 candidates | run 12, `signoff` |
| Outline | 1.4 to 1 from 52% utilization | die 2,027.04 x 1,447.74 um, 1.4001 to 1 | run 12, `make outline` |
| Clock trees | means within 150 ps, skew at most 300 ps, insertion at most 2.4 ns slow and 1.2 ns fast | `clk` skew 0.263 ns, `axil_clk` 0.038 ns; insertion 2.103 and 2.158 ns (slow), 0.844 and 0.882 ns (fast) | run 12, `make trees` |
| Static IR drop | 2% per rail | 0.18% (2.18 mV, VSS), fed over every TopMetal1 strap; 0.18% (2.20 mV, VSS) fed only under TopMetal2 lines 151.2 um apart | run 12, `signoff`; run 14, `make ir-tm2` |
| Power, workload | (reported) | 46.91 mW, sustained workload at 8.333 ns, typical corner | run 12, `signoff` |
| DRC and LVS | clean, no waiver | 0 DRC violations, LVS clean, 0 router violations | run 12, `signoff` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | run 12, `signoff` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 16 of 20; with `--seed 2` 27 of 30, 17 of 20 (the 1.0 bench: 23 of 30) | run 12, run 18, `signoff`; run 17 |

The block is flat, so its timing is the sign-off command's own flat timing
of the routed database with extracted parasitics; there is no hierarchy to
time across. Run 11 (the same flow inputs, in another checkout) gave the
same figures and recorded them in runs/signoff.csv.

## RTL freeze and outline

The RTL is frozen at commit 49e40c9, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review or a failing
test. At 52% starting utilization the frozen RTL (834,992 um2 of cells after
the synthesis buffers are removed, 592,976 um2 of macros) gives this outline,
which `OUTLINE_CELL_AREA` in `flow/flow.mk` now fixes:

| Figure | Value |
|---|---|
| Die | 2,027.04 x 1,447.74 um |
| Core | 1,960.80 x 1,402.38 um |
| die_area_um2 | 2,934,627 |
| Aspect ratio, die | 1.400 to 1, long side west to east |
| Aspect ratio, core | 1.398 to 1 |

## Closed and open

Closed in the release run: every group of the sign-off command passed, and
the own checks `xcheck`, `hd`, `hd-netlist`, `scan-sim`, `outline`,
`trees`, `views-load`, `hold-classes` and `bench-w1c-bad` passed, each with
its bad input failing as it must. The clock trees meet their skew and
insertion targets, the hand-off views load into a parent at both corners,
and the hold cells are sorted by cause (runs/07-release.rst).

Open, with nothing failing:

* The cell count is 54,653 against the 32,000 of the plan's estimate, at the
  smallest candidate count that the limits allow.
* The IR drop of the sign-off run is judged with the supply fed over every
  TopMetal1 strap. Fed only where TopMetal2 lines 151.2 um apart cross the
  straps, it is the same within 0.03 mV (run 14); the chip's bumps and grid
  are not known.
* The strict reading of the kit's antenna deck (`make antenna-strict`,
  run 15) finds two nets at ratios of 202.3 and 206.3 against the rule's
  200, under the 220 that may stand; the kit's own deck passes them. It was
  added to the own checks after the release run, which did not run it.
* Five mutants of the sign-off draw and six of the `--seed 2` draw survive
  the bench. Each was traced to a change that no port can show (doc/plan.rst,
  Verification); two of those traces rest on reading the RTL alone. One
  shows that the divider's overflow flag is redundant (DR-19); it is kept in
  the frozen RTL.
* 557 of the 743 hold cells sit at SRAM inputs, set by the SRAM model's
  hold time at the fast corner (0.3 to 0.4 ns on `A_DIN`), not by the tree.
* The equivalence check compares with `scan_en` and `test_mode` low, leaves
  the `scan_out` bits out, and rests 13 of 22,169 compare points on random
  simulation instead of a proof; the scan path is covered by `scan-sim`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-tests, the sign-off command on the sources, bench, coverage and mutants, the flow through placement, the early constraint check and the floorplan check with its bad input |
| `make signoff` | every stage from synthesis to GDS and the views, then `signoff run signoff/dhz.toml` with every group and the own checks side by side; hours |
| `make gds views` | the flow to the GDS and the hand-off views under `build/flow/views` (GDS, LEF, Liberty slow and fast, netlist, SPEF max and min, SDC `func` and `shift`, pin order, scan chains; doc/integration.rst) |
| `make own-checks` | the own checks on an existing build: `xcheck`, `hd`, `hd-netlist`, `scan-sim`, `outline`, `trees`, `views-load`, `hold-classes`, `antenna-strict`, each with its `-bad` input, and `bench-w1c-bad` |
| `make ir-tm2` | the sign-off command's power and IR groups with the supply fed only where TopMetal2 lines 151.2 um apart cross the straps (writes signoff/ir/dhz.toml) |
| `make worst-paths` | the ten worst setup and hold paths of the final database with their class (a report) |
| `make bench`, `make unit` | the testbench runs, the unit benches |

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
| tests/ | model tests, unit benches, the bench's generated cases, the four-state and 1280x720 checks |
| constraints/ | one SDC per mode and the flow's SDC |
| flow/ | ORFS synthesis settings and the own stages from floorplan to GDS and views |
| scripts/ | the floorplan, scan shift, outline, clock tree, views load, hold class and strict antenna checks, the IR feed points, the worst path report, cell count and pictures |
| signoff/ | the sign-off configuration, its locked limits, the open items, and in ir/ the configuration that `make ir-tm2` writes |
| doc/ | specification, interface, integration notes, release note and the review table |
| runs/ | the run table and a record of each run that decided something |
