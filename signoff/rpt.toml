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
# (296.62 x 387.72 um). The sign-off target stops when the floorplan's list differs from this one.
[power]
sources.VDD = [["M9", 26.740, 26.84], ["M9", 26.740, 28.84], ["M9", 26.740, 30.84], ["M9", 26.740, 32.84], ["M9", 26.740, 34.84], ["M9", 26.740, 36.84], ["M9", 26.740, 38.84], ["M9", 26.740, 40.84], ["M9", 32.740, 26.84], ["M9", 32.740, 28.84], ["M9", 32.740, 30.84], ["M9", 32.740, 32.84], ["M9", 32.740, 34.84], ["M9", 32.740, 36.84], ["M9", 32.740, 38.84], ["M9", 32.740, 40.84], ["M9", 26.740, 106.84], ["M9", 26.740, 108.84], ["M9", 26.740, 110.84], ["M9", 26.740, 112.84], ["M9", 26.740, 114.84], ["M9", 26.740, 116.84], ["M9", 26.740, 118.84], ["M9", 26.740, 120.84], ["M9", 32.740, 106.84], ["M9", 32.740, 108.84], ["M9", 32.740, 110.84], ["M9", 32.740, 112.84], ["M9", 32.740, 114.84], ["M9", 32.740, 116.84], ["M9", 32.740, 118.84], ["M9", 32.740, 120.84], ["M9", 26.740, 186.84], ["M9", 26.740, 188.84], ["M9", 26.740, 190.84], ["M9", 26.740, 192.84], ["M9", 26.740, 194.84], ["M9", 26.740, 196.84], ["M9", 26.740, 198.84], ["M9", 26.740, 200.84], ["M9", 32.740, 186.84], ["M9", 32.740, 188.84], ["M9", 32.740, 190.84], ["M9", 32.740, 192.84], ["M9", 32.740, 194.84], ["M9", 32.740, 196.84], ["M9", 32.740, 198.84], ["M9", 32.740, 200.84], ["M9", 26.740, 266.84], ["M9", 26.740, 268.84], ["M9", 26.740, 270.84], ["M9", 26.740, 272.84], ["M9", 26.740, 274.84], ["M9", 26.740, 276.84], ["M9", 26.740, 278.84], ["M9", 26.740, 280.84], ["M9", 32.740, 266.84], ["M9", 32.740, 268.84], ["M9", 32.740, 270.84], ["M9", 32.740, 272.84], ["M9", 32.740, 274.84], ["M9", 32.740, 276.84], ["M9", 32.740, 278.84], ["M9", 32.740, 280.84], ["M9", 26.740, 346.84], ["M9", 26.740, 348.84], ["M9", 26.740, 350.84], ["M9", 26.740, 352.84], ["M9", 26.740, 354.84], ["M9", 26.740, 356.84], ["M9", 26.740, 358.84], ["M9", 26.740, 360.84], ["M9", 32.740, 346.84], ["M9", 32.740, 348.84], ["M9", 32.740, 350.84], ["M9", 32.740, 352.84], ["M9", 32.740, 354.84], ["M9", 32.740, 356.84], ["M9", 32.740, 358.84], ["M9", 32.740, 360.84], ["M9", 62.740, 66.84], ["M9", 62.740, 68.84], ["M9", 62.740, 70.84], ["M9", 62.740, 72.84], ["M9", 62.740, 74.84], ["M9", 62.740, 76.84], ["M9", 62.740, 78.84], ["M9", 62.740, 80.84], ["M9", 68.740, 66.84], ["M9", 68.740, 68.84], ["M9", 68.740, 70.84], ["M9", 68.740, 72.84], ["M9", 68.740, 74.84], ["M9", 68.740, 76.84], ["M9", 68.740, 78.84], ["M9", 68.740, 80.84], ["M9", 74.740, 66.84], ["M9", 74.740, 68.84], ["M9", 74.740, 70.84], ["M9", 74.740, 72.84], ["M9", 74.740, 74.84], ["M9", 74.740, 76.84], ["M9", 74.740, 78.84], ["M9", 74.740, 80.84], ["M9", 62.740, 146.84], ["M9", 62.740, 148.84], ["M9", 62.740, 150.84], ["M9", 62.740, 152.84], ["M9", 62.740, 154.84], ["M9", 62.740, 156.84], ["M9", 62.740, 158.84], ["M9", 62.740, 160.84], ["M9", 68.740, 146.84], ["M9", 68.740, 148.84], ["M9", 68.740, 150.84], ["M9", 68.740, 152.84], ["M9", 68.740, 154.84], ["M9", 68.740, 156.84], ["M9", 68.740, 158.84], ["M9", 68.740, 160.84], ["M9", 74.740, 146.84], ["M9", 74.740, 148.84], ["M9", 74.740, 150.84], ["M9", 74.740, 152.84], ["M9", 74.740, 154.84], ["M9", 74.740, 156.84], ["M9", 74.740, 158.84], ["M9", 74.740, 160.84], ["M9", 62.740, 226.84], ["M9", 62.740, 228.84], ["M9", 62.740, 230.84], ["M9", 62.740, 232.84], ["M9", 62.740, 234.84], ["M9", 62.740, 236.84], ["M9", 62.740, 238.84], ["M9", 62.740, 240.84], ["M9", 68.740, 226.84], ["M9", 68.740, 228.84], ["M9", 68.740, 230.84], ["M9", 68.740, 232.84], ["M9", 68.740, 234.84], ["M9", 68.740, 236.84], ["M9", 68.740, 238.84], ["M9", 68.740, 240.84], ["M9", 74.740, 226.84], ["M9", 74.740, 228.84], ["M9", 74.740, 230.84], ["M9", 74.740, 232.84], ["M9", 74.740, 234.84], ["M9", 74.740, 236.84], ["M9", 74.740, 238.84], ["M9", 74.740, 240.84], ["M9", 62.740, 306.84], ["M9", 62.740, 308.84], ["M9", 62.740, 310.84], ["M9", 62.740, 312.84], ["M9", 62.740, 314.84], ["M9", 62.740, 316.84], ["M9", 62.740, 318.84], ["M9", 62.740, 320.84], ["M9", 68.740, 306.84], ["M9", 68.740, 308.84], ["M9", 68.740, 310.84], ["M9", 68.740, 312.84], ["M9", 68.740, 314.84], ["M9", 68.740, 316.84], ["M9", 68.740, 318.84], ["M9", 68.740, 320.84], ["M9", 74.740, 306.84], ["M9", 74.740, 308.84], ["M9", 74.740, 310.84], ["M9", 74.740, 312.84], ["M9", 74.740, 314.84], ["M9", 74.740, 316.84], ["M9", 74.740, 318.84], ["M9", 74.740, 320.84], ["M9", 104.740, 26.84], ["M9", 104.740, 28.84], ["M9", 104.740, 30.84], ["M9", 104.740, 32.84], ["M9", 104.740, 34.84], ["M9", 104.740, 36.84], ["M9", 104.740, 38.84], ["M9", 104.740, 40.84], ["M9", 110.740, 26.84], ["M9", 110.740, 28.84], ["M9", 110.740, 30.84], ["M9", 110.740, 32.84], ["M9", 110.740, 34.84], ["M9", 110.740, 36.84], ["M9", 110.740, 38.84], ["M9", 110.740, 40.84], ["M9", 104.740, 106.84], ["M9", 104.740, 108.84], ["M9", 104.740, 110.84], ["M9", 104.740, 112.84], ["M9", 104.740, 114.84], ["M9", 104.740, 116.84], ["M9", 104.740, 118.84], ["M9", 104.740, 120.84], ["M9", 110.740, 106.84], ["M9", 110.740, 108.84], ["M9", 110.740, 110.84], ["M9", 110.740, 112.84], ["M9", 110.740, 114.84], ["M9", 110.740, 116.84], ["M9", 110.740, 118.84], ["M9", 110.740, 120.84], ["M9", 104.740, 186.84], ["M9", 104.740, 188.84], ["M9", 104.740, 190.84], ["M9", 104.740, 192.84], ["M9", 104.740, 194.84], ["M9", 104.740, 196.84], ["M9", 104.740, 198.84], ["M9", 104.740, 200.84], ["M9", 110.740, 186.84], ["M9", 110.740, 188.84], ["M9", 110.740, 190.84], ["M9", 110.740, 192.84], ["M9", 110.740, 194.84], ["M9", 110.740, 196.84], ["M9", 110.740, 198.84], ["M9", 110.740, 200.84], ["M9", 104.740, 266.84], ["M9", 104.740, 268.84], ["M9", 104.740, 270.84], ["M9", 104.740, 272.84], ["M9", 104.740, 274.84], ["M9", 104.740, 276.84], ["M9", 104.740, 278.84], ["M9", 104.740, 280.84], ["M9", 110.740, 266.84], ["M9", 110.740, 268.84], ["M9", 110.740, 270.84], ["M9", 110.740, 272.84], ["M9", 110.740, 274.84], ["M9", 110.740, 276.84], ["M9", 110.740, 278.84], ["M9", 110.740, 280.84], ["M9", 104.740, 346.84], ["M9", 104.740, 348.84], ["M9", 104.740, 350.84], ["M9", 104.740, 352.84], ["M9", 104.740, 354.84], ["M9", 104.740, 356.84], ["M9", 104.740, 358.84], ["M9", 104.740, 360.84], ["M9", 110.740, 346.84], ["M9", 110.740, 348.84], ["M9", 110.740, 350.84], ["M9", 110.740, 352.84], ["M9", 110.740, 354.84], ["M9", 110.740, 356.84], ["M9", 110.740, 358.84], ["M9", 110.740, 360.84], ["M9", 146.740, 66.84], ["M9", 146.740, 68.84], ["M9", 146.740, 70.84], ["M9", 146.740, 72.84], ["M9", 146.740, 74.84], ["M9", 146.740, 76.84], ["M9", 146.740, 78.84], ["M9", 146.740, 80.84], ["M9", 152.740, 66.84], ["M9", 152.740, 68.84], ["M9", 152.740, 70.84], ["M9", 152.740, 72.84], ["M9", 152.740, 74.84], ["M9", 152.740, 76.84], ["M9", 152.740, 78.84], ["M9", 152.740, 80.84], ["M9", 146.740, 146.84], ["M9", 146.740, 148.84], ["M9", 146.740, 150.84], ["M9", 146.740, 152.84], ["M9", 146.740, 154.84], ["M9", 146.740, 156.84], ["M9", 146.740, 158.84], ["M9", 146.740, 160.84], ["M9", 152.740, 146.84], ["M9", 152.740, 148.84], ["M9", 152.740, 150.84], ["M9", 152.740, 152.84], ["M9", 152.740, 154.84], ["M9", 152.740, 156.84], ["M9", 152.740, 158.84], ["M9", 152.740, 160.84], ["M9", 146.740, 226.84], ["M9", 146.740, 228.84], ["M9", 146.740, 230.84], ["M9", 146.740, 232.84], ["M9", 146.740, 234.84], ["M9", 146.740, 236.84], ["M9", 146.740, 238.84], ["M9", 146.740, 240.84], ["M9", 152.740, 226.84], ["M9", 152.740, 228.84], ["M9", 152.740, 230.84], ["M9", 152.740, 232.84], ["M9", 152.740, 234.84], ["M9", 152.740, 236.84], ["M9", 152.740, 238.84], ["M9", 152.740, 240.84], ["M9", 146.740, 306.84], ["M9", 146.740, 308.84], ["M9", 146.740, 310.84], ["M9", 146.740, 312.84], ["M9", 146.740, 314.84], ["M9", 146.740, 316.84], ["M9", 146.740, 318.84], ["M9", 146.740, 320.84], ["M9", 152.740, 306.84], ["M9", 152.740, 308.84], ["M9", 152.740, 310.84], ["M9", 152.740, 312.84], ["M9", 152.740, 314.84], ["M9", 152.740, 316.84], ["M9", 152.740, 318.84], ["M9", 152.740, 320.84], ["M9", 182.740, 26.84], ["M9", 182.740, 28.84], ["M9", 182.740, 30.84], ["M9", 182.740, 32.84], ["M9", 182.740, 34.84], ["M9", 182.740, 36.84], ["M9", 182.740, 38.84], ["M9", 182.740, 40.84], ["M9", 188.740, 26.84], ["M9", 188.740, 28.84], ["M9", 188.740, 30.84], ["M9", 188.740, 32.84], ["M9", 188.740, 34.84], ["M9", 188.740, 36.84], ["M9", 188.740, 38.84], ["M9", 188.740, 40.84], ["M9", 194.740, 26.84], ["M9", 194.740, 28.84], ["M9", 194.740, 30.84], ["M9", 194.740, 32.84], ["M9", 194.740, 34.84], ["M9", 194.740, 36.84], ["M9", 194.740, 38.84], ["M9", 194.740, 40.84], ["M9", 182.740, 106.84], ["M9", 182.740, 108.84], ["M9", 182.740, 110.84], ["M9", 182.740, 112.84], ["M9", 182.740, 114.84], ["M9", 182.740, 116.84], ["M9", 182.740, 118.84], ["M9", 182.740, 120.84], ["M9", 188.740, 106.84], ["M9", 188.740, 108.84], ["M9", 188.740, 110.84], ["M9", 188.740, 112.84], ["M9", 188.740, 114.84], ["M9", 188.740, 116.84], ["M9", 188.740, 118.84], ["M9", 188.740, 120.84], ["M9", 194.740, 106.84], ["M9", 194.740, 108.84], ["M9", 194.740, 110.84], ["M9", 194.740, 112.84], ["M9", 194.740, 114.84], ["M9", 194.740, 116.84], ["M9", 194.740, 118.84], ["M9", 194.740, 120.84], ["M9", 182.740, 186.84], ["M9", 182.740, 188.84], ["M9", 182.740, 190.84], ["M9", 182.740, 192.84], ["M9", 182.740, 194.84], ["M9", 182.740, 196.84], ["M9", 182.740, 198.84], ["M9", 182.740, 200.84], ["M9", 188.740, 186.84], ["M9", 188.740, 188.84], ["M9", 188.740, 190.84], ["M9", 188.740, 192.84], ["M9", 188.740, 194.84], ["M9", 188.740, 196.84], ["M9", 188.740, 198.84], ["M9", 188.740, 200.84], ["M9", 194.740, 186.84], ["M9", 194.740, 188.84], ["M9", 194.740, 190.84], ["M9", 194.740, 192.84], ["M9", 194.740, 194.84], ["M9", 194.740, 196.84], ["M9", 194.740, 198.84], ["M9", 194.740, 200.84], ["M9", 182.740, 266.84], ["M9", 182.740, 268.84], ["M9", 182.740, 270.84], ["M9", 182.740, 272.84], ["M9", 182.740, 274.84], ["M9", 182.740, 276.84], ["M9", 182.740, 278.84], ["M9", 182.740, 280.84], ["M9", 188.740, 266.84], ["M9", 188.740, 268.84], ["M9", 188.740, 270.84], ["M9", 188.740, 272.84], ["M9", 188.740, 274.84], ["M9", 188.740, 276.84], ["M9", 188.740, 278.84], ["M9", 188.740, 280.84], ["M9", 194.740, 266.84], ["M9", 194.740, 268.84], ["M9", 194.740, 270.84], ["M9", 194.740, 272.84], ["M9", 194.740, 274.84], ["M9", 194.740, 276.84], ["M9", 194.740, 278.84], ["M9", 194.740, 280.84], ["M9", 182.740, 346.84], ["M9", 182.740, 348.84], ["M9", 182.740, 350.84], ["M9", 182.740, 352.84], ["M9", 182.740, 354.84], ["M9", 182.740, 356.84], ["M9", 182.740, 358.84], ["M9", 182.740, 360.84], ["M9", 188.740, 346.84], ["M9", 188.740, 348.84], ["M9", 188.740, 350.84], ["M9", 188.740, 352.84], ["M9", 188.740, 354.84], ["M9", 188.740, 356.84], ["M9", 188.740, 358.84], ["M9", 188.740, 360.84], ["M9", 194.740, 346.84], ["M9", 194.740, 348.84], ["M9", 194.740, 350.84], ["M9", 194.740, 352.84], ["M9", 194.740, 354.84], ["M9", 194.740, 356.84], ["M9", 194.740, 358.84], ["M9", 194.740, 360.84], ["M9", 224.740, 66.84], ["M9", 224.740, 68.84], ["M9", 224.740, 70.84], ["M9", 224.740, 72.84], ["M9", 224.740, 74.84], ["M9", 224.740, 76.84], ["M9", 224.740, 78.84], ["M9", 224.740, 80.84], ["M9", 230.740, 66.84], ["M9", 230.740, 68.84], ["M9", 230.740, 70.84], ["M9", 230.740, 72.84], ["M9", 230.740, 74.84], ["M9", 230.740, 76.84], ["M9", 230.740, 78.84], ["M9", 230.740, 80.84], ["M9", 224.740, 146.84], ["M9", 224.740, 148.84], ["M9", 224.740, 150.84], ["M9", 224.740, 152.84], ["M9", 224.740, 154.84], ["M9", 224.740, 156.84], ["M9", 224.740, 158.84], ["M9", 224.740, 160.84], ["M9", 230.740, 146.84], ["M9", 230.740, 148.84], ["M9", 230.740, 150.84], ["M9", 230.740, 152.84], ["M9", 230.740, 154.84], ["M9", 230.740, 156.84], ["M9", 230.740, 158.84], ["M9", 230.740, 160.84], ["M9", 224.740, 226.84], ["M9", 224.740, 228.84], ["M9", 224.740, 230.84], ["M9", 224.740, 232.84], ["M9", 224.740, 234.84], ["M9", 224.740, 236.84], ["M9", 224.740, 238.84], ["M9", 224.740, 240.84], ["M9", 230.740, 226.84], ["M9", 230.740, 228.84], ["M9", 230.740, 230.84], ["M9", 230.740, 232.84], ["M9", 230.740, 234.84], ["M9", 230.740, 236.84], ["M9", 230.740, 238.84], ["M9", 230.740, 240.84], ["M9", 224.740, 306.84], ["M9", 224.740, 308.84], ["M9", 224.740, 310.84], ["M9", 224.740, 312.84], ["M9", 224.740, 314.84], ["M9", 224.740, 316.84], ["M9", 224.740, 318.84], ["M9", 224.740, 320.84], ["M9", 230.740, 306.84], ["M9", 230.740, 308.84], ["M9", 230.740, 310.84], ["M9", 230.740, 312.84], ["M9", 230.740, 314.84], ["M9", 230.740, 316.84], ["M9", 230.740, 318.84], ["M9", 230.740, 320.84], ["M9", 266.740, 26.84], ["M9", 266.740, 28.84], ["M9", 266.740, 30.84], ["M9", 266.740, 32.84], ["M9", 266.740, 34.84], ["M9", 266.740, 36.84], ["M9", 266.740, 38.84], ["M9", 266.740, 40.84], ["M9", 272.740, 26.84], ["M9", 272.740, 28.84], ["M9", 272.740, 30.84], ["M9", 272.740, 32.84], ["M9", 272.740, 34.84], ["M9", 272.740, 36.84], ["M9", 272.740, 38.84], ["M9", 272.740, 40.84], ["M9", 266.740, 106.84], ["M9", 266.740, 108.84], ["M9", 266.740, 110.84], ["M9", 266.740, 112.84], ["M9", 266.740, 114.84], ["M9", 266.740, 116.84], ["M9", 266.740, 118.84], ["M9", 266.740, 120.84], ["M9", 272.740, 106.84], ["M9", 272.740, 108.84], ["M9", 272.740, 110.84], ["M9", 272.740, 112.84], ["M9", 272.740, 114.84], ["M9", 272.740, 116.84], ["M9", 272.740, 118.84], ["M9", 272.740, 120.84], ["M9", 266.740, 186.84], ["M9", 266.740, 188.84], ["M9", 266.740, 190.84], ["M9", 266.740, 192.84], ["M9", 266.740, 194.84], ["M9", 266.740, 196.84], ["M9", 266.740, 198.84], ["M9", 266.740, 200.84], ["M9", 272.740, 186.84], ["M9", 272.740, 188.84], ["M9", 272.740, 190.84], ["M9", 272.740, 192.84], ["M9", 272.740, 194.84], ["M9", 272.740, 196.84], ["M9", 272.740, 198.84], ["M9", 272.740, 200.84], ["M9", 266.740, 266.84], ["M9", 266.740, 268.84], ["M9", 266.740, 270.84], ["M9", 266.740, 272.84], ["M9", 266.740, 274.84], ["M9", 266.740, 276.84], ["M9", 266.740, 278.84], ["M9", 266.740, 280.84], ["M9", 272.740, 266.84], ["M9", 272.740, 268.84], ["M9", 272.740, 270.84], ["M9", 272.740, 272.84], ["M9", 272.740, 274.84], ["M9", 272.740, 276.84], ["M9", 272.740, 278.84], ["M9", 272.740, 280.84], ["M9", 266.740, 346.84], ["M9", 266.740, 348.84], ["M9", 266.740, 350.84], ["M9", 266.740, 352.84], ["M9", 266.740, 354.84], ["M9", 266.740, 356.84], ["M9", 266.740, 358.84], ["M9", 266.740, 360.84], ["M9", 272.740, 346.84], ["M9", 272.740, 348.84], ["M9", 272.740, 350.84], ["M9", 272.740, 352.84], ["M9", 272.740, 354.84], ["M9", 272.740, 356.84], ["M9", 272.740, 358.84], ["M9", 272.740, 360.84]]
sources.VSS = [["M9", 23.740, 66.84], ["M9", 23.740, 68.84], ["M9", 23.740, 70.84], ["M9", 23.740, 72.84], ["M9", 23.740, 74.84], ["M9", 23.740, 76.84], ["M9", 23.740, 78.84], ["M9", 23.740, 80.84], ["M9", 29.740, 66.84], ["M9", 29.740, 68.84], ["M9", 29.740, 70.84], ["M9", 29.740, 72.84], ["M9", 29.740, 74.84], ["M9", 29.740, 76.84], ["M9", 29.740, 78.84], ["M9", 29.740, 80.84], ["M9", 23.740, 146.84], ["M9", 23.740, 148.84], ["M9", 23.740, 150.84], ["M9", 23.740, 152.84], ["M9", 23.740, 154.84], ["M9", 23.740, 156.84], ["M9", 23.740, 158.84], ["M9", 23.740, 160.84], ["M9", 29.740, 146.84], ["M9", 29.740, 148.84], ["M9", 29.740, 150.84], ["M9", 29.740, 152.84], ["M9", 29.740, 154.84], ["M9", 29.740, 156.84], ["M9", 29.740, 158.84], ["M9", 29.740, 160.84], ["M9", 23.740, 226.84], ["M9", 23.740, 228.84], ["M9", 23.740, 230.84], ["M9", 23.740, 232.84], ["M9", 23.740, 234.84], ["M9", 23.740, 236.84], ["M9", 23.740, 238.84], ["M9", 23.740, 240.84], ["M9", 29.740, 226.84], ["M9", 29.740, 228.84], ["M9", 29.740, 230.84], ["M9", 29.740, 232.84], ["M9", 29.740, 234.84], ["M9", 29.740, 236.84], ["M9", 29.740, 238.84], ["M9", 29.740, 240.84], ["M9", 23.740, 306.84], ["M9", 23.740, 308.84], ["M9", 23.740, 310.84], ["M9", 23.740, 312.84], ["M9", 23.740, 314.84], ["M9", 23.740, 316.84], ["M9", 23.740, 318.84], ["M9", 23.740, 320.84], ["M9", 29.740, 306.84], ["M9", 29.740, 308.84], ["M9", 29.740, 310.84], ["M9", 29.740, 312.84], ["M9", 29.740, 314.84], ["M9", 29.740, 316.84], ["M9", 29.740, 318.84], ["M9", 29.740, 320.84], ["M9", 65.740, 26.84], ["M9", 65.740, 28.84], ["M9", 65.740, 30.84], ["M9", 65.740, 32.84], ["M9", 65.740, 34.84], ["M9", 65.740, 36.84], ["M9", 65.740, 38.84], ["M9", 65.740, 40.84], ["M9", 71.740, 26.84], ["M9", 71.740, 28.84], ["M9", 71.740, 30.84], ["M9", 71.740, 32.84], ["M9", 71.740, 34.84], ["M9", 71.740, 36.84], ["M9", 71.740, 38.84], ["M9", 71.740, 40.84], ["M9", 65.740, 106.84], ["M9", 65.740, 108.84], ["M9", 65.740, 110.84], ["M9", 65.740, 112.84], ["M9", 65.740, 114.84], ["M9", 65.740, 116.84], ["M9", 65.740, 118.84], ["M9", 65.740, 120.84], ["M9", 71.740, 106.84], ["M9", 71.740, 108.84], ["M9", 71.740, 110.84], ["M9", 71.740, 112.84], ["M9", 71.740, 114.84], ["M9", 71.740, 116.84], ["M9", 71.740, 118.84], ["M9", 71.740, 120.84], ["M9", 65.740, 186.84], ["M9", 65.740, 188.84], ["M9", 65.740, 190.84], ["M9", 65.740, 192.84], ["M9", 65.740, 194.84], ["M9", 65.740, 196.84], ["M9", 65.740, 198.84], ["M9", 65.740, 200.84], ["M9", 71.740, 186.84], ["M9", 71.740, 188.84], ["M9", 71.740, 190.84], ["M9", 71.740, 192.84], ["M9", 71.740, 194.84], ["M9", 71.740, 196.84], ["M9", 71.740, 198.84], ["M9", 71.740, 200.84], ["M9", 65.740, 266.84], ["M9", 65.740, 268.84], ["M9", 65.740, 270.84], ["M9", 65.740, 272.84], ["M9", 65.740, 274.84], ["M9", 65.740, 276.84], ["M9", 65.740, 278.84], ["M9", 65.740, 280.84], ["M9", 71.740, 266.84], ["M9", 71.740, 268.84], ["M9", 71.740, 270.84], ["M9", 71.740, 272.84], ["M9", 71.740, 274.84], ["M9", 71.740, 276.84], ["M9", 71.740, 278.84], ["M9", 71.740, 280.84], ["M9", 65.740, 346.84], ["M9", 65.740, 348.84], ["M9", 65.740, 350.84], ["M9", 65.740, 352.84], ["M9", 65.740, 354.84], ["M9", 65.740, 356.84], ["M9", 65.740, 358.84], ["M9", 65.740, 360.84], ["M9", 71.740, 346.84], ["M9", 71.740, 348.84], ["M9", 71.740, 350.84], ["M9", 71.740, 352.84], ["M9", 71.740, 354.84], ["M9", 71.740, 356.84], ["M9", 71.740, 358.84], ["M9", 71.740, 360.84], ["M9", 101.740, 66.84], ["M9", 101.740, 68.84], ["M9", 101.740, 70.84], ["M9", 101.740, 72.84], ["M9", 101.740, 74.84], ["M9", 101.740, 76.84], ["M9", 101.740, 78.84], ["M9", 101.740, 80.84], ["M9", 107.740, 66.84], ["M9", 107.740, 68.84], ["M9", 107.740, 70.84], ["M9", 107.740, 72.84], ["M9", 107.740, 74.84], ["M9", 107.740, 76.84], ["M9", 107.740, 78.84], ["M9", 107.740, 80.84], ["M9", 113.740, 66.84], ["M9", 113.740, 68.84], ["M9", 113.740, 70.84], ["M9", 113.740, 72.84], ["M9", 113.740, 74.84], ["M9", 113.740, 76.84], ["M9", 113.740, 78.84], ["M9", 113.740, 80.84], ["M9", 101.740, 146.84], ["M9", 101.740, 148.84], ["M9", 101.740, 150.84], ["M9", 101.740, 152.84], ["M9", 101.740, 154.84], ["M9", 101.740, 156.84], ["M9", 101.740, 158.84], ["M9", 101.740, 160.84], ["M9", 107.740, 146.84], ["M9", 107.740, 148.84], ["M9", 107.740, 150.84], ["M9", 107.740, 152.84], ["M9", 107.740, 154.84], ["M9", 107.740, 156.84], ["M9", 107.740, 158.84], ["M9", 107.740, 160.84], ["M9", 113.740, 146.84], ["M9", 113.740, 148.84], ["M9", 113.740, 150.84], ["M9", 113.740, 152.84], ["M9", 113.740, 154.84], ["M9", 113.740, 156.84], ["M9", 113.740, 158.84], ["M9", 113.740, 160.84], ["M9", 101.740, 226.84], ["M9", 101.740, 228.84], ["M9", 101.740, 230.84], ["M9", 101.740, 232.84], ["M9", 101.740, 234.84], ["M9", 101.740, 236.84], ["M9", 101.740, 238.84], ["M9", 101.740, 240.84], ["M9", 107.740, 226.84], ["M9", 107.740, 228.84], ["M9", 107.740, 230.84], ["M9", 107.740, 232.84], ["M9", 107.740, 234.84], ["M9", 107.740, 236.84], ["M9", 107.740, 238.84], ["M9", 107.740, 240.84], ["M9", 113.740, 226.84], ["M9", 113.740, 228.84], ["M9", 113.740, 230.84], ["M9", 113.740, 232.84], ["M9", 113.740, 234.84], ["M9", 113.740, 236.84], ["M9", 113.740, 238.84], ["M9", 113.740, 240.84], ["M9", 101.740, 306.84], ["M9", 101.740, 308.84], ["M9", 101.740, 310.84], ["M9", 101.740, 312.84], ["M9", 101.740, 314.84], ["M9", 101.740, 316.84], ["M9", 101.740, 318.84], ["M9", 101.740, 320.84], ["M9", 107.740, 306.84], ["M9", 107.740, 308.84], ["M9", 107.740, 310.84], ["M9", 107.740, 312.84], ["M9", 107.740, 314.84], ["M9", 107.740, 316.84], ["M9", 107.740, 318.84], ["M9", 107.740, 320.84], ["M9", 113.740, 306.84], ["M9", 113.740, 308.84], ["M9", 113.740, 310.84], ["M9", 113.740, 312.84], ["M9", 113.740, 314.84], ["M9", 113.740, 316.84], ["M9", 113.740, 318.84], ["M9", 113.740, 320.84], ["M9", 143.740, 26.84], ["M9", 143.740, 28.84], ["M9", 143.740, 30.84], ["M9", 143.740, 32.84], ["M9", 143.740, 34.84], ["M9", 143.740, 36.84], ["M9", 143.740, 38.84], ["M9", 143.740, 40.84], ["M9", 149.740, 26.84], ["M9", 149.740, 28.84], ["M9", 149.740, 30.84], ["M9", 149.740, 32.84], ["M9", 149.740, 34.84], ["M9", 149.740, 36.84], ["M9", 149.740, 38.84], ["M9", 149.740, 40.84], ["M9", 143.740, 106.84], ["M9", 143.740, 108.84], ["M9", 143.740, 110.84], ["M9", 143.740, 112.84], ["M9", 143.740, 114.84], ["M9", 143.740, 116.84], ["M9", 143.740, 118.84], ["M9", 143.740, 120.84], ["M9", 149.740, 106.84], ["M9", 149.740, 108.84], ["M9", 149.740, 110.84], ["M9", 149.740, 112.84], ["M9", 149.740, 114.84], ["M9", 149.740, 116.84], ["M9", 149.740, 118.84], ["M9", 149.740, 120.84], ["M9", 143.740, 186.84], ["M9", 143.740, 188.84], ["M9", 143.740, 190.84], ["M9", 143.740, 192.84], ["M9", 143.740, 194.84], ["M9", 143.740, 196.84], ["M9", 143.740, 198.84], ["M9", 143.740, 200.84], ["M9", 149.740, 186.84], ["M9", 149.740, 188.84], ["M9", 149.740, 190.84], ["M9", 149.740, 192.84], ["M9", 149.740, 194.84], ["M9", 149.740, 196.84], ["M9", 149.740, 198.84], ["M9", 149.740, 200.84], ["M9", 143.740, 266.84], ["M9", 143.740, 268.84], ["M9", 143.740, 270.84], ["M9", 143.740, 272.84], ["M9", 143.740, 274.84], ["M9", 143.740, 276.84], ["M9", 143.740, 278.84], ["M9", 143.740, 280.84], ["M9", 149.740, 266.84], ["M9", 149.740, 268.84], ["M9", 149.740, 270.84], ["M9", 149.740, 272.84], ["M9", 149.740, 274.84], ["M9", 149.740, 276.84], ["M9", 149.740, 278.84], ["M9", 149.740, 280.84], ["M9", 143.740, 346.84], ["M9", 143.740, 348.84], ["M9", 143.740, 350.84], ["M9", 143.740, 352.84], ["M9", 143.740, 354.84], ["M9", 143.740, 356.84], ["M9", 143.740, 358.84], ["M9", 143.740, 360.84], ["M9", 149.740, 346.84], ["M9", 149.740, 348.84], ["M9", 149.740, 350.84], ["M9", 149.740, 352.84], ["M9", 149.740, 354.84], ["M9", 149.740, 356.84], ["M9", 149.740, 358.84], ["M9", 149.740, 360.84], ["M9", 185.740, 66.84], ["M9", 185.740, 68.84], ["M9", 185.740, 70.84], ["M9", 185.740, 72.84], ["M9", 185.740, 74.84], ["M9", 185.740, 76.84], ["M9", 185.740, 78.84], ["M9", 185.740, 80.84], ["M9", 191.740, 66.84], ["M9", 191.740, 68.84], ["M9", 191.740, 70.84], ["M9", 191.740, 72.84], ["M9", 191.740, 74.84], ["M9", 191.740, 76.84], ["M9", 191.740, 78.84], ["M9", 191.740, 80.84], ["M9", 185.740, 146.84], ["M9", 185.740, 148.84], ["M9", 185.740, 150.84], ["M9", 185.740, 152.84], ["M9", 185.740, 154.84], ["M9", 185.740, 156.84], ["M9", 185.740, 158.84], ["M9", 185.740, 160.84], ["M9", 191.740, 146.84], ["M9", 191.740, 148.84], ["M9", 191.740, 150.84], ["M9", 191.740, 152.84], ["M9", 191.740, 154.84], ["M9", 191.740, 156.84], ["M9", 191.740, 158.84], ["M9", 191.740, 160.84], ["M9", 185.740, 226.84], ["M9", 185.740, 228.84], ["M9", 185.740, 230.84], ["M9", 185.740, 232.84], ["M9", 185.740, 234.84], ["M9", 185.740, 236.84], ["M9", 185.740, 238.84], ["M9", 185.740, 240.84], ["M9", 191.740, 226.84], ["M9", 191.740, 228.84], ["M9", 191.740, 230.84], ["M9", 191.740, 232.84], ["M9", 191.740, 234.84], ["M9", 191.740, 236.84], ["M9", 191.740, 238.84], ["M9", 191.740, 240.84], ["M9", 185.740, 306.84], ["M9", 185.740, 308.84], ["M9", 185.740, 310.84], ["M9", 185.740, 312.84], ["M9", 185.740, 314.84], ["M9", 185.740, 316.84], ["M9", 185.740, 318.84], ["M9", 185.740, 320.84], ["M9", 191.740, 306.84], ["M9", 191.740, 308.84], ["M9", 191.740, 310.84], ["M9", 191.740, 312.84], ["M9", 191.740, 314.84], ["M9", 191.740, 316.84], ["M9", 191.740, 318.84], ["M9", 191.740, 320.84], ["M9", 221.740, 26.84], ["M9", 221.740, 28.84], ["M9", 221.740, 30.84], ["M9", 221.740, 32.84], ["M9", 221.740, 34.84], ["M9", 221.740, 36.84], ["M9", 221.740, 38.84], ["M9", 221.740, 40.84], ["M9", 227.740, 26.84], ["M9", 227.740, 28.84], ["M9", 227.740, 30.84], ["M9", 227.740, 32.84], ["M9", 227.740, 34.84], ["M9", 227.740, 36.84], ["M9", 227.740, 38.84], ["M9", 227.740, 40.84], ["M9", 233.740, 26.84], ["M9", 233.740, 28.84], ["M9", 233.740, 30.84], ["M9", 233.740, 32.84], ["M9", 233.740, 34.84], ["M9", 233.740, 36.84], ["M9", 233.740, 38.84], ["M9", 233.740, 40.84], ["M9", 221.740, 106.84], ["M9", 221.740, 108.84], ["M9", 221.740, 110.84], ["M9", 221.740, 112.84], ["M9", 221.740, 114.84], ["M9", 221.740, 116.84], ["M9", 221.740, 118.84], ["M9", 221.740, 120.84], ["M9", 227.740, 106.84], ["M9", 227.740, 108.84], ["M9", 227.740, 110.84], ["M9", 227.740, 112.84], ["M9", 227.740, 114.84], ["M9", 227.740, 116.84], ["M9", 227.740, 118.84], ["M9", 227.740, 120.84], ["M9", 233.740, 106.84], ["M9", 233.740, 108.84], ["M9", 233.740, 110.84], ["M9", 233.740, 112.84], ["M9", 233.740, 114.84], ["M9", 233.740, 116.84], ["M9", 233.740, 118.84], ["M9", 233.740, 120.84], ["M9", 221.740, 186.84], ["M9", 221.740, 188.84], ["M9", 221.740, 190.84], ["M9", 221.740, 192.84], ["M9", 221.740, 194.84], ["M9", 221.740, 196.84], ["M9", 221.740, 198.84], ["M9", 221.740, 200.84], ["M9", 227.740, 186.84], ["M9", 227.740, 188.84], ["M9", 227.740, 190.84], ["M9", 227.740, 192.84], ["M9", 227.740, 194.84], ["M9", 227.740, 196.84], ["M9", 227.740, 198.84], ["M9", 227.740, 200.84], ["M9", 233.740, 186.84], ["M9", 233.740, 188.84], ["M9", 233.740, 190.84], ["M9", 233.740, 192.84], ["M9", 233.740, 194.84], ["M9", 233.740, 196.84], ["M9", 233.740, 198.84], ["M9", 233.740, 200.84], ["M9", 221.740, 266.84], ["M9", 221.740, 268.84], ["M9", 221.740, 270.84], ["M9", 221.740, 272.84], ["M9", 221.740, 274.84], ["M9", 221.740, 276.84], ["M9", 221.740, 278.84], ["M9", 221.740, 280.84], ["M9", 227.740, 266.84], ["M9", 227.740, 268.84], ["M9", 227.740, 270.84], ["M9", 227.740, 272.84], ["M9", 227.740, 274.84], ["M9", 227.740, 276.84], ["M9", 227.740, 278.84], ["M9", 227.740, 280.84], ["M9", 233.740, 266.84], ["M9", 233.740, 268.84], ["M9", 233.740, 270.84], ["M9", 233.740, 272.84], ["M9", 233.740, 274.84], ["M9", 233.740, 276.84], ["M9", 233.740, 278.84], ["M9", 233.740, 280.84], ["M9", 221.740, 346.84], ["M9", 221.740, 348.84], ["M9", 221.740, 350.84], ["M9", 221.740, 352.84], ["M9", 221.740, 354.84], ["M9", 221.740, 356.84], ["M9", 221.740, 358.84], ["M9", 221.740, 360.84], ["M9", 227.740, 346.84], ["M9", 227.740, 348.84], ["M9", 227.740, 350.84], ["M9", 227.740, 352.84], ["M9", 227.740, 354.84], ["M9", 227.740, 356.84], ["M9", 227.740, 358.84], ["M9", 227.740, 360.84], ["M9", 233.740, 346.84], ["M9", 233.740, 348.84], ["M9", 233.740, 350.84], ["M9", 233.740, 352.84], ["M9", 233.740, 354.84], ["M9", 233.740, 356.84], ["M9", 233.740, 358.84], ["M9", 233.740, 360.84], ["M9", 263.740, 66.84], ["M9", 263.740, 68.84], ["M9", 263.740, 70.84], ["M9", 263.740, 72.84], ["M9", 263.740, 74.84], ["M9", 263.740, 76.84], ["M9", 263.740, 78.84], ["M9", 263.740, 80.84], ["M9", 269.740, 66.84], ["M9", 269.740, 68.84], ["M9", 269.740, 70.84], ["M9", 269.740, 72.84], ["M9", 269.740, 74.84], ["M9", 269.740, 76.84], ["M9", 269.740, 78.84], ["M9", 269.740, 80.84], ["M9", 263.740, 146.84], ["M9", 263.740, 148.84], ["M9", 263.740, 150.84], ["M9", 263.740, 152.84], ["M9", 263.740, 154.84], ["M9", 263.740, 156.84], ["M9", 263.740, 158.84], ["M9", 263.740, 160.84], ["M9", 269.740, 146.84], ["M9", 269.740, 148.84], ["M9", 269.740, 150.84], ["M9", 269.740, 152.84], ["M9", 269.740, 154.84], ["M9", 269.740, 156.84], ["M9", 269.740, 158.84], ["M9", 269.740, 160.84], ["M9", 263.740, 226.84], ["M9", 263.740, 228.84], ["M9", 263.740, 230.84], ["M9", 263.740, 232.84], ["M9", 263.740, 234.84], ["M9", 263.740, 236.84], ["M9", 263.740, 238.84], ["M9", 263.740, 240.84], ["M9", 269.740, 226.84], ["M9", 269.740, 228.84], ["M9", 269.740, 230.84], ["M9", 269.740, 232.84], ["M9", 269.740, 234.84], ["M9", 269.740, 236.84], ["M9", 269.740, 238.84], ["M9", 269.740, 240.84], ["M9", 263.740, 306.84], ["M9", 263.740, 308.84], ["M9", 263.740, 310.84], ["M9", 263.740, 312.84], ["M9", 263.740, 314.84], ["M9", 263.740, 316.84], ["M9", 263.740, 318.84], ["M9", 263.740, 320.84], ["M9", 269.740, 306.84], ["M9", 269.740, 308.84], ["M9", 269.740, 310.84], ["M9", 269.740, 312.84], ["M9", 269.740, 314.84], ["M9", 269.740, 316.84], ["M9", 269.740, 318.84], ["M9", 269.740, 320.84]]

# Power on the workload run, 25% below release 1.1's own draw of 147.6 mW
# (211.6 mW less the limits' 64 mW of IR allowance)
[[goal]]
figure = "power_mw"
max = 174.6
