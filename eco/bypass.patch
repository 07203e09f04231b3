Release 1.2 change of the RTL, model, bench and cases, applied by make to a copy of the release files.
Written by scripts/eco_patch.sh from an edited copy; edit that copy and run the script again.

diff -ruN -x '*.hex' a/model/__init__.py b/model/__init__.py
--- a/model/__init__.py
+++ b/model/__init__.py
@@ -4,7 +4,7 @@
                     block_transmission, candidate_transmissions, candidate_weights, clip_mask,
                     div_rne, interpolate, interpolation_trace, pack_coef, reciprocal,
                     recover_pixel, rne, sat16, solve_gains, solve_window, unpack_coef)
-from .frames import ERRORS, FrameSequence, InputFrame, Settings, image_lines
+from .frames import ERRORS, ID_VERSION, FrameSequence, InputFrame, Settings, id_value, image_lines
 from .synth import hazy_image
 
 __all__ = [
@@ -12,5 +12,6 @@
     "candidate_transmissions", "candidate_weights", "clip_mask", "div_rne", "interpolate",
     "interpolation_trace", "pack_coef", "reciprocal", "recover_pixel", "rne", "sat16",
     "solve_gains", "solve_window", "unpack_coef",
-    "ERRORS", "FrameSequence", "InputFrame", "Settings", "image_lines", "hazy_image",
+    "ERRORS", "ID_VERSION", "FrameSequence", "InputFrame", "Settings", "id_value", "image_lines",
+    "hazy_image",
 ]
diff -ruN -x '*.hex' a/model/arith.py b/model/arith.py
--- a/model/arith.py
+++ b/model/arith.py
@@ -391,11 +391,15 @@
 Reciprocal = namedtuple("Reciprocal", "p m index y0 e y1")
 
 
-def pixel_transmission(pixel, q, floor):
+def pixel_transmission(pixel, q, floor, bypass=False):
     red, green, blue = pixel
     total = q[0] * red + q[1] * green + q[2] * blue + 16 * q[3]
     raw = rne(total, 8)
     low = 16 * max(floor, 1)
+
+    # Hold a bypassed frame at 1.0 whatever its sum, because the restore then returns the input.
+    if bypass:
+        return Transmission(total, raw, 4096)
     return Transmission(total, raw, max(low, min(4096, raw)))
 
 
@@ -422,9 +426,9 @@
 Recovery = namedtuple("Recovery", "q s t12_raw t12 p m index y0 e y1 out")
 
 
-def recover_pixel(pixel, q, air, floor):
+def recover_pixel(pixel, q, air, floor, bypass=False):
     """Every step of the recovery of one pixel from its interpolated q values."""
-    trans = pixel_transmission(pixel, q, floor)
+    trans = pixel_transmission(pixel, q, floor, bypass)
     recip = reciprocal(trans.t12)
     out = restore(pixel, air, recip.p, recip.y1)
     return Recovery(q, trans.s, trans.t12_raw, trans.t12, recip.p, recip.m,
diff -ruN -x '*.hex' a/model/dhz_model.py b/model/dhz_model.py
--- a/model/dhz_model.py
+++ b/model/dhz_model.py
@@ -30,13 +30,14 @@
 
 Settings are register values, start at the register defaults and hold
 until changed: width, height, airlight (0xRRGGBB, a string of it, or
-[R, G, B]), floor, blend, loss and eps. "width" and "height" may also
-stand beside "settings". A frame is either generated from a "seed"
-(hazy_image at the register size, or at "image_size" [W, H]) or given as
-"lines" of pixels, each a 24-bit value (tuser and tlast then mark the
-frame and its line ends) or [data, tuser, tlast]. Generated frames take
-the faults of image_lines: "line_lengths", "lines_sent", "no_sof" and
-"tuser_at". "restart" and "core_reset" act before the frame's first pixel.
+[R, G, B]), floor, blend, loss, eps and bypass (0 or 1). "width" and
+"height" may also stand beside "settings". A frame is either generated
+from a "seed" (hazy_image at the register size, or at "image_size"
+[W, H]) or given as "lines" of pixels, each a 24-bit value (tuser and
+tlast then mark the frame and its line ends) or [data, tuser, tlast].
+Generated frames take the faults of image_lines: "line_lengths",
+"lines_sent", "no_sof" and "tuser_at". "restart" and "core_reset" act
+before the frame's first pixel.
 
 From Python:
 
@@ -62,7 +63,7 @@
 
 FRAME_KEYS = {"settings", "width", "height", "seed", "image_size", "lines", "restart",
               "core_reset", "line_lengths", "lines_sent", "no_sof", "tuser_at"}
-SETTING_KEYS = {"width", "height", "airlight", "floor", "blend", "loss", "eps"}
+SETTING_KEYS = {"width", "height", "airlight", "floor", "blend", "loss", "eps", "bypass"}
 
 
 def _number(value):
@@ -168,6 +169,7 @@
         entry = {
             "index": record.index, "item": record.item, "first": record.first,
             "width": record.settings.width, "height": record.settings.height,
+            "bypass": record.settings.bypass,
             "first_pixel": record.first_pixel, "pixel_count": record.pixel_count,
             "errors": [error for error in ERRORS if error in record.errors],
             "complete": record.complete, "dropped": record.dropped, "aborted": record.aborted,
diff -ruN -x '*.hex' a/model/frames.py b/model/frames.py
--- a/model/frames.py
+++ b/model/frames.py
@@ -8,6 +8,13 @@
 # STATUS bits 8 to 11, in this order
 ERRORS = ("SOF_EARLY", "LINE_SHORT", "LINE_LONG", "NO_FRAME")
 
+# ID register: 0x4448, version, CANDIDATES
+ID_VERSION = 0x02
+
+
+def id_value(candidates):
+    return 0x4448 << 16 | ID_VERSION << 8 | candidates
+
 
 @dataclass(frozen=True)
 class Settings:
@@ -20,10 +27,11 @@
     blend: int = 8
     loss: int = 128
     eps: int = 64
+    bypass: int = 0
 
     def check(self):
         limits = (("width", 32, 1280), ("height", 32, 720), ("floor", 0, 255),
-                  ("blend", 0, 15), ("loss", 0, 255), ("eps", 0, 65535))
+                  ("blend", 0, 15), ("loss", 0, 255), ("eps", 0, 65535), ("bypass", 0, 1))
         for name, low, high in limits:
             value = getattr(self, name)
             if not low <= value <= high:
@@ -244,14 +252,14 @@
         settings = record.settings
         pixel = arith.split_rgb(data)
 
-        # restore with last frame's coefficients
+        # restore with last frame's coefficients, or hold t at 1.0 in a bypassed frame
         if frame.coef_rows is None:
             q = arith.IDENTITY_Q
         else:
             if frame.x == 0:
                 frame.vertical = arith.interpolate_vertical(frame.coef_rows, frame.y)
             q = arith.interpolate_horizontal(frame.vertical, frame.x)
-        out = arith.recover_pixel(pixel, q, settings.air, settings.floor).out
+        out = arith.recover_pixel(pixel, q, settings.air, settings.floor, settings.bypass).out
 
         # keep the pixel for the statistics
         frame.lines[-1].append(pixel)
diff -ruN -x '*.hex' a/rtl/dhz.v b/rtl/dhz.v
--- a/rtl/dhz.v
+++ b/rtl/dhz.v
@@ -78,6 +78,7 @@
     wire [3:0]  set_blend;
     wire [7:0]  set_loss;
     wire [15:0] set_eps;
+    wire        set_bypass;
 
     // commands and status
     wire [3:0]  cmd_clear;
@@ -97,6 +98,7 @@
     wire [3:0]  bank0_blend;
     wire [7:0]  bank0_loss;
     wire [15:0] bank0_eps;
+    wire        bank0_bypass;
     wire [10:0] bank1_width;
     wire [9:0]  bank1_height;
     wire [23:0] bank1_air;
@@ -104,6 +106,7 @@
     wire [3:0]  bank1_blend;
     wire [7:0]  bank1_loss;
     wire [15:0] bank1_eps;
+    wire        bank1_bypass;
 
     // input stage
     wire        sof_accept;
@@ -278,6 +281,7 @@
         .set_blend(set_blend),
         .set_loss(set_loss),
         .set_eps(set_eps),
+        .set_bypass(set_bypass),
         .cmd_clear(cmd_clear),
         .cmd_restart(cmd_restart),
         .sticky(sticky),
@@ -358,6 +362,7 @@
         .set_blend(set_blend),
         .set_loss(set_loss),
         .set_eps(set_eps),
+        .set_bypass(set_bypass),
         .bank0_width(bank0_width),
         .bank0_height(bank0_height),
         .bank0_air(bank0_air),
@@ -365,13 +370,15 @@
         .bank0_blend(bank0_blend),
         .bank0_loss(bank0_loss),
         .bank0_eps(bank0_eps),
+        .bank0_bypass(bank0_bypass),
         .bank1_width(bank1_width),
         .bank1_height(bank1_height),
         .bank1_air(bank1_air),
         .bank1_floor(bank1_floor),
         .bank1_blend(bank1_blend),
         .bank1_loss(bank1_loss),
-        .bank1_eps(bank1_eps)
+        .bank1_eps(bank1_eps),
+        .bank1_bypass(bank1_bypass)
     );
 
     // Sums and products
@@ -605,8 +612,10 @@
         .c2_offset(c2_offset),
         .bank0_air(bank0_air),
         .bank0_floor(bank0_floor),
+        .bank0_bypass(bank0_bypass),
         .bank1_air(bank1_air),
         .bank1_floor(bank1_floor),
+        .bank1_bypass(bank1_bypass),
         .o_valid(o_valid),
         .o_data(o_data),
         .o_user(o_user),
diff -ruN -x '*.hex' a/rtl/dhz_recover.v b/rtl/dhz_recover.v
--- a/rtl/dhz_recover.v
+++ b/rtl/dhz_recover.v
@@ -19,8 +19,10 @@
     // settings banks
     input  wire [23:0] bank0_air,
     input  wire [7:0]  bank0_floor,
+    input  wire        bank0_bypass,
     input  wire [23:0] bank1_air,
     input  wire [7:0]  bank1_floor,
+    input  wire        bank1_bypass,
 
     // output register
     output reg         o_valid,
@@ -125,6 +127,7 @@
     wire [7:0]  floor_c3;
     wire [7:0]  floor_level;
     wire [3:0]  floor_zeros;
+    wire        bypass_c3;
 
     // stage 5
     wire        t12_over;
@@ -271,6 +274,12 @@
     assign floor_level = (floor_c3 == 8'd0) ? 8'd1 : floor_c3;
     assign floor_zeros = count_zeros({1'b0, floor_level});
 
+    // Bypass a frame by loading its transmission above 1.0, so that stage 5
+    // limits it to exactly 1.0 and the restore returns the input color. With
+    // bit 23 of c4_half_up clear and bit 13 set, t12_over holds whatever the
+    // other bits are.
+    assign bypass_c3 = c3_parity ? bank1_bypass : bank0_bypass;
+
     // Stage 5: round to even on a tie, limit to the floor and 1.0
     assign t12_rounded = {c4_half_up[11:1], c4_half_up[0] & ~c4_tie};
 
@@ -462,7 +471,7 @@
 
     always @(posedge gclk_stage4) begin
         c4_parity <= c3_parity;
-        c4_half_up <= sum_half[31:8];
+        c4_half_up <= {sum_half[31] & ~bypass_c3, sum_half[30:22], sum_half[21] | bypass_c3, sum_half[20:8]};
         c4_tie <= (sum_half[7:0] == 8'd0);
         c4_floor <= floor_level;
         c4_floor_zeros <= floor_zeros;
diff -ruN -x '*.hex' a/rtl/dhz_regfile.v b/rtl/dhz_regfile.v
--- a/rtl/dhz_regfile.v
+++ b/rtl/dhz_regfile.v
@@ -34,6 +34,7 @@
     output wire [3:0]  set_blend,
     output wire [7:0]  set_loss,
     output wire [15:0] set_eps,
+    output wire        set_bypass,
 
     // command levels
     output wire [3:0]  cmd_clear,
@@ -58,11 +59,12 @@
     localparam [9:0] ADDR_BLEND = 10'h008;
     localparam [9:0] ADDR_LOSS_WEIGHT = 10'h009;
     localparam [9:0] ADDR_REGULARIZATION = 10'h00A;
+    localparam [9:0] ADDR_BYPASS = 10'h00B;
     localparam [9:0] ADDR_SOLVER_MAX = 10'h00C;
     localparam [9:0] ADDR_HOLD_COUNT = 10'h00D;
 
     localparam [7:0] CANDIDATE_COUNT = CANDIDATES[7:0];
-    localparam [31:0] ID_VALUE = {16'h4448, 8'h01, CANDIDATE_COUNT};
+    localparam [31:0] ID_VALUE = {16'h4448, 8'h02, CANDIDATE_COUNT};
 
     wire        handshake_clk;
     wire        settings_clk;
@@ -83,6 +85,7 @@
     reg  [3:0]  blend;
     reg  [7:0]  loss_weight;
     reg  [15:0] regularization;
+    reg         bypass;
 
     wire        write_accept;
     wire        read_accept;
@@ -205,6 +208,7 @@
             blend <= 4'd8;
             loss_weight <= 8'd128;
             regularization <= 16'd64;
+            bypass <= 1'b0;
         end else if (write_accept) begin
             case (write_word)
                 ADDR_WIDTH: begin
@@ -228,6 +232,9 @@
                 ADDR_REGULARIZATION: begin
                     regularization <= (s_axil_wdata[15:0] & write_bytes[15:0]) | (regularization & ~write_bytes[15:0]);
                 end
+                ADDR_BYPASS: begin
+                    bypass <= (s_axil_wdata[0] & write_bytes[0]) | (bypass & ~write_bytes[0]);
+                end
                 default: begin
                 end
             endcase
@@ -247,6 +254,7 @@
             ADDR_BLEND: read_value = {28'd0, blend};
             ADDR_LOSS_WEIGHT: read_value = {24'd0, loss_weight};
             ADDR_REGULARIZATION: read_value = {16'd0, regularization};
+            ADDR_BYPASS: read_value = {31'd0, bypass};
             ADDR_SOLVER_MAX: read_value = {16'd0, solver_max};
             ADDR_HOLD_COUNT: read_value = hold_count;
             default: read_value = 32'd0;
@@ -273,6 +281,7 @@
     assign set_blend = blend;
     assign set_loss = loss_weight;
     assign set_eps = regularization;
+    assign set_bypass = bypass;
     assign cmd_clear = clear_level;
     assign cmd_restart = restart_level;
 
diff -ruN -x '*.hex' a/rtl/dhz_shadow.v b/rtl/dhz_shadow.v
--- a/rtl/dhz_shadow.v
+++ b/rtl/dhz_shadow.v
@@ -16,6 +16,7 @@
     input  wire [3:0]  set_blend,
     input  wire [7:0]  set_loss,
     input  wire [15:0] set_eps,
+    input  wire        set_bypass,
 
     // bank 0
     output reg  [10:0] bank0_width,
@@ -25,6 +26,7 @@
     output reg  [3:0]  bank0_blend,
     output reg  [7:0]  bank0_loss,
     output reg  [15:0] bank0_eps,
+    output reg         bank0_bypass,
 
     // bank 1
     output reg  [10:0] bank1_width,
@@ -33,7 +35,8 @@
     output reg  [7:0]  bank1_floor,
     output reg  [3:0]  bank1_blend,
     output reg  [7:0]  bank1_loss,
-    output reg  [15:0] bank1_eps
+    output reg  [15:0] bank1_eps,
+    output reg         bank1_bypass
 );
 
     wire bank0_clk;
@@ -71,6 +74,7 @@
             bank0_blend <= 4'd8;
             bank0_loss <= 8'd128;
             bank0_eps <= 16'd64;
+            bank0_bypass <= 1'b0;
         end else begin
             bank0_width <= set_width;
             bank0_height <= set_height;
@@ -79,6 +83,7 @@
             bank0_blend <= set_blend;
             bank0_loss <= set_loss;
             bank0_eps <= set_eps;
+            bank0_bypass <= set_bypass;
         end
     end
 
@@ -92,6 +97,7 @@
             bank1_blend <= 4'd8;
             bank1_loss <= 8'd128;
             bank1_eps <= 16'd64;
+            bank1_bypass <= 1'b0;
         end else begin
             bank1_width <= set_width;
             bank1_height <= set_height;
@@ -100,6 +106,7 @@
             bank1_blend <= set_blend;
             bank1_loss <= set_loss;
             bank1_eps <= set_eps;
+            bank1_bypass <= set_bypass;
         end
     end
 
diff -ruN -x '*.hex' a/tb/dhz_tb.sv b/tb/dhz_tb.sv
--- a/tb/dhz_tb.sv
+++ b/tb/dhz_tb.sv
@@ -1062,7 +1062,7 @@
             axil_read(REG_ID, 1, value);
         join
         $display("reset: register write and read offered at the release accepted on edges %0d and %0d (release %0d)", wr_fire_cycle, rd_fire_cycle, axil_release_edge);
-        if (value[31:8] !== 24'h4448_01) begin
+        if (value[31:8] !== 24'h4448_02) begin
             fail($sformatf("ID reads %08h after the register reset", value));
         end
     endtask
@@ -1551,8 +1551,8 @@
                 end
                 OP_CANDIDATES: begin
                     axil_read(REG_ID, 0, value);
-                    if (value[31:8] !== 24'h4448_01) begin
-                        fail($sformatf("ID reads %08h, expected 4448_01xx", value));
+                    if (value[31:8] !== 24'h4448_02) begin
+                        fail($sformatf("ID reads %08h, expected 4448_02xx", value));
                     end
                     if (value[7:0] !== a[7:0]) begin
                         fail($sformatf("the cases were made for CANDIDATES %0d but ID gives %0d: run tests/cases/gen_cases.py", a[7:0], value[7:0]));
diff -ruN -x '*.hex' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,9 +18,14 @@
 A run can take a second case with ``+then=NAME``. Once the first case has
 passed, the bench holds both resets for eight cycles and runs the second case
 from the register defaults, as if the simulation had just started. The
-sign-off command allows twelve runs, so ``extremes`` follows ``collisions``
-and ``coef_depth`` follows ``short_frames`` this way. The bench holds up to
-262,144 pixels of one case, and ``coef_depth`` uses 256,768 of them.
+sign-off command allows twelve runs, so four cases follow another run this
+way: ``bypass`` follows ``receiver``, ``coef_depth`` follows
+``short_frames``, ``low_floor`` follows ``aborted`` and ``extremes`` follows
+``collisions``. The bench holds up to 262,144 pixels of one case, and
+``coef_depth`` uses 256,768 of them.
+
+The bench checks ID bits 31:8 against 0x444802 in every run, so these cases
+need the RTL of release 1.2.
 
 Pixel files
 -----------
@@ -133,9 +138,10 @@
 short_frames   96x64 and 48x32 frames back to back (coefficient holds)
 aborted        64x64 frames with one cut by a start of frame at line 40,
                then 40x32 frames with each other malformed kind
-collisions     registers after reset, limits, fields and strobes, a read and
-               a write on one edge, writes on the edge of a start of frame and
-               one edge later, and a sweep of clears against new errors
+collisions     registers after reset, unused addresses, the BYPASS field and
+               its strobe, limits, fields and strobes, a read and a write on
+               one edge, writes on the edge of a start of frame and one edge
+               later, and a sweep of clears against new errors
 large          two 320x160 frames (block columns 8 and 9, block rows 3 and
                4), then three 300x164 frames with partial last blocks and a
                4-line last block row held for its ring slot
@@ -151,4 +157,21 @@
                the odd coefficient memory up to word 256 (row 13, column 16),
                then the first 40 lines of a second frame, which read row 1
                from word 0
+bypass         64x96 frames back to back without holds: two restored, two
+               bypassed (one in each settings bank, the second with an output
+               stall), a restored frame with the coefficients of the bypassed
+               ones, a register reset in a bypassed frame, after which the
+               next frame is restored, then, with random output ready, BYPASS
+               written on the edge of a start of frame and one edge later,
+               and a core reset, which keeps BYPASS
+low_floor      64x64 frames of flat blocks without regularization, whose
+               steep gains take every pixel of the frame after each under a
+               floor of 5, 3 and 0 (6, 7 and 8 leading zeros in the normal
+               form of the floor)
 ============== ===============================================================
+
+The generator checks that every pixel of a bypassed frame leaves with its
+input color. In ``bypass`` it also runs the model a second time with BYPASS
+held at 0, and checks that every pixel outside the bypassed frames is the same
+in both runs, and that the restore would have changed pixels of each
+bypassed frame.
diff -ruN -x '*.hex' a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -11,7 +11,8 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 sys.path.insert(0, ROOT)
 
-from model import ERRORS, FrameSequence, InputFrame, Settings, arith, hazy_image, image_lines  # noqa: E402
+from model import (ERRORS, FrameSequence, InputFrame, Settings, arith, hazy_image, id_value,  # noqa: E402
+                   image_lines)
 from model.frames import frame_block_sums  # noqa: E402
 
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -29,18 +30,20 @@
 BLEND = 0x020
 LOSS = 0x024
 REGULARIZATION = 0x028
+BYPASS = 0x02C
 SOLVER_MAX = 0x030
 HOLD_COUNT = 0x034
 
 SETTINGS = {WIDTH: "width", HEIGHT: "height", AIRLIGHT: "air", FLOOR: "floor",
-            BLEND: "blend", LOSS: "loss", REGULARIZATION: "eps"}
+            BLEND: "blend", LOSS: "loss", REGULARIZATION: "eps", BYPASS: "bypass"}
 FIELDS = {WIDTH: 0x7FF, HEIGHT: 0x3FF, AIRLIGHT: 0xFFFFFF, FLOOR: 0xFF, BLEND: 0xF,
-          LOSS: 0xFF, REGULARIZATION: 0xFFFF}
+          LOSS: 0xFF, REGULARIZATION: 0xFFFF, BYPASS: 0x1}
 LIMITS = {WIDTH: (32, 1280), HEIGHT: (32, 720)}
 _RESET = Settings()
 DEFAULTS = {"width": _RESET.width, "height": _RESET.height,
             "air": _RESET.air[0] << 16 | _RESET.air[1] << 8 | _RESET.air[2],
-            "floor": _RESET.floor, "blend": _RESET.blend, "loss": _RESET.loss, "eps": _RESET.eps}
+            "floor": _RESET.floor, "blend": _RESET.blend, "loss": _RESET.loss, "eps": _RESET.eps,
+            "bypass": _RESET.bypass}
 STICKY = {name: 1 << (8 + number) for number, name in enumerate(ERRORS)}
 COEF_VALID = 0x1
 
@@ -95,6 +98,7 @@
         self.sofs = []
         self.resets = []
         self.reset_log = []
+        self.unbypassed = None
         self.emit("CANDIDATES", candidates)
         self.emit("TOTAL", lambda: len(self.inputs))
 
@@ -144,7 +148,7 @@
         return Settings(width=self.regs["width"], height=self.regs["height"],
                         air=((air >> 16) & 0xFF, (air >> 8) & 0xFF, air & 0xFF),
                         floor=self.regs["floor"], blend=self.regs["blend"],
-                        loss=self.regs["loss"], eps=self.regs["eps"])
+                        loss=self.regs["loss"], eps=self.regs["eps"], bypass=self.regs["bypass"])
 
     def register(self, address):
         """Value that a read of a settings register returns."""
@@ -189,9 +193,11 @@
     def read(self, address, expected, mask=0xFFFFFFFF, compare=COMPARE_MASKED):
         self.emit("READ", compare << 20 | address, expected, mask)
 
-    def read_settings(self):
+    def read_settings(self, bypass=False):
+        """Reads of WIDTH to REGULARIZATION, and of BYPASS when asked."""
         for address in sorted(SETTINGS):
-            self.read(address, self.register(address))
+            if address != BYPASS or bypass:
+                self.read(address, self.register(address))
 
     def setup(self, **values):
         """Settings written before the input starts."""
@@ -208,6 +214,9 @@
         self.reset_pending = False
         events = len(self.model.result.events)
         self.model.push(frame)
+        if self.unbypassed is not None:
+            self.unbypassed.push(InputFrame(frame.lines, frame.settings.updated(bypass=0),
+                                            frame.restart, frame.core_reset))
         for line in lines:
             for data, tuser, tlast in line:
                 if tuser:
@@ -386,6 +395,39 @@
         self.push([[(rng.getrandbits(24), 1, 0)] for _ in range(lead + trials)])
         self.go()
 
+    # bypassed frames
+
+    def follow_unbypassed(self):
+        """Run a second model on the same stream with BYPASS kept at 0."""
+        if self.inputs:
+            raise ValueError("%s: the second model must see every frame" % self.name)
+        self.unbypassed = FrameSequence(self.candidates)
+
+    def check_bypassed(self):
+        """Bypassed frames return their input, and every other pixel is as without bypass."""
+        pixels = self.model.result.pixels
+        bypassed = set()
+        for record in self.model.result.frames:
+            if not record.settings.bypass:
+                continue
+            span = range(record.first_pixel, record.first_pixel + record.pixel_count)
+            if any(pixels[index][0] != self.inputs[index][0] for index in span):
+                raise ValueError("%s: bypassed frame %d does not return its input" % (self.name, record.index))
+            bypassed.update(span)
+            if self.unbypassed is None or record.first:
+                continue
+            restored = self.unbypassed.result.pixels
+            changed = sum(1 for index in span if restored[index] != pixels[index])
+            if not changed:
+                raise ValueError("%s: bypassed frame %d would pass unchanged anyway" % (self.name, record.index))
+            print("gen_cases: %s, frame %d bypassed, %d of %d pixels would be restored otherwise" % (
+                self.name, record.index, changed, record.pixel_count))
+        if self.unbypassed is not None:
+            restored = self.unbypassed.result.pixels
+            for index, pixel in enumerate(pixels):
+                if index not in bypassed and pixel != restored[index]:
+                    raise ValueError("%s: pixel %d differs from the stream without bypass" % (self.name, index))
+
     # files
 
     def resolve(self, value):
@@ -396,6 +438,7 @@
         pixels = self.model.result.pixels
         if len(pixels) != len(self.inputs):
             raise ValueError("%s: model returned %d pixels for %d" % (self.name, len(pixels), len(self.inputs)))
+        self.check_bypassed()
         for suffix, stream in (("in", self.inputs), ("exp", pixels)):
             path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
             with open(path, "w") as handle:
@@ -410,8 +453,14 @@
                 handle.write("%02x%06x%08x%08x\n" % (OPS[op], a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))
 
     def summary(self):
-        firsts = "".join("F" if record.first else ("x" if record.dropped else "n")
-                         for record in self.model.result.frames)
+        def letter(record):
+            if record.first:
+                return "F"
+            if record.dropped:
+                return "x"
+            return "b" if record.settings.bypass else "n"
+
+        firsts = "".join(letter(record) for record in self.model.result.frames)
         errors = sorted({error for _, error in self.model.result.events})
         return "%-12s %6d pixels %4d commands  frames %-14s errors %s" % (
             self.name, len(self.inputs), len(self.commands), firsts, ",".join(errors) or "-")
@@ -498,6 +547,56 @@
     return image
 
 
+def under_floor_image(coef_rows, air, floor, width, height, seed):
+    """Rows of (R, G, B) whose transmission under coef_rows lies below the floor.
+
+    Two colors of each pixel sit one or two levels under the airlight, and
+    the color of the strongest gain takes the transmission under the floor.
+    The restore of the two near colors then depends on the floor's value.
+    With the airlight at 0xF0 it stays inside 0 to 255 for floors from 3 on.
+    """
+    rng = random.Random(seed)
+    low = 16 * max(floor, 1)
+    image = []
+    for y in range(height):
+        row = []
+        for x in range(width):
+            q = arith.interpolate(coef_rows, x, y)
+            strongest = max(range(3), key=lambda c: abs(q[c]))
+            for _ in range(20):
+                pixel = [air[c] - rng.randint(1, 2) for c in range(3)]
+                if q[strongest] == 0:
+                    break
+                target = rng.randint(low - 64, low - 1)
+                rest = sum(q[c] * pixel[c] for c in range(3) if c != strongest) + 16 * q[3]
+                pixel[strongest] = max(0, min(255, round((256 * target - rest) / q[strongest])))
+                if arith.pixel_transmission(pixel, q, floor).t12_raw < low:
+                    break
+            row.append(tuple(pixel))
+        image.append(row)
+    return image
+
+
+def under_floor_count(image, coef_rows, floor):
+    low = 16 * max(floor, 1)
+    return sum(1 for y, row in enumerate(image) for x, pixel in enumerate(row)
+               if arith.pixel_transmission(pixel, arith.interpolate(coef_rows, x, y), floor).t12_raw < low)
+
+
+def steep_seed(candidates, settings, floors, seed_of_image):
+    """First seed of flat_blocks whose coefficients put every pixel of
+    under_floor_image below each of the floors."""
+    size = settings.width * settings.height
+    for seed in itertools.count(1):
+        sequence = FrameSequence(candidates)
+        image = flat_blocks(settings.width, settings.height, seed)
+        sequence.push(InputFrame(image_lines(image), settings))
+        coef = sequence.result.frames[-1].coef
+        if all(under_floor_count(under_floor_image(coef, settings.air, floor, settings.width, settings.height,
+                                                   seed_of_image), coef, floor) == size for floor in floors):
+            return seed
+
+
 def flat_block_sums(color, air, candidates):
     red, green, blue = color
     sums = arith.BlockSums(candidates, n=1024, sr=1024 * red, sg=1024 * green, sb=1024 * blue,
@@ -997,18 +1096,26 @@
 
     # registers after reset
     case.note("registers")
-    case.read(ID, 0x44480100 | case.candidates)
+    case.read(ID, id_value(case.candidates))
     case.read(CONTROL, 0)
     case.read(STATUS, 0)
     case.read(FRAME_COUNT, 0)
     case.read(SOLVER_MAX, 0)
     case.read(HOLD_COUNT, 0)
     case.read_settings()
-    for address in (0x02C, 0x038, 0x03C, 0x040, 0x100, 0x800, 0xFFC):
+    for address in (0x044, 0x038, 0x03C, 0x040, 0x100, 0x800, 0xFFC):
         case.write(address, 0xFFFFFFFF)
         case.read(address, 0)
+
+    # BYPASS field and strobes, left at 0. The channel orders are given, so
+    # that the later writes keep theirs.
+    case.read(BYPASS, 0)
+    for data, strobe, order in ((0xFFFFFFFF, 0xF, 0), (0xFFFFFFFE, 0xF, 1), (0x00000001, 0xE, 2),
+                                (0x00000003, 0x1, 1), (0x00000000, 0xF, 0)):
+        case.write(BYPASS, data, strobe, order=order)
+        case.read(BYPASS, case.register(BYPASS))
     case.read_settings()
-    case.read(ID, 0x44480100 | case.candidates)
+    case.read(ID, id_value(case.candidates))
 
     # limits, fields and byte strobes
     for address, data in ((WIDTH, 5), (WIDTH, 0x7FF), (WIDTH, 0xFFFFF840), (WIDTH, 1281),
@@ -1032,7 +1139,7 @@
     case.write(WIDTH | 0x3, 0x58)
     case.read(WIDTH | 0x1, 0x58)
     case.read(WIDTH, 0x58)
-    case.read(ID | 0x2, 0x44480100 | case.candidates)
+    case.read(ID | 0x2, id_value(case.candidates))
 
     # read and write of one register on one edge
     case.emit("READ_WRITE", FLOOR, 77, case.register(FLOOR))
@@ -1144,6 +1251,110 @@
     case.drain()
 
 
+def bypass(case):
+    case.gaps(0, 0)
+    case.ready(READY_ALWAYS)
+    case.follow_unbypassed()
+
+    # registers after reset
+    case.read(BYPASS, 0)
+    case.read(ID, id_value(case.candidates))
+
+    # Frames of 96 lines follow each other without a hold, so that the last
+    # pixels of one frame and the first of the next are in the pipeline
+    # together.
+    case.setup(width=64, height=96, loss=200, air=0xE8ECF0, floor=20, blend=6, eps=80)
+    case.go()
+    first = case.frame(1401)
+    case.check(first, 48)
+    second = case.frame(1402)
+    case.check(second, 48)
+
+    # Bypass two frames back to back, one in each settings bank, with a
+    # stall in the second. The restored frame after them uses the
+    # coefficients of the last bypassed frame.
+    case.note("bypassed")
+    case.write_at(second, 90, BYPASS, 1)
+    case.read(BYPASS, 1)
+    third = case.frame(1403)
+    case.check(third, 48)
+    fourth = case.frame(1404)
+    case.stall(fourth, 30, 10, 300)
+    case.check(fourth, 60)
+    case.write_at(fourth, 90, BYPASS, 0)
+    case.read(BYPASS, 0)
+    fifth = case.frame(1405)
+    case.check(fifth, 48)
+
+    # register reset in a bypassed frame
+    case.note("reg reset")
+    case.write_at(fifth, 92, BYPASS, 1)
+    sixth = case.frame(1406)
+    case.wait_in(sixth.pixel(20))
+    case.register_reset(4, WIDTH, 64)
+    case.read_settings(bypass=True)
+    for address, value in ((HEIGHT, 96), (AIRLIGHT, 0xE8ECF0), (FLOOR, 20), (BLEND, 6), (LOSS, 200),
+                           (REGULARIZATION, 80)):
+        case.write(address, value, deadline=True)
+    case.check(sixth, 60)
+    seventh = case.frame(1407)
+    case.check(seventh, 48)
+
+    # BYPASS written on the edge of a start of frame and one edge later,
+    # with random output ready from here on
+    case.note("collide")
+    case.ready(READY_RANDOM, 70)
+    frame = case.sof_collide(1408, BYPASS, 1, 0)
+    case.check(frame, 48)
+    frame = case.frame(1409)
+    case.check(frame, 48)
+    frame = case.sof_collide(1410, BYPASS, 0, 1)
+    case.check(frame, 48)
+
+    # A core reset keeps BYPASS. The first frame after it passes unchanged
+    # anyway, and the second is bypassed.
+    case.note("core reset")
+    case.write_at(frame, 90, BYPASS, 1)
+    case.pause()
+    case.core_reset(6)
+    case.read(BYPASS, 1)
+    frame = case.frame(1411)
+    case.check(frame, 48)
+    frame = case.frame(1412)
+    case.check(frame, 48)
+    case.write_at(frame, 90, BYPASS, 0)
+    frame = case.frame(1413)
+    case.check(frame, 48)
+    case.drain()
+
+
+def low_floor(case):
+    case.gaps(2, 40)
+    case.ready(READY_ALWAYS)
+
+    # Flat blocks without regularization give steep gains, which take the
+    # pixels of the next frame under floors of 5, 3 and 0. These floors have
+    # 6, 7 and 8 leading zeros in their normal form. The blend weight is 0,
+    # so that every flat frame leaves the same coefficients.
+    case.setup(width=64, height=64, loss=255, eps=0, blend=0, floor=5)
+    floors = (5, 3, 0)
+    seed = steep_seed(case.candidates, case.settings(), floors, 1501)
+    print("gen_cases: low_floor, steep gains from seed %d" % seed)
+    case.go()
+    for number, floor in enumerate(floors):
+        if number:
+            case.write_at(frame, 60, FLOOR, floor)
+        frame = case.frame(seed, image=flat_blocks(64, 64, seed))
+        case.check(frame, 32)
+        coef = case.model.result.frames[-1].coef
+        image = under_floor_image(coef, case.settings().air, floor, 64, 64, 1501)
+        count = under_floor_count(image, coef, floor)
+        print("gen_cases: low_floor, floor %d, %d pixels under it" % (floor, count))
+        frame = case.frame(1501, image=image)
+        case.check(frame, 32)
+    case.drain()
+
+
 def coef_depth(case):
     case.gaps(2, 50)
     case.ready(READY_ALWAYS)
@@ -1163,7 +1374,8 @@
 RUNS = (("workload", workload), ("receiver", receiver), ("backpressure", backpressure),
         ("stalls", stalls), ("resets", resets), ("settings", settings), ("widths", widths),
         ("short_frames", short_frames), ("aborted", aborted), ("collisions", collisions),
-        ("large", large), ("extremes", extremes), ("coef_depth", coef_depth))
+        ("large", large), ("extremes", extremes), ("coef_depth", coef_depth), ("bypass", bypass),
+        ("low_floor", low_floor))
 
 
 def candidates_of_rtl():
diff -ruN -x '*.hex' a/tests/model/test_bypass.py b/tests/model/test_bypass.py
--- a/tests/model/test_bypass.py
+++ b/tests/model/test_bypass.py
@@ -0,0 +1,115 @@
+"""Bypassed frames"""
+
+import pytest
+
+from frame_cases import BASE, HEIGHT, WIDTH, frame, stream
+from model import FrameSequence, Settings, id_value
+from model.arith import reciprocal, recover_pixel, restore, split_rgb
+from model.dhz_model import load_scenario
+
+FRAME = WIDTH * HEIGHT
+BYPASSED = BASE.updated(bypass=1)
+
+
+def run(frames):
+    return FrameSequence(8).run(frames)
+
+
+def pixels_of(result, number):
+    return result.pixels[number * FRAME:(number + 1) * FRAME]
+
+
+def test_transmission_one_returns_every_color():
+    steps = reciprocal(4096)
+    assert (steps.p, steps.y1) == (12, 65536)
+    checked = 0
+    for air in range(256):
+        for level in range(256):
+            assert restore((level,), (air,), steps.p, steps.y1) == (level,)
+            checked += 1
+    assert checked == 65536
+    print("t12 4096: %d color and airlight pairs return the color" % checked)
+
+
+@pytest.mark.parametrize("q", [(0, 0, 0, 0), (-30000, 2000, 500, -70000), (9000, 9000, 9000, 200000),
+                               (123, -456, 789, 1000)])
+def test_bypass_holds_transmission_at_one(q):
+    for pixel, air, floor in [((0, 0, 0), (255, 255, 255), 0), ((255, 128, 3), (0, 90, 240), 255),
+                              ((17, 240, 241), (240, 240, 240), 26)]:
+        steps = recover_pixel(pixel, q, air, floor, bypass=True)
+        assert steps.t12 == 4096
+        assert steps.out == pixel
+
+
+def test_bypass_setting_limits():
+    Settings(bypass=1).check()
+    with pytest.raises(ValueError):
+        Settings(bypass=2).check()
+
+
+def test_id_version():
+    assert id_value(4) == 0x44480204
+    assert id_value(12) == 0x4448020C
+
+
+def test_bypassed_frames_return_input_and_keep_coefficients():
+    # frames 2 and 3 bypassed, one of each settings bank
+    plain = [frame(1), frame(2), frame(3), frame(4), frame(5)]
+    mixed = [frame(1), frame(2, BYPASSED), frame(3, BYPASSED), frame(4), frame(5)]
+    reference = run(plain)
+    result = run(mixed)
+
+    for number in (2, 3):
+        assert not result.frames[number - 1].first
+        assert pixels_of(result, number - 1) == stream(mixed[number - 1:number])
+        changed = sum(1 for a, b in zip(pixels_of(reference, number - 1), stream(plain[number - 1:number]))
+                      if a != b)
+        assert changed > FRAME // 2
+        print("frame %d: %d pixels unchanged, %d changed when restored" % (number, FRAME, changed))
+
+    # statistics and solver run as in a restored frame
+    for number in range(5):
+        assert result.frames[number].trans == reference.frames[number].trans
+        assert result.frames[number].words == reference.frames[number].words
+    for number in (1, 4, 5):
+        assert pixels_of(result, number - 1) == pixels_of(reference, number - 1)
+    assert result.frames[3].used and not result.frames[3].first
+    print("frames 4 and 5: restored as in the sequence without bypass")
+
+
+def test_bypass_first_frame_and_back_to_back_switch():
+    # a bypassed first frame gives the same pixels as a restored one
+    result = run([frame(1, BYPASSED), frame(2), frame(3, BYPASSED)])
+    reference = run([frame(1), frame(2), frame(3)])
+    assert pixels_of(result, 0) == pixels_of(reference, 0) == stream([frame(1)])
+    assert pixels_of(result, 1) == pixels_of(reference, 1)
+    assert pixels_of(result, 2) == stream([frame(3)])
+    assert pixels_of(reference, 2) != stream([frame(3)])
+
+
+def test_bypass_in_a_dropped_frame():
+    # the pixels before the fault leave unrestored, those after it unchanged anyway
+    mixed = [frame(1), frame(2, BYPASSED, line_lengths={5: 100}), frame(3), frame(4)]
+    plain = [frame(1), frame(2, line_lengths={5: 100}), frame(3), frame(4)]
+    result = run(mixed)
+    reference = run(plain)
+    second = stream(mixed[1:2])
+    assert result.frames[1].dropped
+    assert result.pixels[FRAME:FRAME + len(second)] == second
+    assert reference.pixels[FRAME:FRAME + len(second)] != second
+    assert result.pixels[FRAME + len(second):] == reference.pixels[FRAME + len(second):]
+
+
+def test_scenario_bypass_key():
+    scenario = {"candidates": 8, "frames": [
+        {"width": 64, "height": 32, "seed": 1},
+        {"seed": 2, "settings": {"bypass": 1}},
+        {"seed": 3, "settings": {"bypass": "0"}},
+    ]}
+    candidates, frames = load_scenario(scenario)
+    assert [item.settings.bypass for item in frames] == [0, 1, 0]
+    result = FrameSequence(candidates).run(frames)
+    second = [pixel for line in frames[1].lines for pixel in line]
+    assert result.pixels[2048:4096] == second
+    assert [split_rgb(data) for data, _, _ in result.pixels[4096:]] != \
+        [split_rgb(data) for line in frames[2].lines for data, _, _ in line]
