# Cameron-RPT top
include = "signoff/rpt.limits.toml"
design = "design.json"

[vars]
out = "build/rpt"

[files]
synth = "$out/synth/netlist.v"
def = "$out/final/final.def"
gds = "$out/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpt_shift.sdc"]

# port drivers, loads and budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hardened partitions
[[macro]]
name = "rpt_lane"
lef = "build/rpt_lane/views/rpt_lane.lef"
gds = "build/rpt_lane/views/rpt_lane.gds"
lib = { slow = "build/rpt_lane/views/rpt_lane_SS.lib", typical = "build/rpt_lane/views/rpt_lane_TT.lib", fast = "build/rpt_lane/views/rpt_lane_FF.lib" }

[[macro]]
name = "rpt_scatter"
lef = "build/rpt_scatter/views/rpt_scatter.lef"
gds = "build/rpt_scatter/views/rpt_scatter.gds"
lib = { slow = "build/rpt_scatter/views/rpt_scatter_SS.lib", typical = "build/rpt_scatter/views/rpt_scatter_TT.lib", fast = "build/rpt_scatter/views/rpt_scatter_FF.lib" }

# SRAM macros inside the lanes
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# reset and scan
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the scan chains and still synchronizes rst_n to test_clk in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# power
# Feed points on the M9 straps under the bump array of the first-cut die (270 x 350 um).
[power]
sources.VDD = [["M9", 13.36, 14.96], ["M9", 13.36, 94.96], ["M9", 13.36, 174.96], ["M9", 13.36, 254.96], ["M9", 13.36, 334.96],
               ["M9", 53.36, 54.96], ["M9", 53.36, 134.96], ["M9", 53.36, 214.96], ["M9", 53.36, 294.96],
               ["M9", 93.36, 14.96], ["M9", 93.36, 94.96], ["M9", 93.36, 174.96], ["M9", 93.36, 254.96], ["M9", 93.36, 334.96],
               ["M9", 133.36, 54.96], ["M9", 133.36, 134.96], ["M9", 133.36, 214.96], ["M9", 133.36, 294.96],
               ["M9", 173.36, 14.96], ["M9", 173.36, 94.96], ["M9", 173.36, 174.96], ["M9", 173.36, 254.96], ["M9", 173.36, 334.96],
               ["M9", 213.36, 54.96], ["M9", 213.36, 134.96], ["M9", 213.36, 214.96], ["M9", 213.36, 294.96],
               ["M9", 253.36, 14.96], ["M9", 253.36, 94.96], ["M9", 253.36, 174.96], ["M9", 253.36, 254.96], ["M9", 253.36, 334.96]]
sources.VSS = [["M9", 16.56, 54.96], ["M9", 16.56, 134.96], ["M9", 16.56, 214.96], ["M9", 16.56, 294.96],
               ["M9", 56.56, 14.96], ["M9", 56.56, 94.96], ["M9", 56.56, 174.96], ["M9", 56.56, 254.96], ["M9", 56.56, 334.96],
               ["M9", 96.56, 54.96], ["M9", 96.56, 134.96], ["M9", 96.56, 214.96], ["M9", 96.56, 294.96],
               ["M9", 136.56, 14.96], ["M9", 136.56, 94.96], ["M9", 136.56, 174.96], ["M9", 136.56, 254.96], ["M9", 136.56, 334.96],
               ["M9", 176.56, 54.96], ["M9", 176.56, 134.96], ["M9", 176.56, 214.96], ["M9", 176.56, 294.96],
               ["M9", 216.56, 14.96], ["M9", 216.56, 94.96], ["M9", 216.56, 174.96], ["M9", 216.56, 254.96], ["M9", 216.56, 334.96],
               ["M9", 256.56, 54.96], ["M9", 256.56, 134.96], ["M9", 256.56, 214.96], ["M9", 256.56, 294.96]]
