include = "signoff/dhz.limits.toml"
design = "eco/design.json"

# about 70,000 placed cells: give every tool three times its usual time
patience = 3

# the two clocks share one source with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# the release's database and GDS, and the synthesized netlist that equivalence compares
[files]
synth = "build/release/flow/1_synth.v"
odb = "build/release/flow/final.odb"
gds = "build/release/flow/final.gds"

# register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY; unlisted addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word aligned and at most 24 bits wide, so address bits 1:0 and the top byte lane are ignored"

# SRAM macros, the kit's own views
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dhz_shift.sdc"]

# scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# resets enter through two-flop synchronizers in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets directly"

# power and cell area as for release 1.1: at least 20% under release 1.0's 46.91 mW, and no more cell area than
# release 1.0
[[goal]]
figure = "power_mw"
max = 37.5

[[goal]]
figure = "cell_area_um2"
max = 1080510

# hold branches behind a gate of the same load term: the gate opens only when the load is true, so in functional
# mode the register never sees an edge with its load false
[[coverage.exclude]]
module = "dhz_rowacc"
text = ["if (accumulate & ~segment_end) begin", "if (wait_from_push) begin"]
reason = "acc and the wait slot are clocked by u_cg_segment and u_cg_wait, whose enables are these load terms with the stall"

[[coverage.exclude]]
module = "dhz_coef"
text = ["end else if (cf_coef_ack & sv_coef_row_end) begin"]
reason = "row_written is clocked by u_cg_rows, which opens only on this load or on a flush, whose branch comes first"
