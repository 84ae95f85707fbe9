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
# (297.11 x 403.92 um). The sign-off target stops when the floorplan's list differs from this one.
[power]
sources.VDD = [["M9", 26.88, 21.92], ["M9", 26.88, 101.92], ["M9", 26.88, 181.92], ["M9", 26.88, 261.92], ["M9", 26.88, 341.92], ["M9", 66.88, 61.92], ["M9", 66.88, 141.92], ["M9", 66.88, 221.92], ["M9", 66.88, 301.92], ["M9", 66.88, 381.92], ["M9", 106.88, 21.92], ["M9", 106.88, 101.92], ["M9", 106.88, 181.92], ["M9", 106.88, 261.92], ["M9", 106.88, 341.92], ["M9", 146.88, 61.92], ["M9", 146.88, 141.92], ["M9", 146.88, 221.92], ["M9", 146.88, 301.92], ["M9", 146.88, 381.92], ["M9", 186.88, 21.92], ["M9", 186.88, 101.92], ["M9", 186.88, 181.92], ["M9", 186.88, 261.92], ["M9", 186.88, 341.92], ["M9", 226.88, 61.92], ["M9", 226.88, 141.92], ["M9", 226.88, 221.92], ["M9", 226.88, 301.92], ["M9", 226.88, 381.92], ["M9", 266.88, 21.92], ["M9", 266.88, 101.92], ["M9", 266.88, 181.92], ["M9", 266.88, 261.92], ["M9", 266.88, 341.92]]
sources.VSS = [["M9", 30.08, 61.92], ["M9", 30.08, 141.92], ["M9", 30.08, 221.92], ["M9", 30.08, 301.92], ["M9", 30.08, 381.92], ["M9", 70.08, 21.92], ["M9", 70.08, 101.92], ["M9", 70.08, 181.92], ["M9", 70.08, 261.92], ["M9", 70.08, 341.92], ["M9", 110.08, 61.92], ["M9", 110.08, 141.92], ["M9", 110.08, 221.92], ["M9", 110.08, 301.92], ["M9", 110.08, 381.92], ["M9", 150.08, 21.92], ["M9", 150.08, 101.92], ["M9", 150.08, 181.92], ["M9", 150.08, 261.92], ["M9", 150.08, 341.92], ["M9", 190.08, 61.92], ["M9", 190.08, 141.92], ["M9", 190.08, 221.92], ["M9", 190.08, 301.92], ["M9", 190.08, 381.92], ["M9", 230.08, 21.92], ["M9", 230.08, 101.92], ["M9", 230.08, 181.92], ["M9", 230.08, 261.92], ["M9", 230.08, 341.92], ["M9", 270.08, 61.92], ["M9", 270.08, 141.92], ["M9", 270.08, 221.92], ["M9", 270.08, 301.92], ["M9", 270.08, 381.92]]
