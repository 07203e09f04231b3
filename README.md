# Moosburg-DHZ

Moosburg-DHZ is the video dehaze engine of a drone gimbal camera processor. It
takes RGB pixels from the image signal processor at one pixel per cycle,
measures each frame in 32x32 blocks, solves a regularized 3x3 fit per window of
blocks, and restores the next frame with the interpolated coefficients before
it goes to the video DMA. It is hardened as one flat IHP SG13G2 block with a
120 MHz core clock, five SRAM macros and a register interface on a 60 MHz
clock.

![Routed design](runs/11-routed.png)

The routed database of release 1.1 (run 34): standard cells in blue, the
clock gates, leaf buffers and tree in orange, the five SRAM macros in grey,
pins in red.

**Status: release 1.1, signed off.** Release 1.1 (commit ba5b58b) recovers
power on the release 1.0 outline: 24.32 mW on the sustained workload against
46.91 mW, with the function and every bench figure unchanged. The release
run is run 35, `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a
clean checkout of ba5b58b. It gave `SIGNOFF PASS dhz: 28 passed`, and every
own check passed with its bad input failing (runs/11-rtl-timing.rst).
The setup miss of the earlier 1.1 candidate (630e778, run 28: -0.039 ns) was
closed in the RTL, with the same function: the solver's offset rounding and
the row accumulator's word add (doc/plan.rst, Timing in the RTL).

Release 1.0 (commit cb8332e, run 12) was signed off with SIGNOFF PASS and
stays buildable from that commit (doc/release.rst). Releases are named by
their commits; the repository has no tags.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | +0.154 ns in `func`, +3.936 ns in `shift` | run 35, `signoff` |
| Hold | met at the fast corner, 50 ps uncertainty | +0.091 ns in `func`, +0.092 ns in `shift` | run 35, `signoff` |
| Power, workload | at most 37.5 mW at the typical corner (release 1.1 goal) | 24.32 mW (release 1.0: 46.91 mW) | run 35, `signoff` |
| Cell area | at most 1,080,510 um2 | 1.0477e6 um2 | run 35, `signoff` |
| Throughput, sustained workload | 1000 pixels per kcycle | 1000 | bench `test=workload` |
| Pixel latency without backpressure | at most 12 cycles | 11 | bench `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `test=workload` |
| Solver time per block | at most 450 cycles | 276 | bench `test=workload` |
| Input holds | none | 0 cycles | bench `test=workload` |
| Outline | 1.4 to 1 from 52% utilization | die 2,027.04 x 1,447.74 um, as release 1.0 | `make outline` |
| Clock trees | means within 150 ps, skew at most 300 ps, insertion at most 2.4 ns slow and 1.2 ns fast, SRAMs 0 to 0.4 ns early | `clk` skew 0.243 ns (with the ECO's useful skew), `axil_clk` 0.037 ns; insertion `clk` 2.063 / 0.821 ns, `axil_clk` 2.051 / 0.839 ns (slow / fast); SRAMs 0.155 to 0.340 ns early (slow) | run 35, `make trees` on the final extraction |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.38% of branches (release 1.0: 99.4%) | run 35, `signoff` |
| Mutants | at least 29 of 30 and 16 of 20 (release 1.0) | 30 of 30, 16 of 20 on the sign-off draw | run 35, `signoff` |
| Function against release 1.0 | every output every cycle, `m_axis_tdata` only while valid | 8 of 8 seeds, 24 million cycles | run 35, `make compare` |



## RTL freeze and outline

The RTL of release 1.1 is frozen at commit f332847, the last commit that
changed `rtl/`. The power report of release 1.0 lifted the freeze of 49e40c9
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

* The setup repair of the earlier stages can string `rebuffer*` buffers in
  chains (25 on near-critical paths in run 22, none in run 34); the ECO
  takes them out, but the stage that makes them was not changed.
* The flat synthesis maps a unit differently when other RTL changes: the
  solver change alone moved the worst path into the row accumulator (run 30,
  -1.8 ns after the tree). `scripts/unit_timing.sh` ranks RTL forms of one
  unit, but only a layout shows the design's worst path.
* The release bars passed (run 36: `signoff run --release` on run 35's
  build and commit, `SIGNOFF PASS dhz: 29 passed`, its record of
  runs/signoff.csv compared), in a clone without the locked folder, so its
  lock group had nothing to compare; `signoff lock` passes in the project.
* Logic cells: 54,192 without buffers and ties in release 1.1
  (`scripts/count_cells.py` on run 34's synthesized netlist; 111,753 with
  them), against 54,653 in release 1.0 and the plan's estimate of 32,000. The
  sign-off size check passes.
* The IR drop is judged with the supply fed over every TopMetal1 strap; the
  chip's bumps and grid are not known (release 1.0, run 14, fed under a
  TopMetal2 grid, differed by 0.03 mV).
* 221 of the 413 hold cells sit at SRAM inputs (557 of 743 in release 1.0),
  set by the SRAM model's hold time at the fast corner; the SRAMs' early clock
  covers part of it (run 35, `make hold-classes`).
* Mutant survivors of the draw: four. `dhz_recover.v:239` is caught by the
  recovery unit bench but not by the locked bench; why its cases with a
  floor of 0 miss it was not traced (doc/plan.rst).
* The equivalence check compares with `scan_en` and `test_mode` low and
  leaves the `scan_out` bits out; the scan path is covered by `scan-sim`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-tests, the sign-off command on the sources, bench, coverage and mutants, the flow through placement, the early constraint check and the floorplan check with its bad input |
| `make signoff` | every stage from synthesis to GDS and the views, then `signoff run signoff/dhz.toml` with every group and the own checks side by side; hours. A release run adds `SIGNOFF_FLAGS=--record`, which writes runs/signoff.csv |
| `make gds views` | the flow to the GDS and the hand-off views under `build/flow/views` (GDS, LEF, Liberty slow and fast, netlist, SPEF max and min, SDC `func` and `shift`, pin order, scan chains; doc/integration.rst) |
| `make own-checks` | the own checks on an existing build: `xcheck`, `hd`, `hd-netlist`, `scan-sim`, `outline`, `trees`, `views-load`, `hold-classes`, `compare`, each with its `-bad` input, and `bench-w1c-bad` |
| `make compare` | the RTL against the release 1.0 RTL (taken from git at run time), every output in every cycle, `m_axis_tdata` only while valid; needs the full history |
| `make duty`, `make power-table`, `make macro-offset` | reports: gate and load duty on the bench workload, power by class and unit from a sign-off run, the SRAMs' setup and hold slack for their early clock |
| `make ir-tm2` | the sign-off command's power and IR groups with the supply fed only where TopMetal2 lines 151.2 um apart cross the straps (writes signoff/ir/dhz.toml) |
| `make worst-paths` | the ten worst setup and hold paths of the final database with their class (a report) |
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
| signoff/ | the sign-off configuration, its locked limits, the open items, and in ir/ the configuration that `make ir-tm2` writes |
| doc/ | specification, interface, integration notes, release note and the review table |
| runs/ | the run table and a record of each run that decided something |
