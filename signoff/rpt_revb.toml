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
sources.VDD = [["M9", 26.580, 14.92], ["M9", 26.580, 16.92], ["M9", 26.580, 18.92], ["M9", 26.580, 20.92], ["M9", 26.580, 22.92], ["M9", 26.580, 24.92], ["M9", 26.580, 26.92], ["M9", 26.580, 28.92], ["M9", 32.580, 14.92], ["M9", 32.580, 16.92], ["M9", 32.580, 18.92], ["M9", 32.580, 20.92], ["M9", 32.580, 22.92], ["M9", 32.580, 24.92], ["M9", 32.580, 26.92], ["M9", 32.580, 28.92], ["M9", 26.580, 94.92], ["M9", 26.580, 96.92], ["M9", 26.580, 98.92], ["M9", 26.580, 100.92], ["M9", 26.580, 102.92], ["M9", 26.580, 104.92], ["M9", 26.580, 106.92], ["M9", 26.580, 108.92], ["M9", 32.580, 94.92], ["M9", 32.580, 96.92], ["M9", 32.580, 98.92], ["M9", 32.580, 100.92], ["M9", 32.580, 102.92], ["M9", 32.580, 104.92], ["M9", 32.580, 106.92], ["M9", 32.580, 108.92], ["M9", 26.580, 174.92], ["M9", 26.580, 176.92], ["M9", 26.580, 178.92], ["M9", 26.580, 180.92], ["M9", 26.580, 182.92], ["M9", 26.580, 184.92], ["M9", 26.580, 186.92], ["M9", 26.580, 188.92], ["M9", 32.580, 174.92], ["M9", 32.580, 176.92], ["M9", 32.580, 178.92], ["M9", 32.580, 180.92], ["M9", 32.580, 182.92], ["M9", 32.580, 184.92], ["M9", 32.580, 186.92], ["M9", 32.580, 188.92], ["M9", 26.580, 254.92], ["M9", 26.580, 256.92], ["M9", 26.580, 258.92], ["M9", 26.580, 260.92], ["M9", 26.580, 262.92], ["M9", 26.580, 264.92], ["M9", 26.580, 266.92], ["M9", 26.580, 268.92], ["M9", 32.580, 254.92], ["M9", 32.580, 256.92], ["M9", 32.580, 258.92], ["M9", 32.580, 260.92], ["M9", 32.580, 262.92], ["M9", 32.580, 264.92], ["M9", 32.580, 266.92], ["M9", 32.580, 268.92], ["M9", 26.580, 334.92], ["M9", 26.580, 336.92], ["M9", 26.580, 338.92], ["M9", 26.580, 340.92], ["M9", 26.580, 342.92], ["M9", 26.580, 344.92], ["M9", 26.580, 346.92], ["M9", 26.580, 348.92], ["M9", 32.580, 334.92], ["M9", 32.580, 336.92], ["M9", 32.580, 338.92], ["M9", 32.580, 340.92], ["M9", 32.580, 342.92], ["M9", 32.580, 344.92], ["M9", 32.580, 346.92], ["M9", 32.580, 348.92], ["M9", 62.580, 54.92], ["M9", 62.580, 56.92], ["M9", 62.580, 58.92], ["M9", 62.580, 60.92], ["M9", 62.580, 62.92], ["M9", 62.580, 64.92], ["M9", 62.580, 66.92], ["M9", 62.580, 68.92], ["M9", 68.580, 54.92], ["M9", 68.580, 56.92], ["M9", 68.580, 58.92], ["M9", 68.580, 60.92], ["M9", 68.580, 62.92], ["M9", 68.580, 64.92], ["M9", 68.580, 66.92], ["M9", 68.580, 68.92], ["M9", 74.580, 54.92], ["M9", 74.580, 56.92], ["M9", 74.580, 58.92], ["M9", 74.580, 60.92], ["M9", 74.580, 62.92], ["M9", 74.580, 64.92], ["M9", 74.580, 66.92], ["M9", 74.580, 68.92], ["M9", 62.580, 134.92], ["M9", 62.580, 136.92], ["M9", 62.580, 138.92], ["M9", 62.580, 140.92], ["M9", 62.580, 142.92], ["M9", 62.580, 144.92], ["M9", 62.580, 146.92], ["M9", 62.580, 148.92], ["M9", 68.580, 134.92], ["M9", 68.580, 136.92], ["M9", 68.580, 138.92], ["M9", 68.580, 140.92], ["M9", 68.580, 142.92], ["M9", 68.580, 144.92], ["M9", 68.580, 146.92], ["M9", 68.580, 148.92], ["M9", 74.580, 134.92], ["M9", 74.580, 136.92], ["M9", 74.580, 138.92], ["M9", 74.580, 140.92], ["M9", 74.580, 142.92], ["M9", 74.580, 144.92], ["M9", 74.580, 146.92], ["M9", 74.580, 148.92], ["M9", 62.580, 214.92], ["M9", 62.580, 216.92], ["M9", 62.580, 218.92], ["M9", 62.580, 220.92], ["M9", 62.580, 222.92], ["M9", 62.580, 224.92], ["M9", 62.580, 226.92], ["M9", 62.580, 228.92], ["M9", 68.580, 214.92], ["M9", 68.580, 216.92], ["M9", 68.580, 218.92], ["M9", 68.580, 220.92], ["M9", 68.580, 222.92], ["M9", 68.580, 224.92], ["M9", 68.580, 226.92], ["M9", 68.580, 228.92], ["M9", 74.580, 214.92], ["M9", 74.580, 216.92], ["M9", 74.580, 218.92], ["M9", 74.580, 220.92], ["M9", 74.580, 222.92], ["M9", 74.580, 224.92], ["M9", 74.580, 226.92], ["M9", 74.580, 228.92], ["M9", 62.580, 294.92], ["M9", 62.580, 296.92], ["M9", 62.580, 298.92], ["M9", 62.580, 300.92], ["M9", 62.580, 302.92], ["M9", 62.580, 304.92], ["M9", 62.580, 306.92], ["M9", 62.580, 308.92], ["M9", 68.580, 294.92], ["M9", 68.580, 296.92], ["M9", 68.580, 298.92], ["M9", 68.580, 300.92], ["M9", 68.580, 302.92], ["M9", 68.580, 304.92], ["M9", 68.580, 306.92], ["M9", 68.580, 308.92], ["M9", 74.580, 294.92], ["M9", 74.580, 296.92], ["M9", 74.580, 298.92], ["M9", 74.580, 300.92], ["M9", 74.580, 302.92], ["M9", 74.580, 304.92], ["M9", 74.580, 306.92], ["M9", 74.580, 308.92], ["M9", 62.580, 374.92], ["M9", 62.580, 376.92], ["M9", 62.580, 378.92], ["M9", 62.580, 380.92], ["M9", 62.580, 382.92], ["M9", 62.580, 384.92], ["M9", 62.580, 386.92], ["M9", 62.580, 388.92], ["M9", 68.580, 374.92], ["M9", 68.580, 376.92], ["M9", 68.580, 378.92], ["M9", 68.580, 380.92], ["M9", 68.580, 382.92], ["M9", 68.580, 384.92], ["M9", 68.580, 386.92], ["M9", 68.580, 388.92], ["M9", 74.580, 374.92], ["M9", 74.580, 376.92], ["M9", 74.580, 378.92], ["M9", 74.580, 380.92], ["M9", 74.580, 382.92], ["M9", 74.580, 384.92], ["M9", 74.580, 386.92], ["M9", 74.580, 388.92], ["M9", 104.580, 14.92], ["M9", 104.580, 16.92], ["M9", 104.580, 18.92], ["M9", 104.580, 20.92], ["M9", 104.580, 22.92], ["M9", 104.580, 24.92], ["M9", 104.580, 26.92], ["M9", 104.580, 28.92], ["M9", 110.580, 14.92], ["M9", 110.580, 16.92], ["M9", 110.580, 18.92], ["M9", 110.580, 20.92], ["M9", 110.580, 22.92], ["M9", 110.580, 24.92], ["M9", 110.580, 26.92], ["M9", 110.580, 28.92], ["M9", 104.580, 94.92], ["M9", 104.580, 96.92], ["M9", 104.580, 98.92], ["M9", 104.580, 100.92], ["M9", 104.580, 102.92], ["M9", 104.580, 104.92], ["M9", 104.580, 106.92], ["M9", 104.580, 108.92], ["M9", 110.580, 94.92], ["M9", 110.580, 96.92], ["M9", 110.580, 98.92], ["M9", 110.580, 100.92], ["M9", 110.580, 102.92], ["M9", 110.580, 104.92], ["M9", 110.580, 106.92], ["M9", 110.580, 108.92], ["M9", 104.580, 174.92], ["M9", 104.580, 176.92], ["M9", 104.580, 178.92], ["M9", 104.580, 180.92], ["M9", 104.580, 182.92], ["M9", 104.580, 184.92], ["M9", 104.580, 186.92], ["M9", 104.580, 188.92], ["M9", 110.580, 174.92], ["M9", 110.580, 176.92], ["M9", 110.580, 178.92], ["M9", 110.580, 180.92], ["M9", 110.580, 182.92], ["M9", 110.580, 184.92], ["M9", 110.580, 186.92], ["M9", 110.580, 188.92], ["M9", 104.580, 254.92], ["M9", 104.580, 256.92], ["M9", 104.580, 258.92], ["M9", 104.580, 260.92], ["M9", 104.580, 262.92], ["M9", 104.580, 264.92], ["M9", 104.580, 266.92], ["M9", 104.580, 268.92], ["M9", 110.580, 254.92], ["M9", 110.580, 256.92], ["M9", 110.580, 258.92], ["M9", 110.580, 260.92], ["M9", 110.580, 262.92], ["M9", 110.580, 264.92], ["M9", 110.580, 266.92], ["M9", 110.580, 268.92], ["M9", 104.580, 334.92], ["M9", 104.580, 336.92], ["M9", 104.580, 338.92], ["M9", 104.580, 340.92], ["M9", 104.580, 342.92], ["M9", 104.580, 344.92], ["M9", 104.580, 346.92], ["M9", 104.580, 348.92], ["M9", 110.580, 334.92], ["M9", 110.580, 336.92], ["M9", 110.580, 338.92], ["M9", 110.580, 340.92], ["M9", 110.580, 342.92], ["M9", 110.580, 344.92], ["M9", 110.580, 346.92], ["M9", 110.580, 348.92], ["M9", 146.580, 54.92], ["M9", 146.580, 56.92], ["M9", 146.580, 58.92], ["M9", 146.580, 60.92], ["M9", 146.580, 62.92], ["M9", 146.580, 64.92], ["M9", 146.580, 66.92], ["M9", 146.580, 68.92], ["M9", 152.580, 54.92], ["M9", 152.580, 56.92], ["M9", 152.580, 58.92], ["M9", 152.580, 60.92], ["M9", 152.580, 62.92], ["M9", 152.580, 64.92], ["M9", 152.580, 66.92], ["M9", 152.580, 68.92], ["M9", 146.580, 134.92], ["M9", 146.580, 136.92], ["M9", 146.580, 138.92], ["M9", 146.580, 140.92], ["M9", 146.580, 142.92], ["M9", 146.580, 144.92], ["M9", 146.580, 146.92], ["M9", 146.580, 148.92], ["M9", 152.580, 134.92], ["M9", 152.580, 136.92], ["M9", 152.580, 138.92], ["M9", 152.580, 140.92], ["M9", 152.580, 142.92], ["M9", 152.580, 144.92], ["M9", 152.580, 146.92], ["M9", 152.580, 148.92], ["M9", 146.580, 214.92], ["M9", 146.580, 216.92], ["M9", 146.580, 218.92], ["M9", 146.580, 220.92], ["M9", 146.580, 222.92], ["M9", 146.580, 224.92], ["M9", 146.580, 226.92], ["M9", 146.580, 228.92], ["M9", 152.580, 214.92], ["M9", 152.580, 216.92], ["M9", 152.580, 218.92], ["M9", 152.580, 220.92], ["M9", 152.580, 222.92], ["M9", 152.580, 224.92], ["M9", 152.580, 226.92], ["M9", 152.580, 228.92], ["M9", 146.580, 294.92], ["M9", 146.580, 296.92], ["M9", 146.580, 298.92], ["M9", 146.580, 300.92], ["M9", 146.580, 302.92], ["M9", 146.580, 304.92], ["M9", 146.580, 306.92], ["M9", 146.580, 308.92], ["M9", 152.580, 294.92], ["M9", 152.580, 296.92], ["M9", 152.580, 298.92], ["M9", 152.580, 300.92], ["M9", 152.580, 302.92], ["M9", 152.580, 304.92], ["M9", 152.580, 306.92], ["M9", 152.580, 308.92], ["M9", 146.580, 374.92], ["M9", 146.580, 376.92], ["M9", 146.580, 378.92], ["M9", 146.580, 380.92], ["M9", 146.580, 382.92], ["M9", 146.580, 384.92], ["M9", 146.580, 386.92], ["M9", 146.580, 388.92], ["M9", 152.580, 374.92], ["M9", 152.580, 376.92], ["M9", 152.580, 378.92], ["M9", 152.580, 380.92], ["M9", 152.580, 382.92], ["M9", 152.580, 384.92], ["M9", 152.580, 386.92], ["M9", 152.580, 388.92], ["M9", 182.580, 14.92], ["M9", 182.580, 16.92], ["M9", 182.580, 18.92], ["M9", 182.580, 20.92], ["M9", 182.580, 22.92], ["M9", 182.580, 24.92], ["M9", 182.580, 26.92], ["M9", 182.580, 28.92], ["M9", 188.580, 14.92], ["M9", 188.580, 16.92], ["M9", 188.580, 18.92], ["M9", 188.580, 20.92], ["M9", 188.580, 22.92], ["M9", 188.580, 24.92], ["M9", 188.580, 26.92], ["M9", 188.580, 28.92], ["M9", 194.580, 14.92], ["M9", 194.580, 16.92], ["M9", 194.580, 18.92], ["M9", 194.580, 20.92], ["M9", 194.580, 22.92], ["M9", 194.580, 24.92], ["M9", 194.580, 26.92], ["M9", 194.580, 28.92], ["M9", 182.580, 94.92], ["M9", 182.580, 96.92], ["M9", 182.580, 98.92], ["M9", 182.580, 100.92], ["M9", 182.580, 102.92], ["M9", 182.580, 104.92], ["M9", 182.580, 106.92], ["M9", 182.580, 108.92], ["M9", 188.580, 94.92], ["M9", 188.580, 96.92], ["M9", 188.580, 98.92], ["M9", 188.580, 100.92], ["M9", 188.580, 102.92], ["M9", 188.580, 104.92], ["M9", 188.580, 106.92], ["M9", 188.580, 108.92], ["M9", 194.580, 94.92], ["M9", 194.580, 96.92], ["M9", 194.580, 98.92], ["M9", 194.580, 100.92], ["M9", 194.580, 102.92], ["M9", 194.580, 104.92], ["M9", 194.580, 106.92], ["M9", 194.580, 108.92], ["M9", 182.580, 174.92], ["M9", 182.580, 176.92], ["M9", 182.580, 178.92], ["M9", 182.580, 180.92], ["M9", 182.580, 182.92], ["M9", 182.580, 184.92], ["M9", 182.580, 186.92], ["M9", 182.580, 188.92], ["M9", 188.580, 174.92], ["M9", 188.580, 176.92], ["M9", 188.580, 178.92], ["M9", 188.580, 180.92], ["M9", 188.580, 182.92], ["M9", 188.580, 184.92], ["M9", 188.580, 186.92], ["M9", 188.580, 188.92], ["M9", 194.580, 174.92], ["M9", 194.580, 176.92], ["M9", 194.580, 178.92], ["M9", 194.580, 180.92], ["M9", 194.580, 182.92], ["M9", 194.580, 184.92], ["M9", 194.580, 186.92], ["M9", 194.580, 188.92], ["M9", 182.580, 254.92], ["M9", 182.580, 256.92], ["M9", 182.580, 258.92], ["M9", 182.580, 260.92], ["M9", 182.580, 262.92], ["M9", 182.580, 264.92], ["M9", 182.580, 266.92], ["M9", 182.580, 268.92], ["M9", 188.580, 254.92], ["M9", 188.580, 256.92], ["M9", 188.580, 258.92], ["M9", 188.580, 260.92], ["M9", 188.580, 262.92], ["M9", 188.580, 264.92], ["M9", 188.580, 266.92], ["M9", 188.580, 268.92], ["M9", 194.580, 254.92], ["M9", 194.580, 256.92], ["M9", 194.580, 258.92], ["M9", 194.580, 260.92], ["M9", 194.580, 262.92], ["M9", 194.580, 264.92], ["M9", 194.580, 266.92], ["M9", 194.580, 268.92], ["M9", 182.580, 334.92], ["M9", 182.580, 336.92], ["M9", 182.580, 338.92], ["M9", 182.580, 340.92], ["M9", 182.580, 342.92], ["M9", 182.580, 344.92], ["M9", 182.580, 346.92], ["M9", 182.580, 348.92], ["M9", 188.580, 334.92], ["M9", 188.580, 336.92], ["M9", 188.580, 338.92], ["M9", 188.580, 340.92], ["M9", 188.580, 342.92], ["M9", 188.580, 344.92], ["M9", 188.580, 346.92], ["M9", 188.580, 348.92], ["M9", 194.580, 334.92], ["M9", 194.580, 336.92], ["M9", 194.580, 338.92], ["M9", 194.580, 340.92], ["M9", 194.580, 342.92], ["M9", 194.580, 344.92], ["M9", 194.580, 346.92], ["M9", 194.580, 348.92], ["M9", 224.580, 54.92], ["M9", 224.580, 56.92], ["M9", 224.580, 58.92], ["M9", 224.580, 60.92], ["M9", 224.580, 62.92], ["M9", 224.580, 64.92], ["M9", 224.580, 66.92], ["M9", 224.580, 68.92], ["M9", 230.580, 54.92], ["M9", 230.580, 56.92], ["M9", 230.580, 58.92], ["M9", 230.580, 60.92], ["M9", 230.580, 62.92], ["M9", 230.580, 64.92], ["M9", 230.580, 66.92], ["M9", 230.580, 68.92], ["M9", 224.580, 134.92], ["M9", 224.580, 136.92], ["M9", 224.580, 138.92], ["M9", 224.580, 140.92], ["M9", 224.580, 142.92], ["M9", 224.580, 144.92], ["M9", 224.580, 146.92], ["M9", 224.580, 148.92], ["M9", 230.580, 134.92], ["M9", 230.580, 136.92], ["M9", 230.580, 138.92], ["M9", 230.580, 140.92], ["M9", 230.580, 142.92], ["M9", 230.580, 144.92], ["M9", 230.580, 146.92], ["M9", 230.580, 148.92], ["M9", 224.580, 214.92], ["M9", 224.580, 216.92], ["M9", 224.580, 218.92], ["M9", 224.580, 220.92], ["M9", 224.580, 222.92], ["M9", 224.580, 224.92], ["M9", 224.580, 226.92], ["M9", 224.580, 228.92], ["M9", 230.580, 214.92], ["M9", 230.580, 216.92], ["M9", 230.580, 218.92], ["M9", 230.580, 220.92], ["M9", 230.580, 222.92], ["M9", 230.580, 224.92], ["M9", 230.580, 226.92], ["M9", 230.580, 228.92], ["M9", 224.580, 294.92], ["M9", 224.580, 296.92], ["M9", 224.580, 298.92], ["M9", 224.580, 300.92], ["M9", 224.580, 302.92], ["M9", 224.580, 304.92], ["M9", 224.580, 306.92], ["M9", 224.580, 308.92], ["M9", 230.580, 294.92], ["M9", 230.580, 296.92], ["M9", 230.580, 298.92], ["M9", 230.580, 300.92], ["M9", 230.580, 302.92], ["M9", 230.580, 304.92], ["M9", 230.580, 306.92], ["M9", 230.580, 308.92], ["M9", 224.580, 374.92], ["M9", 224.580, 376.92], ["M9", 224.580, 378.92], ["M9", 224.580, 380.92], ["M9", 224.580, 382.92], ["M9", 224.580, 384.92], ["M9", 224.580, 386.92], ["M9", 224.580, 388.92], ["M9", 230.580, 374.92], ["M9", 230.580, 376.92], ["M9", 230.580, 378.92], ["M9", 230.580, 380.92], ["M9", 230.580, 382.92], ["M9", 230.580, 384.92], ["M9", 230.580, 386.92], ["M9", 230.580, 388.92], ["M9", 266.580, 14.92], ["M9", 266.580, 16.92], ["M9", 266.580, 18.92], ["M9", 266.580, 20.92], ["M9", 266.580, 22.92], ["M9", 266.580, 24.92], ["M9", 266.580, 26.92], ["M9", 266.580, 28.92], ["M9", 272.580, 14.92], ["M9", 272.580, 16.92], ["M9", 272.580, 18.92], ["M9", 272.580, 20.92], ["M9", 272.580, 22.92], ["M9", 272.580, 24.92], ["M9", 272.580, 26.92], ["M9", 272.580, 28.92], ["M9", 266.580, 94.92], ["M9", 266.580, 96.92], ["M9", 266.580, 98.92], ["M9", 266.580, 100.92], ["M9", 266.580, 102.92], ["M9", 266.580, 104.92], ["M9", 266.580, 106.92], ["M9", 266.580, 108.92], ["M9", 272.580, 94.92], ["M9", 272.580, 96.92], ["M9", 272.580, 98.92], ["M9", 272.580, 100.92], ["M9", 272.580, 102.92], ["M9", 272.580, 104.92], ["M9", 272.580, 106.92], ["M9", 272.580, 108.92], ["M9", 266.580, 174.92], ["M9", 266.580, 176.92], ["M9", 266.580, 178.92], ["M9", 266.580, 180.92], ["M9", 266.580, 182.92], ["M9", 266.580, 184.92], ["M9", 266.580, 186.92], ["M9", 266.580, 188.92], ["M9", 272.580, 174.92], ["M9", 272.580, 176.92], ["M9", 272.580, 178.92], ["M9", 272.580, 180.92], ["M9", 272.580, 182.92], ["M9", 272.580, 184.92], ["M9", 272.580, 186.92], ["M9", 272.580, 188.92], ["M9", 266.580, 254.92], ["M9", 266.580, 256.92], ["M9", 266.580, 258.92], ["M9", 266.580, 260.92], ["M9", 266.580, 262.92], ["M9", 266.580, 264.92], ["M9", 266.580, 266.92], ["M9", 266.580, 268.92], ["M9", 272.580, 254.92], ["M9", 272.580, 256.92], ["M9", 272.580, 258.92], ["M9", 272.580, 260.92], ["M9", 272.580, 262.92], ["M9", 272.580, 264.92], ["M9", 272.580, 266.92], ["M9", 272.580, 268.92], ["M9", 266.580, 334.92], ["M9", 266.580, 336.92], ["M9", 266.580, 338.92], ["M9", 266.580, 340.92], ["M9", 266.580, 342.92], ["M9", 266.580, 344.92], ["M9", 266.580, 346.92], ["M9", 266.580, 348.92], ["M9", 272.580, 334.92], ["M9", 272.580, 336.92], ["M9", 272.580, 338.92], ["M9", 272.580, 340.92], ["M9", 272.580, 342.92], ["M9", 272.580, 344.92], ["M9", 272.580, 346.92], ["M9", 272.580, 348.92]]
sources.VSS = [["M9", 23.580, 54.92], ["M9", 23.580, 56.92], ["M9", 23.580, 58.92], ["M9", 23.580, 60.92], ["M9", 23.580, 62.92], ["M9", 23.580, 64.92], ["M9", 23.580, 66.92], ["M9", 23.580, 68.92], ["M9", 29.580, 54.92], ["M9", 29.580, 56.92], ["M9", 29.580, 58.92], ["M9", 29.580, 60.92], ["M9", 29.580, 62.92], ["M9", 29.580, 64.92], ["M9", 29.580, 66.92], ["M9", 29.580, 68.92], ["M9", 23.580, 134.92], ["M9", 23.580, 136.92], ["M9", 23.580, 138.92], ["M9", 23.580, 140.92], ["M9", 23.580, 142.92], ["M9", 23.580, 144.92], ["M9", 23.580, 146.92], ["M9", 23.580, 148.92], ["M9", 29.580, 134.92], ["M9", 29.580, 136.92], ["M9", 29.580, 138.92], ["M9", 29.580, 140.92], ["M9", 29.580, 142.92], ["M9", 29.580, 144.92], ["M9", 29.580, 146.92], ["M9", 29.580, 148.92], ["M9", 23.580, 214.92], ["M9", 23.580, 216.92], ["M9", 23.580, 218.92], ["M9", 23.580, 220.92], ["M9", 23.580, 222.92], ["M9", 23.580, 224.92], ["M9", 23.580, 226.92], ["M9", 23.580, 228.92], ["M9", 29.580, 214.92], ["M9", 29.580, 216.92], ["M9", 29.580, 218.92], ["M9", 29.580, 220.92], ["M9", 29.580, 222.92], ["M9", 29.580, 224.92], ["M9", 29.580, 226.92], ["M9", 29.580, 228.92], ["M9", 23.580, 294.92], ["M9", 23.580, 296.92], ["M9", 23.580, 298.92], ["M9", 23.580, 300.92], ["M9", 23.580, 302.92], ["M9", 23.580, 304.92], ["M9", 23.580, 306.92], ["M9", 23.580, 308.92], ["M9", 29.580, 294.92], ["M9", 29.580, 296.92], ["M9", 29.580, 298.92], ["M9", 29.580, 300.92], ["M9", 29.580, 302.92], ["M9", 29.580, 304.92], ["M9", 29.580, 306.92], ["M9", 29.580, 308.92], ["M9", 23.580, 374.92], ["M9", 23.580, 376.92], ["M9", 23.580, 378.92], ["M9", 23.580, 380.92], ["M9", 23.580, 382.92], ["M9", 23.580, 384.92], ["M9", 23.580, 386.92], ["M9", 23.580, 388.92], ["M9", 29.580, 374.92], ["M9", 29.580, 376.92], ["M9", 29.580, 378.92], ["M9", 29.580, 380.92], ["M9", 29.580, 382.92], ["M9", 29.580, 384.92], ["M9", 29.580, 386.92], ["M9", 29.580, 388.92], ["M9", 65.580, 14.92], ["M9", 65.580, 16.92], ["M9", 65.580, 18.92], ["M9", 65.580, 20.92], ["M9", 65.580, 22.92], ["M9", 65.580, 24.92], ["M9", 65.580, 26.92], ["M9", 65.580, 28.92], ["M9", 71.580, 14.92], ["M9", 71.580, 16.92], ["M9", 71.580, 18.92], ["M9", 71.580, 20.92], ["M9", 71.580, 22.92], ["M9", 71.580, 24.92], ["M9", 71.580, 26.92], ["M9", 71.580, 28.92], ["M9", 65.580, 94.92], ["M9", 65.580, 96.92], ["M9", 65.580, 98.92], ["M9", 65.580, 100.92], ["M9", 65.580, 102.92], ["M9", 65.580, 104.92], ["M9", 65.580, 106.92], ["M9", 65.580, 108.92], ["M9", 71.580, 94.92], ["M9", 71.580, 96.92], ["M9", 71.580, 98.92], ["M9", 71.580, 100.92], ["M9", 71.580, 102.92], ["M9", 71.580, 104.92], ["M9", 71.580, 106.92], ["M9", 71.580, 108.92], ["M9", 65.580, 174.92], ["M9", 65.580, 176.92], ["M9", 65.580, 178.92], ["M9", 65.580, 180.92], ["M9", 65.580, 182.92], ["M9", 65.580, 184.92], ["M9", 65.580, 186.92], ["M9", 65.580, 188.92], ["M9", 71.580, 174.92], ["M9", 71.580, 176.92], ["M9", 71.580, 178.92], ["M9", 71.580, 180.92], ["M9", 71.580, 182.92], ["M9", 71.580, 184.92], ["M9", 71.580, 186.92], ["M9", 71.580, 188.92], ["M9", 65.580, 254.92], ["M9", 65.580, 256.92], ["M9", 65.580, 258.92], ["M9", 65.580, 260.92], ["M9", 65.580, 262.92], ["M9", 65.580, 264.92], ["M9", 65.580, 266.92], ["M9", 65.580, 268.92], ["M9", 71.580, 254.92], ["M9", 71.580, 256.92], ["M9", 71.580, 258.92], ["M9", 71.580, 260.92], ["M9", 71.580, 262.92], ["M9", 71.580, 264.92], ["M9", 71.580, 266.92], ["M9", 71.580, 268.92], ["M9", 65.580, 334.92], ["M9", 65.580, 336.92], ["M9", 65.580, 338.92], ["M9", 65.580, 340.92], ["M9", 65.580, 342.92], ["M9", 65.580, 344.92], ["M9", 65.580, 346.92], ["M9", 65.580, 348.92], ["M9", 71.580, 334.92], ["M9", 71.580, 336.92], ["M9", 71.580, 338.92], ["M9", 71.580, 340.92], ["M9", 71.580, 342.92], ["M9", 71.580, 344.92], ["M9", 71.580, 346.92], ["M9", 71.580, 348.92], ["M9", 101.580, 54.92], ["M9", 101.580, 56.92], ["M9", 101.580, 58.92], ["M9", 101.580, 60.92], ["M9", 101.580, 62.92], ["M9", 101.580, 64.92], ["M9", 101.580, 66.92], ["M9", 101.580, 68.92], ["M9", 107.580, 54.92], ["M9", 107.580, 56.92], ["M9", 107.580, 58.92], ["M9", 107.580, 60.92], ["M9", 107.580, 62.92], ["M9", 107.580, 64.92], ["M9", 107.580, 66.92], ["M9", 107.580, 68.92], ["M9", 113.580, 54.92], ["M9", 113.580, 56.92], ["M9", 113.580, 58.92], ["M9", 113.580, 60.92], ["M9", 113.580, 62.92], ["M9", 113.580, 64.92], ["M9", 113.580, 66.92], ["M9", 113.580, 68.92], ["M9", 101.580, 134.92], ["M9", 101.580, 136.92], ["M9", 101.580, 138.92], ["M9", 101.580, 140.92], ["M9", 101.580, 142.92], ["M9", 101.580, 144.92], ["M9", 101.580, 146.92], ["M9", 101.580, 148.92], ["M9", 107.580, 134.92], ["M9", 107.580, 136.92], ["M9", 107.580, 138.92], ["M9", 107.580, 140.92], ["M9", 107.580, 142.92], ["M9", 107.580, 144.92], ["M9", 107.580, 146.92], ["M9", 107.580, 148.92], ["M9", 113.580, 134.92], ["M9", 113.580, 136.92], ["M9", 113.580, 138.92], ["M9", 113.580, 140.92], ["M9", 113.580, 142.92], ["M9", 113.580, 144.92], ["M9", 113.580, 146.92], ["M9", 113.580, 148.92], ["M9", 101.580, 214.92], ["M9", 101.580, 216.92], ["M9", 101.580, 218.92], ["M9", 101.580, 220.92], ["M9", 101.580, 222.92], ["M9", 101.580, 224.92], ["M9", 101.580, 226.92], ["M9", 101.580, 228.92], ["M9", 107.580, 214.92], ["M9", 107.580, 216.92], ["M9", 107.580, 218.92], ["M9", 107.580, 220.92], ["M9", 107.580, 222.92], ["M9", 107.580, 224.92], ["M9", 107.580, 226.92], ["M9", 107.580, 228.92], ["M9", 113.580, 214.92], ["M9", 113.580, 216.92], ["M9", 113.580, 218.92], ["M9", 113.580, 220.92], ["M9", 113.580, 222.92], ["M9", 113.580, 224.92], ["M9", 113.580, 226.92], ["M9", 113.580, 228.92], ["M9", 101.580, 294.92], ["M9", 101.580, 296.92], ["M9", 101.580, 298.92], ["M9", 101.580, 300.92], ["M9", 101.580, 302.92], ["M9", 101.580, 304.92], ["M9", 101.580, 306.92], ["M9", 101.580, 308.92], ["M9", 107.580, 294.92], ["M9", 107.580, 296.92], ["M9", 107.580, 298.92], ["M9", 107.580, 300.92], ["M9", 107.580, 302.92], ["M9", 107.580, 304.92], ["M9", 107.580, 306.92], ["M9", 107.580, 308.92], ["M9", 113.580, 294.92], ["M9", 113.580, 296.92], ["M9", 113.580, 298.92], ["M9", 113.580, 300.92], ["M9", 113.580, 302.92], ["M9", 113.580, 304.92], ["M9", 113.580, 306.92], ["M9", 113.580, 308.92], ["M9", 101.580, 374.92], ["M9", 101.580, 376.92], ["M9", 101.580, 378.92], ["M9", 101.580, 380.92], ["M9", 101.580, 382.92], ["M9", 101.580, 384.92], ["M9", 101.580, 386.92], ["M9", 101.580, 388.92], ["M9", 107.580, 374.92], ["M9", 107.580, 376.92], ["M9", 107.580, 378.92], ["M9", 107.580, 380.92], ["M9", 107.580, 382.92], ["M9", 107.580, 384.92], ["M9", 107.580, 386.92], ["M9", 107.580, 388.92], ["M9", 113.580, 374.92], ["M9", 113.580, 376.92], ["M9", 113.580, 378.92], ["M9", 113.580, 380.92], ["M9", 113.580, 382.92], ["M9", 113.580, 384.92], ["M9", 113.580, 386.92], ["M9", 113.580, 388.92], ["M9", 143.580, 14.92], ["M9", 143.580, 16.92], ["M9", 143.580, 18.92], ["M9", 143.580, 20.92], ["M9", 143.580, 22.92], ["M9", 143.580, 24.92], ["M9", 143.580, 26.92], ["M9", 143.580, 28.92], ["M9", 149.580, 14.92], ["M9", 149.580, 16.92], ["M9", 149.580, 18.92], ["M9", 149.580, 20.92], ["M9", 149.580, 22.92], ["M9", 149.580, 24.92], ["M9", 149.580, 26.92], ["M9", 149.580, 28.92], ["M9", 143.580, 94.92], ["M9", 143.580, 96.92], ["M9", 143.580, 98.92], ["M9", 143.580, 100.92], ["M9", 143.580, 102.92], ["M9", 143.580, 104.92], ["M9", 143.580, 106.92], ["M9", 143.580, 108.92], ["M9", 149.580, 94.92], ["M9", 149.580, 96.92], ["M9", 149.580, 98.92], ["M9", 149.580, 100.92], ["M9", 149.580, 102.92], ["M9", 149.580, 104.92], ["M9", 149.580, 106.92], ["M9", 149.580, 108.92], ["M9", 143.580, 174.92], ["M9", 143.580, 176.92], ["M9", 143.580, 178.92], ["M9", 143.580, 180.92], ["M9", 143.580, 182.92], ["M9", 143.580, 184.92], ["M9", 143.580, 186.92], ["M9", 143.580, 188.92], ["M9", 149.580, 174.92], ["M9", 149.580, 176.92], ["M9", 149.580, 178.92], ["M9", 149.580, 180.92], ["M9", 149.580, 182.92], ["M9", 149.580, 184.92], ["M9", 149.580, 186.92], ["M9", 149.580, 188.92], ["M9", 143.580, 254.92], ["M9", 143.580, 256.92], ["M9", 143.580, 258.92], ["M9", 143.580, 260.92], ["M9", 143.580, 262.92], ["M9", 143.580, 264.92], ["M9", 143.580, 266.92], ["M9", 143.580, 268.92], ["M9", 149.580, 254.92], ["M9", 149.580, 256.92], ["M9", 149.580, 258.92], ["M9", 149.580, 260.92], ["M9", 149.580, 262.92], ["M9", 149.580, 264.92], ["M9", 149.580, 266.92], ["M9", 149.580, 268.92], ["M9", 143.580, 334.92], ["M9", 143.580, 336.92], ["M9", 143.580, 338.92], ["M9", 143.580, 340.92], ["M9", 143.580, 342.92], ["M9", 143.580, 344.92], ["M9", 143.580, 346.92], ["M9", 143.580, 348.92], ["M9", 149.580, 334.92], ["M9", 149.580, 336.92], ["M9", 149.580, 338.92], ["M9", 149.580, 340.92], ["M9", 149.580, 342.92], ["M9", 149.580, 344.92], ["M9", 149.580, 346.92], ["M9", 149.580, 348.92], ["M9", 185.580, 54.92], ["M9", 185.580, 56.92], ["M9", 185.580, 58.92], ["M9", 185.580, 60.92], ["M9", 185.580, 62.92], ["M9", 185.580, 64.92], ["M9", 185.580, 66.92], ["M9", 185.580, 68.92], ["M9", 191.580, 54.92], ["M9", 191.580, 56.92], ["M9", 191.580, 58.92], ["M9", 191.580, 60.92], ["M9", 191.580, 62.92], ["M9", 191.580, 64.92], ["M9", 191.580, 66.92], ["M9", 191.580, 68.92], ["M9", 185.580, 134.92], ["M9", 185.580, 136.92], ["M9", 185.580, 138.92], ["M9", 185.580, 140.92], ["M9", 185.580, 142.92], ["M9", 185.580, 144.92], ["M9", 185.580, 146.92], ["M9", 185.580, 148.92], ["M9", 191.580, 134.92], ["M9", 191.580, 136.92], ["M9", 191.580, 138.92], ["M9", 191.580, 140.92], ["M9", 191.580, 142.92], ["M9", 191.580, 144.92], ["M9", 191.580, 146.92], ["M9", 191.580, 148.92], ["M9", 185.580, 214.92], ["M9", 185.580, 216.92], ["M9", 185.580, 218.92], ["M9", 185.580, 220.92], ["M9", 185.580, 222.92], ["M9", 185.580, 224.92], ["M9", 185.580, 226.92], ["M9", 185.580, 228.92], ["M9", 191.580, 214.92], ["M9", 191.580, 216.92], ["M9", 191.580, 218.92], ["M9", 191.580, 220.92], ["M9", 191.580, 222.92], ["M9", 191.580, 224.92], ["M9", 191.580, 226.92], ["M9", 191.580, 228.92], ["M9", 185.580, 294.92], ["M9", 185.580, 296.92], ["M9", 185.580, 298.92], ["M9", 185.580, 300.92], ["M9", 185.580, 302.92], ["M9", 185.580, 304.92], ["M9", 185.580, 306.92], ["M9", 185.580, 308.92], ["M9", 191.580, 294.92], ["M9", 191.580, 296.92], ["M9", 191.580, 298.92], ["M9", 191.580, 300.92], ["M9", 191.580, 302.92], ["M9", 191.580, 304.92], ["M9", 191.580, 306.92], ["M9", 191.580, 308.92], ["M9", 185.580, 374.92], ["M9", 185.580, 376.92], ["M9", 185.580, 378.92], ["M9", 185.580, 380.92], ["M9", 185.580, 382.92], ["M9", 185.580, 384.92], ["M9", 185.580, 386.92], ["M9", 185.580, 388.92], ["M9", 191.580, 374.92], ["M9", 191.580, 376.92], ["M9", 191.580, 378.92], ["M9", 191.580, 380.92], ["M9", 191.580, 382.92], ["M9", 191.580, 384.92], ["M9", 191.580, 386.92], ["M9", 191.580, 388.92], ["M9", 221.580, 14.92], ["M9", 221.580, 16.92], ["M9", 221.580, 18.92], ["M9", 221.580, 20.92], ["M9", 221.580, 22.92], ["M9", 221.580, 24.92], ["M9", 221.580, 26.92], ["M9", 221.580, 28.92], ["M9", 227.580, 14.92], ["M9", 227.580, 16.92], ["M9", 227.580, 18.92], ["M9", 227.580, 20.92], ["M9", 227.580, 22.92], ["M9", 227.580, 24.92], ["M9", 227.580, 26.92], ["M9", 227.580, 28.92], ["M9", 233.580, 14.92], ["M9", 233.580, 16.92], ["M9", 233.580, 18.92], ["M9", 233.580, 20.92], ["M9", 233.580, 22.92], ["M9", 233.580, 24.92], ["M9", 233.580, 26.92], ["M9", 233.580, 28.92], ["M9", 221.580, 94.92], ["M9", 221.580, 96.92], ["M9", 221.580, 98.92], ["M9", 221.580, 100.92], ["M9", 221.580, 102.92], ["M9", 221.580, 104.92], ["M9", 221.580, 106.92], ["M9", 221.580, 108.92], ["M9", 227.580, 94.92], ["M9", 227.580, 96.92], ["M9", 227.580, 98.92], ["M9", 227.580, 100.92], ["M9", 227.580, 102.92], ["M9", 227.580, 104.92], ["M9", 227.580, 106.92], ["M9", 227.580, 108.92], ["M9", 233.580, 94.92], ["M9", 233.580, 96.92], ["M9", 233.580, 98.92], ["M9", 233.580, 100.92], ["M9", 233.580, 102.92], ["M9", 233.580, 104.92], ["M9", 233.580, 106.92], ["M9", 233.580, 108.92], ["M9", 221.580, 174.92], ["M9", 221.580, 176.92], ["M9", 221.580, 178.92], ["M9", 221.580, 180.92], ["M9", 221.580, 182.92], ["M9", 221.580, 184.92], ["M9", 221.580, 186.92], ["M9", 221.580, 188.92], ["M9", 227.580, 174.92], ["M9", 227.580, 176.92], ["M9", 227.580, 178.92], ["M9", 227.580, 180.92], ["M9", 227.580, 182.92], ["M9", 227.580, 184.92], ["M9", 227.580, 186.92], ["M9", 227.580, 188.92], ["M9", 233.580, 174.92], ["M9", 233.580, 176.92], ["M9", 233.580, 178.92], ["M9", 233.580, 180.92], ["M9", 233.580, 182.92], ["M9", 233.580, 184.92], ["M9", 233.580, 186.92], ["M9", 233.580, 188.92], ["M9", 221.580, 254.92], ["M9", 221.580, 256.92], ["M9", 221.580, 258.92], ["M9", 221.580, 260.92], ["M9", 221.580, 262.92], ["M9", 221.580, 264.92], ["M9", 221.580, 266.92], ["M9", 221.580, 268.92], ["M9", 227.580, 254.92], ["M9", 227.580, 256.92], ["M9", 227.580, 258.92], ["M9", 227.580, 260.92], ["M9", 227.580, 262.92], ["M9", 227.580, 264.92], ["M9", 227.580, 266.92], ["M9", 227.580, 268.92], ["M9", 233.580, 254.92], ["M9", 233.580, 256.92], ["M9", 233.580, 258.92], ["M9", 233.580, 260.92], ["M9", 233.580, 262.92], ["M9", 233.580, 264.92], ["M9", 233.580, 266.92], ["M9", 233.580, 268.92], ["M9", 221.580, 334.92], ["M9", 221.580, 336.92], ["M9", 221.580, 338.92], ["M9", 221.580, 340.92], ["M9", 221.580, 342.92], ["M9", 221.580, 344.92], ["M9", 221.580, 346.92], ["M9", 221.580, 348.92], ["M9", 227.580, 334.92], ["M9", 227.580, 336.92], ["M9", 227.580, 338.92], ["M9", 227.580, 340.92], ["M9", 227.580, 342.92], ["M9", 227.580, 344.92], ["M9", 227.580, 346.92], ["M9", 227.580, 348.92], ["M9", 233.580, 334.92], ["M9", 233.580, 336.92], ["M9", 233.580, 338.92], ["M9", 233.580, 340.92], ["M9", 233.580, 342.92], ["M9", 233.580, 344.92], ["M9", 233.580, 346.92], ["M9", 233.580, 348.92], ["M9", 263.580, 54.92], ["M9", 263.580, 56.92], ["M9", 263.580, 58.92], ["M9", 263.580, 60.92], ["M9", 263.580, 62.92], ["M9", 263.580, 64.92], ["M9", 263.580, 66.92], ["M9", 263.580, 68.92], ["M9", 269.580, 54.92], ["M9", 269.580, 56.92], ["M9", 269.580, 58.92], ["M9", 269.580, 60.92], ["M9", 269.580, 62.92], ["M9", 269.580, 64.92], ["M9", 269.580, 66.92], ["M9", 269.580, 68.92], ["M9", 263.580, 134.92], ["M9", 263.580, 136.92], ["M9", 263.580, 138.92], ["M9", 263.580, 140.92], ["M9", 263.580, 142.92], ["M9", 263.580, 144.92], ["M9", 263.580, 146.92], ["M9", 263.580, 148.92], ["M9", 269.580, 134.92], ["M9", 269.580, 136.92], ["M9", 269.580, 138.92], ["M9", 269.580, 140.92], ["M9", 269.580, 142.92], ["M9", 269.580, 144.92], ["M9", 269.580, 146.92], ["M9", 269.580, 148.92], ["M9", 263.580, 214.92], ["M9", 263.580, 216.92], ["M9", 263.580, 218.92], ["M9", 263.580, 220.92], ["M9", 263.580, 222.92], ["M9", 263.580, 224.92], ["M9", 263.580, 226.92], ["M9", 263.580, 228.92], ["M9", 269.580, 214.92], ["M9", 269.580, 216.92], ["M9", 269.580, 218.92], ["M9", 269.580, 220.92], ["M9", 269.580, 222.92], ["M9", 269.580, 224.92], ["M9", 269.580, 226.92], ["M9", 269.580, 228.92], ["M9", 263.580, 294.92], ["M9", 263.580, 296.92], ["M9", 263.580, 298.92], ["M9", 263.580, 300.92], ["M9", 263.580, 302.92], ["M9", 263.580, 304.92], ["M9", 263.580, 306.92], ["M9", 263.580, 308.92], ["M9", 269.580, 294.92], ["M9", 269.580, 296.92], ["M9", 269.580, 298.92], ["M9", 269.580, 300.92], ["M9", 269.580, 302.92], ["M9", 269.580, 304.92], ["M9", 269.580, 306.92], ["M9", 269.580, 308.92], ["M9", 263.580, 374.92], ["M9", 263.580, 376.92], ["M9", 263.580, 378.92], ["M9", 263.580, 380.92], ["M9", 263.580, 382.92], ["M9", 263.580, 384.92], ["M9", 263.580, 386.92], ["M9", 263.580, 388.92], ["M9", 269.580, 374.92], ["M9", 269.580, 376.92], ["M9", 269.580, 378.92], ["M9", 269.580, 380.92], ["M9", 269.580, 382.92], ["M9", 269.580, 384.92], ["M9", 269.580, 386.92], ["M9", 269.580, 388.92]]
