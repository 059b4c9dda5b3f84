include = "signoff/rosendale_gfp.limits.toml"
design = "design_standard.json"

# Release 1.3's layout at the standard grade, clk_line at 1244.16 MHz. The flow's results folder, and the views that make views builds from it; make signoff passes its own
[vars]
results = "build/flow"
views = "$results/views"

[files]
synth = "$results/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Release 1.2's targets, which the standard grade keeps
[[goal]]
figure = "cell_area_um2"
max = 15200

[[goal]]
figure = "power_mw"
max = 188.95

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_standard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification's entries leave out (clocks, resets, test pins), and every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fab.credit_read_gray", "u_ingress_fab.fifo_write_gray", "u_ingress_line.credit_write_gray", "u_ingress_line.fifo_read_gray", "u_regs.line_ack", "u_regs.line_busy", "u_regs.u_port.line_req"]
reason = "Gray pointers of the ingress FIFOs and the credit event FIFO, and the levels of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
to = ["u_clocks.u_line_rst.stage1", "u_clocks.u_line_rst_in_fab.stage1"]
reason = "the line reset pin is synchronized into clk_line and, for the ingress crossings, into clk_fab"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_clocks.u_fab_rst.stage1", "u_clocks.u_fab_rst_in_line.stage1"]
reason = "the fabric reset pin is synchronized into clk_fab and, for the ingress crossings, into clk_line"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clocks.u_cfg_rst.stage1"]
reason = "the management reset pin is synchronized into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.cmd_we", "u_regs.u_port.cmd_addr", "u_regs.u_port.cmd_wdata"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "the command is held in clk_cfg while the request level is high, and clk_line takes it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.line_rdata"]
to = ["u_regs.u_port.cfg_rdata"]
reason = "read data is held in clk_line while the acknowledge level is high, and clk_cfg takes it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_line.credit_slot"]
to = ["u_ingress_fab.event_absolute", "u_ingress_fab.event_client", "u_ingress_fab.event_desc", "u_ingress_fab.event_words"]
reason = "credit events are held in the line side's slots until the synchronized Gray write pointer shows them to clk_fab"

# Views committed for integration, equal to the ones make views builds
[[rebuilt]]
committed = "views/rosendale_gfp.lef"
built = "$views/rosendale_gfp.lef"

[[rebuilt]]
committed = "views/rosendale_gfp_SS.lib"
built = "$views/rosendale_gfp_SS.lib"

[[rebuilt]]
committed = "views/rosendale_gfp_TT.lib"
built = "$views/rosendale_gfp_TT.lib"

[[rebuilt]]
committed = "views/rosendale_gfp_FF.lib"
built = "$views/rosendale_gfp_FF.lib"

[[rebuilt]]
committed = "views/rosendale_gfp_shift_SS.lib"
built = "$views/rosendale_gfp_shift_SS.lib"

[[rebuilt]]
committed = "views/rosendale_gfp_shift_TT.lib"
built = "$views/rosendale_gfp_shift_TT.lib"

[[rebuilt]]
committed = "views/rosendale_gfp_shift_FF.lib"
built = "$views/rosendale_gfp_shift_FF.lib"
