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
               (diodes of the net's own only) finds two     may stand, and the kit's own deck passes.    from run 15 until RL-3), bad input at 230.
               nets at 202.3 and 206.3 against 200.
DR-27 low      An IR drop fed over every strap says         doc/integration.rst asks for TopMetal2       ``make ir-tm2``, run 14: 2.20 mV on VSS.
               nothing of the chip's grid pitch.            lines at most 151.2 um apart.
DR-28 low      The stage stamps don't hold the thread       The flow keeps the count in                  Seen to stop a folder stamped 8 that was
               count, so a folder built at another count    ``build/flow/threads`` and stops on another  called with 4.
               is taken as up to date.                      one.
===== ======== ============================================ ============================================ ===========================================

Findings on the power recovery plan
-----------------------------------

These came from a reading of the release 1.1 power recovery plan against the
requirements and the release records. Nothing was run for the review, and its
power figures are estimates from the records and the kit's Liberty files.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
PR-1  high     After reset and before any pixel, the        The ``tuser`` and ``tlast`` bits stay on     ``make xcheck`` (four-state reset). ``make
               ``tuser`` and ``tlast`` bits of the pixel    ``u_cg_pixel`` with the valid flags. Only    compare`` compares ``m_axis_tuser`` and
               chain (``p0_user`` to ``o_user``,            ``m_axis_tdata`` while ``m_axis_tvalid`` is  ``m_axis_tlast`` in every cycle, and its
               ``p0_last`` to ``o_last``) carry their reset low is left free.                            ``input_user`` copy in ``make compare-bad``
               value to ``m_axis_tuser`` and                                                             fails. The locked bench on the RTL and on
               ``m_axis_tlast`` only because ``u_cg_pixel``                                              the final netlist.
               runs in blanking. Gated by valid, they stay
               unknown and the four-state reset check
               fails.
PR-2  high     ``FRAME_COUNT`` (16 bits) and ``HOLD_COUNT`` A group with a synchronous reset opens on    The ``u_status`` gates open on load or
               (32 bits) reset synchronously. Behind a gate its load term or its reset, as               reset. In a one-off trial, ``make compare``
               of their load terms alone (``ev_sof``,       ``u_cg_settings`` does. ``u_cg_frame`` and   caught a ``FRAME_COUNT`` gate without the
               ``in_hold``) they miss a reset of ``rst_n``  ``u_cg_hold`` in ``u_status`` open on        reset term on 4 of 4 seeds. That copy was
               alone, since both terms stay low while the   ``~rst_sync_n`` as well.                     not kept among the bad copies. ``make
               core reset is held. After two frames and a                                                xcheck`` reads the registers after reset,
               core reset ``FRAME_COUNT`` still reads 2,                                                 and the locked bench runs each reset alone
               and at power-up the counters read unknown.                                                (``test=resets``).
PR-3  medium   An early macro clock that meets setup at the The offset is sized from the release tree's  ``make trees`` checks the macros' early
               macro inputs (about 0.8 ns at the slow       slack at both corners, some hold padding is  clock against 0 to 0.4 ns (sized by
               corner, with ``A_MEN`` from the stall the    expected to stay, and the balancing step     ``make macro-offset`` on run 19).
               tightest) is only about 0.3 ns at the fast   leaves the macro pins out.                   ``make hold-classes`` sorts the hold
                                                                                                         cells: 394 in run 22, 743 in 1.0.
               corner, against 0.36 to 0.41 ns of ``A_DIN``
               hold plus 0.05 ns uncertainty. Run 7, with
               the macros about 0.5 ns early, still needed
               291 SRAM-input hold cells. The gate
               balancing step would also delay the macro
               pins back.
PR-4  medium   The 37.5 mW target needs 9.4 mW less than    The release layout's power report was read   The measurement table in runs/ and
               release 1.0. About half of the roughly 2,000 by cell class. 16.9 mW sit in the gate       ``signoff`` power on the final layout:
               flops on the pixel gates must still move in  clones, their leaf buffers and the balancing 24.15 mW in run 22.
               blanking, and gating by valid was estimated  chains in front of them, so the plan adds
               at about 4.4 mW, with less from the load     the redesign of that structure. 37.5 mW
               groups. The records suggested 40 to 42 mW.   stays the target of both changes together.
PR-5  medium   In ``u_coef``, ``after_y`` to                Every register that must change without a    ``make compare``. A copy that gates the
               ``predict_base_odd`` settle over three edges valid pixel keeps its enable, and the plan   prediction registers by ``p0_valid`` passes
               after a line start, counted by               names these module by module. The prediction the locked bench (12 of 12) and the
               ``predict_wait`` whether or not a pixel is   registers stay on ``u_cg_pixel``.            recovery unit bench, but fails the
               valid. Gated by ``p0_valid``, on a 32-wide                                                comparison on 8 of 8 seeds (the
               frame with ``s_axis_tvalid`` low for three                                                ``coef_predict`` copy of ``make
               cycles after the first pixel of a line,                                                   compare-bad``). The locked bench alone does
               ``predict_done`` rises on a stale                                                         not cover this finding.
               ``predict_odd_weight`` and ``predict_base_``
               pair, and the next line's first coefficients
               are fetched with the wrong weight.
===== ======== ============================================ ============================================ ===========================================

Findings on release 1.0
-----------------------

These came from the records, scripts, layout picture and worst paths of
release 1.0, and from one ``make signoff`` in a clean checkout.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
RL-1  low      The README and the release note name a tag   Each release is named by its commit (release Releases are named by commit. No check
               ``v1.0``, but a clean clone of the           1.0 is ``cb8332e``). No tags are used.       reads the names.
               repository holds no tags.
RL-2  medium   The pixel stages' gates open on ``~stall``   Release 1.1 gating (plan.rst, Clock gating   Release 1.1 gating, measured by ``make
               alone, so the pixel path is clocked through  for power).                                  duty`` on the workload and checked against
               blanking, 52% of the sustained workload, and                                              release 1.0 by ``make compare``. Its power
               the clock network is 21.67 of 46.91 mW.                                                   is covered with PR-4.
RL-3  low      ``make antenna-strict`` re-ran the kit's     The strict reading is taken out of the own   The sign-off command's antenna group. Run
               antenna deck with changes of its own as an   checks. Antennas are judged by the sign-off  15's strict reading stays in
               own check beside the sign-off command's      command, and an antenna risk is fixed in the runs/08-after-release.rst as history.
               antenna group, which it second-guessed.      layout.
===== ======== ============================================ ============================================ ===========================================

Findings on release 1.1
-----------------------

These came from the records, scripts, trees and hold-class excerpts, layout
picture and README of release 1.1 (commit ``ba5b58b``, runs 34 to 36).

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
R11-1 low      The release run of 1.1 (run 35) was made in  A release run is made in a checkout with the Run 40, the release run of 1.2 in a
               a clone with no locked folder beside it, so  locked folder beside it, so that its own     checkout beside the locked folder: ``lock``
               its verdict left ``lock`` not applicable and verdict includes ``lock``.                   passed in the verdicts of both
               the lock comparison came from a separate                                                  configurations.
               ``signoff lock``.
R11-2 medium   The mutant at ``dhz_recover.v:239`` (the     The patched bench of release 1.2 gains the   The sign-off draw of ``dhz_bypass`` in run
               floor's ``count_zeros`` item for five        case ``low_floor`` (run ``aborted``, then    40 catches it (mutant 109,
               leading zeros stuck at 1) survives the top-  ``low_floor``): pixels under floors of 5, 3  ``dhz_recover.v:242`` of the patched RTL)
               level bench. The recovery unit bench catches and 0, whose normal forms have 6 to 8        in run ``aborted``, then ``low_floor``. A
               it, but the sign-off draw judges the top-    leading zeros.                               mutated copy fails that run at pixel 4096
               level bench only.                                                                         and passes every other.
R11-3 low      Releases 1.0 and 1.1 hold no spare cells, so None in release 1.2, which changes base      Not covered. Release 1.2 is a base-layer
               any change after tape-out needs new base     layers under the frozen placement. Spare     ECO, and doc/release.rst says so.
               layers.                                      cells are a separate job.
===== ======== ============================================ ============================================ ===========================================

Findings on the release 1.2 ECO plan
------------------------------------

These came from a reading of the release 1.2 plan with the requirements and
release 1.1. The bypass arithmetic (with t12 at 4096 the restore adds I - A to
A and returns I) and the parity selection of frames back to back were worked
through and gave no finding.

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
EC-1  high     The ``collisions`` case writes 0xFFFFFFFF to The patched bench accepts version 0x02, and  The patched bench on the patched RTL and on
               0x02C as an unused address and expects 0,    ``collisions`` probes 0x044 and tests        both netlists (``signoff`` bench and
               which on the patched RTL sets BYPASS for the BYPASS. ``make compare-eco`` runs the        gatesim of ``dhz_bypass``), and ``make
               rest of the run. Every run checks the ID     patched RTL against release 1.1 with bit 0   compare-eco`` and ``compare-eco-bad``.
               against version 0x01, and ``make compare``   of every 0x02C write cleared and the ID
               reads ID and writes random addresses. A      version and BYPASS read bits masked.
               configuration that kept ``design.json``      ``signoff/dhz_bypass.toml`` names
               would run release 1.1's RTL and bench        ``eco/design.json``, which names the patched
               against the ECO's netlist.                   RTL, bench, model and cases under
                                                            ``build/eco/src``.
EC-2  high     A diff of the two flat syntheses lists       The change is found register by register:    ``signoff`` equivalence of the ECO's
               nearly every gate, because names are         three new registers and five whose next      netlist with the patched synthesis, and the
               numbered across the netlist, the version     state changes (``s_axil_rdata`` bits 0, 8    ECO's ``frozen`` figures against its goals
               constant folds into the read logic and the   and 9, ``c4_half_up`` bits 13 and 23). Each  (runs/12-bypass-eco.rst).
               routed database has lost the synthesized     cone is written by hand in
               buffers and gained repair, clone, scan and   ``flow/eco_bypass.tcl`` from registers and
               hold cells.                                  ports found by name. The goals come from
                                                            these cones (plan.rst, Release 1.2 ECO).
EC-3  medium   The ``frozen`` placement check counts every  The ECO removes and resizes no logic cell.   ``signoff`` ``frozen`` on the ECO's
               removed start cell, and a resized cell       The fill cells that it takes out from under  database.
               cannot legalize in place with every start    the new cells are listed under ``except``
               cell locked, so listing only new sinks and   with the new flops, and the goals count
               fill fails on the first removed gate or      cells removed and moved.
               upsized driver.
EC-4  medium   Each gate clone drives at most 8 registers,  Each new flop is clocked from the leaf of    ``make eco-own-checks`` (clock trees on the
               and some leaves of the bank gates already    its own gate nearest to its reader that has  ECO's database) and ``signoff``
               hold 8. A new bank bit on such a leaf breaks fewer than 8 loads, and is placed in the     ``electrical`` (fanout) and ``clocks`` of
               the fanout limit, and a new clone changes    nearest free sites to that leaf's registers. ``dhz_bypass``.
               the frozen clock tree.                       No clone is added.
EC-5  medium   BYPASS in the register file is on            Each new flop joins a chain of its own       ``make eco-own-checks`` (scan shift through
               ``axil_clk``, whose only chain holds the 126 clock, ahead of a flop within 250 um in the  every chain at its new length on the ECO's
               register-file flops. Two new ``clk`` bits    shortest such chain. The database's recorded final netlist) and ``signoff``
               push a chain past the plan's recorded        maximum is raised to the new longest chain,  ``crossings`` of ``dhz_bypass``.
               maximum of 964.                              and the chain report is traced from the
                                                            ECO's database.
===== ======== ============================================ ============================================ ===========================================

Findings on release 1.2
-----------------------

These came from the records, scripts and pending list of release 1.2 (commit
``174e3db``, runs 37 to 41). Rows R12-1 to R12-5 were worked in runs 42 to 47
(runs/13-held-routing.rst).

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
R12-1 medium   The goal ``nets_rerouted`` (69, the cones'   The held method (``BYPASS_ROUTING=held``)    Run 42: every held net kept and 67 nets
               nets) is missed with 108 in release 1.2: the routes only the 67 changed nets in a scratch changed, but 31 Metal2 faults at pins whose
               detailed router moved 41 neighbouring nets   session read from the DEF, with every other  via sites lie under held wires, so the
               while it cleared the new wires, a clock      net held as special wiring, copies their     stage stopped. 13 new pins have no Via1
               trunk (``clknet_5_24_0_clk``), a clock leaf  wires into the patched database, and         site clear of held Metal2, so any routing
               and a gate clone's sink net among them.      compares every held net's wires with release of this placement changes at least 80 nets.
                                                            1.1's, stopping the stage on any difference. Not closed: release 1.2 stands, and
                                                                                                         signoff/pending names the four attempts.
                                                                                                         ``make eco-held-wires-bad`` (run 46).
R12-2 low      The goals on cells removed and resized (63   The goals are restated from the cones as the ``signoff`` goals of ``dhz_bypass``. The
               each) and the allowance in cells added (72   check counts them: 24 added, 0 removed,      restatement came after two trial runs of
               for 24 cells) counted fill pieces, which the resized and moved, 69 nets, with no antenna  the held method's scripts and before run 42
               ``frozen`` figures do not count, so they     diode planned, since antenna faults are      (runs/13-held-routing.rst).
               were looser than the cones.                  repaired by layer hops (doc/plan.rst,
                                                            Goals).
R12-3 low      Runs 39 and 41 ran scratch copies of the     Each routing method is a committed script,   Runs 42 to 47 name their commits. Runs 39
               stage that were not committed, so two        selected by ``BYPASS_ROUTING`` (``reroute``  and 41 stay unrebuildable, and the two
               recorded attempts cannot be rebuilt.         or ``held``), and each run's record names    trial runs before the held method's first
                                                            its commit.                                  commit are listed as trials, not attempts.
R12-4 low      The release run of 1.2 (run 40) started from The release run of 1.2.1 was to start from   Not covered as asked: no release 1.2.1 was
               a copy of an earlier build, so no release    an empty build folder.                       made. Run 47 rebuilt release 1.1, the ECO
               run has rebuilt release 1.1's database and                                                and both sign-off runs from an empty build
               the ECO from an empty build folder.                                                       folder at commit 63a4e5f with run 40's
                                                                                                         figures, without --record, so it is not a
                                                                                                         release run.
R12-5 low      The workload power of a bypassed frame was   ``make eco-bypass-power`` runs the workload  Run 43: 23.62 mW bypassed against 24.32 mW
               not measured, and the integration notes gave with BYPASS set                              restored on release 1.2's database
               only the restored workload's power.          (``tests/eco/workload_bypass.py``) and the   (doc/integration.rst), with ``make
                                                            restored workload on the ECO's final         eco-bypass-power-bad``.
                                                            netlist, each by the sign-off power check,
                                                            and tables both by cell class and unit.
===== ======== ============================================ ============================================ ===========================================


Findings on release 1.2's RTL
-----------------------------

These came from reading release 1.2's RTL against the plan's rules on shadow
banks and resets, and from the interface description. Rows R13-1 to R13-5 were
worked for release 1.3 (runs/14-release-13.rst).

===== ======== ============================================ ============================================ ===========================================
ID    Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================================
R13-1 high     Two starts of frame within the pipeline's    The recovery settings are read from the bank Patched bench case ``bank_reload`` (fails
               depth after a frame's last pixel reload that at cycle 1, before any later start of frame  on release 1.2 at pixel (24, 95) of frame
               frame's bank while its last pixels are in    can reload it, and travel with the pixel     A); ``make compare-eco`` masks the pixels
               recovery stages 3 to 9, so up to eight of    (doc/plan.rst, Shadow banks). Block-rate     that release 1.1 restores wrongly.
               them leave with the later frame's airlight,  work meets a reloaded bank only behind a
               floor or bypass.                             flush.
R13-2 high     A register reset between the edge that       Both resets are asserted through their       Patched bench case ``reset_commands``
               accepts a STATUS clear or RESTART and the    two-flop synchronizers. The command levels   (fails on release 1.2 with STATUS reading
               core's sampling edge removes the command     and ``solver_max`` clear synchronously from  0x800); the mixed-bit write and
               level, and registers read by the other       the second chain, like the settings and      metastability are not visible in zero-delay
               domain (command levels, ``write_ready``,     status registers.                            simulation.
               ``solver_max``) clear asynchronously.
R13-3 high     A reset of one domain alone drops that       The same synchronizer change: every register Patched bench case ``reset_timing`` (fails
               domain's port outputs at the moment its pin  and port output of a domain changes on a     on release 1.2 with outputs changing 2 ns
               falls, with no clock edge and no timed path. reset only just after an edge of its own     after an edge); ``signoff`` timing of the
                                                            clock (doc/interface.rst, Events and         reset tree from the synchronizer.
                                                            resets).
R13-4 medium   The interface and plan left gaps or stated   The documents state the measured behaviour,  Edges measured by a separate zero-delay
               edges and holds that the design does not     with the repaired edges where the repair     bench on the repaired and release 1.2 RTL;
               follow (reset release, the stall drop of     changed them.                                not a project check.
               ``s_axis_tready``, the size-change hold,
               COEF_VALID, HOLD_COUNT, SOLVER_MAX, the
               command edges).
R13-5 low      The first layout of release 1.3 (run 49)     The flow's ECO buffers every macro output    Run 51 (the ECO stage again) and
               left one SRAM output at 64.41 fF against 64  loaded over ``ECO_MACRO_LOAD`` (58 fF)       ``signoff`` ``electrical`` in run 52.
               fF at sign-off (``electrical``, run 50),     before its routing.
               because the ECO's own routing lengthened a
               net that was under its limit before.
===== ======== ============================================ ============================================ ===========================================
