Integrating Moosburg-DHZ
========================

Moosburg-DHZ is delivered as one hard block for IHP SG13G2. You place it
between the image signal processor, which connects on its west edge, and the
video DMA on its east edge. The register bus enters from the north and the
recording path's raw bus crosses it from south to north.

======================= ============================== =======================
Parameter               Specification                  This block
======================= ============================== =======================
Candidate transmissions planned 8, 4 to 12 accepted    4 (ID bits 7:0)
======================= ============================== =======================

The candidate count was set to 4 at the first synthesis, where it brought the
logic nearest the planned cell count (doc/plan.rst).

Clocks
------

=============== =========== =======================================================
Pin             Frequency   Requirement
=============== =========== =======================================================
``clk``         120 MHz     south edge
``axil_clk``    60 MHz      north edge, divided by two from the source of ``clk``,
                            rising edges aligned with every other ``clk`` edge
=============== =========== =======================================================

Paths cross between the two clocks inside the block without synchronizers, so
the phase of the two pins matters. You must deliver both clocks to the block's
pins within 150 ps of each other, at every corner. The block was timed with that
skew added to the uncertainty between the two clocks. The block's Liberty model
does not show these internal paths, so the chip's own timing cannot find a
violation of this limit: check the pin skew explicitly.

The mean insertion delay from each pin to the registers of release 1.3.1, from
the final database of run 63 on its final extraction (``make trees`` in run
64, runs/15-release-131.rst), is given below. Budget the chip's own tree against these figures. The SRAM
clock pins are clocked early on purpose, 0 to 0.4 ns before the registers'
mean at the slow corner (doc/plan.rst, Clock trees); that offset is inside
the block and needs nothing from the chip.

============== ============ ============
Clock          Slow corner  Fast corner
============== ============ ============
``clk``        2.155 ns     0.862 ns
``axil_clk``   2.179 ns     0.889 ns
============== ============ ============

Release 1.3 had 2.176 and 0.868 ns for ``clk`` and 2.177 and 0.887 ns for
``axil_clk``. Release 1.2 had 2.063 and 0.821 ns for ``clk`` and 2.054 and 0.840 ns for
``axil_clk``. Release 1.1 had the same figures for ``clk`` and 2.051 and 0.839 ns for
``axil_clk``. Release 1.0 had 2.103 and 2.158 ns at the slow corner and 0.844
and 0.882 ns at the fast one.

In scan shift both clocks run at 25 MHz (40 ns), with the same pins and the
same pin skew limit.

Resets
------

``rst_n`` (core) and ``axil_rst_n`` (registers) are active low and may be
asserted asynchronously. Each pin is sampled by a two-flop synchronizer in its
own domain, which asserts and releases that domain's reset, so hold each reset
low for at least three cycles of its own clock while that clock runs. You can
reset either domain alone, in the middle of traffic. What each reset does is
in the specification (section Clocks and resets).

Counted from the first edge of a domain's clock after its reset pin falls as
edge 0, the domain's port outputs (``s_axis_tready``, ``m_axis_tvalid`` and
``raw_out_valid``, or the ``s_axil_`` readies, ``bvalid`` and ``rvalid``)
change only after edge 1, through timed paths, and the status registers clear
on edge 2. A neighbour that samples them therefore sees every change on a
clock edge. Counted from the first edge after the pin rises as edge 0, the
domain's ready outputs rise after edge 2, so a transfer is first accepted on
edge 3. Inside the block each reset's wire is bounded to one core period from
its pin, and the chip needs no timing of its own on the reset pins beyond the
three-cycle width.

Hold ``test_mode`` and ``scan_en`` low in functional operation. In
``test_mode`` the reset synchronizers are bypassed, so that the scan clocks
reach every flip-flop and the reset pins act directly.

Pins and edges
--------------

========= ============================================================ ======
Edge      Pins                                                         Count
========= ============================================================ ======
west      ``s_axis_*``                                                 28
east      ``m_axis_*``                                                 28
north     ``s_axil_*``, ``axil_clk``, ``axil_rst_n``, ``raw_out_*``    175
south     ``raw_in_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``  87
========= ============================================================ ======

The north and south pins sit in the mouths of the block's central channel.
Every switching port has a buffer inside the block. ``views/dhz_pins.txt``
gives each edge's pins in order, with layer and position. The north and south pins
are on Metal2, at least 0.96 um apart, and the west and east pins on Metal3,
at least 0.84 um apart.

Port budgets are external delays in the block's constraints, counted from the
mean clock arrival at the block's registers, with a minimum delay of 0 ns on
every port. The block meets them at both corners; the chip must deliver its
side within them.

============================ ============ ============== ======================
Ports                        Clock        ``func``       ``shift``
============================ ============ ============== ======================
``s_axis_*`` (west)          ``clk``      3.3 ns         none, wire at most
                                                         40 ns
``m_axis_*`` (east)          ``clk``      4.2 ns         none, wire at most
                                                         40 ns
``s_axil_*`` (north)         ``axil_clk`` 7.5 ns         none, wire at most
                                                         40 ns
``raw_in_*``, ``raw_out_*``  ``clk``      4.6 ns         none, wire at most
                                                         40 ns
``scan_in*``, ``scan_out*``  ``clk``      none, wire at  10 ns
                                          most 8.333 ns
``rst_n``, ``axil_rst_n``    none         wire at most   wire at most 8.333 ns
                                          8.333 ns
============================ ============ ============== ======================

The pass-through has two register stages: ``raw_in_*`` is registered on the
first ``clk`` edge, inside the south mouth, and ``raw_out_*`` leaves a
register of the second stage, inside the north mouth, so each end has its
4.6 ns budget and the wire across the block is inside. ``raw_out_*`` repeats
``raw_in_*`` exactly two ``clk`` cycles later.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. The SRAM array
supply is joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps, which run north to south over the whole core:

=========================== ===================================================
Figure                      Value
=========================== ===================================================
strap width                 2.2 um
strap pitch                 75.6 um for each net, VDD and VSS alternating
                            every 37.8 um
VDD straps                  25, left edges at x = 123.96 + k x 75.6 um
                            (k = 0 to 24, the last at 1,938.36 um)
VSS straps                  26, left edges at x = 86.16 + k x 75.6 um
                            (k = 0 to 25, the last at 1,976.16 um)
strap length                y = 6.18 to 1,441.56 um, from the die's
                            lower left corner
ring                        Metal5 and TopMetal1, 5.0 um wide, 2.0 um apart,
                            in the die margin; its TopMetal1 sides are
                            supply pins too: VDD at x = 16.62 and
                            2,005.42 um, VSS at x = 23.62 and 1,998.42 um
=========================== ===================================================

On the bench's sustained workload (two 128x96 frames at 8.333 ns, a pixel
accepted in 47% of the cycles, as in the 1280x720 stream at 60 frames a
second) the block draws 25.62 mW at the typical corner in release 1.3.1 (run
64), against 25.64 mW in release 1.3, 24.32 mW in releases 1.1 and 1.2 and 46.91 mW in release 1.0.

With BYPASS set, the same workload draws 24.92 mW on release 1.3.1's final
netlist, against 25.62 mW restored on the same database (run 65, ``make
eco-bypass-power``, commit 96b4283):

================ ========== =========== ==========
Figure (mW)      Bypassed   Restored    Difference
================ ========== =========== ==========
total            24.92      25.62       -0.70
internal         17.25      17.54       -0.29
switching        7.66       8.07        -0.41
clock            12.06      12.06       0.00
flip-flops       10.05      10.16       -0.10
logic            2.65       3.24        -0.59
macros           0.17       0.17        0.00
================ ========== =========== ==========

Both runs send the same two frames at the same rate, and only the second
differs, because the first frame after a reset has no coefficients and passes
unrestored in both. The power table of the run puts 0.10 mW of the saving in
the recovery unit's cells and 0.59 mW in logic without a unit in its name.
Release 1.3 gave 24.94 against 25.64 mW (run 56) and release 1.2 23.62
against 24.32 mW (run 43), with the same split.
Statistics,
transmission, solver, the coefficient memories and the clock tree run as in a
restored frame, so size the supply for the restored figure. The activity comes
from a simulation without cell delays, so glitch power is left out of both.
Idle blanking costs little: the pixel path, the transmission unit and the
solver clock only while they hold work.

TopMetal2 is free above the whole block. Run the chip's grid on TopMetal2 from
west to east across the straps, with the lines of each net at most 151.2 um
apart, and drop a TopVia2 on every crossing of a TopMetal2 VDD line with a VDD
strap and of a VSS line with a VSS strap, over the whole block. The static IR
drop limit of the requirements is 2% of 1.2 V (24 mV) per rail for the block
and the chip together. The block's own static drop, fed over every TopMetal1 strap,
is 0.18% (2.18 mV) on VSS and 0.09% (1.11 mV) on VDD in the release 1.0 run, at
almost twice the power of release 1.1.
Fed only at the crossings of TopMetal2 lines 151.2 um apart (``make ir-tm2``,
run 14), it is 0.18% (2.20 mV) on VSS and 0.10% (1.14 mV) on VDD, which
leaves 1.82% (21.8 mV) on VSS and 1.90% (22.9 mV) on VDD to the chip's
grid and bumps. Nearly all of the block's drop is in Metal1 to Metal5, so a
denser TopMetal2 grid gains little.

Layers
------

The block uses Metal1 to Metal5 and TopMetal1. The LEF abstract blocks each of
these layers over the whole outline, apart from the pins. TopMetal2 is not
used and not blocked: route the chip's grid and, where needed, signals over
the block on TopMetal2 only.

Scan
----

``test_mode`` high selects test operation, and ``scan_en`` high shifts. Both
are static in each mode. Eight chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the south edge:

========== ============ ===================================================
Chains     Clock        Length (flip-flops)
========== ============ ===================================================
0, 3       ``clk``      992 each
1, 2, 4-6  ``clk``      993 each
7          ``axil_clk`` 125
========== ============ ===================================================

Shift at 25 MHz on both clocks. Shift the longest chain with 993 cycles and
more; chain 7 comes out after 125. The chains are stitched in placement order.
``views/dhz_chains.txt`` lists every chain's flip-flops in shift order.

Constraints
-----------

========================= =========================================================
File                      Use
========================= =========================================================
``views/dhz_func.sdc``    functional timing: ``clk`` at 8.333 ns, ``axil_clk`` at
                          16.666 ns, ``scan_en`` and ``test_mode`` held low
``views/dhz_shift.sdc``   scan shift: both clocks at 40 ns, ``scan_en`` and
                          ``test_mode`` held high
========================= =========================================================

Both are written flat for the block alone and carry the port budgets above,
5% on-chip variation and the uncertainties of the block (0.25 ns setup and
0.05 ns hold, 0.40 and 0.20 ns between the clocks). Time the block at chip
level with the Liberty models in the same two modes. The chip must time for
itself:

- the skew between the ``clk`` and ``axil_clk`` pins, at most 150 ps at every
  corner, which the Liberty models can't show;
- its own side of every port budget, in both modes;
- the reset pins' width (three cycles of the clock of each) and ``scan_en``
  and ``test_mode`` as static signals in functional operation;
- the static IR drop of its own grid within the share above.

Views
-----

The views of release 1.3.1 are built by ``make release`` into
``build/release/flow/views``, and ``make views`` builds release 1.1's into
``build/flow/views``. Both sets hold the GDS, the LEF abstract,
Liberty timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, the scan-inserted netlist, the parasitics (SPEF), the constraints
(SDC) and the pin order. Each Liberty model is written in a session of its
own, so that the fast model carries fast clock-to-output delays.

============================== ===========================================
File                           Contents
============================== ===========================================
``views/dhz.gds``              layout with fill and the SRAM macros merged
``views/dhz.lef``              abstract, occupied layers blocked, supply
                               pins on TopMetal1
``views/dhz_slow.lib``         timing model, slow corner, max RC
``views/dhz_fast.lib``         timing model, fast corner, min RC
``views/dhz.v``                scan-inserted netlist without fill cells
``views/dhz_max.spef``,        parasitics at the max and min RC spread
``views/dhz_min.spef``
``views/dhz_func.sdc``         functional constraints, written flat
``views/dhz_shift.sdc``        scan shift constraints, written flat
``views/dhz_pins.txt``         pin order by edge, with layer and position
``views/dhz_chains.txt``       scan chains: clock, length, ports and the
                               flip-flops in shift order
============================== ===========================================
