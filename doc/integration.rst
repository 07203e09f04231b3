Integrating Moosburg-DHZ
========================

Moosburg-DHZ is delivered as one hard block for IHP SG13G2. You place it
between the image signal processor, which connects on its west edge, and the
video DMA on its east edge. The register bus enters from the north and the
recording path's raw bus crosses it from south to north.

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

The mean insertion delay from each pin to the registers, from ``make trees``
on the final extraction of run 10, is given below. Budget the chip's own tree
against these figures. They are from a run whose sign-off is still open.

============== ============ ============
Clock          Slow corner  Fast corner
============== ============ ============
``clk``        2.089 ns     0.840 ns
``axil_clk``   2.143 ns     0.877 ns
============== ============ ============

In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` (core) and ``axil_rst_n`` (registers) are active low and may be
asserted asynchronously. Each is released through a synchronizer in its own
domain, and some registers are reset synchronously, so hold each reset low for
at least three cycles of its own clock while that clock runs. You can reset
either domain alone. What each reset does is in the specification (section
Clocks and resets).

Hold ``test_mode`` and ``scan_en`` low in functional operation. In
``test_mode`` the reset synchronizers are bypassed.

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

The north and south pins sit in the mouths of the block's central channel. The
pin order is delivered with the views. Every switching port has a buffer
inside the block. Port budgets are given as external delays in the block's
constraints: 3.3 ns on the pixel input, 4.2 ns on the pixel output, 7.5 ns on
the register interface (of its 16.7 ns period) and 4.6 ns on each end of the
pass-through.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Both are
brought out as north-south straps on TopMetal1, which are the block's supply
pins. TopMetal2 is left free for the chip's grid, which connects to the
TopMetal1 straps with vias. The SRAM array supply is joined to ``VDD`` inside
the block. The static IR drop limit of the requirements is 2% per rail for the
block and the chip together. The drop measured inside the block is reported in
the run records, and the chip's grid must keep its own share within the rest.

Views
-----

``make views`` builds into ``build/flow/views``, from the routed database: the GDS, the LEF abstract,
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
============================== ===========================================
