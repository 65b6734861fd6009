# llc_tag sign-off: the implementation's part; the specification's limits are included

include = "signoff/llc_tag.limits.toml"
design = "design.json"
patience = 4

# The database under judgement is the hold ECO's; -D variant=base -D stage=3_place reads the placed design.
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/llc_tag/base/1_2_yosys.v"
odb = "build/flow/results/asap7/llc_tag/$variant/$stage.odb"
gds = "build/flow/results/asap7/llc_tag/$variant/6_final.gds"

# seven-metal platform derived by scripts/make_platform.py
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/llc_tag.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/llc_tag.sdc"]

# Hand-off views, written by make views ahead of sign-off from the database under judgement. Liberty headers name
# the run that wrote them; the LEF and SDC headers name none, so that a rebuild under another run equals them.
[[rebuilt]]
committed = "views/llc_tag.lef"
built = "build/views/llc_tag.lef"

[[rebuilt]]
committed = "views/llc_tag_*.lib"
built = "build/views/llc_tag_*.lib"

[[rebuilt]]
committed = "views/llc_tag_*.sdc"
built = "build/views/llc_tag_*.sdc"

# tag, count and predictor arrays
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# the kit's Verilog model of this macro has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]


# register port inputs that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so reg_addr[1:0] is not decoded, and no register has a writable bit above bit 3 (a counter clears on a write of any data)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, so both resets are inputs timed on clk with the shift budget, and the synchronizer flops keep their recovery and removal checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*", "u_reg_port.done_level*"]
reason = "the register port's request and done levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write*", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*", "u_reg_port.read_data*"]
reason = "held access fields and read data are sampled only after the synchronized request or done level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into eight chains after global placement"

# activity for power: the steady interleaved window through the end of the fill window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
