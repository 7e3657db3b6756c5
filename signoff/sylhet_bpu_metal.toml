include = "signoff/sylhet_bpu.limits.toml"
design = "eco/design.json"

[files]
synth = "build/metal/synth/sylhet_bpu.v"
def = "build/metal/11_metal.def"
gds = "build/metal/11_metal.gds"

# UPDATED KIT
# Liberty without the banned cells, and extraction rules with M1 to M5 capacitance raised by 15%, both
# made by scripts/kit_update.py. The banned cells stand in libraries of their own (extra_lib), only so
# that the start layout and the synthesized netlist, which hold them, can be read by the frozen,
# equivalence and gate-level checks. The ECO's layout is held to none of them by banned-check.
[[corner]]
name = "SS"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
extra_lib = ["build/kit/banned_lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
extra_lib = ["build/kit/banned_lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
extra_lib = ["build/kit/banned_lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# METAL-ONLY REVISION
[frozen]
start = "build/eco/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 2 is made in metal on the released kit-update database: spare cells are rewired and nothing is added, removed, moved or resized; only the changed connections are routed, on M2 to M5, with every other net held, so M6 to M9 and the vias above M5 stay as released"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/metal/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/metal/src/tb/models/fakeregfile_64x64.sv"]

# PORTS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CTRL holds four bits; the port keeps the specification's 32-bit data"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.cross_request"]
reason = "request and acknowledge of the four-phase register channel, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_q"]
to = ["u_regs.u_cfg_rst_sync.stage1"]
reason = "configuration reset, registered at its pin, into a two-flop synchronizer that resets the core side of the channel and the core copy of CTRL"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_kind", "u_regs.cross_value"]
to = ["u_regs.core_ctrl", "u_regs.hold"]
reason = "channel payload, held stable while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold"]
to = ["u_regs.reg_rdata"]
reason = "read data, captured before the acknowledge rises and held while it is up"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal the ones that make views builds from this layout.
[[rebuilt]]
committed = "views/metal/sylhet_bpu.lef"
built = "build/views/sylhet_bpu.lef"

[[rebuilt]]
committed = "views/metal/sylhet_bpu_*.lib"
built = "build/views/sylhet_bpu_*.lib"
