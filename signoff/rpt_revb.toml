# Cameron-RPT top, revision B
include = "signoff/rpt.limits.toml"
design = "designs/rpt_revb.json"

[vars]
out = "build/revb/rpt"

[files]
synth = "$out/synth/netlist.v"
def = "$out/final/final.def"
gds = "$out/final/final.gds"

# metal-only change on revision A's finished layout
[frozen]
start = "build/rpt/final/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
reason = "revision B rewires spare cells above M1 on revision A's database, so no cell moves and layers through M1 stay as they are"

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

# revision B's scatter partition, judged by its own run
[[macro]]
name = "rpt_scatter"
lef = "build/revb/rpt_scatter/views/rpt_scatter.lef"
gds = "build/revb/rpt_scatter/views/rpt_scatter.gds"
lib = { slow = "build/revb/rpt_scatter/views/rpt_scatter_SS.lib", typical = "build/revb/rpt_scatter/views/rpt_scatter_TT.lib", fast = "build/revb/rpt_scatter/views/rpt_scatter_FF.lib" }
report = "build/signoff/rpt_scatter_revb/report.json"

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
sources.VDD = [["M9", 26.740, 14.92], ["M9", 26.740, 16.92], ["M9", 26.740, 18.92], ["M9", 26.740, 20.92], ["M9", 26.740, 22.92], ["M9", 26.740, 24.92], ["M9", 26.740, 26.92], ["M9", 26.740, 28.92], ["M9", 32.740, 14.92], ["M9", 32.740, 16.92], ["M9", 32.740, 18.92], ["M9", 32.740, 20.92], ["M9", 32.740, 22.92], ["M9", 32.740, 24.92], ["M9", 32.740, 26.92], ["M9", 32.740, 28.92], ["M9", 26.740, 94.92], ["M9", 26.740, 96.92], ["M9", 26.740, 98.92], ["M9", 26.740, 100.92], ["M9", 26.740, 102.92], ["M9", 26.740, 104.92], ["M9", 26.740, 106.92], ["M9", 26.740, 108.92], ["M9", 32.740, 94.92], ["M9", 32.740, 96.92], ["M9", 32.740, 98.92], ["M9", 32.740, 100.92], ["M9", 32.740, 102.92], ["M9", 32.740, 104.92], ["M9", 32.740, 106.92], ["M9", 32.740, 108.92], ["M9", 26.740, 174.92], ["M9", 26.740, 176.92], ["M9", 26.740, 178.92], ["M9", 26.740, 180.92], ["M9", 26.740, 182.92], ["M9", 26.740, 184.92], ["M9", 26.740, 186.92], ["M9", 26.740, 188.92], ["M9", 32.740, 174.92], ["M9", 32.740, 176.92], ["M9", 32.740, 178.92], ["M9", 32.740, 180.92], ["M9", 32.740, 182.92], ["M9", 32.740, 184.92], ["M9", 32.740, 186.92], ["M9", 32.740, 188.92], ["M9", 26.740, 254.92], ["M9", 26.740, 256.92], ["M9", 26.740, 258.92], ["M9", 26.740, 260.92], ["M9", 26.740, 262.92], ["M9", 26.740, 264.92], ["M9", 26.740, 266.92], ["M9", 26.740, 268.92], ["M9", 32.740, 254.92], ["M9", 32.740, 256.92], ["M9", 32.740, 258.92], ["M9", 32.740, 260.92], ["M9", 32.740, 262.92], ["M9", 32.740, 264.92], ["M9", 32.740, 266.92], ["M9", 32.740, 268.92], ["M9", 26.740, 334.92], ["M9", 26.740, 336.92], ["M9", 26.740, 338.92], ["M9", 26.740, 340.92], ["M9", 26.740, 342.92], ["M9", 26.740, 344.92], ["M9", 26.740, 346.92], ["M9", 26.740, 348.92], ["M9", 32.740, 334.92], ["M9", 32.740, 336.92], ["M9", 32.740, 338.92], ["M9", 32.740, 340.92], ["M9", 32.740, 342.92], ["M9", 32.740, 344.92], ["M9", 32.740, 346.92], ["M9", 32.740, 348.92], ["M9", 62.740, 54.92], ["M9", 62.740, 56.92], ["M9", 62.740, 58.92], ["M9", 62.740, 60.92], ["M9", 62.740, 62.92], ["M9", 62.740, 64.92], ["M9", 62.740, 66.92], ["M9", 62.740, 68.92], ["M9", 68.740, 54.92], ["M9", 68.740, 56.92], ["M9", 68.740, 58.92], ["M9", 68.740, 60.92], ["M9", 68.740, 62.92], ["M9", 68.740, 64.92], ["M9", 68.740, 66.92], ["M9", 68.740, 68.92], ["M9", 74.740, 54.92], ["M9", 74.740, 56.92], ["M9", 74.740, 58.92], ["M9", 74.740, 60.92], ["M9", 74.740, 62.92], ["M9", 74.740, 64.92], ["M9", 74.740, 66.92], ["M9", 74.740, 68.92], ["M9", 62.740, 134.92], ["M9", 62.740, 136.92], ["M9", 62.740, 138.92], ["M9", 62.740, 140.92], ["M9", 62.740, 142.92], ["M9", 62.740, 144.92], ["M9", 62.740, 146.92], ["M9", 62.740, 148.92], ["M9", 68.740, 134.92], ["M9", 68.740, 136.92], ["M9", 68.740, 138.92], ["M9", 68.740, 140.92], ["M9", 68.740, 142.92], ["M9", 68.740, 144.92], ["M9", 68.740, 146.92], ["M9", 68.740, 148.92], ["M9", 74.740, 134.92], ["M9", 74.740, 136.92], ["M9", 74.740, 138.92], ["M9", 74.740, 140.92], ["M9", 74.740, 142.92], ["M9", 74.740, 144.92], ["M9", 74.740, 146.92], ["M9", 74.740, 148.92], ["M9", 62.740, 214.92], ["M9", 62.740, 216.92], ["M9", 62.740, 218.92], ["M9", 62.740, 220.92], ["M9", 62.740, 222.92], ["M9", 62.740, 224.92], ["M9", 62.740, 226.92], ["M9", 62.740, 228.92], ["M9", 68.740, 214.92], ["M9", 68.740, 216.92], ["M9", 68.740, 218.92], ["M9", 68.740, 220.92], ["M9", 68.740, 222.92], ["M9", 68.740, 224.92], ["M9", 68.740, 226.92], ["M9", 68.740, 228.92], ["M9", 74.740, 214.92], ["M9", 74.740, 216.92], ["M9", 74.740, 218.92], ["M9", 74.740, 220.92], ["M9", 74.740, 222.92], ["M9", 74.740, 224.92], ["M9", 74.740, 226.92], ["M9", 74.740, 228.92], ["M9", 62.740, 294.92], ["M9", 62.740, 296.92], ["M9", 62.740, 298.92], ["M9", 62.740, 300.92], ["M9", 62.740, 302.92], ["M9", 62.740, 304.92], ["M9", 62.740, 306.92], ["M9", 62.740, 308.92], ["M9", 68.740, 294.92], ["M9", 68.740, 296.92], ["M9", 68.740, 298.92], ["M9", 68.740, 300.92], ["M9", 68.740, 302.92], ["M9", 68.740, 304.92], ["M9", 68.740, 306.92], ["M9", 68.740, 308.92], ["M9", 74.740, 294.92], ["M9", 74.740, 296.92], ["M9", 74.740, 298.92], ["M9", 74.740, 300.92], ["M9", 74.740, 302.92], ["M9", 74.740, 304.92], ["M9", 74.740, 306.92], ["M9", 74.740, 308.92], ["M9", 62.740, 374.92], ["M9", 62.740, 376.92], ["M9", 62.740, 378.92], ["M9", 62.740, 380.92], ["M9", 62.740, 382.92], ["M9", 62.740, 384.92], ["M9", 62.740, 386.92], ["M9", 62.740, 388.92], ["M9", 68.740, 374.92], ["M9", 68.740, 376.92], ["M9", 68.740, 378.92], ["M9", 68.740, 380.92], ["M9", 68.740, 382.92], ["M9", 68.740, 384.92], ["M9", 68.740, 386.92], ["M9", 68.740, 388.92], ["M9", 74.740, 374.92], ["M9", 74.740, 376.92], ["M9", 74.740, 378.92], ["M9", 74.740, 380.92], ["M9", 74.740, 382.92], ["M9", 74.740, 384.92], ["M9", 74.740, 386.92], ["M9", 74.740, 388.92], ["M9", 104.740, 14.92], ["M9", 104.740, 16.92], ["M9", 104.740, 18.92], ["M9", 104.740, 20.92], ["M9", 104.740, 22.92], ["M9", 104.740, 24.92], ["M9", 104.740, 26.92], ["M9", 104.740, 28.92], ["M9", 110.740, 14.92], ["M9", 110.740, 16.92], ["M9", 110.740, 18.92], ["M9", 110.740, 20.92], ["M9", 110.740, 22.92], ["M9", 110.740, 24.92], ["M9", 110.740, 26.92], ["M9", 110.740, 28.92], ["M9", 104.740, 94.92], ["M9", 104.740, 96.92], ["M9", 104.740, 98.92], ["M9", 104.740, 100.92], ["M9", 104.740, 102.92], ["M9", 104.740, 104.92], ["M9", 104.740, 106.92], ["M9", 104.740, 108.92], ["M9", 110.740, 94.92], ["M9", 110.740, 96.92], ["M9", 110.740, 98.92], ["M9", 110.740, 100.92], ["M9", 110.740, 102.92], ["M9", 110.740, 104.92], ["M9", 110.740, 106.92], ["M9", 110.740, 108.92], ["M9", 104.740, 174.92], ["M9", 104.740, 176.92], ["M9", 104.740, 178.92], ["M9", 104.740, 180.92], ["M9", 104.740, 182.92], ["M9", 104.740, 184.92], ["M9", 104.740, 186.92], ["M9", 104.740, 188.92], ["M9", 110.740, 174.92], ["M9", 110.740, 176.92], ["M9", 110.740, 178.92], ["M9", 110.740, 180.92], ["M9", 110.740, 182.92], ["M9", 110.740, 184.92], ["M9", 110.740, 186.92], ["M9", 110.740, 188.92], ["M9", 104.740, 254.92], ["M9", 104.740, 256.92], ["M9", 104.740, 258.92], ["M9", 104.740, 260.92], ["M9", 104.740, 262.92], ["M9", 104.740, 264.92], ["M9", 104.740, 266.92], ["M9", 104.740, 268.92], ["M9", 110.740, 254.92], ["M9", 110.740, 256.92], ["M9", 110.740, 258.92], ["M9", 110.740, 260.92], ["M9", 110.740, 262.92], ["M9", 110.740, 264.92], ["M9", 110.740, 266.92], ["M9", 110.740, 268.92], ["M9", 104.740, 334.92], ["M9", 104.740, 336.92], ["M9", 104.740, 338.92], ["M9", 104.740, 340.92], ["M9", 104.740, 342.92], ["M9", 104.740, 344.92], ["M9", 104.740, 346.92], ["M9", 104.740, 348.92], ["M9", 110.740, 334.92], ["M9", 110.740, 336.92], ["M9", 110.740, 338.92], ["M9", 110.740, 340.92], ["M9", 110.740, 342.92], ["M9", 110.740, 344.92], ["M9", 110.740, 346.92], ["M9", 110.740, 348.92], ["M9", 146.740, 54.92], ["M9", 146.740, 56.92], ["M9", 146.740, 58.92], ["M9", 146.740, 60.92], ["M9", 146.740, 62.92], ["M9", 146.740, 64.92], ["M9", 146.740, 66.92], ["M9", 146.740, 68.92], ["M9", 152.740, 54.92], ["M9", 152.740, 56.92], ["M9", 152.740, 58.92], ["M9", 152.740, 60.92], ["M9", 152.740, 62.92], ["M9", 152.740, 64.92], ["M9", 152.740, 66.92], ["M9", 152.740, 68.92], ["M9", 146.740, 134.92], ["M9", 146.740, 136.92], ["M9", 146.740, 138.92], ["M9", 146.740, 140.92], ["M9", 146.740, 142.92], ["M9", 146.740, 144.92], ["M9", 146.740, 146.92], ["M9", 146.740, 148.92], ["M9", 152.740, 134.92], ["M9", 152.740, 136.92], ["M9", 152.740, 138.92], ["M9", 152.740, 140.92], ["M9", 152.740, 142.92], ["M9", 152.740, 144.92], ["M9", 152.740, 146.92], ["M9", 152.740, 148.92], ["M9", 146.740, 214.92], ["M9", 146.740, 216.92], ["M9", 146.740, 218.92], ["M9", 146.740, 220.92], ["M9", 146.740, 222.92], ["M9", 146.740, 224.92], ["M9", 146.740, 226.92], ["M9", 146.740, 228.92], ["M9", 152.740, 214.92], ["M9", 152.740, 216.92], ["M9", 152.740, 218.92], ["M9", 152.740, 220.92], ["M9", 152.740, 222.92], ["M9", 152.740, 224.92], ["M9", 152.740, 226.92], ["M9", 152.740, 228.92], ["M9", 146.740, 294.92], ["M9", 146.740, 296.92], ["M9", 146.740, 298.92], ["M9", 146.740, 300.92], ["M9", 146.740, 302.92], ["M9", 146.740, 304.92], ["M9", 146.740, 306.92], ["M9", 146.740, 308.92], ["M9", 152.740, 294.92], ["M9", 152.740, 296.92], ["M9", 152.740, 298.92], ["M9", 152.740, 300.92], ["M9", 152.740, 302.92], ["M9", 152.740, 304.92], ["M9", 152.740, 306.92], ["M9", 152.740, 308.92], ["M9", 146.740, 374.92], ["M9", 146.740, 376.92], ["M9", 146.740, 378.92], ["M9", 146.740, 380.92], ["M9", 146.740, 382.92], ["M9", 146.740, 384.92], ["M9", 146.740, 386.92], ["M9", 146.740, 388.92], ["M9", 152.740, 374.92], ["M9", 152.740, 376.92], ["M9", 152.740, 378.92], ["M9", 152.740, 380.92], ["M9", 152.740, 382.92], ["M9", 152.740, 384.92], ["M9", 152.740, 386.92], ["M9", 152.740, 388.92], ["M9", 182.740, 14.92], ["M9", 182.740, 16.92], ["M9", 182.740, 18.92], ["M9", 182.740, 20.92], ["M9", 182.740, 22.92], ["M9", 182.740, 24.92], ["M9", 182.740, 26.92], ["M9", 182.740, 28.92], ["M9", 188.740, 14.92], ["M9", 188.740, 16.92], ["M9", 188.740, 18.92], ["M9", 188.740, 20.92], ["M9", 188.740, 22.92], ["M9", 188.740, 24.92], ["M9", 188.740, 26.92], ["M9", 188.740, 28.92], ["M9", 194.740, 14.92], ["M9", 194.740, 16.92], ["M9", 194.740, 18.92], ["M9", 194.740, 20.92], ["M9", 194.740, 22.92], ["M9", 194.740, 24.92], ["M9", 194.740, 26.92], ["M9", 194.740, 28.92], ["M9", 182.740, 94.92], ["M9", 182.740, 96.92], ["M9", 182.740, 98.92], ["M9", 182.740, 100.92], ["M9", 182.740, 102.92], ["M9", 182.740, 104.92], ["M9", 182.740, 106.92], ["M9", 182.740, 108.92], ["M9", 188.740, 94.92], ["M9", 188.740, 96.92], ["M9", 188.740, 98.92], ["M9", 188.740, 100.92], ["M9", 188.740, 102.92], ["M9", 188.740, 104.92], ["M9", 188.740, 106.92], ["M9", 188.740, 108.92], ["M9", 194.740, 94.92], ["M9", 194.740, 96.92], ["M9", 194.740, 98.92], ["M9", 194.740, 100.92], ["M9", 194.740, 102.92], ["M9", 194.740, 104.92], ["M9", 194.740, 106.92], ["M9", 194.740, 108.92], ["M9", 182.740, 174.92], ["M9", 182.740, 176.92], ["M9", 182.740, 178.92], ["M9", 182.740, 180.92], ["M9", 182.740, 182.92], ["M9", 182.740, 184.92], ["M9", 182.740, 186.92], ["M9", 182.740, 188.92], ["M9", 188.740, 174.92], ["M9", 188.740, 176.92], ["M9", 188.740, 178.92], ["M9", 188.740, 180.92], ["M9", 188.740, 182.92], ["M9", 188.740, 184.92], ["M9", 188.740, 186.92], ["M9", 188.740, 188.92], ["M9", 194.740, 174.92], ["M9", 194.740, 176.92], ["M9", 194.740, 178.92], ["M9", 194.740, 180.92], ["M9", 194.740, 182.92], ["M9", 194.740, 184.92], ["M9", 194.740, 186.92], ["M9", 194.740, 188.92], ["M9", 182.740, 254.92], ["M9", 182.740, 256.92], ["M9", 182.740, 258.92], ["M9", 182.740, 260.92], ["M9", 182.740, 262.92], ["M9", 182.740, 264.92], ["M9", 182.740, 266.92], ["M9", 182.740, 268.92], ["M9", 188.740, 254.92], ["M9", 188.740, 256.92], ["M9", 188.740, 258.92], ["M9", 188.740, 260.92], ["M9", 188.740, 262.92], ["M9", 188.740, 264.92], ["M9", 188.740, 266.92], ["M9", 188.740, 268.92], ["M9", 194.740, 254.92], ["M9", 194.740, 256.92], ["M9", 194.740, 258.92], ["M9", 194.740, 260.92], ["M9", 194.740, 262.92], ["M9", 194.740, 264.92], ["M9", 194.740, 266.92], ["M9", 194.740, 268.92], ["M9", 182.740, 334.92], ["M9", 182.740, 336.92], ["M9", 182.740, 338.92], ["M9", 182.740, 340.92], ["M9", 182.740, 342.92], ["M9", 182.740, 344.92], ["M9", 182.740, 346.92], ["M9", 182.740, 348.92], ["M9", 188.740, 334.92], ["M9", 188.740, 336.92], ["M9", 188.740, 338.92], ["M9", 188.740, 340.92], ["M9", 188.740, 342.92], ["M9", 188.740, 344.92], ["M9", 188.740, 346.92], ["M9", 188.740, 348.92], ["M9", 194.740, 334.92], ["M9", 194.740, 336.92], ["M9", 194.740, 338.92], ["M9", 194.740, 340.92], ["M9", 194.740, 342.92], ["M9", 194.740, 344.92], ["M9", 194.740, 346.92], ["M9", 194.740, 348.92], ["M9", 224.740, 54.92], ["M9", 224.740, 56.92], ["M9", 224.740, 58.92], ["M9", 224.740, 60.92], ["M9", 224.740, 62.92], ["M9", 224.740, 64.92], ["M9", 224.740, 66.92], ["M9", 224.740, 68.92], ["M9", 230.740, 54.92], ["M9", 230.740, 56.92], ["M9", 230.740, 58.92], ["M9", 230.740, 60.92], ["M9", 230.740, 62.92], ["M9", 230.740, 64.92], ["M9", 230.740, 66.92], ["M9", 230.740, 68.92], ["M9", 224.740, 134.92], ["M9", 224.740, 136.92], ["M9", 224.740, 138.92], ["M9", 224.740, 140.92], ["M9", 224.740, 142.92], ["M9", 224.740, 144.92], ["M9", 224.740, 146.92], ["M9", 224.740, 148.92], ["M9", 230.740, 134.92], ["M9", 230.740, 136.92], ["M9", 230.740, 138.92], ["M9", 230.740, 140.92], ["M9", 230.740, 142.92], ["M9", 230.740, 144.92], ["M9", 230.740, 146.92], ["M9", 230.740, 148.92], ["M9", 224.740, 214.92], ["M9", 224.740, 216.92], ["M9", 224.740, 218.92], ["M9", 224.740, 220.92], ["M9", 224.740, 222.92], ["M9", 224.740, 224.92], ["M9", 224.740, 226.92], ["M9", 224.740, 228.92], ["M9", 230.740, 214.92], ["M9", 230.740, 216.92], ["M9", 230.740, 218.92], ["M9", 230.740, 220.92], ["M9", 230.740, 222.92], ["M9", 230.740, 224.92], ["M9", 230.740, 226.92], ["M9", 230.740, 228.92], ["M9", 224.740, 294.92], ["M9", 224.740, 296.92], ["M9", 224.740, 298.92], ["M9", 224.740, 300.92], ["M9", 224.740, 302.92], ["M9", 224.740, 304.92], ["M9", 224.740, 306.92], ["M9", 224.740, 308.92], ["M9", 230.740, 294.92], ["M9", 230.740, 296.92], ["M9", 230.740, 298.92], ["M9", 230.740, 300.92], ["M9", 230.740, 302.92], ["M9", 230.740, 304.92], ["M9", 230.740, 306.92], ["M9", 230.740, 308.92], ["M9", 224.740, 374.92], ["M9", 224.740, 376.92], ["M9", 224.740, 378.92], ["M9", 224.740, 380.92], ["M9", 224.740, 382.92], ["M9", 224.740, 384.92], ["M9", 224.740, 386.92], ["M9", 224.740, 388.92], ["M9", 230.740, 374.92], ["M9", 230.740, 376.92], ["M9", 230.740, 378.92], ["M9", 230.740, 380.92], ["M9", 230.740, 382.92], ["M9", 230.740, 384.92], ["M9", 230.740, 386.92], ["M9", 230.740, 388.92], ["M9", 266.740, 14.92], ["M9", 266.740, 16.92], ["M9", 266.740, 18.92], ["M9", 266.740, 20.92], ["M9", 266.740, 22.92], ["M9", 266.740, 24.92], ["M9", 266.740, 26.92], ["M9", 266.740, 28.92], ["M9", 272.740, 14.92], ["M9", 272.740, 16.92], ["M9", 272.740, 18.92], ["M9", 272.740, 20.92], ["M9", 272.740, 22.92], ["M9", 272.740, 24.92], ["M9", 272.740, 26.92], ["M9", 272.740, 28.92], ["M9", 266.740, 94.92], ["M9", 266.740, 96.92], ["M9", 266.740, 98.92], ["M9", 266.740, 100.92], ["M9", 266.740, 102.92], ["M9", 266.740, 104.92], ["M9", 266.740, 106.92], ["M9", 266.740, 108.92], ["M9", 272.740, 94.92], ["M9", 272.740, 96.92], ["M9", 272.740, 98.92], ["M9", 272.740, 100.92], ["M9", 272.740, 102.92], ["M9", 272.740, 104.92], ["M9", 272.740, 106.92], ["M9", 272.740, 108.92], ["M9", 266.740, 174.92], ["M9", 266.740, 176.92], ["M9", 266.740, 178.92], ["M9", 266.740, 180.92], ["M9", 266.740, 182.92], ["M9", 266.740, 184.92], ["M9", 266.740, 186.92], ["M9", 266.740, 188.92], ["M9", 272.740, 174.92], ["M9", 272.740, 176.92], ["M9", 272.740, 178.92], ["M9", 272.740, 180.92], ["M9", 272.740, 182.92], ["M9", 272.740, 184.92], ["M9", 272.740, 186.92], ["M9", 272.740, 188.92], ["M9", 266.740, 254.92], ["M9", 266.740, 256.92], ["M9", 266.740, 258.92], ["M9", 266.740, 260.92], ["M9", 266.740, 262.92], ["M9", 266.740, 264.92], ["M9", 266.740, 266.92], ["M9", 266.740, 268.92], ["M9", 272.740, 254.92], ["M9", 272.740, 256.92], ["M9", 272.740, 258.92], ["M9", 272.740, 260.92], ["M9", 272.740, 262.92], ["M9", 272.740, 264.92], ["M9", 272.740, 266.92], ["M9", 272.740, 268.92], ["M9", 266.740, 334.92], ["M9", 266.740, 336.92], ["M9", 266.740, 338.92], ["M9", 266.740, 340.92], ["M9", 266.740, 342.92], ["M9", 266.740, 344.92], ["M9", 266.740, 346.92], ["M9", 266.740, 348.92], ["M9", 272.740, 334.92], ["M9", 272.740, 336.92], ["M9", 272.740, 338.92], ["M9", 272.740, 340.92], ["M9", 272.740, 342.92], ["M9", 272.740, 344.92], ["M9", 272.740, 346.92], ["M9", 272.740, 348.92]]
sources.VSS = [["M9", 23.740, 54.92], ["M9", 23.740, 56.92], ["M9", 23.740, 58.92], ["M9", 23.740, 60.92], ["M9", 23.740, 62.92], ["M9", 23.740, 64.92], ["M9", 23.740, 66.92], ["M9", 23.740, 68.92], ["M9", 29.740, 54.92], ["M9", 29.740, 56.92], ["M9", 29.740, 58.92], ["M9", 29.740, 60.92], ["M9", 29.740, 62.92], ["M9", 29.740, 64.92], ["M9", 29.740, 66.92], ["M9", 29.740, 68.92], ["M9", 23.740, 134.92], ["M9", 23.740, 136.92], ["M9", 23.740, 138.92], ["M9", 23.740, 140.92], ["M9", 23.740, 142.92], ["M9", 23.740, 144.92], ["M9", 23.740, 146.92], ["M9", 23.740, 148.92], ["M9", 29.740, 134.92], ["M9", 29.740, 136.92], ["M9", 29.740, 138.92], ["M9", 29.740, 140.92], ["M9", 29.740, 142.92], ["M9", 29.740, 144.92], ["M9", 29.740, 146.92], ["M9", 29.740, 148.92], ["M9", 23.740, 214.92], ["M9", 23.740, 216.92], ["M9", 23.740, 218.92], ["M9", 23.740, 220.92], ["M9", 23.740, 222.92], ["M9", 23.740, 224.92], ["M9", 23.740, 226.92], ["M9", 23.740, 228.92], ["M9", 29.740, 214.92], ["M9", 29.740, 216.92], ["M9", 29.740, 218.92], ["M9", 29.740, 220.92], ["M9", 29.740, 222.92], ["M9", 29.740, 224.92], ["M9", 29.740, 226.92], ["M9", 29.740, 228.92], ["M9", 23.740, 294.92], ["M9", 23.740, 296.92], ["M9", 23.740, 298.92], ["M9", 23.740, 300.92], ["M9", 23.740, 302.92], ["M9", 23.740, 304.92], ["M9", 23.740, 306.92], ["M9", 23.740, 308.92], ["M9", 29.740, 294.92], ["M9", 29.740, 296.92], ["M9", 29.740, 298.92], ["M9", 29.740, 300.92], ["M9", 29.740, 302.92], ["M9", 29.740, 304.92], ["M9", 29.740, 306.92], ["M9", 29.740, 308.92], ["M9", 23.740, 374.92], ["M9", 23.740, 376.92], ["M9", 23.740, 378.92], ["M9", 23.740, 380.92], ["M9", 23.740, 382.92], ["M9", 23.740, 384.92], ["M9", 23.740, 386.92], ["M9", 23.740, 388.92], ["M9", 29.740, 374.92], ["M9", 29.740, 376.92], ["M9", 29.740, 378.92], ["M9", 29.740, 380.92], ["M9", 29.740, 382.92], ["M9", 29.740, 384.92], ["M9", 29.740, 386.92], ["M9", 29.740, 388.92], ["M9", 65.740, 14.92], ["M9", 65.740, 16.92], ["M9", 65.740, 18.92], ["M9", 65.740, 20.92], ["M9", 65.740, 22.92], ["M9", 65.740, 24.92], ["M9", 65.740, 26.92], ["M9", 65.740, 28.92], ["M9", 71.740, 14.92], ["M9", 71.740, 16.92], ["M9", 71.740, 18.92], ["M9", 71.740, 20.92], ["M9", 71.740, 22.92], ["M9", 71.740, 24.92], ["M9", 71.740, 26.92], ["M9", 71.740, 28.92], ["M9", 65.740, 94.92], ["M9", 65.740, 96.92], ["M9", 65.740, 98.92], ["M9", 65.740, 100.92], ["M9", 65.740, 102.92], ["M9", 65.740, 104.92], ["M9", 65.740, 106.92], ["M9", 65.740, 108.92], ["M9", 71.740, 94.92], ["M9", 71.740, 96.92], ["M9", 71.740, 98.92], ["M9", 71.740, 100.92], ["M9", 71.740, 102.92], ["M9", 71.740, 104.92], ["M9", 71.740, 106.92], ["M9", 71.740, 108.92], ["M9", 65.740, 174.92], ["M9", 65.740, 176.92], ["M9", 65.740, 178.92], ["M9", 65.740, 180.92], ["M9", 65.740, 182.92], ["M9", 65.740, 184.92], ["M9", 65.740, 186.92], ["M9", 65.740, 188.92], ["M9", 71.740, 174.92], ["M9", 71.740, 176.92], ["M9", 71.740, 178.92], ["M9", 71.740, 180.92], ["M9", 71.740, 182.92], ["M9", 71.740, 184.92], ["M9", 71.740, 186.92], ["M9", 71.740, 188.92], ["M9", 65.740, 254.92], ["M9", 65.740, 256.92], ["M9", 65.740, 258.92], ["M9", 65.740, 260.92], ["M9", 65.740, 262.92], ["M9", 65.740, 264.92], ["M9", 65.740, 266.92], ["M9", 65.740, 268.92], ["M9", 71.740, 254.92], ["M9", 71.740, 256.92], ["M9", 71.740, 258.92], ["M9", 71.740, 260.92], ["M9", 71.740, 262.92], ["M9", 71.740, 264.92], ["M9", 71.740, 266.92], ["M9", 71.740, 268.92], ["M9", 65.740, 334.92], ["M9", 65.740, 336.92], ["M9", 65.740, 338.92], ["M9", 65.740, 340.92], ["M9", 65.740, 342.92], ["M9", 65.740, 344.92], ["M9", 65.740, 346.92], ["M9", 65.740, 348.92], ["M9", 71.740, 334.92], ["M9", 71.740, 336.92], ["M9", 71.740, 338.92], ["M9", 71.740, 340.92], ["M9", 71.740, 342.92], ["M9", 71.740, 344.92], ["M9", 71.740, 346.92], ["M9", 71.740, 348.92], ["M9", 101.740, 54.92], ["M9", 101.740, 56.92], ["M9", 101.740, 58.92], ["M9", 101.740, 60.92], ["M9", 101.740, 62.92], ["M9", 101.740, 64.92], ["M9", 101.740, 66.92], ["M9", 101.740, 68.92], ["M9", 107.740, 54.92], ["M9", 107.740, 56.92], ["M9", 107.740, 58.92], ["M9", 107.740, 60.92], ["M9", 107.740, 62.92], ["M9", 107.740, 64.92], ["M9", 107.740, 66.92], ["M9", 107.740, 68.92], ["M9", 113.740, 54.92], ["M9", 113.740, 56.92], ["M9", 113.740, 58.92], ["M9", 113.740, 60.92], ["M9", 113.740, 62.92], ["M9", 113.740, 64.92], ["M9", 113.740, 66.92], ["M9", 113.740, 68.92], ["M9", 101.740, 134.92], ["M9", 101.740, 136.92], ["M9", 101.740, 138.92], ["M9", 101.740, 140.92], ["M9", 101.740, 142.92], ["M9", 101.740, 144.92], ["M9", 101.740, 146.92], ["M9", 101.740, 148.92], ["M9", 107.740, 134.92], ["M9", 107.740, 136.92], ["M9", 107.740, 138.92], ["M9", 107.740, 140.92], ["M9", 107.740, 142.92], ["M9", 107.740, 144.92], ["M9", 107.740, 146.92], ["M9", 107.740, 148.92], ["M9", 113.740, 134.92], ["M9", 113.740, 136.92], ["M9", 113.740, 138.92], ["M9", 113.740, 140.92], ["M9", 113.740, 142.92], ["M9", 113.740, 144.92], ["M9", 113.740, 146.92], ["M9", 113.740, 148.92], ["M9", 101.740, 214.92], ["M9", 101.740, 216.92], ["M9", 101.740, 218.92], ["M9", 101.740, 220.92], ["M9", 101.740, 222.92], ["M9", 101.740, 224.92], ["M9", 101.740, 226.92], ["M9", 101.740, 228.92], ["M9", 107.740, 214.92], ["M9", 107.740, 216.92], ["M9", 107.740, 218.92], ["M9", 107.740, 220.92], ["M9", 107.740, 222.92], ["M9", 107.740, 224.92], ["M9", 107.740, 226.92], ["M9", 107.740, 228.92], ["M9", 113.740, 214.92], ["M9", 113.740, 216.92], ["M9", 113.740, 218.92], ["M9", 113.740, 220.92], ["M9", 113.740, 222.92], ["M9", 113.740, 224.92], ["M9", 113.740, 226.92], ["M9", 113.740, 228.92], ["M9", 101.740, 294.92], ["M9", 101.740, 296.92], ["M9", 101.740, 298.92], ["M9", 101.740, 300.92], ["M9", 101.740, 302.92], ["M9", 101.740, 304.92], ["M9", 101.740, 306.92], ["M9", 101.740, 308.92], ["M9", 107.740, 294.92], ["M9", 107.740, 296.92], ["M9", 107.740, 298.92], ["M9", 107.740, 300.92], ["M9", 107.740, 302.92], ["M9", 107.740, 304.92], ["M9", 107.740, 306.92], ["M9", 107.740, 308.92], ["M9", 113.740, 294.92], ["M9", 113.740, 296.92], ["M9", 113.740, 298.92], ["M9", 113.740, 300.92], ["M9", 113.740, 302.92], ["M9", 113.740, 304.92], ["M9", 113.740, 306.92], ["M9", 113.740, 308.92], ["M9", 101.740, 374.92], ["M9", 101.740, 376.92], ["M9", 101.740, 378.92], ["M9", 101.740, 380.92], ["M9", 101.740, 382.92], ["M9", 101.740, 384.92], ["M9", 101.740, 386.92], ["M9", 101.740, 388.92], ["M9", 107.740, 374.92], ["M9", 107.740, 376.92], ["M9", 107.740, 378.92], ["M9", 107.740, 380.92], ["M9", 107.740, 382.92], ["M9", 107.740, 384.92], ["M9", 107.740, 386.92], ["M9", 107.740, 388.92], ["M9", 113.740, 374.92], ["M9", 113.740, 376.92], ["M9", 113.740, 378.92], ["M9", 113.740, 380.92], ["M9", 113.740, 382.92], ["M9", 113.740, 384.92], ["M9", 113.740, 386.92], ["M9", 113.740, 388.92], ["M9", 143.740, 14.92], ["M9", 143.740, 16.92], ["M9", 143.740, 18.92], ["M9", 143.740, 20.92], ["M9", 143.740, 22.92], ["M9", 143.740, 24.92], ["M9", 143.740, 26.92], ["M9", 143.740, 28.92], ["M9", 149.740, 14.92], ["M9", 149.740, 16.92], ["M9", 149.740, 18.92], ["M9", 149.740, 20.92], ["M9", 149.740, 22.92], ["M9", 149.740, 24.92], ["M9", 149.740, 26.92], ["M9", 149.740, 28.92], ["M9", 143.740, 94.92], ["M9", 143.740, 96.92], ["M9", 143.740, 98.92], ["M9", 143.740, 100.92], ["M9", 143.740, 102.92], ["M9", 143.740, 104.92], ["M9", 143.740, 106.92], ["M9", 143.740, 108.92], ["M9", 149.740, 94.92], ["M9", 149.740, 96.92], ["M9", 149.740, 98.92], ["M9", 149.740, 100.92], ["M9", 149.740, 102.92], ["M9", 149.740, 104.92], ["M9", 149.740, 106.92], ["M9", 149.740, 108.92], ["M9", 143.740, 174.92], ["M9", 143.740, 176.92], ["M9", 143.740, 178.92], ["M9", 143.740, 180.92], ["M9", 143.740, 182.92], ["M9", 143.740, 184.92], ["M9", 143.740, 186.92], ["M9", 143.740, 188.92], ["M9", 149.740, 174.92], ["M9", 149.740, 176.92], ["M9", 149.740, 178.92], ["M9", 149.740, 180.92], ["M9", 149.740, 182.92], ["M9", 149.740, 184.92], ["M9", 149.740, 186.92], ["M9", 149.740, 188.92], ["M9", 143.740, 254.92], ["M9", 143.740, 256.92], ["M9", 143.740, 258.92], ["M9", 143.740, 260.92], ["M9", 143.740, 262.92], ["M9", 143.740, 264.92], ["M9", 143.740, 266.92], ["M9", 143.740, 268.92], ["M9", 149.740, 254.92], ["M9", 149.740, 256.92], ["M9", 149.740, 258.92], ["M9", 149.740, 260.92], ["M9", 149.740, 262.92], ["M9", 149.740, 264.92], ["M9", 149.740, 266.92], ["M9", 149.740, 268.92], ["M9", 143.740, 334.92], ["M9", 143.740, 336.92], ["M9", 143.740, 338.92], ["M9", 143.740, 340.92], ["M9", 143.740, 342.92], ["M9", 143.740, 344.92], ["M9", 143.740, 346.92], ["M9", 143.740, 348.92], ["M9", 149.740, 334.92], ["M9", 149.740, 336.92], ["M9", 149.740, 338.92], ["M9", 149.740, 340.92], ["M9", 149.740, 342.92], ["M9", 149.740, 344.92], ["M9", 149.740, 346.92], ["M9", 149.740, 348.92], ["M9", 185.740, 54.92], ["M9", 185.740, 56.92], ["M9", 185.740, 58.92], ["M9", 185.740, 60.92], ["M9", 185.740, 62.92], ["M9", 185.740, 64.92], ["M9", 185.740, 66.92], ["M9", 185.740, 68.92], ["M9", 191.740, 54.92], ["M9", 191.740, 56.92], ["M9", 191.740, 58.92], ["M9", 191.740, 60.92], ["M9", 191.740, 62.92], ["M9", 191.740, 64.92], ["M9", 191.740, 66.92], ["M9", 191.740, 68.92], ["M9", 185.740, 134.92], ["M9", 185.740, 136.92], ["M9", 185.740, 138.92], ["M9", 185.740, 140.92], ["M9", 185.740, 142.92], ["M9", 185.740, 144.92], ["M9", 185.740, 146.92], ["M9", 185.740, 148.92], ["M9", 191.740, 134.92], ["M9", 191.740, 136.92], ["M9", 191.740, 138.92], ["M9", 191.740, 140.92], ["M9", 191.740, 142.92], ["M9", 191.740, 144.92], ["M9", 191.740, 146.92], ["M9", 191.740, 148.92], ["M9", 185.740, 214.92], ["M9", 185.740, 216.92], ["M9", 185.740, 218.92], ["M9", 185.740, 220.92], ["M9", 185.740, 222.92], ["M9", 185.740, 224.92], ["M9", 185.740, 226.92], ["M9", 185.740, 228.92], ["M9", 191.740, 214.92], ["M9", 191.740, 216.92], ["M9", 191.740, 218.92], ["M9", 191.740, 220.92], ["M9", 191.740, 222.92], ["M9", 191.740, 224.92], ["M9", 191.740, 226.92], ["M9", 191.740, 228.92], ["M9", 185.740, 294.92], ["M9", 185.740, 296.92], ["M9", 185.740, 298.92], ["M9", 185.740, 300.92], ["M9", 185.740, 302.92], ["M9", 185.740, 304.92], ["M9", 185.740, 306.92], ["M9", 185.740, 308.92], ["M9", 191.740, 294.92], ["M9", 191.740, 296.92], ["M9", 191.740, 298.92], ["M9", 191.740, 300.92], ["M9", 191.740, 302.92], ["M9", 191.740, 304.92], ["M9", 191.740, 306.92], ["M9", 191.740, 308.92], ["M9", 185.740, 374.92], ["M9", 185.740, 376.92], ["M9", 185.740, 378.92], ["M9", 185.740, 380.92], ["M9", 185.740, 382.92], ["M9", 185.740, 384.92], ["M9", 185.740, 386.92], ["M9", 185.740, 388.92], ["M9", 191.740, 374.92], ["M9", 191.740, 376.92], ["M9", 191.740, 378.92], ["M9", 191.740, 380.92], ["M9", 191.740, 382.92], ["M9", 191.740, 384.92], ["M9", 191.740, 386.92], ["M9", 191.740, 388.92], ["M9", 221.740, 14.92], ["M9", 221.740, 16.92], ["M9", 221.740, 18.92], ["M9", 221.740, 20.92], ["M9", 221.740, 22.92], ["M9", 221.740, 24.92], ["M9", 221.740, 26.92], ["M9", 221.740, 28.92], ["M9", 227.740, 14.92], ["M9", 227.740, 16.92], ["M9", 227.740, 18.92], ["M9", 227.740, 20.92], ["M9", 227.740, 22.92], ["M9", 227.740, 24.92], ["M9", 227.740, 26.92], ["M9", 227.740, 28.92], ["M9", 233.740, 14.92], ["M9", 233.740, 16.92], ["M9", 233.740, 18.92], ["M9", 233.740, 20.92], ["M9", 233.740, 22.92], ["M9", 233.740, 24.92], ["M9", 233.740, 26.92], ["M9", 233.740, 28.92], ["M9", 221.740, 94.92], ["M9", 221.740, 96.92], ["M9", 221.740, 98.92], ["M9", 221.740, 100.92], ["M9", 221.740, 102.92], ["M9", 221.740, 104.92], ["M9", 221.740, 106.92], ["M9", 221.740, 108.92], ["M9", 227.740, 94.92], ["M9", 227.740, 96.92], ["M9", 227.740, 98.92], ["M9", 227.740, 100.92], ["M9", 227.740, 102.92], ["M9", 227.740, 104.92], ["M9", 227.740, 106.92], ["M9", 227.740, 108.92], ["M9", 233.740, 94.92], ["M9", 233.740, 96.92], ["M9", 233.740, 98.92], ["M9", 233.740, 100.92], ["M9", 233.740, 102.92], ["M9", 233.740, 104.92], ["M9", 233.740, 106.92], ["M9", 233.740, 108.92], ["M9", 221.740, 174.92], ["M9", 221.740, 176.92], ["M9", 221.740, 178.92], ["M9", 221.740, 180.92], ["M9", 221.740, 182.92], ["M9", 221.740, 184.92], ["M9", 221.740, 186.92], ["M9", 221.740, 188.92], ["M9", 227.740, 174.92], ["M9", 227.740, 176.92], ["M9", 227.740, 178.92], ["M9", 227.740, 180.92], ["M9", 227.740, 182.92], ["M9", 227.740, 184.92], ["M9", 227.740, 186.92], ["M9", 227.740, 188.92], ["M9", 233.740, 174.92], ["M9", 233.740, 176.92], ["M9", 233.740, 178.92], ["M9", 233.740, 180.92], ["M9", 233.740, 182.92], ["M9", 233.740, 184.92], ["M9", 233.740, 186.92], ["M9", 233.740, 188.92], ["M9", 221.740, 254.92], ["M9", 221.740, 256.92], ["M9", 221.740, 258.92], ["M9", 221.740, 260.92], ["M9", 221.740, 262.92], ["M9", 221.740, 264.92], ["M9", 221.740, 266.92], ["M9", 221.740, 268.92], ["M9", 227.740, 254.92], ["M9", 227.740, 256.92], ["M9", 227.740, 258.92], ["M9", 227.740, 260.92], ["M9", 227.740, 262.92], ["M9", 227.740, 264.92], ["M9", 227.740, 266.92], ["M9", 227.740, 268.92], ["M9", 233.740, 254.92], ["M9", 233.740, 256.92], ["M9", 233.740, 258.92], ["M9", 233.740, 260.92], ["M9", 233.740, 262.92], ["M9", 233.740, 264.92], ["M9", 233.740, 266.92], ["M9", 233.740, 268.92], ["M9", 221.740, 334.92], ["M9", 221.740, 336.92], ["M9", 221.740, 338.92], ["M9", 221.740, 340.92], ["M9", 221.740, 342.92], ["M9", 221.740, 344.92], ["M9", 221.740, 346.92], ["M9", 221.740, 348.92], ["M9", 227.740, 334.92], ["M9", 227.740, 336.92], ["M9", 227.740, 338.92], ["M9", 227.740, 340.92], ["M9", 227.740, 342.92], ["M9", 227.740, 344.92], ["M9", 227.740, 346.92], ["M9", 227.740, 348.92], ["M9", 233.740, 334.92], ["M9", 233.740, 336.92], ["M9", 233.740, 338.92], ["M9", 233.740, 340.92], ["M9", 233.740, 342.92], ["M9", 233.740, 344.92], ["M9", 233.740, 346.92], ["M9", 233.740, 348.92], ["M9", 263.740, 54.92], ["M9", 263.740, 56.92], ["M9", 263.740, 58.92], ["M9", 263.740, 60.92], ["M9", 263.740, 62.92], ["M9", 263.740, 64.92], ["M9", 263.740, 66.92], ["M9", 263.740, 68.92], ["M9", 269.740, 54.92], ["M9", 269.740, 56.92], ["M9", 269.740, 58.92], ["M9", 269.740, 60.92], ["M9", 269.740, 62.92], ["M9", 269.740, 64.92], ["M9", 269.740, 66.92], ["M9", 269.740, 68.92], ["M9", 263.740, 134.92], ["M9", 263.740, 136.92], ["M9", 263.740, 138.92], ["M9", 263.740, 140.92], ["M9", 263.740, 142.92], ["M9", 263.740, 144.92], ["M9", 263.740, 146.92], ["M9", 263.740, 148.92], ["M9", 269.740, 134.92], ["M9", 269.740, 136.92], ["M9", 269.740, 138.92], ["M9", 269.740, 140.92], ["M9", 269.740, 142.92], ["M9", 269.740, 144.92], ["M9", 269.740, 146.92], ["M9", 269.740, 148.92], ["M9", 263.740, 214.92], ["M9", 263.740, 216.92], ["M9", 263.740, 218.92], ["M9", 263.740, 220.92], ["M9", 263.740, 222.92], ["M9", 263.740, 224.92], ["M9", 263.740, 226.92], ["M9", 263.740, 228.92], ["M9", 269.740, 214.92], ["M9", 269.740, 216.92], ["M9", 269.740, 218.92], ["M9", 269.740, 220.92], ["M9", 269.740, 222.92], ["M9", 269.740, 224.92], ["M9", 269.740, 226.92], ["M9", 269.740, 228.92], ["M9", 263.740, 294.92], ["M9", 263.740, 296.92], ["M9", 263.740, 298.92], ["M9", 263.740, 300.92], ["M9", 263.740, 302.92], ["M9", 263.740, 304.92], ["M9", 263.740, 306.92], ["M9", 263.740, 308.92], ["M9", 269.740, 294.92], ["M9", 269.740, 296.92], ["M9", 269.740, 298.92], ["M9", 269.740, 300.92], ["M9", 269.740, 302.92], ["M9", 269.740, 304.92], ["M9", 269.740, 306.92], ["M9", 269.740, 308.92], ["M9", 263.740, 374.92], ["M9", 263.740, 376.92], ["M9", 263.740, 378.92], ["M9", 263.740, 380.92], ["M9", 263.740, 382.92], ["M9", 263.740, 384.92], ["M9", 263.740, 386.92], ["M9", 263.740, 388.92], ["M9", 269.740, 374.92], ["M9", 269.740, 376.92], ["M9", 269.740, 378.92], ["M9", 269.740, 380.92], ["M9", 269.740, 382.92], ["M9", 269.740, 384.92], ["M9", 269.740, 386.92], ["M9", 269.740, 388.92]]
