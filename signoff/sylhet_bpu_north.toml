include = "signoff/sylhet_bpu_north.limits.toml"
design = "north/design.json"

[files]
synth = "build/north/synth/sylhet_bpu.v"
def = "build/north/9_final.def"
gds = "build/north/9_final.gds"

# UPDATED KIT
# The derivative is synthesized and laid out on the updated kit alone: Liberty without the banned cells, and
# extraction rules with M1 to M5 capacitance raised by 15%, both made by scripts/kit_update.py.
[[corner]]
name = "SS_update"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT_update"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF_update"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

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

[[goal]]
figure = "cell_area_um2"
max = 2800

# HAND-OFF VIEWS
# The committed abstract and timing models must equal the ones that make views builds from this layout.
[[rebuilt]]
committed = "views/north/sylhet_bpu.lef"
built = "build/views_north/sylhet_bpu.lef"

[[rebuilt]]
committed = "views/north/sylhet_bpu_*.lib"
built = "build/views_north/sylhet_bpu_*.lib"
