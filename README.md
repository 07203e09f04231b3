# Moosburg-DHZ

Moosburg-DHZ is the video dehaze engine of a drone gimbal camera processor. It
takes RGB pixels from the image signal processor at one pixel per cycle,
measures each frame in 32x32 blocks, solves a regularized 3x3 fit per window of
blocks, and restores the next frame with the interpolated coefficients before
it goes to the video DMA. It is hardened as one flat IHP SG13G2 block with a
120 MHz core clock, five SRAM macros and a register interface on a 60 MHz
clock.

![Routed design](runs/05-routed.png)

The routed GDS of run 7, drawn with the kit's layer colors: SRAM macros in
yellow, the logic between the two macro rows covered by Metal2 to Metal5.

**Status: not signed off.** The targets table below is from run 7, the last
run that gave SIGNOFF PASS from the command, with the `clk` tree skew failing
`make trees`. Run 10 (runs/06-closure.rst, after commit 7cbeec5) rebuilt the
clock trees: `clk` skew 0.260 ns and mean insertion 2.089 and 2.143 ns at the
slow corner, 0.840 and 0.877 ns at the fast corner, all within their limits.
Its sign-off run failed, because the new clock leaf nets shared their
buffers' names, which broke the netlist read and the SPEF read. The nets are
renamed in commit 609c213, which has not been run. The failing groups are
listed in `signoff/pending`, and release 1.0 is not made.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 5% OCV, 250 ps uncertainty | +0.122 ns in `func`, +3.519 ns in `shift` | run 7, `signoff` |
| Hold | met at the fast corner, 50 ps uncertainty | +0.095 ns in `func` and `shift` | run 7, `signoff` |
| Throughput, sustained workload | 1000 pixels per kcycle | 1000 (128x96 pair), 1000 (1280x720 pair) | bench `test=workload`, `make hd` |
| Pixel latency without backpressure | at most 12 cycles | 11 | bench `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `test=workload` |
| Solver time per block | at most 450 cycles | 276 | bench `test=workload`, `make hd` |
| Input holds, 1280x720 back to back | none | 0 cycles | `make hd` |
| Size | about 32,000 cells (estimate) | 54,653 logic cells at 4 candidates | run 5 (synthesis) |
| Outline | 1.4 to 1 from 52% utilization | die 2,027.04 x 1,447.74 um, 1.400 to 1 | run 7, `make outline` |
| Clock trees | means within 150 ps, skew at most 300 ps | means 3.264 and 3.315 ns (slow), 1.358 and 1.352 ns (fast); `clk` skew 0.858 ns, `axil_clk` 0.044 ns | run 7, `make trees` |
| Static IR drop | 2% per rail | 0.14% (1.7 mV), fed over every TopMetal1 strap | run 7, `signoff` |
| Power, workload | (reported) | 50.1 mW, sustained workload at 8.333 ns, typical corner | run 7, `signoff` |
| DRC and LVS | clean, no waiver | 0 DRC violations, LVS clean, 0 router violations | run 7, `signoff` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | run 7, `signoff` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 16 of 20 | run 7, `signoff` |

Run 7 is `make signoff` in a clean checkout (runs/05-signoff.rst names its
commits). Run 8 repeated it in another clean checkout with nothing reused and
gave the same layout, byte for byte, and the same verdicts. The block is flat, so its timing is the sign-off command's own flat
timing of the routed database with extracted parasitics; there is no
hierarchy to time across.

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

Closed in run 7: every group of the sign-off command passed (`SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`), and
the own checks `xcheck`, `hd`, `scan-sim` and `outline` passed, each with its
bad input failing as it must. The RTL is frozen and the outline is fixed.

Open:

* Run 10's sign-off failed rtl, structure, crossings, gatesim, equiv,
  parasitics, power, ir and size (see `signoff/pending`). The cause is fixed
  in flow/cts.tcl but not rerun.
* The cell count is 54,653 against the 32,000 of the plan's estimate, at the
  smallest candidate count that the limits allow.
* The IR drop is judged with the supply fed over every TopMetal1 strap,
  because the chip's bump positions are not known yet.
* The stricter copy of the kit's antenna deck was not run on the GDS.
* Five mutants survive the bench. Each was traced to a change that no port
  can show (doc/plan.rst, Verification). One of them shows that the
  divider's overflow flag is redundant (DR-19); it is kept in the frozen
  RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-tests, the sign-off command on the sources, bench, coverage and mutants, the flow through placement, the early constraint check and the floorplan check with its bad input |
| `make signoff` | every stage from synthesis to GDS and the views, `signoff run signoff/dhz.toml` with every group, then the own checks; hours |
| `make gds views` | the flow to the GDS and the hand-off views under `build/flow` |
| `make own-checks` | the own checks on an existing build: `xcheck`, `hd`, `scan-sim`, `outline`, `trees`, each with its `-bad` input |
| `make bench`, `make unit` | the testbench runs, the unit benches |

Each flow stage saves a database in `build/flow` and is redone only when the
content of its inputs changes. Make `build/` a link to a cache folder if you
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
| scripts/ | the floorplan, scan shift, outline and clock tree checks, cell count and pictures |
| signoff/ | the sign-off configuration, its locked limits and the open items |
| doc/ | specification, interface, integration notes and the review table |
| runs/ | the run table and a record of each run that decided something |
