Moosburg-DHZ block specification
================================

Moosburg-DHZ removes haze from a camera's video stream. It sits between the
image signal processor (west) and the video DMA (east) and is hardened as one
flat IHP SG13G2 block with a 120 MHz core clock. Every frame is measured while
it passes. For each 32x32 block the engine picks a transmission, and for each
3x3 window of blocks it solves a small least-squares fit that predicts the
transmission from the pixel color. The next frame is then restored with those
coefficients, interpolated per pixel. The pixel path never waits for
statistics, so its latency is fixed at 11 cycles.

The register interface runs on ``axil_clk`` (60 MHz, divided by two from the
core clock's source). A two-stage pass-through for the recording path's raw bus
crosses the block from south to north.

Data flow
---------

Every accepted pixel takes two branches from the input register.

* The statistics branch forms the color sums, the six second-moment products
  and one clip flag for each of ``CANDIDATES`` candidate transmissions. These
  are summed over 32-pixel line segments and added into the current block
  row's partial sums in ``u_cur``.
* The recovery branch interpolates last frame's coefficients, forms the pixel's
  transmission, takes its reciprocal and restores each color against the
  airlight.

On the last line of a block row the finished block sums leave ``u_cur`` for
the transmission unit, which picks each block's transmission, blends it with
last frame's value from ``u_trans`` and writes the block sums into the history
ring ``u_hist``. Once a block row and the one below it are complete, the solver
works through the upper row's windows and writes one coefficient word per block
into ``u_coef_even`` or ``u_coef_odd``.

Main sizes
----------

The block is sized for 1280x720 at 60 frames per second, which gives 921,600
active pixels in about 2.0 million core cycles per frame.

=========================== ============ =========================================
Quantity                    Value        Derivation
=========================== ============ =========================================
Block columns, rows         40, 23       1280 / 32, ceil(720 / 32)
Last block row              16 lines     720 - 22 x 32
Block count                 920          40 x 23
Solver budget per block     480 cycles   15 lines x 1280 / 40 blocks (see below)
Solver bound per block      450 cycles   budget less a margin for port conflicts
``u_cur`` words             200 of 256   40 blocks x 5 words (``CANDIDATES`` = 8)
``u_hist`` words            480 of 512   3 slots x 40 blocks x 4 words
``u_trans`` words           230 of 256   23 rows x 10 words of four blocks
``u_coef_even``, ``_odd``   480, 440     12 and 11 block rows x 40 words
=========================== ============ =========================================

The solver bound comes from the shortest block row. At 720 lines the last
block row has 16 lines. Row 20 can only be solved once row 21 is complete, and
its ring slot must be free before row 22 finishes on its 16th line, so the 40
solves of row 20 have 15 lines. With lines back to back that is 19,200 cycles,
or 480 a block. Full rate is therefore guaranteed when the last block row has
at least 16 lines and lines arrive no faster than back to back at 1280 pixels.

Clocks and resets
-----------------

==================== ============ ============================================
Clock or reset       Period       Use
==================== ============ ============================================
``clk``              8.333 ns     pixel path, statistics, solver, pass-through
``axil_clk``         16.666 ns    register file and AXI4-Lite port
``rst_n``            (async)      core reset, active low
``axil_rst_n``       (async)      register reset, active low
==================== ============ ============================================

``axil_clk`` is divided by two from the source of ``clk`` with rising edges
aligned, so the crossings between the two domains are ordinary timed paths
without synchronizers. The chip must deliver the two clocks to the block's pins
within 150 ps of each other. The block's constraints add that skew to the
setup and hold uncertainty of every path between the two clocks.

Each reset pin may fall at any time, and reaches only the data input of a
two-flop synchronizer in its own domain, which asserts and releases the
domain's reset. Every register of the domain, the port outputs included, thus
enters and leaves reset just after an edge of its own clock, through paths that
timing covers. Counted from the first edge after the pin falls as edge 0, the
synchronizer's output falls just after edge 1. The registers reset from it
asynchronously clear at once, and those that the other domain reads, together
with every term that decides whether they load, are reset synchronously and
clear on edge 2. These are the settings registers and the command levels in
the ``axil_clk`` domain, and the status registers and ``solver_max`` in the
``clk`` domain. A reset edge close to a clock edge can therefore never reach
another domain's capture window, and a command already accepted is never cut
short.

* A core reset clears the core domain. It holds ``s_axis_tready`` and
  ``m_axis_tvalid`` low and clears ``raw_out_valid``. The register file keeps
  its values, and the next frame is a first frame.
* A register reset returns the register file to its defaults and holds the
  ``s_axil_`` ready signals low. The core finishes the current frame with its
  shadow banks.

Counted from the first edge of a domain's clock after its reset pin rises as
edge 0, the domain's ready outputs rise after edge 2, so a transfer is first
accepted on edge 3. In ``test_mode`` the synchronizers are bypassed, so that
scan controls every reset directly.

Frames
------

A frame starts with a pixel whose ``tuser`` is set and has the width and height
that the registers held when that pixel was accepted. Each line ends with a
pixel whose ``tlast`` is set. Positions are counted from the frame's first
pixel: ``x`` from 0 to ``W - 1`` and ``y`` from 0 to ``H - 1``. The block grid
has ``BW = ceil(W / 32)`` columns and ``BH = ceil(H / 32)`` rows, and block
``(bx, by)`` holds ``N = min(32, W - 32 bx) x min(32, H - 32 by)`` pixels.

Shadow banks
~~~~~~~~~~~~

The core keeps two banks of the settings (width, height, airlight, floor, blend
weight, loss weight, regularization). When a start-of-frame pixel is accepted,
the frame parity toggles and the bank of the new parity is loaded from the
register file. The parity travels with every pixel and every block job, and
each unit reads the bank of the parity that it carries. The previous frame's
last pixels and its last two block rows, which are solved after the new frame
has started, therefore keep their own settings.

Two starts of frame within the pipeline's depth bring the parity back to that
of a frame whose last pixels are still in the recovery stages. The recovery
settings (airlight, floor and bypass) are therefore read from the bank at cycle
1 and travel with the pixel from there. A pixel accepted on edge ``n`` is read
on edge ``n + 2``, and a start of frame that loads the same bank again is
accepted on that edge at the earliest, so the read still sees the pixel's own
frame. The units that read a bank at the input register (coefficient fetch and
candidates) always serve the newest frame. Block-rate work of the older frame
(statistics, transmissions and solver jobs) can meet the reloaded bank only
when the later start of frame shows SOF_EARLY or follows a dropped frame. Such
a start of frame begins a first frame, and its flush, one cycle later,
discards every block result that could have read the new values.

The bank is loaded on the ``clk`` edge that accepts the start-of-frame pixel,
with the register values as they stood before that edge. A register write
takes effect on the ``axil_clk`` edge that accepts it, so a start of frame
accepted on that same edge, or earlier, loads the old value.

First frames
~~~~~~~~~~~~

A first frame is restored with identity coefficients (gains 0, offset 1.0), so
its output equals its input. Its transmissions are not blended with anything.
Its statistics are taken as usual, and its coefficients serve the next frame.
A frame is a first frame when any of these came before its start:

* a core reset,
* a write of 1 to ``CONTROL.RESTART``,
* a malformed frame,
* a width or height different from the previous frame's.

Malformed frames
~~~~~~~~~~~~~~~~

The input stage checks every accepted pixel against the frame geometry.

============ ==============================================================
Error        Condition
============ ==============================================================
SOF_EARLY    ``tuser`` on a pixel that is not at ``x = 0, y = 0`` of a new
             frame, that is, inside a frame that is not complete
LINE_SHORT   ``tlast`` on a pixel with ``x < W - 1``
LINE_LONG    ``tlast`` clear on a pixel with ``x = W - 1``
NO_FRAME     a pixel without ``tuser`` while no frame is open (after a core
             reset or after a complete frame)
============ ==============================================================

An error sets its sticky bit in ``STATUS``. The pixel that shows the error and
every later pixel up to the next start of frame pass unchanged (identity
coefficients), with their ``tuser`` and ``tlast`` bits as received. These later
pixels raise no further error. The frame's statistics are dropped, and the
next frame is a first frame. Pixels outside a frame (NO_FRAME) count as a
malformed frame in the same way. A start of frame that shows SOF_EARLY starts a new
frame, and that frame is a first frame. A start of frame after an error ends the
dropped frame and shows no SOF_EARLY. A start-of-frame pixel with ``tlast`` sets
LINE_SHORT, and inside an open frame SOF_EARLY as well. The frame that it
starts is dropped.

Whenever a frame is dropped by an error, and whenever a first frame starts,
the engine flushes its block-rate work. It cancels all solver jobs, releases
every ring slot and clears every coefficient row's written flag. Coefficients
written for an older frame can then never be taken for the current one, even
when the one-bit parity tags match.

Arithmetic
----------

All arithmetic is on integers. ``rne(v, s)`` is ``v / 2^s`` rounded to the
nearest integer, ties to even, for any signed ``v`` and ``s >= 0``.
``div_rne(a, b)`` is ``a / b`` rounded the same way, for ``b > 0``. Every
narrowing in the design uses one of the two. ``sat16(v)`` limits ``v`` to
-32768 to 32767, and ``bitlen(v)`` is the number of bits of ``v >= 0``
(``bitlen(0) = 0``).

Settings
~~~~~~~~

The airlight is ``A = (A_R, A_G, A_B)``, 8 bits each. The floor ``F8`` is 8
bits, a transmission in units of 1/256. The blend weight ``w`` is 4 bits, last
frame's share in sixteenths. The loss weight ``L`` is 8 bits. The
regularization ``eps`` is 16 bits, in squared pixel levels. ``C`` stands for
``CANDIDATES``.

Candidate constants
~~~~~~~~~~~~~~~~~~~

Candidate ``k`` (0 to ``C - 1``) stands for the transmission ``(k + 1) / C``.
Two tables of constants follow from ``C``:

* ``T_k = min(255, div_rne(256 (k + 1), C))``, the candidate's transmission in
  units of 1/256,
* ``Wt_k = div_rne(256 C^2, (k + 1)^2)``, the weight of the contrast term.

Pixel statistics
~~~~~~~~~~~~~~~~

For each pixel ``(R, G, B)`` of a frame that is not dropped, the statistics
branch forms ``R``, ``G``, ``B``, the products ``RR``, ``GG``, ``BB``, ``RG``,
``RB``, ``GB`` and one clip flag for each candidate. The pixel is clipped under
candidate ``k`` when restoring it with transmission ``(k + 1) / C`` takes any
color out of 0 to 255. With ``d = I_c - A_c`` that is exactly

* ``d C < -A_c (k + 1)`` (below 0), or
* ``d C > (255 - A_c) (k + 1)`` (above 255).

Over each block these add up to the block sums ``SR, SG, SB`` (18 bits each),
``SRR, SGG, SBB, SRG, SRB, SGB`` (26 bits each) and the clip counts ``K_k``
(11 bits each).

Transmission of a block
~~~~~~~~~~~~~~~~~~~~~~~

For each block with ``N`` pixels:

#. ``SY = SR + SG + SB`` and
   ``SYY = SRR + SGG + SBB + 2 (SRG + SRB + SGB)``, the sums of the luma
   ``R + G + B`` and of its square.
#. ``D = N SYY - SY^2`` and the block luma variance ``V = div_rne(D, N^2)``.
#. ``S = div_rne(2^24, N)`` and each normalized clip count
   ``Kn_k = rne(K_k S, 14)``. A full block has ``S = 2^14`` and
   ``Kn_k = K_k``; a partial block's counts are scaled to 1,024 pixels, so
   that the clipping penalty does not depend on the block's size.
#. ``cost_k = 256 L Kn_k - V Wt_k``, and ``k*`` is the candidate with the least
   cost, the lowest index on a tie.
#. In a first frame ``t = T_k*``. Otherwise ``t = rne(w t_prev + (16 - w)
   T_k*, 4)``, where ``t_prev`` is the block's ``t`` from the previous frame.

``t`` is 8 bits, in units of 1/256. It replaces ``t_prev`` in ``u_trans``.

Coefficients of a window
~~~~~~~~~~~~~~~~~~~~~~~~

The window of block ``(bx, by)`` holds the blocks ``(x, y)`` with
``|x - bx| <= 1`` and ``|y - by| <= 1`` that lie inside the frame, so windows
are cut at the frame edges. Over the window's blocks the solver sums

* ``N``, the pixel count (up to 9,216),
* ``S_c = sum of SR, SG, SB`` and ``S_cd = sum of SRR ... SGB``,
* ``T = sum of t N`` and ``U_c = sum of t SR, t SG, t SB``.

It then forms, exactly,

* ``M_cd = N S_cd - S_c S_d`` for the six pairs, with
  ``M_cc = N S_cc - S_c^2 + eps N^2`` on the diagonal,
* ``P_c = N U_c - S_c T``.

These are ``N^2`` times the window's color covariance plus the regularization,
and ``N^2`` times the covariance of color and transmission. The common factor
cancels in the solution.

Block floating point
    ``X`` is the largest magnitude among the six ``M`` and three ``P``. The
    window's exponent is ``e = max(0, bitlen(X) - 16)``, and every one of the
    nine values becomes an 18-bit mantissa ``m = rne(v, e)``.

Cofactors
    From the mantissas ``a = M_RR, b = M_RG, c = M_RB, d = M_GG, f = M_GB,
    g = M_BB`` the six cofactors are ``A11 = d g - f^2``, ``A12 = c f - b g``,
    ``A13 = b f - c d``, ``A22 = a g - c^2``, ``A23 = b c - a f`` and
    ``A33 = a d - b^2`` (with ``A21 = A12``, ``A31 = A13``, ``A32 = A23``).
    ``X1`` is their largest magnitude, ``e1 = max(0, bitlen(X1) - 16)``, and
    each becomes ``A'ij = rne(Aij, e1)``.

Determinant and numerators
    ``det = a A'11 + b A'12 + c A'13`` and, with the ``P`` mantissas,
    ``n_c = A'c1 P_R + A'c2 P_G + A'c3 P_B`` for ``c`` = R, G, B.

Gains
    If ``det <= 0`` every gain is 0. Otherwise
    ``G_c = sat16(sign(n_c) div_rne(256 |n_c|, det))``. A gain is in units of
    2^-16 of transmission per pixel level.

Offset
    ``rN = div_rne(2^32, N)`` and
    ``O = sat16(rne((256 T - G_R S_R - G_G S_G - G_B S_B) rN, 36))``. The
    offset is in units of 2^-12 of transmission.

The coefficient word of the block is ``{O, G_B, G_G, G_R}``, 16 bits each with
``G_R`` in bits 15:0. Identity coefficients are ``G = 0`` and ``O = 4096``.

Recovery of a pixel
~~~~~~~~~~~~~~~~~~~

Pixel ``(x, y)`` of a frame is restored with the previous frame's coefficients
``c[i][j]`` (block row ``i``, column ``j``), or with identity coefficients in a
first frame and in the dropped part of a malformed frame. Block centers are at
``32 j + 16`` and ``32 i + 16``.

#. Rows: for ``y < 16``, ``i0 = i1 = 0`` and ``wy = 0``. Otherwise
   ``i0 = (y - 16) >> 5``, ``wy = (y - 16) & 31`` and
   ``i1 = min(i0 + 1, BH - 1)``. Columns ``j0, j1, wx`` follow from ``x``
   and ``BW`` in the same way.
#. Vertical, per block column and for each of the four coefficients:
   ``cv[j] = c[i0][j] (32 - wy) + c[i1][j] wy``.
#. Horizontal: ``ch = cv[j0] (32 - wx) + cv[j1] wx``, and the interpolated
   coefficient is ``q = rne(ch, 6)``, which keeps four bits below the
   coefficient's unit. Identity gives ``q = 0`` for the gains and
   ``q = 65536`` for the offset.
#. Transmission: ``s = qR R + qG G + qB B + 16 qO`` and ``t12 = rne(s, 8)``,
   in units of 2^-12. It is limited to ``16 max(F8, 1) <= t12 <= 4096``.
#. Reciprocal: ``p = bitlen(t12) - 1`` (4 to 12), ``m = t12 << (12 - p)``
   (4096 to 8191), table index ``i = (m >> 6) & 63``, table value
   ``y0 = div_rne(2^20, 64 + i)``, then ``e = 2^27 - m y0`` and
   ``y1 = rne(y0 e, 24)``. ``y1`` is ``1 / t`` scaled by ``2^(p + 4)``.
#. Restore, per color: ``J_c = A_c + rne((I_c - A_c) y1, p + 4)``, limited to
   0 to 255.

With identity coefficients ``t12 = 4096``, ``y1 = 65536`` and ``J = I``
exactly, so first frames and dropped pixels pass unchanged through the same
arithmetic. From release 1.2, every pixel of a bypassed frame takes
``t12 = 4096`` as well (Release 1.2 ECO).

Memories
--------

Each macro sits behind a wrapper that ties its BIST inputs low and ``A_DLY``
high. The clock pins are on the ungated core clock. A unit freezes a macro in
a stall by dropping ``A_MEN``; the macro's output then keeps its last read
word. Read data go straight into a register beside the macro.

================= =============================== ================================================
Instance          Address                         Contents
================= =============================== ================================================
``u_cur``         ``bx WPB + word``               current block row's partial sums, ``WPB =
                                                  ceil((210 + 11 C) / 64)`` words a block
``u_hist``        ``slot 160 + bx 4 + word``      block sums without clip counts, ``slot = by mod
                                                  3`` of the block's frame
``u_trans``       ``by 10 + (bx >> 2)``           ``t`` of block ``bx`` in byte ``bx & 3``,
                                                  written with a byte mask
``u_coef_even``   ``(by >> 1) 40 + bx``           coefficient words of even block rows
``u_coef_odd``    ``(by >> 1) 40 + bx``           coefficient words of odd block rows
================= =============================== ================================================

The block sums are packed least significant first as ``SR, SG, SB`` (18 bits),
``SRR, SGG, SBB, SRG, SRB, SGB`` (26 bits) and, in ``u_cur`` only,
``K_0 ... K_{C-1}`` (11 bits). Word ``w`` holds bits ``64 w + 63`` to
``64 w``.

Schedule
~~~~~~~~

* ``u_cur``: each finished 32-pixel segment is added by a read-modify-write of
  ``WPB`` words, at most 16 cycles. The first line of a block row writes
  without reading. On the last line the sums go to the transmission unit
  instead of back. A two-entry queue holds finished segments, because a width
  whose remainder modulo 32 is 1 to 15 ends two segments a few cycles apart.
* ``u_trans``: the transmission unit reads ``t_prev`` and writes ``t``, one
  read and one masked write a block. The solver reads nine values a block.
  The transmission unit has priority.
* ``u_hist``: the transmission unit writes four words a block into the slot
  of the block's row. The solver reads the window's blocks, four words each,
  when the transmission unit is not writing.
* ``u_coef_even``, ``u_coef_odd``: the coefficient fetch reads each block
  column once a line from both macros in the same cycle, each at its own
  row's address. The solver writes
  one word a block in a cycle that the fetch leaves free.

Solver jobs and the ring
~~~~~~~~~~~~~~~~~~~~~~~~

When block row ``r + 1`` of a frame is complete, the job for row ``r`` is
queued. When the frame's last row is complete, the jobs for that row and the
one above are queued. Jobs run in order, one block at a time, at most 450
cycles a block. A job writes row ``r``'s coefficients. Since it starts only
after row ``r + 1`` is complete, the recovery of the same frame has passed the
middle of row ``r + 1`` and no longer needs the previous frame's row ``r``.
The job of the last row sets that row's written flag, tagged with the frame's
parity, after its last word.

Row ``r`` occupies ring slot ``r mod 3`` from the time that it is written until
the job of row ``min(r + 1, BH - 1)`` has finished. Before accepting the first
pixel of the last line of block row ``R``, the input stage waits until slot
``R mod 3`` is free.

Coefficient rows
~~~~~~~~~~~~~~~~

Each coefficient block row has a written flag and a parity tag. A line of a
frame that is not a first frame needs rows ``i0`` and ``i1`` written with the
parity of the previous frame. The coefficient fetch prepares each line's first
block columns during the line before. If the rows of the next line are not
written yet, the input stage does not accept that line's first pixel until
they are. The next frame's first line is predicted to need row 0 unless a core
reset, a restart or a malformed frame makes it a first frame. A frame
that turns out to be a first frame for a size change may therefore wait
for rows that it does not use.

A frame of 64 lines or less needs its row 0 at its first line, and two
back-to-back frames of 96 lines need row 1 at line 16, before the previous
frame's last rows are solved. The testbench prints the cycles that such holds
cost as ``input_hold_cycles``.

Pipeline and stall
------------------

========= =========================================================
Cycle     Stage
========= =========================================================
0         input register (three copies), position, geometry check
1 to 2    coefficient interpolation
3 to 4    transmission and floor
5 to 7    reciprocal
8 to 9    restore and limit
10        output register
11        first entry of the output buffer (``m_axis_tvalid``)
========= =========================================================

The statistics branch leaves the input register in parallel, with one copy of
the pixel for the products and one for the candidate evaluators.

``m_axis_tready`` is registered at the east port. The stall register loads
"``m_axis_tready`` is low and the output buffer holds a pixel after this
edge". On the edge after the port refuses a waiting pixel, every pixel stage,
accumulator, block-rate unit and all five macro enables freeze, and
``s_axis_tready`` drops on that same edge. The freeze is done by clock-gate
enables and ``A_MEN``. The stall register has one copy for each region
(west, middle, east), all loaded at the east port, and ``s_axis_tready`` comes
from a west copy that loads the same terms. The pixel that the pipeline pushes
on the edge where the port refused lands in the buffer's second entry, so
nothing is lost or repeated.

Outside the stall are the output buffer, the pass-through, the register file,
the status registers with their event detectors, and the reset
synchronizers. Events from the pixel path are taken at the accepting
handshake, so each counts once.

Registers and events
--------------------

The register map is in the interface description. Settings live in the
``axil_clk`` domain and are copied into the shadow banks at each start of
frame. Status lives in the ``clk`` domain and is read across as levels.

A write that acts in the core (a clear of a sticky bit, a restart) raises a
level for one ``axil_clk`` period that resets low. The core takes its rising
edge once, in a detector outside the stall. The detector's history resets
high, so a command whose level overlaps a core reset is dropped, and a reset
of either domain alone can never create an event. A clear and a new error of
the same bit on the same ``clk`` edge leave the bit set.

Timing budgets
--------------

=========================================== ========== =========================================
Path                                        Available  Derivation
=========================================== ========== =========================================
one pipeline stage                          about 7 ns 8.333 less 0.25 uncertainty, clock to
                                                       output, setup, scan multiplexer and 5%
                                                       derate
macro read data to its register             about 0.8  after 6.4 to 6.7 ns clock to output at
                                            ns         the slow corner
``s_axis_`` input to register, register to  4.78 ns    8.333 - 3.3 - 0.25
``s_axis_tready``
``m_axis_tready`` to the west copy of the   3.88 ns    8.333 - 4.2 - 0.25, about 1,900 um of
stall register                                         buffered wire
stall copy to clock-gate enables and        about 7 ns less the gates' earlier clock arrival
``A_MEN``
``raw_in_`` to stage 1, stage 2 to          3.48 ns    8.333 - 4.6 - 0.25, about 200 um each
``raw_out_``
``s_axil_`` in and out                      8.9 ns     16.666 - 7.5 - 0.25
paths between ``clk`` and ``axil_clk``      one clk    uncertainty 0.40 ns setup and 0.20 ns
                                            period     hold, which include 150 ps of pin skew
=========================================== ========== =========================================

Every budgeted input has a minimum delay of 0 ns, so each needs hold padding
at the fast corner against the clock insertion delay.

Floorplan
---------

The outline is sized from the synthesized cell area at 52% starting
utilization, at 1.4 to 1 with the long side west to east. The first synthesis
at 4 candidates gives 807,374 um2 of cells once the synthesis buffers are
removed. With 592,976 um2 of macros the core needs 2.69 mm2, which is
1,941.6 x 1,387.3 um. The die adds about 20 um on each side for the power
ring.

::

   north: s_axil_*, axil_clk, axil_rst_n, raw_out_* (in the channel)
   +------------------------------------------------------------------+
   | u_coef_even (R0, pins south)  | ch | u_coef_odd (R0, pins south)  |
   |  coefficient fetch and interpolation, recovery ------------->     |
   | s_axis_*  input stage          register file    output buffer  m_axis_*
   | front end, products,           pass-through     u_trans (R0)     |
   | candidates, row accumulator                     transmission,    |
   |                                                 solver           |
   | u_cur (MX, pins north)        | ch | u_hist (MX, pins north)      |
   +------------------------------------------------------------------+
   south: raw_in_*, clk, rst_n, scan_*, test_mode (in the channel)

The four large macros sit flush with the north and south core edges with their
pins toward the center. Both rows need 1,699 um of core width (two 784.48 um
macros, a 110 um channel and the halos), so below that width ``u_coef_odd``
moves into the east middle band above ``u_trans`` and the north row keeps one
macro. At 1,941.6 um both rows fit and the channels are 352 um wide.
``u_trans`` stands in the east middle band with a strip of 150 um above
``u_hist`` for the transmission and solver logic. The halo round each macro is
10 um.

The pass-through registers are fenced in the mouths of the central channel,
stage 1 at the south mouth and stage 2 at the north mouth, and the raw bus runs
up the channel. The register interface pins share the north channel mouth.
The north pins are on Metal2 and Metal4, and the west and east pins on Metal3.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run west to east, over every macro
at a 15 um pitch to reach its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins, and over the logic at about 60 um so that most Metal5 tracks stay free
for signals. TopMetal1 straps run north to south and are the block's supply
pins. TopMetal2 is left to the chip. The static drop limit is 2% per rail
(24 mV at 1.2 V) for the block and the chip together.

Clock trees
-----------

``clk`` and ``axil_clk`` are built as two trees from their own pins. Every
register is clocked through exactly one clock gate and one leaf buffer. Each
gate of the RTL is cloned after placement until every copy drives at most 8
registers within 220 um (width plus height), and each copy drives its
registers through one ``sg13g2_buf_4`` placed with it. The tree builder then
sees the gates as one set of equal sinks, which it balances together, and the
leaf buffer keeps the gate's delay independent of its load and the clock slew
at the registers under the 150 ps that the limits allow at the typical
corner. The tree is built only down to the gates, with at most 8 sinks a leaf
(the kit's fanout limit) and a buffer every 300 um.

The clone span sets how much of the clock network runs in every cycle. A
gate's clock pin and the tree above it never stop, while the leaf buffer and
the registers stop with the gate. At 150 um the release 1.0 placement gave
1,052 clones, at 220 um 911 (run 21), which is close to the 860 that 8
registers a clone would need. A group small enough for the gate alone could
go without its leaf buffer (``GATE_DIRECT_LOADS``), but it would arrive a
leaf buffer earlier than the rest and need a delay in front of the gate,
which runs in every cycle, so every group keeps its buffer.

The builder's leaves differ by up to 0.5 ns at the gates. Most of the spread
comes from the buffers that the clock net repair adds on long tree wires:
with no balancing, the gates sit at 8, 9 or 10 levels below the root, and
their clock pins see the clock at 1.69, 1.76 and 1.90 ns on average at the slow
corner (run 21). The
gates are therefore balanced against the latest gate at the start, within
100 ps, in passes:

- A subtree whose gates all lie more than 150 ps early gets one buffer of
  its own tree buffer's size in front of that buffer, which delays all its
  gates together.
- A gate that is still early gets an ``sg13g2_buf_1`` behind it, in front of
  its leaf buffer, where it stops with the gate. Its step is measured on the
  previous pass, and a gate that one step would take past the latest stays
  where it is.

On the release 1.0 placement this took 544 buffers in three passes, against
2,782 ``sg13g2_buf_1`` in front of the gates' clock pins in release 1.0. A
delay behind a gate moves the gate's clock pin earlier against its registers
by the same amount, which the enable's setup at the gate must allow; the tree
stage's setup repair covers it. Paths cross between the two clocks, so the
earlier tree is then delayed at its root until the mean insertion delays of
the two trees match.

The five macro clock pins hang on the tree nets that drive the gates, each
through an ``sg13g2_buf_8`` placed at the macro. They are left out of the
balancing, so each macro keeps the clock of the gates' level, which comes
about a gate and a leaf buffer before the registers' mean. That early clock
covers part of the hold at the macro inputs and costs setup at the same
inputs. The offset was sized from the release 1.0 layout, whose macros were
clocked with the registers (``scripts/macro_offset.tcl`` on run 19):

================================ ======================================== ========================================
Macro                            Setup slack at its inputs, slow corner   Hold slack at ``A_DIN`` without hold
                                                                          cells, fast corner
================================ ======================================== ========================================
``u_coef_even``                  1.911 ns (``A_MEN``)                     +0.098 ns
``u_coef_odd``                   0.788 ns (``A_MEN``)                     -0.267 ns (54 pins)
``u_cur``                        0.435 ns (``A_DIN``)                     -0.135 ns (32 pins)
``u_hist``                       1.903 ns (``A_REN``)                     -0.024 ns (5 pins)
``u_trans``                      1.428 ns (``A_MEN``)                     -0.156 ns (30 pins)
================================ ======================================== ========================================

The read paths from the macro outputs had 0.62 ns or more and gain what the
inputs lose. ``u_cur``'s data input bounds the offset to about 0.4 ns at the
slow corner, which is about 0.15 ns at the fast one, so the offset covers
``u_hist`` and part of the others, and the rest stays padded. ``make trees``
holds each macro between 0 and 0.4 ns before the registers' mean at the slow
corner and between 0 and 0.2 ns at the fast one, and ``make hold-classes``
counts the hold cells that remain at the macro inputs.

Once the gates are balanced, the gates' level can lie more than 0.4 ns ahead
of the registers' mean at the slow corner, because balancing delays the early
gates and leaves the macros where they are. The tree stage therefore pads
each macro whose clock leads the mean by more than 0.3 ns
(``CTS_MACRO_OFFSET``, on placement estimates) with ``sg13g2_buf_1`` cells at
its clock pin, at most three, one at a time. On release 1.3's placement
``u_coef_even`` and ``u_coef_odd`` took three pads, ``u_cur`` two and
``u_trans`` one, which left the five SRAMs 0.189 to 0.270 ns ahead at the slow
corner and 0.070 to 0.108 ns at the fast one (run 57). The routed extraction
reads the macros up to 0.06 ns earlier than the tree stage, so the ECO stage
checks them again.

The insertion delay follows from the die. The ``clk`` pin sits in the south
channel mouth, about 700 um from the core center, and the farthest gates lie
about 980 um west or east and 700 um north or south of it, so the tree spans
about 2.4 mm from the pin to a leaf. At the slow corner an ``sg13g2_buf_8``
stage with 300 um of wire takes 0.15 to 0.26 ns, the gate 0.16 ns and the leaf
buffer 0.20 ns (run 9). The estimate at the slow corner is therefore:

============================================== ==========
Part                                           Delay
============================================== ==========
port driver and two repeaters to the root      0.70 ns
five tree levels over 1.7 mm                   0.95 ns
leaf cluster buffer                            0.19 ns
clock gate and leaf buffer                     0.36 ns
total                                          2.20 ns
============================================== ==========

The target adds 10% for routing. The fast corner runs at about half the slow
delays. The targets are:

=============================================== ====================================
Figure                                          Target
=============================================== ====================================
mean insertion delay of each tree               at most 2.4 ns at the slow corner and
                                                1.2 ns at the fast corner
mean insertion delay, ``clk`` against           within 150 ps at the slow and fast
``axil_clk``                                    corners
skew inside one tree, registers                 at most 300 ps at the slow corner
each SRAM's clock before the registers' mean    0 to 0.4 ns at the slow corner, 0 to
                                                0.2 ns at the fast corner
=============================================== ====================================

The 150 ps equals the pin skew that the chip may leave between the two clocks.
The 300 ps is under 4% of the core period. ``make trees`` measures all four
on the clock tree database and on the final one with its extracted
parasitics.

Useful skew in the ECO
~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the ECO stage on the routed database may delay a gate's leaf
on purpose. A register that still misses setup on the routed extraction, and
sits behind a gate's leaf buffer, gets ``sg13g2_buf_1`` pads (``eco_skew_*``)
in front of that leaf buffer, one at a time, while every register of the leaf
keeps its own launch paths above the target and its hold at the fast corner
above 0.1 ns. The leaf's registers must also stay within 0.26 ns
(``ECO_LATE_LIMIT``) of the earliest register, macros left out, because the
300 ps skew limit above holds for every register. The estimate holds no
parasitics for the pads' nets, and the final extraction read a padded leaf
about 0.05 ns later (run 62), which the 0.04 ns left below the limit covers
only just. Up to the first layout of release 1.3 a fixed limit of 0.22 ns on
the delay added to a leaf stood in for that rule, and in run 58 it let the
multiplier's capturing leaves become the latest registers, 0.347 ns after the
earliest on the final extraction. The pads stop with the gate. On the layout of run 27 the
capturing leaves of ``even_din`` (``u_solver.u_core.u_cg_offset``) took two
pads each, the limit, and the cofactor leaves one (runs/10-setup-eco.rst); on
the release layout, run 34, one leaf of ``u_rowacc.u_cg_work`` and one of
``u_trans_unit.u_cg_front`` take one pad each (runs/11-rtl-timing.rst).
Before that, the stage takes out chains of the earlier setup repair's own
buffers on near-critical paths (none in run 34). Moving a launching register
ahead of its leaf buffer was tried and dropped (try 3 of
runs/10-setup-eco.rst).

From release 1.3 the ECO stage also holds the trees to the limits above on the
routed extraction, before the setup steps. An SRAM whose clock leads the
registers' mean by more than 0.32 ns (``ECO_MACRO_OFFSET``) gets
``sg13g2_buf_1`` pads at its clock pin, one at a time, and while the latest
register of ``clk`` trails the earliest by more than 0.26 ns
(``ECO_LATE_LIMIT``), the gate balance buffer above it is taken out. Both
margins leave room for the ECO's own routing. On release 1.3's first layout
(run 53) ``u_coef_even`` took three pads and ``u_coef_odd`` and ``u_cur`` two
each. Since the tree stage pads the macros itself (run 57), the ECO stage of
runs 61 and 63 found every SRAM 0.196 to 0.272 ns ahead and padded none.

Two more setup steps follow from run 58, whose first ECO ended 0.021 ns
short. A weak driver on a path under the setup target, whose output edge at
the slow corner is slower than 0.3 ns (``ECO_DRIVER_SLEW``) and whose only
load is a buffer at least 30 um away (``ECO_DRIVER_DISTANCE``), gets that
buffer moved beside it, so that the buffer drives the long wire. On the
multiplier's add three ``sg13g2_o21ai_1`` had 0.45 to 0.55 ns edges into
placement buffers 116 to 147 um away. The routed extraction still holds the
old wires, so the step's gain shows only after the ECO's own routing. The
path read -0.002 ns on the final extraction of run 58, with two pads on each
capturing leaf, and at least +0.125 ns in run 63 with one pad each, where the
worst path is in ``u_trans_unit``. The hold repair also
works without ``sg13g2_dlygate4sd3_1`` and keeps 0.2 ns of setup
(``ECO_HOLD_SETUP_MARGIN``), because it times its new nets without
parasitics. In run 58 it put one such cell (0.87 ns at the slow corner) on the
carry chain of ``hold_count``, which missed setup by 0.021 ns after routing.

Timing in the RTL
~~~~~~~~~~~~~~~~~

Two forms in the RTL of release 1.1 follow from its layout's paths
(runs/11-rtl-timing.rst):

- The solver's offset register loads only with ``result_dest`` at ``D_OFF``,
  so it rounds from the accumulator alone. The round-up term waits on the
  sticky OR of 35 accumulator bits, so the floor and the floor plus one are
  both clamped to 16 bits ahead of it, and the term only selects. The path
  into the offset missed setup by 0.039 ns in run 28; synthesized alone it is
  0.99 ns shorter.
- The row accumulator adds a stored word in one 64-bit add, which synthesis
  builds from the flow's Kogge-Stone carry map. The earlier carry select over
  two halves, and one over four sections, synthesized into long carry chains,
  which set the design's worst path once the solver's changed (run 30 and 31).

A SAT miter proved each new form equal to the old one. ``scripts/unit_timing.sh``
ranks such forms of one module in a minute, before any layout.

Clock gating for power
----------------------

From release 1.1 the wide register groups are clocked only in the cycles in
which they can load. In release 1.0 the pixel stages' gates ``u_cg_pixel`` opened on
``~stall`` alone, so the pixel path was clocked through every blanking cycle,
and many wide register groups loaded through an enable multiplexer under a
clock that ran in almost every cycle. These registers now sit behind gates of
their own enables. Every register is still clocked through exactly one gate.

Pixel data by valid
~~~~~~~~~~~~~~~~~~~

The pixel data registers of each stage are clocked by a gate that opens on
``~stall`` and the valid of the pixel entering that stage. For the input
register that is the accepting handshake, and for every later stage it is the
valid register of the stage before. In a cycle without a pixel the data
registers keep the last pixel. The valid flags stay on ``u_cg_pixel``, and so
does every register that must change, or must show its reset value, while no
pixel is valid.

Load groups
~~~~~~~~~~~

A register group of 8 bits or more that loads through an enable multiplexer,
under a clock that runs in most cycles, is clocked by a gate of its own load
term. Narrower groups keep the multiplexer on their present gate. Where the
exact load term would be long, the enable may be a superset of the loads, and
the multiplexer then stays.

A group with a synchronous reset opens on its load term or its reset, as
``u_cg_settings`` does, because a reset of one domain alone leaves the load
term low and would otherwise not clear the group. The counters behind
``FRAME_COUNT`` and ``HOLD_COUNT`` and ``solver_max`` are such groups. The
gates of the ``u_shadow`` banks and the ``u_input`` geometry also open in
reset, although these groups are reset asynchronously. A reset that is held from
time zero gives no falling edge in simulation, so only a clock edge in reset
clears them there.

Activity
~~~~~~~~

``u_trans_unit`` and the solver work on a block for a few hundred cycles and
then wait for the next. Their gates opened on ``~stall`` and were clocked in
every cycle of the workload, because the receiver holds ``m_axis_tready``
high. Each of their register groups now opens on ``~stall`` and the term that
says the group has work: a busy flag, a step of the block sequence, a state,
or the valid of the stage before in the solver's multiplier and core
pipeline. In ``u_trans_unit``, ``run`` is ``~stall_mid``.

Enable timing and scan
~~~~~~~~~~~~~~~~~~~~~~

A gate's enable must meet setup at the gate's own clock pin, which sees the
clock earlier than the registers that it drives. Every enable is therefore
built from registers (the region's stall copy and a valid, step or state
register) through a few gates. The pixel stage enables are one AND gate behind
registers. The deepest are ``issue_next`` in the solver core, about five gate
levels, and ``wait_from_push`` in ``u_rowacc``, five to six.

The enables below take input ports, because no register holds the transfer
decision. They are the exceptions to the rule above, and their paths are
budgeted as follows:

=============================== ============================================ ======================
Gate                            Enable path                                  Time left (estimated)
=============================== ============================================ ======================
``u_input.u_cg_data``           ``s_axis_tvalid`` through one AND gate       about 4.3 ns after the
                                                                             3.3 ns input delay
``u_input.u_cg_geometry``       ``s_axis_tvalid``, ``s_axis_tuser`` and      not estimated
                                ``s_axis_tlast`` through two gates
``u_shadow`` bank gates         ``sof_accept`` and ``sof_parity``, decoded   about 4.5 ns
                                from the input ports in about three gates
=============================== ============================================ ======================

Every new gate is a ``dhz_clock_gate`` with ``scan_en`` on its test enable,
so every flip-flop shifts in scan mode and the chains keep their lengths.

Output data in invalid cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From this release on, ``m_axis_tdata`` while ``m_axis_tvalid`` is low is not
part of the function. The data registers keep the last pixel in cycles
without one, and ``u_coef`` reads ``p0_x``, ``p0_y`` and ``p0_data_rec`` in
such cycles only into data that leave with ``m_axis_tvalid`` low. The
``u_recover`` stage registers are not reset, so ``m_axis_tdata`` is unknown
from reset to the first pixel. ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``, ``s_axis_tready``, every register read and the raw outputs
are as in release 1.0 in every cycle after reset. Some registers inside the
solver that nothing reads at the time (``divide_index`` at the reciprocal
start, ``block_n`` and ``block_t`` at a window start) also hold other values
than in release 1.0.

Register groups by module
~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below give, module by module, the registers that moved to a gate
of their own and those that stay on their present gate. Duty is the share of
``clk`` cycles in which the gate opens, from ``make duty`` on the bench
workload (two 128x96 frames, 52,279 cycles, 47.0% of which accept a pixel).
A pixel stage gate opens with every accepted pixel, so its duty is 0.4701.
Modules that are not listed (``u_passthru``, ``u_regfile``) are unchanged.
The pass-through stages have no multiplexer, and the register file's settings
and read data already had gates of their own.

``u_input``

========================= ================================== ==== =========================================== ======
Gate                      Registers                          Bits Enable                                      Duty
========================= ================================== ==== =========================================== ======
``u_cg_data``             ``p0_data_prod``,                  93   ``~stall & s_axis_tvalid & s_axis_tready``  0.4701
                          ``p0_data_eval``, ``p0_data_rec``
                          (24 each), ``p0_x`` (11), ``p0_y``
                          (10)
``u_cg_geometry``         ``parity``, ``width_m2``,          36   ``(~stall & s_axis_tvalid &                 0.0039
                          ``height_m2``, ``y_next``,              s_axis_tready & (s_axis_tuser |
                          ``y_at_last``, ``row_last``,            s_axis_tlast)) | ~rst_n``
                          ``row_slot``
========================= ================================== ==== =========================================== ======

==================== ==========================================================================
Kept for             Registers on ``u_cg_pixel``
==================== ==========================================================================
flow                 ``p0_valid``, ``p0_stat``, ``p0_pass`` and ``fr_flush``, the valid and
                     flow flags
``tuser``, ``tlast`` ``p0_user`` and ``p0_last``, which carry their reset value to
                     ``m_axis_tuser`` and ``m_axis_tlast`` before the first pixel (design
                     review PR-1)
reset values         ``p0_parity`` and ``p0_first``, which ``u_coef`` reads before the first
                     pixel
end of frame         ``frame_open``, ``frame_first``, ``first_pending`` and ``dropping``
counter              ``x_next`` and ``x_at_last``, which load with every pixel and are read
                     in every cycle by the hold logic
==================== ==========================================================================

``s_axis_tready``, ``in_hold``, ``restart_pending`` and the ``ev_`` flops stay
on ``u_cg_free``, outside the stall.

``u_moments`` and ``u_candidates``

============================ ================================== ==== ================================= ======
Gate                         Registers                          Bits Enable                            Duty
============================ ================================== ==== ================================= ======
``u_moments.u_cg_stage1``    ``stage1_x``, ``stage1_y``,        47   ``~stall & p0_valid & p0_stat``   0.4701
                             ``stage1_parity``,
                             ``stage1_first``, ``stage1_red``,
                             ``stage1_green``, ``stage1_blue``
``u_moments.u_cg_stage2``    ``mo_x``, ``mo_y``, ``mo_parity``, 143  ``~stall & stage1_valid``         0.4701
                             ``mo_first``, ``mo_color`` (24),
                             ``mo_products`` (96)
``u_candidates.u_cg_stage1`` ``distance``, ``room``             48   ``~stall & p0_valid & p0_stat``   0.4701
============================ ================================== ==== ================================= ======

Only ``u_rowacc`` reads the ``mo_`` data, and only with ``mo_valid``.
``u_candidates`` takes ``p0_valid`` and ``p0_stat`` as two new ports for its
gate. ``stage1_valid``, ``mo_valid``, ``stage1_last`` and ``mo_last`` stay on
``u_cg_pixel`` with the other valid flags and ``tlast`` bits. ``ca_clip`` (one
bit a candidate) is read only with ``mo_valid`` but stays, because gating it
would need another valid register.

``u_rowacc``

========================= ================================== ==== =========================================== ======
Gate                      Registers                          Bits Enable                                      Duty
========================= ================================== ==== =========================================== ======
``u_cg_segment``          ``acc``                            189  ``~stall & accumulate & ~segment_end``      0.455
``u_cg_work``             ``work_data`` (``blk_sums``,       290  ``~stall & (word_done | (emit &             0.0735
                          ``blk_clips``, 256), ``work_bx``        wait_valid) | push)``
                          to ``work_frame_end`` (34)
``u_cg_wait``             the ``wait_`` registers            217  ``~stall & wait_from_push``                 0.0000
========================= ================================== ==== =========================================== ======

The ``u_cg_work`` enable is a superset of the loads, so the multiplexer
stays. Synthesis sees the zero fill of 67 ``work_data`` bits as a synchronous
reset. These bits are loaded by the same terms, and no domain reset clears
``work_data``. ``u_cg_wait`` opens on the exact load. The workload never uses
the waiting slot, but the unit and comparison benches do.

==================== ==========================================================================
Kept for             Registers on ``u_cg_pixel`` (77 flops)
==================== ==========================================================================
flow                 ``work_valid``, ``wait_valid`` and ``flush_delayed``, the valid and
                     flush flags
counters             ``read_index``, ``write_index``, ``read_last``, ``read_full``,
                     ``carry`` and ``emit``, the state of the read-modify-write engine
read-modify-write    ``read_data`` (64), the register of the ``u_cur`` read-modify-write,
                     clocked in every cycle without a stall
==================== ==========================================================================

``u_coef``

========================= ================================== ==== =========================================== ======
Gate                      Registers                          Bits Enable                                      Duty
========================= ================================== ==== =========================================== ======
``u_cg_current``          ``c1_data``, ``c1_parity``,        134  ``~stall & consume`` (``consume`` is        0.4701
                          ``c1_identity``, ``c1_upper``,          ``p0_valid``)
                          ``c1_weight_low``
``u_cg_stage2``           ``c2_data``, ``c2_air``,           145  ``~stall & c1_valid``                       0.4701
                          ``c2_floor``, ``c2_bypass``,
                          ``c2_gain_r``, ``c2_gain_g``,
                          ``c2_gain_b``, ``c2_offset``
``u_cg_entry``            ``c1_cv``, ``c1_dv``               172  ``~stall & (line_start | column_step)``     0.0147
``u_cg_rows``             ``row_written``, ``row_tag``       46   ``(cf_coef_ack & sv_coef_row_end) |         0.0001
                          (23 each)                               (~stall & fr_flush)``
========================= ================================== ==== =========================================== ======

``u_cg_current`` is the gate of release 1.0 and now carries the cycle-1 pixel
data, while ``c1_cv`` and ``c1_dv`` moved from it to ``u_cg_entry``.
``row_written`` has an asynchronous reset and a synchronous clear by
``fr_flush``, so ``u_cg_rows`` opens on the load or the flush.

==================== ==========================================================================
Kept for             Registers on ``u_cg_pixel``
==================== ==========================================================================
flow                 ``c1_valid`` and ``c2_valid``
``tuser``, ``tlast`` ``c1_user``, ``c2_user``, ``c1_last`` and ``c2_last`` (design review
                     PR-1)
line prediction      ``after_y`` to ``predict_base_odd`` (62 bits), ``predict_wait`` and
                     ``line_pass``, which settle over three edges after a line start,
                     counted by ``predict_wait`` whether or not a pixel is valid (design
                     review PR-5)
fetch pipeline       the ``issue_``, ``fetch_`` and ``read_`` control, ``read_even``,
                     ``read_odd``, ``blend_base``, ``blend_step``, ``blend_odd_weight``, the
                     ``vertical_`` registers and ``vertical_cv`` (344 bits), which move
                     without a pixel
end of line          ``line_ready``, ``line_todo``, ``line_phase``, ``next_todo``,
                     ``next_full``, ``next_index`` and ``busy``, the fetch state
==================== ==========================================================================

``u_recover``

Each of the eight gates opens on ``~stall`` and the valid of the register
stage before it.

========================= ================================================= ==== ===================== ======
Gate                      Registers                                         Bits Enable                Duty
========================= ================================================= ==== ===================== ======
``u_cg_stage3``           ``c3_air``, ``c3_floor``, ``c3_bypass``,          238  ``~stall & c2_valid`` 0.4701
                          ``c3_high``, ``c3_low``, ``c3_offset``,
                          ``c3_diff``
``u_cg_stage4``           ``c4_air``, ``c4_half_up``, ``c4_tie``,           100  ``~stall & c3_valid`` 0.4701
                          ``c4_floor``, ``c4_floor_zeros``,
                          ``c4_floor_mantissa``, ``c4_diff``
``u_cg_stage5``           ``c5_air``, ``c5_shift``, ``c5_fraction``,        89   ``~stall & c4_valid`` 0.4701
                          ``c5_y0``, ``c5_table_error``, ``c5_diff``
``u_cg_stage6``           ``c6_air``, ``c6_shift``, ``c6_y0``,              97   ``~stall & c5_valid`` 0.4701
                          ``c6_error``, ``c6_diff``
``u_cg_stage7``           ``c7_air``, ``c7_shift``, ``c7_sum``,             137  ``~stall & c6_valid`` 0.4701
                          ``c7_carry``, ``c7_diff``
``u_cg_stage8``           ``c8_air``, ``c8_shift``, ``c8_y1``,              106  ``~stall & c7_valid`` 0.4701
                          ``c8_diff``
``u_cg_stage9``           ``c9_air``, ``c9_tie_mask``,                      131  ``~stall & c8_valid`` 0.4701
                          ``c9_round_bit``, ``c9_scaled``, ``c9_shift``
``u_cg_stage10``          ``o_data``                                        24   ``~stall & c9_valid`` 0.4701
========================= ================================================= ==== ===================== ======

The valid flags ``c3_valid`` to ``o_valid`` (8) and the ``tuser`` and
``tlast`` chains ``c3_user`` to ``o_user`` and ``c3_last`` to ``o_last`` (16)
stay on ``u_cg_pixel``. ``o_data`` while ``o_valid`` is low reaches only
``m_axis_tdata`` with ``m_axis_tvalid`` low.

``u_status``, ``u_shadow`` and ``u_outbuf``

========================= ================================== ==== =========================================== ======
Gate                      Registers                          Bits Enable                                      Duty
========================= ================================== ==== =========================================== ======
``u_status.u_cg_frame``   ``frame_counter``,                 17   ``ev_sof | ~rst_sync_n``                    0.0002
                          ``coef_valid_flag``
``u_status.u_cg_hold``    ``hold_counter``                   32   ``in_hold | ~rst_sync_n``                   0.0002
``u_shadow.u_cg_bank0``   bank 0                             81   ``(sof_accept & ~sof_parity) | ~rst_n``     0.0002
``u_shadow.u_cg_bank1``   bank 1                             81   ``(sof_accept & sof_parity) | ~rst_n``      0.0002
``u_outbuf.u_cg_tail``    ``tail_pixel``                     26   ``push`` (``o_valid & ~stall_east_q``)      0.4701
========================= ================================== ==== =========================================== ======

``HOLD_COUNT`` saturates through the carry-in of its adder, which keeps the
32-bit compare out of the enable. The common bank gate ``u_cg_bank`` of
release 1.0 is removed. The clear, restart and sticky flops of ``u_status``
(1 to 4 bits each) keep their multiplexers. ``head_pixel`` in ``u_outbuf``
stays on ``u_cg_port``, because it loads in every cycle, and a split load
would put the ``m_axis_tready`` port into the enable.

``u_trans_unit``

========================= ================================== ==== =========================================== ======
Gate                      Registers                          Bits Enable                                      Duty
========================= ================================== ==== =========================================== ======
``u_cg_main``             control state (see below)          26   ``run & (blk_valid | fr_flush |             0.0130
                                                                  queue_active | candidate_busy |
                                                                  final_busy | tr_row_done)``
``u_cg_front``            ``luma_sum``, ``square_sum``,      230  ``run & queue_active``                      0.0073
                          ``cross_sum``, ``multiplier_a``,
                          ``multiplier_b``, ``product``,
                          ``n_square``, ``n_square_triple``,
                          ``n_triple``, ``scale_remainder``,
                          ``scale_quotient``, ``scale_up``
``u_cg_spread``           ``spread``                         40   ``run`` and ``front_step`` 2 to 14          0.0060
``u_cg_take``             ``candidate_scale``,               66   ``run & front_last``                        0.0005
                          ``candidate_variance``,
                          ``candidate_info``,
                          ``candidate_loss``
``u_cg_candidate``        ``candidate_clips``, ``weight``,   212  ``run & (front_last | candidate_busy)``     0.0037
                          ``clip_scaled_low``,
                          ``clip_scaled_high``,
                          ``clip_normalized``,
                          ``contrast_low``,
                          ``contrast_high``, ``penalty``,
                          ``contrast``
``u_cg_best``             ``best_negative``, ``best_index``  39   ``run & candidate_busy``                    0.0032
``u_cg_final``            ``final_info``                     15   ``run & candidate_last``                    0.0005
``u_cg_blend``            ``trans_value``                    8    ``run & final_busy & (final_step == 2)``    0.0005
========================= ================================== ==== =========================================== ======

``u_cg_main`` was a stall gate for 636 flops and now keeps the unit's control
state: ``queue_count``, ``front_step``, ``candidate_busy``,
``candidate_step``, ``final_busy``, ``final_step``, ``tr_row_done`` and the
narrow groups ``final_index``, ``tr_row_by``, ``tr_row_parity`` and
``tr_row_frame_end``. ``tr_row_done`` has its own term in the enable so that
the pulse can fall. ``scale_remainder`` and ``scale_quotient`` load zero in
step 0 of every block and are read only in steps 14 and 15.
``candidate_clips`` keeps its shift multiplexer.

``u_solver``

Every enable below also contains ``~stall``, and ``u_cg_maximum`` opens in
reset as well.

==================================== ================================== ==== ================================== ======
Gate                                 Registers                          Bits Enable                             Duty
==================================== ================================== ==== ================================== ======
``u_cg_queue``                       ``queue``                          24   ``tr_row_done | sv_coef_req``      0.0004
``u_cg_maximum``                     ``solver_max``                     16   ``sv_coef_req | ~rst_sync_n``      0.0005
``u_cg_job``                         ``job_last_row``,                  46   ``state == IDLE`` and              0.0001
                                     ``job_edge_width``,                     ``queue_count != 0``
                                     ``job_edge_height``,
                                     ``job_corner``, ``job_eps``,
                                     ``job_slot``
``u_core.u_cg_program``              ``micro``                          25   ``state`` is DRAIN or RUN          0.0705
``u_core.u_cg_issue``                ``issue_tag``                      14   ``issue_next``                     0.0558
``u_core.u_cg_part``                 ``part_tag``                       14   ``issue_valid``                    0.0558
``u_core.u_cg_product``              ``product_tag``                    11   ``part_valid``                     0.0558
``u_core.u_cg_result``               ``result_dest``,                   9    ``product_valid``                  0.0557
                                     ``result_index``, ``result_pass``
``u_core.u_cg_divide``               ``divide_for_gain``,               4    ``divide_start``                   0.0012
                                     ``divide_negative``,
                                     ``divide_index``
``u_core.u_mult.u_cg_operand``       ``a_held``, ``b_held``             37   ``issue_next``                     0.0558
``u_core.u_mult.u_cg_part``          ``part_low``, ``part_high``        56   ``issue_valid``                    0.0558
``u_core.u_mult.u_cg_term``          ``term``, ``term_carry``           57   ``part_valid``                     0.0558
``u_window.u_cg_field``              ``field_0`` to ``field_2``         90   ``word_valid | eps_add``           0.0077
``u_window.u_cg_read``               ``pending_tag``, ``pending_last``  7    ``start | hist_read``              0.0077
``u_window.u_cg_hist_capture``       ``word_tag``, ``word_last_block``  7    ``hist_pending``                   0.0073
==================================== ================================== ==== ================================== ======

``u_cg_read`` and ``u_cg_hist_capture`` are gates of release 1.0 that the
tags joined. All flops of ``u_mult`` moved, and its common gate ``u_cg_mult``
is removed. ``u_cg_queue`` and ``u_cg_maximum`` load on
``cf_coef_ack``, which ``u_coef`` forms as ``sv_coef_req & ~read_now &
~stall``, so every such load falls in a cycle in which their gate is open. The common gates keep fewer flops: ``u_core.u_cg_core`` 17 of 94,
``u_window.u_cg_window`` 14 of 118 and ``u_cg_geometry`` 6 of 52.

==================== ==========================================================================
Kept for             Registers on their present gate
==================== ==========================================================================
flow                 ``u_core`` ``state``, ``step`` and ``pass`` (10) and its valid flags
                     (7), the ``u_window`` valid and control flags (10), and ``u_divider``
                     ``busy``, ``done``, ``count`` and ``first_step`` (8)
counters             ``u_window`` ``op_count`` and ``words_done`` (4), and ``block_cycles``
                     (16), which loads in every cycle
job queue            ``queue_count``, ``slot_used``, ``state``, ``block_x``,
                     ``window_start`` and ``sv_coef_req`` (16)
idle output          ``job_last_column`` (6) on ``u_cg_geometry``, because it drives
                     ``sv_coef_row_end`` in every idle cycle
==================== ==========================================================================

Scan
----

Every flip-flop is replaced by its scan version after synthesis. There are
eight chains: seven on ``clk`` and one on ``axil_clk``, none crossing a clock
and none ending on a synchronizer's first stage. Every clock gate takes
``scan_en`` on its test enable, so all flip-flops shift in ``shift`` mode,
where both clocks run at 25 MHz.

Units
-----

Every unit that is clocked in the stall owns a clock gate whose enable is the
inverse of its region's stall copy, and drops its macros' ``A_MEN`` in a stall.
Units outside the stall are clocked through a gate as well, so that all
register groups have the same insertion delay.

================== ===================== =======================================================
Module             Region                Contents
================== ===================== =======================================================
``dhz``            (top)                 ports, unit instances, the five macro wrappers
``dhz_regfile``    north, ``axil_clk``   AXI4-Lite port, settings, command levels, read-back
``dhz_status``     middle                command detectors, sticky errors, frame counter
``dhz_input``      west                  input register, position, geometry, parity, holds,
                                         ``s_axis_tready``
``dhz_shadow``     middle                the two settings banks
``dhz_moments``    west                  sums and products
``dhz_candidates`` west                  ``CANDIDATES`` clip evaluators
``dhz_rowacc``     west                  segment sums, segment queue, ``u_cur``
``dhz_trans``      east middle           block transmission and blend
``dhz_solver``     east middle           jobs, ring slots, window solve, ``u_hist`` and
                                         ``u_trans`` port sharing
``dhz_coef``       north middle          coefficient fetch, written flags, interpolation,
                                         ``u_coef_even`` and ``u_coef_odd`` port sharing
``dhz_recover``    east                  transmission, reciprocal, restore, output register
``dhz_outbuf``     east                  output buffer, stall register and copies
``dhz_passthru``   channel               the two raw bus stages
================== ===================== =======================================================

Unit interfaces
~~~~~~~~~~~~~~~

Names below are the port names of each module. Every core unit also has
``clk``, ``rst_n`` (the core reset after its synchronizer, asserted and
released just after a ``clk`` edge), ``scan_en`` and, where it is clocked
in the stall, ``stall`` (its region's copy). ``[C]`` stands for the parameter
``CANDIDATES``, which ``dhz_regfile``, ``dhz_candidates``, ``dhz_rowacc`` and
``dhz_trans`` take. A "pulse" is high for one ``clk`` cycle in which the
receiving unit is clocked. Signals named ``p0_`` are the input register's
outputs (cycle 0).

Settings reach the units as two banks from ``dhz_shadow``, one port set per
bank: ``bankN_width[10:0]``, ``bankN_height[9:0]``, ``bankN_air[23:0]`` (R in
23:16), ``bankN_floor[7:0]``, ``bankN_blend[3:0]``, ``bankN_loss[7:0]`` and
``bankN_eps[15:0]`` for N = 0, 1. A unit selects the bank by the parity that it
carries, and takes only the fields that it uses.

``dhz_input``

=================================== ===== =======================================================
Port                                Dir   Meaning
=================================== ===== =======================================================
``s_axis_tdata[23:0]``,             in    pixel input port
``_tvalid``, ``_tuser``, ``_tlast``
``s_axis_tready``                   out   register: ``!stall_next`` and no hold, low in reset
``stall_next``                      in    the stall register's next value, from ``dhz_outbuf``
``set_width[10:0]``,                in    register values (``axil_clk`` domain), taken on the
``set_height[9:0]``                       accepting edge of a start of frame
``restart_pulse``                   in    a restart command (``dhz_status``)
``slot_busy[2:0]``                  in    ring slots in use (``dhz_solver``)
``cf_line_hold``                    in    the next line's coefficients are not ready
                                          (``dhz_coef``)
``sof_accept``                      out   combinational: a start-of-frame pixel is accepted on
                                          this edge (loads ``dhz_shadow``)
``sof_parity``                      out   the parity of the frame that starts on that edge
``p0_valid``                        out   the input register holds a pixel accepted on the last
                                          clocked edge
``p0_data_prod[23:0]``,             out   three copies of the pixel, for the products, the
``p0_data_eval[23:0]``,                   candidate evaluators and the recovery
``p0_data_rec[23:0]``
``p0_user``, ``p0_last``            out   the pixel's ``tuser`` and ``tlast``
``p0_x[10:0]``, ``p0_y[9:0]``       out   position in the frame
``p0_parity``                       out   frame parity (bank select)
``p0_first``                        out   the pixel's frame is a first frame
``p0_pass``                         out   the pixel passes unchanged (error or no frame)
``p0_stat``                         out   the pixel counts in the statistics
``next_first``                      out   level: a frame starting now would be a first frame
                                          (reset, restart or malformed frame; not a size change)
``fr_flush``                        out   pulse: flush the block-rate work (first frame starts
                                          or the frame is dropped), with the first pixel
                                          concerned
``ev_sof``, ``ev_first``,           out   one-cycle pulses from flops outside the stall, one
``ev_err[3:0]``                           cycle after the accepting edge: a start of frame, that
                                          it is a first frame, and the errors SOF_EARLY (bit 0),
                                          LINE_SHORT, LINE_LONG, NO_FRAME (bit 3)
``in_hold``                         out   level, outside the stall: a hold keeps
                                          ``s_axis_tready`` low in this cycle
=================================== ===== =======================================================

``dhz_shadow`` takes ``sof_accept``, ``sof_parity`` and the ``set_`` values
(``set_width``, ``set_height``, ``set_air[23:0]``, ``set_floor[7:0]``,
``set_blend[3:0]``, ``set_loss[7:0]``, ``set_eps[15:0]``) and drives both
banks. Its reset values are the registers' defaults.

``dhz_moments`` and ``dhz_candidates`` take the ``p0_`` stream (their own data
copy) and the airlight of both banks. ``dhz_rowacc`` takes their outputs,
``fr_flush`` and the geometry of both banks, owns the ``u_cur`` port
(``cur_men``, ``cur_wen``, ``cur_addr[7:0]``, ``cur_din[63:0]``, input
``cur_dout[63:0]``), and emits finished blocks. The three are one design unit,
and their internal signals are their own.

Block record from ``dhz_rowacc`` to ``dhz_trans``: ``blk_valid`` (pulse),
``blk_bx[5:0]``, ``blk_by[4:0]``, ``blk_parity``, ``blk_first``,
``blk_row_end`` (last block of its row), ``blk_frame_end`` (the row is the
frame's last), ``blk_n[10:0]`` (pixel count), ``blk_sums[209:0]`` (packed as in
``u_hist``) and ``blk_clips[11*C-1:0]`` (``K_0`` in bits 10:0). Records come
at most two within 32 cycles, and ``dhz_trans`` queues two.

``dhz_trans`` takes the block record, ``fr_flush``, the loss and blend weights
of both banks and ``trans_dout[31:0]`` (the ``u_trans`` output). It requests
the memories through ``dhz_solver``, which grants it every cycle:
``tr_hist_men``, ``tr_hist_addr[8:0]``, ``tr_hist_din[63:0]`` (writes only)
and ``tr_trans_men``, ``tr_trans_wen``, ``tr_trans_addr[7:0]``,
``tr_trans_din[31:0]``, ``tr_trans_bm[31:0]``. After a row's last block is in
both memories it pulses ``tr_row_done`` with ``tr_row_by[4:0]``,
``tr_row_parity`` and ``tr_row_frame_end``.

``dhz_solver`` takes the ``tr_`` requests and row pulses, ``fr_flush``, the
geometry and regularization of both banks, ``hist_dout[63:0]`` and
``trans_dout[31:0]``. It drives the two ports (``hist_men``, ``hist_wen``,
``hist_addr[8:0]``, ``hist_din[63:0]``, ``hist_bm[63:0]`` and ``trans_men``,
``trans_wen``, ``trans_addr[7:0]``, ``trans_din[31:0]``, ``trans_bm[31:0]``),
``slot_busy[2:0]`` and ``solver_max[15:0]`` (the most cycles that one block
took since reset, cleared synchronously from ``rst_sync_n``). Coefficient writes go to ``dhz_coef`` as a request held
until acknowledged: ``sv_coef_req``, ``sv_coef_by[4:0]``, ``sv_coef_bx[5:0]``,
``sv_coef_data[63:0]``, ``sv_coef_row_end``, ``sv_coef_parity``, answered by
``cf_coef_ack``.

``dhz_coef`` takes the ``p0_`` stream (``p0_data_rec``), ``next_first``,
``fr_flush``, the geometry, airlight, floor and bypass of both banks, the
solver's requests and
``even_dout[63:0]``, ``odd_dout[63:0]``. It drives the two coefficient ports
(``even_men``, ``even_wen``, ``even_addr[8:0]``, ``even_din[63:0]`` and the
same with ``odd_``), ``cf_coef_ack``, ``cf_line_hold`` and the cycle-2 stream:
``c2_valid``, ``c2_data[23:0]``, ``c2_user``, ``c2_last``, the pixel's
settings ``c2_air[23:0]``, ``c2_floor[7:0]`` and ``c2_bypass``, read from its
bank at cycle 1, and ``c2_gain_r[21:0]``, ``c2_gain_g[21:0]``,
``c2_gain_b[21:0]`` and ``c2_offset[21:0]`` (the interpolated ``q`` values,
signed).

``dhz_recover`` takes the cycle-2 stream, carries the pixel's settings through
its stages, and drives the output register: ``o_valid``, ``o_data[23:0]``,
``o_user``, ``o_last``.

``dhz_outbuf`` takes the output register and ``m_axis_tready`` and drives
``m_axis_tdata[23:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
``stall_next`` and the registered copies ``stall_west``, ``stall_mid`` and
``stall_east``. It is clocked outside the stall and takes the output register's
pixel on every edge on which ``stall_east`` is low and ``o_valid`` is high.

``dhz_status`` takes ``ev_sof``, ``ev_first``, ``ev_err[3:0]``, ``in_hold``
and the command levels ``cmd_clear[3:0]`` and ``cmd_restart`` from the register
file. It drives ``sticky[3:0]``, ``frame_count[15:0]``, ``coef_valid``,
``hold_count[31:0]`` and ``restart_pulse``. Its registers reset synchronously
from ``rst_sync_n``.

``dhz_regfile`` runs on ``axil_clk`` with ``axil_rst_n`` (the register reset
after its synchronizer, for the port registers) and ``axil_rst_sync_n``
(synchronous, for the settings and the command levels). It drives
the ``s_axil_`` outputs, the ``set_`` values and the command levels, and reads
back ``sticky``, ``frame_count``, ``coef_valid``, ``solver_max`` and
``hold_count``.

``dhz_passthru`` takes ``raw_in_data[63:0]``, ``raw_in_valid``,
``raw_in_mark[1:0]`` and drives the ``raw_out_`` ports through two register
stages (``stage1_``, ``stage2_``). Only the valid bits are reset.

``dhz_reset_sync`` (``clk``, ``rst_in_n``, ``test_mode``, ``rst_n``,
``rst_sync_n``) samples ``rst_in_n`` with a chain of two flops and drives both
outputs from it: ``rst_n`` goes to the reset pins of the domain's registers,
``rst_sync_n`` to the synchronous resets. In ``test_mode`` both follow
``rst_in_n``.

``dhz_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gclk``) holds one
``sg13g2_slgcp_1``.

The wrappers ``dhz_sram_256x64``, ``dhz_sram_512x64`` and ``dhz_sram_256x32``
have ``clk``, ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm`` and
``dout``, and hold the macro as ``u_macro``.

Release 1.3 layout
------------------

Release 1.3 is the patched RTL laid out from synthesis. ``rtl/`` holds release
1.1, and one patch, ``eco/bypass.patch``, holds every later change of the RTL,
model, bench and case generator: release 1.2's BYPASS and release 1.3's
repairs (Shadow banks, Clocks and resets). ``make eco-src`` applies it to a
copy of the release files in ``build/eco/src``, and ``scripts/eco_patch.sh``
writes it from an edited copy. ``make release`` runs the flow's own stages on
that copy in ``build/release/flow``, with the settings of release 1.1, and
``signoff/dhz_patched.toml`` signs the result off with release 1.1's power
and area goals. The repairs add about 200 flops to the recovery stages, which
release 1.2's placement holds no room or spare cells for, so the release was
laid out again instead of patched.

Release 1.2 ECO
---------------

Release 1.2 added BYPASS (doc/interface.rst) as an ECO on release 1.1's final
database. Its make rules are in ``eco/bypass_eco.mk``, which the Makefile no
longer includes, and they run with its scripts at commit e873a1a, where
``eco/bypass.patch`` held the bypass alone. This section describes that ECO.
``make eco-synth`` synthesized the patched copy with the flow's recipe in
``build/eco/synth``, and that netlist is what equivalence compared the ECO's
database with.

Function and form
~~~~~~~~~~~~~~~~~

BYPASS is a register-file setting at word 0x00B with bit 0 only. Both setting
banks gain one bit, ``bank0_bypass`` and ``bank1_bypass``, loaded with the
other settings at the start-of-frame pixel. Recovery stage 4 takes the bit with
the floor, and a bypassed pixel loads
``c4_half_up`` with bit 23 clear and bit 13 set. For that value ``t12_over``
holds whatever the other bits are, so stage 5 limits the transmission to
exactly 4096, and the restore returns the input color (Recovery of a pixel).

The select goes into stage 4 because the change there is two register bits,
where stage 5, which limits the transmission, would need 38. Release 1.1's
final database gives the setup slack at the slow corner (``make bypass-slack``):

======================================= ========== ==========================================
Registers                               Slack (ns) Change
======================================= ========== ==========================================
``c4_half_up[23]``                      +0.689     cleared in a bypassed frame
``c4_half_up[13]``                      +1.748     set in a bypassed frame
``c5_y0``, ``c5_table_error`` (28 bits) +1.664 up  none (a stage 5 select would force them)
``s_axil_rdata[0]``, ``[8]``, ``[9]``   +4.5 up    BYPASS and the ID version
======================================= ========== ==========================================

ECO cones
~~~~~~~~~

The change is found register by register. The patched synthesis has three new
registers, and five registers whose next state differs from release 1.1. Each
cone is written by hand in ``flow/eco_bypass.tcl``, from registers and ports
found by name. Where a register's old next state is kept for all but a few
addresses or frames, the cone combines the old D net with the new term, so no
cell of release 1.1 is removed.

================================== ====================================================== =====
Register                           Cone                                                   Cells
================================== ====================================================== =====
``set_bypass`` (new, ``axil_clk``) write of word 0x00B with ``wstrb[0]``, from            10
                                   ``s_axil_awaddr``, the valids and ``s_axil_awready``;
                                   cleared by the register reset (``sync_stage2``, or
                                   ``axil_rst_n`` under ``test_mode``); a tie for its
                                   reset pin
``bank0_bypass``, ``bank1_bypass`` D is ``set_bypass``, clock from a leaf of the bank's   2
(new, ``clk``)                     gate, reset with the bank
``s_axil_rdata[0]``                old D or (word 0x00B and ``set_bypass``)               5
``s_axil_rdata[8]``, ``[9]``       old D without and with word 0 (version 0x02)           4
``c4_half_up[23]``, ``[13]``       old D without and with the bank bit selected by        3
                                   ``c3_parity``
================================== ====================================================== =====

The 24 cells are the flops, a tie and 20 gates (``flow/eco_bypass.tcl``).

Method
~~~~~~

``make eco-stage`` runs ``flow/eco_bypass.tcl`` on ``build/flow/final.odb``:

#. Each new flop is a scan flop (``sg13g2_sdfrbpq_1``) on the leaf of its own
   gate that is nearest to its reader and has fewer than 8 loads, the kit's
   fanout limit. No clone is added.
#. Each new cell goes to the fill run nearest to the cells that share its nets
   (new flops: the leaf's registers). Only the fill that it covers is taken
   out, and every other cell keeps its place.
#. Each new flop joins a chain of its own clock, ahead of a flop within 250 um
   in the shortest such chain. The chains are traced from scan input to scan
   output in the database and written as ``reports/scan_chains.rpt``, and the
   database's recorded maximum chain length is raised to the longest chain.
#. The nets whose pins changed lose their wires and are routed again. The
   make variable ``BYPASS_ROUTING`` selects how (Routing of the changed nets,
   below). An antenna fault stops the stage. The gaps beside the new cells are
   filled again.
#. ``flow/final.tcl`` writes the final database, netlist and extraction, then
   the GDS and the hand-off views follow as for release 1.1.
#. ``make eco-touched`` times every register pin on a rerouted net: setup at
   the slow corner, hold at the fast corner. The stage adds no repair cell, so
   a miss there stops the release.

Routing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``BYPASS_ROUTING=reroute``, the default and release 1.2's method, the
changed nets are routed by incremental global routing and detailed routing in
the database itself. The detailed router then moves the wires of neighbouring
nets, clock nets among them, while it clears the spacing faults of the new
wires (runs/12-bypass-eco.rst).

With ``BYPASS_ROUTING=held``, every other wire is held as release 1.1 drew it:

#. ``flow/eco_bypass.tcl`` places and connects the cells as above, lists the
   67 changed nets (the 24 new nets and the existing nets that gain or lose a
   pin), and writes the patched database and its DEF.
#. ``flow/eco_held_route.py`` reads the DEF into a scratch session. The sign-off
   tool's notes (``signoff help closing``, ECOs) report that a session opened
   on the database crashes here, which was not tried. Every other
   signal net, clock nets included, is made special, with its routed shapes as
   special wires, so both routers take them as fixed obstructions. The changed
   nets are routed there, with at most ``BYPASS_HELD_ITERATIONS`` passes of the
   detailed router. Antenna faults are repaired by layer hops on those nets
   alone, and only once the routing is clean. The wires of the changed nets are
   then copied into the patched database, whose other wires were never touched.
   A routing or antenna fault left at the end stops the stage.
#. ``flow/eco_held_final.tcl`` checks the antennas on that database, fills the
   gaps and writes ``eco.odb``, from which the final database, extraction, GDS
   and views are written in the ECO's own flow folder.
#. ``scripts/held_wires.py`` compares every held net's encoded wires with
   release 1.1's and stops the stage on any difference. ``make
   eco-held-wires-bad`` shifts one held net by a track and must fail it.

On release 1.2's placement the held method does not finish (run 42,
runs/13-held-routing.rst): 13 pins of the new cells have no Via1 site clear of
the held Metal2 wires above them, so the stage stops with routing faults.
Release 1.2's database comes from the ``reroute`` method.

The copy into the patched database takes the place of a database read back
from a spliced DEF, because such a database loses the block's properties (the
bus order that the netlist writer reads, the scan chain plan and the
floorplan's records).

Goals
~~~~~

The goals follow from the cones, as the ``frozen`` figures count them, and are
checked by ``signoff`` on the ECO's database (``signoff/dhz_bypass.toml``):

================== ===== ==========================================================
Figure             Goal  From
================== ===== ==========================================================
``cells_added``    24    the 24 cells of the cones; fill is not counted, and no
                         antenna diode is planned, because antenna faults are
                         repaired by layer hops
``cells_removed``  0     no start cell is removed; the fill under the new cells
                         is not counted
``cells_resized``  0     no start cell is resized
``cells_moved``    0     every start cell keeps its place
``nets_rerouted``  69    24 new nets and 45 existing nets that gain or lose a pin
================== ===== ==========================================================

Power and cell area keep release 1.1's goals: at most 37.5 mW on the workload
and 1,080,510 um2. The goals on cells were 72, 63 and 63 in release 1.2, which
allowed for fill pieces that the ``frozen`` figures do not count. They were
restated after the first trial runs of the held method and before its recorded
run (run 42), from the cones and not from any run's figures.

The ``frozen`` table keeps ports, pins, pin order, outline, placement and the
clock tree, with the three new flops as its exceptions.

Verification
------------

The Python model in ``model/`` computes every output pixel, block transmission
and coefficient word of a frame sequence from this specification. Its own tests
(``tests/model``) check the rounding helpers, the clip rule against exact
fractions, partial blocks against full ones, the solver, the reciprocal over
every ``t12`` and the frame rules.

The testbench ``tb/dhz_tb.sv`` drives the ports only, and compares every output
pixel, the pass-through and the registers with the model's expectations from
``tests/cases``. Its runs are:

================= ===============================================================
Run               Covers
================= ===============================================================
``workload``      two 128x96 frames with lines back to back and 720p60 blanking;
                  prints ``pixels_per_kcycle``, ``latency_cycles``,
                  ``passthrough_cycles``, ``solver_cycles`` and
                  ``input_hold_cycles``
``receiver``      a receiver that waits for valid before ready and drops ready in
                  blanking
``backpressure``  random output backpressure, two seeds
``stalls``        long stalls with register writes, a clear and a restart inside
``resets``        each reset alone in mid-traffic, an access in the first cycle
                  after each, a reset in test mode, statistics of a dropped frame,
                  a core reset on a block row's last line and one during the
                  solves, with ``SOLVER_MAX`` and ``HOLD_COUNT`` read after it
``settings``      settings written in mid-frame with back-to-back frames
``widths``        widths 33 and 100, a size change, a rounding tie of the solver,
                  gain divisions that saturate with both signs, gray blocks with a
                  zero determinant
``short_frames``  64-line frames back to back, with the coefficient hold
``aborted``       a frame cut by a start of frame followed by a first frame, then
                  a frame that needs the first frame's coefficients
``collisions``    register accesses against core events on even and odd ``clk``
                  cycles, malformed frames
``large``         320x160 and 300x164 frames: block columns and rows beyond the
                  small cases, partial edge blocks, a ring-slot hold
``extremes``      a window whose exponent is 1, a partial block whose candidate
                  choice depends on the rounding of ``S``, and 32x512 frames
                  whose 16 block rows reach row 15 of the coefficient memory
                  with both parity tags
``coef_depth``    a 544x432 frame (17 block columns, 14 block rows) and the first
                  40 lines of the next, so that every address bit of the odd
                  coefficient memory is used and row 1 is read back after row 13
                  was written
================= ===============================================================

The sign-off command allows twelve bench runs, so ``extremes`` runs in the
same simulation as ``collisions`` (``+test=collisions +then=extremes``), and
``coef_depth`` in the same simulation as ``short_frames``. After the first case
passes, the testbench asserts both resets and starts the second from the
register defaults.

The patched bench of release 1.2 (``eco/bypass.patch``, run by
``signoff/dhz_bypass.toml``) keeps these runs with BYPASS at 0. It accepts ID
version 0x02, ``collisions`` probes 0x044 instead of 0x02C and tests BYPASS,
and two runs go on with a second case:

================= ===============================================================
Run               Covers
================= ===============================================================
``bypass``        after ``receiver``: BYPASS default, ID, restored and bypassed
                  64x96 frames back to back in both banks, one under a 300-cycle
                  output stall, a restored frame after bypassed ones against the
                  model, a register reset inside a bypassed frame, BYPASS
                  written on the start-of-frame edge and one edge later, and a
                  core reset, which keeps BYPASS
``low_floor``     after ``aborted``: pixels under floors of 5, 3 and 0, whose
                  normal forms have 6 to 8 leading zeros
================= ===============================================================

A 1280x720 frame pair with lines back to back runs outside the sign-off bench
(``make hd``) and prints the same figures. The unit benches in ``tests/unit``
compare each unit with the model on its own.

Mutants of two draws survive the bench, the sign-off draw (1) and the draw of
``--seed 2`` (2). Each was traced to a change that no port can show:

=============================== ===== ==========================================
Mutant                          Draw  Why the bench does not show it
=============================== ===== ==========================================
``dhz_rowacc.v:197``, the       1     the extra value is overwritten at the
accumulator also loads on a           next segment start before anything
segment's last pixel                  reads it
``dhz_divider.v:107``, overflow 1     the remainder never crosses the divisor
taken at every step                   within a division, and an overflow
                                      already sets quotient bit 15, which
                                      saturates the gain
``dhz_input.v:267``,            1     every start of frame reloads it, and
``frame_first`` without reset         pixels before the first start are passed
                                      through
``dhz_rowacc.v:326``, ``emit``  1, 2  it differs only until the first clock
without reset                         edge in reset, and the entry it loads is
                                      never read
``dhz_solver_core.v:793``,      1     the wrong mantissa is written after its
cofactor A22 also written into        last reader and rewritten before the
mantissa d                            next solve
``dhz_divider.v:46``, ``busy``  2     a reset in mid-division leaves one
without reset                         ``done`` pulse after the release, which
                                      writes the reciprocal or a gain while
                                      the core is idle, and every solve writes
                                      all four again before it reads them
``dhz.v:652``, ``odd_ren`` also 2     a write then also reads, so the macro
high during writes                    output shows the written word. Every
                                      reader captures the output on the first
                                      clocked edge after its own read, a write
                                      waits for a cycle without a read, and a
                                      macro that was not read is selected away
``dhz_sram_256x32.v:14``,       2     the same write-through read in
``u_trans`` read enable stuck         ``u_trans``. The transmission unit and
at 1                                  the solver each capture the output on
                                      the edge after their own read.
``dhz_coef.v:393``,             2     identity lines then fetch their next
``identity_p0`` stuck at 0            columns too. The interpolation replaces
                                      those words with identity coefficients,
                                      and each fetch ends before its line
                                      does, so that no hold follows.
``dhz_rowacc.v:334``,           2     ``read_full`` is then set for one cycle,
``read_last`` not cleared by          two cycles after a flush. A segment
a flush                               that can be in the working slot then
                                      belongs to the flushed frame, whose
                                      statistics no later frame uses.
=============================== ===== ==========================================

The last two were traced by reading the RTL, and no proof or run backs them.

The release 1.1 RTL gives the sign-off command another draw, because the
gating changed the mutation sites. The locked bench catches 30 of 30 and 16
of 20 of it. Two survivors are those of the table above at their new lines
(``dhz_divider.v:107`` and ``emit`` without reset, now ``dhz_rowacc.v:349``).
The third, ``dhz_solver_core.v:844`` with ``result_dest == D_MP`` stuck at 1
in the enable of mantissa d's gate, writes a wrong mantissa after its last
reader, like the cofactor mutant above. The fourth,
``dhz_recover.v:239`` with the case item ``9'b000001???`` stuck at 1 in the
leading-zero count, stays open against the locked bench. The recovery unit
bench (``tests/unit/recovery``, floors 0, 1 and random values) fails on it:
run by hand on a copy of the RTL with that case item matching every input, it
gave 6,374 failed checks in ``tb_recover`` under Verilator and Icarus. Why
the locked bench's cases with a floor of 0 do not show it was not traced.
The patched bench of release 1.2 catches it with ``low_floor``, whose floors
of 5 and 3 leave pixels under a floor with 6 and 7 leading zeros (mutant 109
of the ``dhz_bypass`` draw in run 40). That draw catches 30 of 30 and 17 of
20, and its three survivors are the first three above.

Other checks outside the sign-off command are a four-state reset simulation in
Icarus (``make xcheck``), a scan shift simulation through every chain of the
final netlist (``make scan-sim``), the outline (``make outline``) and the clock
trees (``make trees``). Each has a ``-bad`` target that runs it on a broken
input and passes only when the check fails.

``make compare`` simulates the RTL in lockstep with the RTL of release 1.0
(commit ``cb8332e``) in one Verilator model. Both copies get the same inputs
in every cycle, and every output port is compared in every cycle from the
first reset on. Only ``m_axis_tdata`` while ``m_axis_tvalid`` is low is
masked. The stimulus mixes pixel traffic with protocol errors, output
backpressure, register accesses and resets of either domain, and all eight
seeds of 3,000,000 cycles must pass. ``make compare-bad`` builds two faulty
copies, one with ``p0_user`` behind a gate that opens only on an accepted
pixel and one with the ``u_coef`` line prediction behind a gate of
``p0_valid``, and passes only if the comparison fails on each. Both copies of
the comparison start from zeros, so a register that is never reset is left to
``make xcheck``. tests/compare/README.rst describes the stimulus and its
limits.

``make duty`` runs the bench's ``workload`` case on a yosys netlist of the RTL
and reports, for every clock gate, the share of ``clk`` cycles in which it
opens, and for every enable group of 8 bits or more the share in which it
loads. ``make duty-bad`` checks that a group list naming a register that is
not in the netlist, and a run log without the bench's pass line, are
rejected.
