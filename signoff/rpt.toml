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
# Feed points on the M9 straps under the bump array, as the top's floorplan writes them for its die
# (286.36 x 372.33 um). The sign-off target stops when the floorplan's list differs from this one.
[power]
sources.VDD = [["M9", 21.52, 26.16], ["M9", 21.52, 106.16], ["M9", 21.52, 186.16], ["M9", 21.52, 266.16], ["M9", 21.52, 346.16], ["M9", 61.52, 66.16], ["M9", 61.52, 146.16], ["M9", 61.52, 226.16], ["M9", 61.52, 306.16], ["M9", 101.52, 26.16], ["M9", 101.52, 106.16], ["M9", 101.52, 186.16], ["M9", 101.52, 266.16], ["M9", 101.52, 346.16], ["M9", 141.52, 66.16], ["M9", 141.52, 146.16], ["M9", 141.52, 226.16], ["M9", 141.52, 306.16], ["M9", 181.52, 26.16], ["M9", 181.52, 106.16], ["M9", 181.52, 186.16], ["M9", 181.52, 266.16], ["M9", 181.52, 346.16], ["M9", 221.52, 66.16], ["M9", 221.52, 146.16], ["M9", 221.52, 226.16], ["M9", 221.52, 306.16], ["M9", 261.52, 26.16], ["M9", 261.52, 106.16], ["M9", 261.52, 186.16], ["M9", 261.52, 266.16], ["M9", 261.52, 346.16]]
sources.VSS = [["M9", 24.72, 66.16], ["M9", 24.72, 146.16], ["M9", 24.72, 226.16], ["M9", 24.72, 306.16], ["M9", 64.72, 26.16], ["M9", 64.72, 106.16], ["M9", 64.72, 186.16], ["M9", 64.72, 266.16], ["M9", 64.72, 346.16], ["M9", 104.72, 66.16], ["M9", 104.72, 146.16], ["M9", 104.72, 226.16], ["M9", 104.72, 306.16], ["M9", 144.72, 26.16], ["M9", 144.72, 106.16], ["M9", 144.72, 186.16], ["M9", 144.72, 266.16], ["M9", 144.72, 346.16], ["M9", 184.72, 66.16], ["M9", 184.72, 146.16], ["M9", 184.72, 226.16], ["M9", 184.72, 306.16], ["M9", 224.72, 26.16], ["M9", 224.72, 106.16], ["M9", 224.72, 186.16], ["M9", 224.72, 266.16], ["M9", 224.72, 346.16], ["M9", 264.72, 66.16], ["M9", 264.72, 146.16], ["M9", 264.72, 226.16], ["M9", 264.72, 306.16]]
