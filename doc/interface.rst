Moosburg-DHZ interface
======================

This is what you see at the block's ports and registers. The arithmetic that
decides each output pixel is defined in the block specification (plan.rst,
section Arithmetic).

Ports
-----

===================== ===== ====== ========== =============================================
Port                  Dir   Width  Clock      Meaning
===================== ===== ====== ========== =============================================
``clk``               in    1                 core clock, 120 MHz
``rst_n``             in    1      (async)    core reset, active low
``axil_clk``          in    1                 register clock, 60 MHz, rising edges aligned
                                              with ``clk``
``axil_rst_n``        in    1      (async)    register reset, active low
``s_axis_tdata``      in    24     clk        pixel: R in 23:16, G in 15:8, B in 7:0
``s_axis_tvalid``     in    1      clk        pixel offered
``s_axis_tready``     out   1      clk        pixel accepted when both are high
``s_axis_tuser``      in    1      clk        start of frame
``s_axis_tlast``      in    1      clk        end of line
``m_axis_tdata``      out   24     clk        restored pixel, same layout
``m_axis_tvalid``     out   1      clk        pixel offered
``m_axis_tready``     in    1      clk        pixel taken when both are high
``m_axis_tuser``      out   1      clk        start of frame, as received
``m_axis_tlast``      out   1      clk        end of line, as received
``s_axil_*``          both  106    axil_clk   AXI4-Lite slave, 12-bit address, 32-bit data
``raw_in_data``       in    64     clk        recording bus
``raw_in_valid``      in    1      clk
``raw_in_mark``       in    2      clk
``raw_out_data``      out   64     clk        ``raw_in_data`` two cycles later
``raw_out_valid``     out   1      clk        ``raw_in_valid`` two cycles later
``raw_out_mark``      out   2      clk        ``raw_in_mark`` two cycles later
``scan_en``           in    1                 scan shift enable
``test_mode``         in    1                 test mode: resets bypass their synchronizers
``scan_in``           in    8                 scan chain inputs
``scan_out``          out   8                 scan chain outputs, not used in functional mode
===================== ===== ====== ========== =============================================

Hold ``scan_en`` and ``test_mode`` low in functional operation.

Pixel input
~~~~~~~~~~~

A pixel is accepted on a ``clk`` edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is a register output. It is
low while the core is in reset, in the cycle after each edge on which
``m_axis_tready`` is low while the output buffer holds a pixel or takes one,
and while a hold keeps the input back (see Holds). The block accepts one pixel
a cycle otherwise. Counted from the first edge of a domain's clock after its
reset pin rises as edge 0, the domain's ready outputs rise after edge 2, so a
transfer is first accepted on edge 3.

Pixel output
~~~~~~~~~~~~

Every accepted pixel leaves on the output port in the order received, with its
``tuser`` and ``tlast`` bits unchanged and its color restored. Without
backpressure a pixel accepted on edge ``n`` is offered from the cycle after
edge ``n + 11``. ``m_axis_tvalid`` never waits for ``m_axis_tready``, and a
receiver may wait for ``m_axis_tvalid`` before it raises ready. When the
receiver keeps ready low, the block buffers at most two pixels and stops the
input until the buffer drains. ``m_axis_tvalid`` is low while the core is in
reset.

``m_axis_tdata`` is defined only while ``m_axis_tvalid`` is high. From release
1.1 it can hold other values than in release 1.0 while ``m_axis_tvalid`` is
low, and it is unknown from the first reset until the first pixel leaves.
``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``s_axis_tready``,
every register read and the raw outputs are as in release 1.0 in every cycle
after reset, except for the reset timing that Events and resets gives.

Pass-through
~~~~~~~~~~~~

``raw_out_data``, ``raw_out_valid`` and ``raw_out_mark`` repeat the
``raw_in_`` signals exactly two ``clk`` cycles later. They are never stalled.
A core reset clears ``raw_out_valid`` (and the valid bit of the first stage);
the data and mark bits are not reset.

Registers
---------

Every register is 32 bits wide and word aligned: address bits 1:0 are
ignored. Addresses not listed read 0 and ignore writes. Every response is OKAY.
Bits not listed read 0. A core reset clears STATUS, FRAME_COUNT, SOLVER_MAX and
HOLD_COUNT, and a register reset leaves them. Counted from the first ``clk``
edge after ``rst_n`` falls as edge 0, they clear on edge 2. A read accepted on
edge 2 or earlier can return the old value, and one accepted later returns 0.

======== =============== ====== ==================================================
Offset   Name            Access Fields
======== =============== ====== ==================================================
0x000    ID              RO     31:16 0x4448, 15:8 version 0x02 (0x01 in release
                                1.1), 7:0 ``CANDIDATES``
0x004    CONTROL         WO     0 RESTART: the next frame is a first frame;
                                reads 0
0x008    STATUS          mixed  0 COEF_VALID (RO), 8 SOF_EARLY, 9 LINE_SHORT,
                                10 LINE_LONG, 11 NO_FRAME (sticky, write 1 to
                                clear)
0x00C    FRAME_COUNT     RO     15:0 start-of-frame pixels accepted since the core
                                reset, wrapping
0x010    WIDTH           RW     10:0 frame width, 32 to 1280, default 1280
0x014    HEIGHT          RW     9:0 frame height, 32 to 720, default 720
0x018    AIRLIGHT        RW     23:16 R, 15:8 G, 7:0 B, default 0xF0F0F0
0x01C    FLOOR           RW     7:0 transmission floor in 1/256, default 26
0x020    BLEND           RW     3:0 last frame's share in 1/16, default 8
0x024    LOSS_WEIGHT     RW     7:0 clipping penalty, default 128
0x028    REGULARIZATION  RW     15:0 added to the covariance diagonal, in squared
                                pixel levels, default 64
0x02C    BYPASS          RW     0 frame leaves unrestored, default 0 (from release
                                1.2)
0x030    SOLVER_MAX      RO     15:0 the most cycles that one block solve took
                                since the core reset, leaving out cycles in
                                which an output stall freezes the solver
0x034    HOLD_COUNT      RO     31:0 ``clk`` cycles in which a hold keeps
                                ``s_axis_tready`` low, whether or not a pixel
                                is offered and whether or not an output stall
                                keeps it low as well, since the core reset,
                                saturating
======== =============== ====== ==================================================

A write to WIDTH below 32 stores 32, and above 1280 stores 1280. HEIGHT is
limited to 32 to 720 the same way. The limits apply to the field after
``s_axil_wstrb`` has merged the written bytes with the old value. Bits outside
a field are ignored.

COEF_VALID changes only at a start of frame. It is 1 from the start of a frame
that is not a first frame, bypassed or not, and 0 after a core reset and from
the start of a first frame. An error in the frame, even on its start-of-frame
pixel, leaves it unchanged. FRAME_COUNT and COEF_VALID change on the ``clk``
edge after the start-of-frame pixel is accepted, as the error bits do.

Settings (WIDTH to BYPASS) take effect at the next start of frame.
The core copies them when it accepts a start-of-frame pixel, so a frame keeps
the values that it started with, its last pixels too when more starts of frame
follow at once, and so do its last block rows, which are solved after the next
frame has begun.

Bypass
~~~~~~

Release 1.2 adds BYPASS. A frame that starts with BYPASS at 1 leaves the block
unrestored: every pixel leaves with exactly its input color, its ``tuser`` and
``tlast``, after the same latency and under the same flow control and holds as
a restored pixel. The statistics, transmission, solver and both memories of
coefficients and history run as in a restored frame, so the first restored
frame after a bypassed one uses the coefficients that it would have used, and
COEF_VALID keeps its meaning. Because BYPASS is copied at the start-of-frame
pixel like the other settings, a frame is bypassed whole or not at all, and
frames back to back switch at their first pixel. A register reset returns
BYPASS to 0 for the next frame.

The block bypasses a frame by limiting each pixel's transmission to exactly
1.0, for which the restore returns the input color for every airlight. Apart
from BYPASS, the ID version, the last pixels of a frame followed at once by
more starts of frame (Settings above) and the reset timing of Events and
resets, every port and register behaves as in release 1.1 in every cycle,
``m_axis_tdata`` while ``m_axis_tvalid`` is low aside.

AXI4-Lite
~~~~~~~~~

The port accepts a write when ``awvalid`` and ``wvalid`` are both high and no
write response is pending. ``awready`` and ``wready`` are high together for
one cycle, and ``bvalid`` follows in the next cycle and stays high until
``bready``. The port accepts a read when ``arvalid`` is high and no read data
are pending. ``rvalid`` follows in the next cycle and stays high until
``rready``. The ready outputs are low while the register reset is in effect.
Counted from the first edge of a domain's clock after its reset pin rises as
edge 0, the domain's ready outputs rise after edge 2, so a transfer is first
accepted on edge 3.

Holds
-----

A hold keeps ``s_axis_tready`` low before the first pixel of a line, in three
cases.

* Before the last line of a block row, while the history slot that the row
  will fill is still needed by an unfinished solve.
* Before a line of a frame that is not a first frame, while a coefficient row
  of the previous frame that the line needs has not been written. This
  happens for frames of 64 lines or less at their first line. Back-to-back
  frames of 96 lines need row 1 at line 16, and are held there only if the
  solver has not written it by then.
* Before the first line of a frame that is a first frame only because its
  width or height changed, until row 0 of the previous frame is written. A
  96x96 frame after a 1280x64 frame waits about 10,600 cycles.

HOLD_COUNT counts the cycles of all three. At 1280x720 with lines back to back, no
hold occurs.

Events and resets
-----------------

Each reset pin is sampled by a two-flop synchronizer on its own domain's clock,
so a reset takes effect, and is released, only on that clock's edges. Hold each
reset low for at least three cycles of its own clock while the clock runs.
Counted from the first edge of a domain's clock after its reset pin falls as
edge 0, every register of that domain, each port output among them, enters
reset just after edge 1, and the registers that the other domain reads clear on
edge 2. A transfer accepted on edge 1 or earlier is taken, but a pixel still
inside the core, and a write response or read data still pending, are dropped
when the reset takes effect. A master that is not reset with the block must
therefore not wait for a response to a transfer that met a register reset. Where two
requests meet on one register or resource, the outcome is as follows.

================================================ ==========================================
Case                                             Outcome
================================================ ==========================================
Read and write of one register in one cycle      The read returns the value before the
                                                 write.
Write 1 to clear a sticky bit, and a new error   The bit stays set. Counted from the
of that bit on the same ``clk`` edge             ``axil_clk`` edge that accepts the write
                                                 as ``clk`` edge 0, the clear acts on edge
                                                 3. An error is registered on the edge
                                                 after its pixel is accepted, so a pixel
                                                 accepted on edge 2 or later keeps the
                                                 bit set and one accepted on edge 1 or
                                                 earlier is cleared. A read of STATUS
                                                 accepted on the next ``axil_clk`` edge
                                                 (edge 2) still returns the bit, and one
                                                 accepted from edge 4 on returns it
                                                 cleared.
Settings write and a start of frame on the same  The frame gets the old value, the next
edge                                             frame the new one.
RESTART and a start of frame                     Counted as for the clear, the restart
                                                 acts on ``clk`` edge 3. A start of frame
                                                 accepted on edge 3 or earlier is not a
                                                 first frame, and the next one is. One
                                                 accepted from edge 4 on is a first frame.
Solver write and coefficient read of one memory  The read goes first; the write waits for
                                                 a free cycle.
Ring slot release and a finishing block row      The row's last line is held until the
                                                 slot is released.
Transfer after a reset is released               Counted from the first edge of a domain's
                                                 clock after its reset pin rises as edge
                                                 0, the domain's ready outputs rise after
                                                 edge 2, so a transfer is first accepted
                                                 on edge 3.
Core reset alone                                 Register values are kept. Counted from the
                                                 first ``clk`` edge after ``rst_n`` rises
                                                 as edge 0, a command accepted on edge 1
                                                 or earlier is dropped, and one accepted
                                                 from edge 2 on acts. The next frame is a
                                                 first frame.
Register reset alone                             Settings return to defaults at the next
                                                 start of frame. Counted from the first
                                                 ``axil_clk`` edge after ``axil_rst_n``
                                                 falls as ``clk`` edge 0, a start of frame
                                                 accepted on edge 4 or earlier takes the
                                                 settings as they stood, and one accepted
                                                 from edge 5 on takes the defaults. No
                                                 command event is created, and a clear or
                                                 restart accepted before the reset takes
                                                 effect still acts. Status is kept.
================================================ ==========================================
