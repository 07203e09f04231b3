Design review
=============

The block plan was reviewed against the requirements before design work
started, and a second review of the plan followed. Each finding below is a
failing case that was worked through by hand. The fix is in the
specification (plan.rst) unless the table says otherwise. The last column
names the test or run that covers the finding, and says plainly where that
coverage is still missing.

Findings of the first review
----------------------------

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
DR-1  high     A receiver that waits for ``m_axis_tvalid``  The stall register loads "ready low and the   Bench run ``test=receiver``.
               before raising ready keeps ready low; a      buffer holds a pixel after this edge".
               stall loaded from ready alone keeps
               ``s_axis_tready`` low forever.
DR-2  high     The next frame reads coefficient rows that   Written flag with a parity tag per           Bench runs ``test=workload`` (two 128x96
               are not written yet (64-line frames at line  coefficient row; the input is held before    frames) and ``test=short_frames`` (64-line
               0, back-to-back 96-line frames at line 16).  a line that needs an unwritten row.          frames), ``FIGURE input_hold_cycles``.
DR-3  high     At 1280x720 the last block row has 16        Solver bound of 450 cycles a block, one      ``FIGURE solver_cycles`` of the workload
               lines, so the row-20 solves get 19,200       reciprocal of the pixel count per window.    run; the 1280x720 frame pair outside the
               cycles with lines back to back.                                                           sign-off bench.
DR-4  medium   Settings copied at a start of frame reach    Two shadow banks selected by the frame       Bench run ``test=settings``.
               the previous frame's last pixels and its     parity that every pixel and job carries.
               last two block rows.
DR-5  medium   Widths with a remainder of 1 to 15 modulo    Two-entry queues for finished segments and   Bench run ``test=widths`` (widths 33 and
               32 end two segments a few cycles apart       finished blocks; each read-modify-write      100).
               while a read-modify-write holds ``u_cur``.   within 16 cycles.
DR-6  medium   One-cycle ``clk`` events are missed by the   Status in the ``clk`` domain read as         Bench run ``test=collisions``.
               ``axil_clk`` domain, one-period commands act levels; commands cross as levels that
               twice, a register reset can change settings  become one ``clk`` pulse; settings reset
               during a shadow load.                        synchronously.
DR-7  high     The two-macro rows need a core at least      10 um halos, north pins on Metal2 and        First placement run: layout picture,
               1,700 um wide; a smaller design leaves a     Metal4, ``u_coef_odd`` moves to the middle   congestion and the floorplan check script.
               north channel too narrow for 175 nets.       band below 1,700 um.
===== ======== ============================================ ============================================ ===========================================

Findings of the second review
-----------------------------

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
DR-8  medium   A half-height or narrow edge block clips     Clip counts are scaled to 1,024 pixels       Model test of a half-height and a narrow
               half as many pixels for the same content,    (``Kn_k``) before the loss weight, in the    block against a full one; bench runs with
               so it picks a lower transmission and shows   specification and the model.                 partial blocks compare the RTL with it.
               as a band at the bottom of a 720-line frame.
DR-9  high     The two clocks enter on opposite edges; a    The chip must keep the two clock pins        Constraints: 150 ps added to the setup and
               skew between their pins is invisible in the  within 150 ps; that skew is added to the     hold uncertainty between the clocks;
               block's Liberty arcs but can fail hold on    uncertainty of every path between them.      integration notes.
               the internal crossings.
DR-10 medium   An asynchronous reset assertion reaches the  Registers that feed the other domain reset   Structural, in ``dhz_reset_sync`` and the
               settings registers inside their setup        synchronously from a chain whose assertion   register file; RTL simulation cannot show
               window, so a start of frame can load a       is synchronized as well.                     the mixed capture itself.
               mixture of old and default settings.
DR-11 high     After an aborted frame a stale coefficient   A flush on every dropped frame and every     Bench run ``test=aborted``.
               row of an older frame carries the expected   first frame start cancels solver jobs,
               parity tag, so the input is not held and     releases the ring and clears the written
               old coefficients are used.                   flags.
DR-12 medium   A reset of one domain alone turns the        Commands cross as levels high for one        Bench run ``test=resets``; unit test of
               command toggle into a false clear or start.  ``axil_clk`` period; the detector takes the  the status unit.
                                                            rising edge and its history resets high.
DR-13 medium   Two register commands during a long output   Command detectors and the status registers   Bench run ``test=stalls``.
               stall cancel each other in a frozen edge     are outside the stall; pixel events are
               detector.                                    taken at the accepting handshake.
===== ======== ============================================ ============================================ ===========================================

Findings of the layout and sign-off runs
----------------------------------------

These came from the first pass to GDS (run 5) and its sign-off run, and from
the mutation analysis of the bench.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
DR-14 high     After routing, 9 SRAM address and data       An ECO stage on the routed database repairs  Sign-off ``slack`` and ``electrical`` of
               inputs miss hold at the fast corner by up    slew, capacitance and hold (0.1 ns margin)   the full run (runs/05-signoff.rst).
               to 31 ps, and macro pins exceed their slew   on the extracted parasitics, with the old
               and capacitance limits. Placement estimates  cells locked.
               did not show them.
DR-15 medium   The pass-through stages sit in narrow fence  Tree nets with more than 8 loads are split   Sign-off ``electrical`` (fanout).
               regions, and the tree builder drives 16      into groups of 8 by location after the
               flip-flops from one buffer, over the kit's   tree is built.
               fanout limit of 8.
DR-16 medium   The die margins follow the row grid, so the  The west and east margins take up the        ``make outline``.
               die is 1.382 to 1 while the core is 1.398.   rounding of the rows.
DR-17 medium   Balance buffers at the ``axil_clk`` pin are  Each balancing pass is legalized before it   ``make trees``.
               measured stacked; once legalized they add    is measured.
               0.41 ns, which skews every crossing path.
DR-18 low      Skew inside the ``clk`` tree is 0.88 ns at   Superseded by DR-20.                         ``make trees``, run 10: 0.260 ns.
               the slow corner against the 300 ps target.
DR-19 low      The divider's overflow flag never changes a  None. The flag costs one comparator and is   Mutation survivor 99; listed in the test
               gain: an overflow always sets quotient bit   kept, since the RTL is frozen.               plan.
               15, which saturates the gain by itself.
===== ======== ============================================ ============================================ ===========================================

Findings of the closure review
------------------------------

These came from reading the records of runs 7 and 8 and the flow scripts.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
DR-20 high     Each clock gate's subtree is balanced only   Gates are cloned by location (at most 8      ``make trees`` of run 12: 0.263 ns at the
               against itself, and the split after the      registers within 150 um), each with one      slow corner on the final extraction; gate
               tree adds a buffer level to some leaves, so  leaf buffer, and the tree is built to the    table in runs/07-final_slow_gates.txt.
               ``clk`` registers spread over 0.86 ns.       gates, which are then balanced.
DR-21 medium   A mean insertion delay of 3.3 ns at the      Target derived in plan.rst from the die and  ``make trees`` insertion items: run 12,
               slow corner puts its 5% derate on every      the kit's buffer delays: 2.4 ns slow, 1.2    2.103 and 2.158 ns slow, 0.844 and 0.882
               path that does not share it.                 ns fast.                                     ns fast; doc/integration.rst.
DR-22 medium   The routed ECO inserts 755 hold buffers      DR-20 cut the ECO's buffers to 286. Hold     ``make hold-classes`` of run 12: 743
               with no record of their causes.              cells are sorted by cause per stage.         cells, 557 at SRAM inputs, 7 from skew
                                                                                                         (runs/07-release.rst); of run 16, run 7
                                                                                                         rebuilt: 1,399 cells, 263 from skew and
                                                                                                         674 on scan hops
                                                                                                         (runs/08-after-release.rst).
DR-23 medium   A write 1 to clear is given as "about three  Exact edge in interface.rst (``clk`` edge 3  Bench run ``test=collisions``;
               ``clk`` cycles", which a bench can't check.  after the accepting ``axil_clk`` edge).      ``make bench-w1c-bad`` (early and late).
DR-24 high     The leaf buffer and its clock net share a    The net is named ``<gate>_gclk``.            Sign-off groups rtl, gatesim and
               name: yosys rejects the netlist and 993                                                   parasitics of runs 11 and 12;
               nets lose their SPEF parasitics.                                                          ``make hold-classes`` reads the SPEF with
                                                                                                         no warning.
===== ======== ============================================ ============================================ ===========================================

Findings after the release
--------------------------

These came from a second mutant draw, the strict antenna reading, the IR drop
with the chip's feed points and a reading of the flow's stamps.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
DR-25 medium   The mutants of ``--seed 2`` survive the      Bench cases ``extremes`` (after              ``signoff run --only mutants --seed 2``,
               bench 7 of 30 times (at least 26 caught are  ``collisions``) and ``coef_depth`` (after    run 17: 27 of 30 and 17 of 20; the
               needed): no run reaches exponent 1, a tie    ``short_frames``). The RTL is unchanged.     sign-off draw still 29 and 16; the plan
               that the rounding of ``S`` decides, row 15                                                lists each survivor.
               with both tags, or word 256 of the odd
               coefficient memory.
DR-26 low      The strict reading of the antenna deck       None: both ratios are under the 220 that     ``make antenna-strict`` (an own check
               (diodes of the net's own only) finds two     may stand, and the kit's own deck passes.    since run 15), bad input at 230.
               nets at 202.3 and 206.3 against 200.
DR-27 low      An IR drop fed over every strap says         doc/integration.rst asks for TopMetal2       ``make ir-tm2``, run 14: 2.20 mV on VSS.
               nothing of the chip's grid pitch.            lines at most 151.2 um apart.
DR-28 low      The stage stamps don't hold the thread       The flow keeps the count in                  Seen to stop a folder stamped 8 that was
               count, so a folder built at another count    ``build/flow/threads`` and stops on another  called with 4.
               is taken as up to date.                      one.
===== ======== ============================================ ============================================ ===========================================
