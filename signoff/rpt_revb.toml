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
# (296.62 x 394.20 um). The sign-off target stops when the floorplan's list differs from this one.
[power]
sources.VDD = [["M9", 26.740, 10.04], ["M9", 26.740, 12.04], ["M9", 26.740, 14.04], ["M9", 26.740, 16.04], ["M9", 26.740, 18.04], ["M9", 26.740, 20.04], ["M9", 26.740, 22.04], ["M9", 26.740, 24.04], ["M9", 32.740, 10.04], ["M9", 32.740, 12.04], ["M9", 32.740, 14.04], ["M9", 32.740, 16.04], ["M9", 32.740, 18.04], ["M9", 32.740, 20.04], ["M9", 32.740, 22.04], ["M9", 32.740, 24.04], ["M9", 26.740, 90.04], ["M9", 26.740, 92.04], ["M9", 26.740, 94.04], ["M9", 26.740, 96.04], ["M9", 26.740, 98.04], ["M9", 26.740, 100.04], ["M9", 26.740, 102.04], ["M9", 26.740, 104.04], ["M9", 32.740, 90.04], ["M9", 32.740, 92.04], ["M9", 32.740, 94.04], ["M9", 32.740, 96.04], ["M9", 32.740, 98.04], ["M9", 32.740, 100.04], ["M9", 32.740, 102.04], ["M9", 32.740, 104.04], ["M9", 26.740, 170.04], ["M9", 26.740, 172.04], ["M9", 26.740, 174.04], ["M9", 26.740, 176.04], ["M9", 26.740, 178.04], ["M9", 26.740, 180.04], ["M9", 26.740, 182.04], ["M9", 26.740, 184.04], ["M9", 32.740, 170.04], ["M9", 32.740, 172.04], ["M9", 32.740, 174.04], ["M9", 32.740, 176.04], ["M9", 32.740, 178.04], ["M9", 32.740, 180.04], ["M9", 32.740, 182.04], ["M9", 32.740, 184.04], ["M9", 26.740, 250.04], ["M9", 26.740, 252.04], ["M9", 26.740, 254.04], ["M9", 26.740, 256.04], ["M9", 26.740, 258.04], ["M9", 26.740, 260.04], ["M9", 26.740, 262.04], ["M9", 26.740, 264.04], ["M9", 32.740, 250.04], ["M9", 32.740, 252.04], ["M9", 32.740, 254.04], ["M9", 32.740, 256.04], ["M9", 32.740, 258.04], ["M9", 32.740, 260.04], ["M9", 32.740, 262.04], ["M9", 32.740, 264.04], ["M9", 26.740, 330.04], ["M9", 26.740, 332.04], ["M9", 26.740, 334.04], ["M9", 26.740, 336.04], ["M9", 26.740, 338.04], ["M9", 26.740, 340.04], ["M9", 26.740, 342.04], ["M9", 26.740, 344.04], ["M9", 32.740, 330.04], ["M9", 32.740, 332.04], ["M9", 32.740, 334.04], ["M9", 32.740, 336.04], ["M9", 32.740, 338.04], ["M9", 32.740, 340.04], ["M9", 32.740, 342.04], ["M9", 32.740, 344.04], ["M9", 62.740, 50.04], ["M9", 62.740, 52.04], ["M9", 62.740, 54.04], ["M9", 62.740, 56.04], ["M9", 62.740, 58.04], ["M9", 62.740, 60.04], ["M9", 62.740, 62.04], ["M9", 62.740, 64.04], ["M9", 68.740, 50.04], ["M9", 68.740, 52.04], ["M9", 68.740, 54.04], ["M9", 68.740, 56.04], ["M9", 68.740, 58.04], ["M9", 68.740, 60.04], ["M9", 68.740, 62.04], ["M9", 68.740, 64.04], ["M9", 74.740, 50.04], ["M9", 74.740, 52.04], ["M9", 74.740, 54.04], ["M9", 74.740, 56.04], ["M9", 74.740, 58.04], ["M9", 74.740, 60.04], ["M9", 74.740, 62.04], ["M9", 74.740, 64.04], ["M9", 62.740, 130.04], ["M9", 62.740, 132.04], ["M9", 62.740, 134.04], ["M9", 62.740, 136.04], ["M9", 62.740, 138.04], ["M9", 62.740, 140.04], ["M9", 62.740, 142.04], ["M9", 62.740, 144.04], ["M9", 68.740, 130.04], ["M9", 68.740, 132.04], ["M9", 68.740, 134.04], ["M9", 68.740, 136.04], ["M9", 68.740, 138.04], ["M9", 68.740, 140.04], ["M9", 68.740, 142.04], ["M9", 68.740, 144.04], ["M9", 74.740, 130.04], ["M9", 74.740, 132.04], ["M9", 74.740, 134.04], ["M9", 74.740, 136.04], ["M9", 74.740, 138.04], ["M9", 74.740, 140.04], ["M9", 74.740, 142.04], ["M9", 74.740, 144.04], ["M9", 62.740, 210.04], ["M9", 62.740, 212.04], ["M9", 62.740, 214.04], ["M9", 62.740, 216.04], ["M9", 62.740, 218.04], ["M9", 62.740, 220.04], ["M9", 62.740, 222.04], ["M9", 62.740, 224.04], ["M9", 68.740, 210.04], ["M9", 68.740, 212.04], ["M9", 68.740, 214.04], ["M9", 68.740, 216.04], ["M9", 68.740, 218.04], ["M9", 68.740, 220.04], ["M9", 68.740, 222.04], ["M9", 68.740, 224.04], ["M9", 74.740, 210.04], ["M9", 74.740, 212.04], ["M9", 74.740, 214.04], ["M9", 74.740, 216.04], ["M9", 74.740, 218.04], ["M9", 74.740, 220.04], ["M9", 74.740, 222.04], ["M9", 74.740, 224.04], ["M9", 62.740, 290.04], ["M9", 62.740, 292.04], ["M9", 62.740, 294.04], ["M9", 62.740, 296.04], ["M9", 62.740, 298.04], ["M9", 62.740, 300.04], ["M9", 62.740, 302.04], ["M9", 62.740, 304.04], ["M9", 68.740, 290.04], ["M9", 68.740, 292.04], ["M9", 68.740, 294.04], ["M9", 68.740, 296.04], ["M9", 68.740, 298.04], ["M9", 68.740, 300.04], ["M9", 68.740, 302.04], ["M9", 68.740, 304.04], ["M9", 74.740, 290.04], ["M9", 74.740, 292.04], ["M9", 74.740, 294.04], ["M9", 74.740, 296.04], ["M9", 74.740, 298.04], ["M9", 74.740, 300.04], ["M9", 74.740, 302.04], ["M9", 74.740, 304.04], ["M9", 62.740, 370.04], ["M9", 62.740, 372.04], ["M9", 62.740, 374.04], ["M9", 62.740, 376.04], ["M9", 62.740, 378.04], ["M9", 62.740, 380.04], ["M9", 62.740, 382.04], ["M9", 62.740, 384.04], ["M9", 68.740, 370.04], ["M9", 68.740, 372.04], ["M9", 68.740, 374.04], ["M9", 68.740, 376.04], ["M9", 68.740, 378.04], ["M9", 68.740, 380.04], ["M9", 68.740, 382.04], ["M9", 68.740, 384.04], ["M9", 74.740, 370.04], ["M9", 74.740, 372.04], ["M9", 74.740, 374.04], ["M9", 74.740, 376.04], ["M9", 74.740, 378.04], ["M9", 74.740, 380.04], ["M9", 74.740, 382.04], ["M9", 74.740, 384.04], ["M9", 104.740, 10.04], ["M9", 104.740, 12.04], ["M9", 104.740, 14.04], ["M9", 104.740, 16.04], ["M9", 104.740, 18.04], ["M9", 104.740, 20.04], ["M9", 104.740, 22.04], ["M9", 104.740, 24.04], ["M9", 110.740, 10.04], ["M9", 110.740, 12.04], ["M9", 110.740, 14.04], ["M9", 110.740, 16.04], ["M9", 110.740, 18.04], ["M9", 110.740, 20.04], ["M9", 110.740, 22.04], ["M9", 110.740, 24.04], ["M9", 104.740, 90.04], ["M9", 104.740, 92.04], ["M9", 104.740, 94.04], ["M9", 104.740, 96.04], ["M9", 104.740, 98.04], ["M9", 104.740, 100.04], ["M9", 104.740, 102.04], ["M9", 104.740, 104.04], ["M9", 110.740, 90.04], ["M9", 110.740, 92.04], ["M9", 110.740, 94.04], ["M9", 110.740, 96.04], ["M9", 110.740, 98.04], ["M9", 110.740, 100.04], ["M9", 110.740, 102.04], ["M9", 110.740, 104.04], ["M9", 104.740, 170.04], ["M9", 104.740, 172.04], ["M9", 104.740, 174.04], ["M9", 104.740, 176.04], ["M9", 104.740, 178.04], ["M9", 104.740, 180.04], ["M9", 104.740, 182.04], ["M9", 104.740, 184.04], ["M9", 110.740, 170.04], ["M9", 110.740, 172.04], ["M9", 110.740, 174.04], ["M9", 110.740, 176.04], ["M9", 110.740, 178.04], ["M9", 110.740, 180.04], ["M9", 110.740, 182.04], ["M9", 110.740, 184.04], ["M9", 104.740, 250.04], ["M9", 104.740, 252.04], ["M9", 104.740, 254.04], ["M9", 104.740, 256.04], ["M9", 104.740, 258.04], ["M9", 104.740, 260.04], ["M9", 104.740, 262.04], ["M9", 104.740, 264.04], ["M9", 110.740, 250.04], ["M9", 110.740, 252.04], ["M9", 110.740, 254.04], ["M9", 110.740, 256.04], ["M9", 110.740, 258.04], ["M9", 110.740, 260.04], ["M9", 110.740, 262.04], ["M9", 110.740, 264.04], ["M9", 104.740, 330.04], ["M9", 104.740, 332.04], ["M9", 104.740, 334.04], ["M9", 104.740, 336.04], ["M9", 104.740, 338.04], ["M9", 104.740, 340.04], ["M9", 104.740, 342.04], ["M9", 104.740, 344.04], ["M9", 110.740, 330.04], ["M9", 110.740, 332.04], ["M9", 110.740, 334.04], ["M9", 110.740, 336.04], ["M9", 110.740, 338.04], ["M9", 110.740, 340.04], ["M9", 110.740, 342.04], ["M9", 110.740, 344.04], ["M9", 146.740, 50.04], ["M9", 146.740, 52.04], ["M9", 146.740, 54.04], ["M9", 146.740, 56.04], ["M9", 146.740, 58.04], ["M9", 146.740, 60.04], ["M9", 146.740, 62.04], ["M9", 146.740, 64.04], ["M9", 152.740, 50.04], ["M9", 152.740, 52.04], ["M9", 152.740, 54.04], ["M9", 152.740, 56.04], ["M9", 152.740, 58.04], ["M9", 152.740, 60.04], ["M9", 152.740, 62.04], ["M9", 152.740, 64.04], ["M9", 146.740, 130.04], ["M9", 146.740, 132.04], ["M9", 146.740, 134.04], ["M9", 146.740, 136.04], ["M9", 146.740, 138.04], ["M9", 146.740, 140.04], ["M9", 146.740, 142.04], ["M9", 146.740, 144.04], ["M9", 152.740, 130.04], ["M9", 152.740, 132.04], ["M9", 152.740, 134.04], ["M9", 152.740, 136.04], ["M9", 152.740, 138.04], ["M9", 152.740, 140.04], ["M9", 152.740, 142.04], ["M9", 152.740, 144.04], ["M9", 146.740, 210.04], ["M9", 146.740, 212.04], ["M9", 146.740, 214.04], ["M9", 146.740, 216.04], ["M9", 146.740, 218.04], ["M9", 146.740, 220.04], ["M9", 146.740, 222.04], ["M9", 146.740, 224.04], ["M9", 152.740, 210.04], ["M9", 152.740, 212.04], ["M9", 152.740, 214.04], ["M9", 152.740, 216.04], ["M9", 152.740, 218.04], ["M9", 152.740, 220.04], ["M9", 152.740, 222.04], ["M9", 152.740, 224.04], ["M9", 146.740, 290.04], ["M9", 146.740, 292.04], ["M9", 146.740, 294.04], ["M9", 146.740, 296.04], ["M9", 146.740, 298.04], ["M9", 146.740, 300.04], ["M9", 146.740, 302.04], ["M9", 146.740, 304.04], ["M9", 152.740, 290.04], ["M9", 152.740, 292.04], ["M9", 152.740, 294.04], ["M9", 152.740, 296.04], ["M9", 152.740, 298.04], ["M9", 152.740, 300.04], ["M9", 152.740, 302.04], ["M9", 152.740, 304.04], ["M9", 146.740, 370.04], ["M9", 146.740, 372.04], ["M9", 146.740, 374.04], ["M9", 146.740, 376.04], ["M9", 146.740, 378.04], ["M9", 146.740, 380.04], ["M9", 146.740, 382.04], ["M9", 146.740, 384.04], ["M9", 152.740, 370.04], ["M9", 152.740, 372.04], ["M9", 152.740, 374.04], ["M9", 152.740, 376.04], ["M9", 152.740, 378.04], ["M9", 152.740, 380.04], ["M9", 152.740, 382.04], ["M9", 152.740, 384.04], ["M9", 182.740, 10.04], ["M9", 182.740, 12.04], ["M9", 182.740, 14.04], ["M9", 182.740, 16.04], ["M9", 182.740, 18.04], ["M9", 182.740, 20.04], ["M9", 182.740, 22.04], ["M9", 182.740, 24.04], ["M9", 188.740, 10.04], ["M9", 188.740, 12.04], ["M9", 188.740, 14.04], ["M9", 188.740, 16.04], ["M9", 188.740, 18.04], ["M9", 188.740, 20.04], ["M9", 188.740, 22.04], ["M9", 188.740, 24.04], ["M9", 194.740, 10.04], ["M9", 194.740, 12.04], ["M9", 194.740, 14.04], ["M9", 194.740, 16.04], ["M9", 194.740, 18.04], ["M9", 194.740, 20.04], ["M9", 194.740, 22.04], ["M9", 194.740, 24.04], ["M9", 182.740, 90.04], ["M9", 182.740, 92.04], ["M9", 182.740, 94.04], ["M9", 182.740, 96.04], ["M9", 182.740, 98.04], ["M9", 182.740, 100.04], ["M9", 182.740, 102.04], ["M9", 182.740, 104.04], ["M9", 188.740, 90.04], ["M9", 188.740, 92.04], ["M9", 188.740, 94.04], ["M9", 188.740, 96.04], ["M9", 188.740, 98.04], ["M9", 188.740, 100.04], ["M9", 188.740, 102.04], ["M9", 188.740, 104.04], ["M9", 194.740, 90.04], ["M9", 194.740, 92.04], ["M9", 194.740, 94.04], ["M9", 194.740, 96.04], ["M9", 194.740, 98.04], ["M9", 194.740, 100.04], ["M9", 194.740, 102.04], ["M9", 194.740, 104.04], ["M9", 182.740, 170.04], ["M9", 182.740, 172.04], ["M9", 182.740, 174.04], ["M9", 182.740, 176.04], ["M9", 182.740, 178.04], ["M9", 182.740, 180.04], ["M9", 182.740, 182.04], ["M9", 182.740, 184.04], ["M9", 188.740, 170.04], ["M9", 188.740, 172.04], ["M9", 188.740, 174.04], ["M9", 188.740, 176.04], ["M9", 188.740, 178.04], ["M9", 188.740, 180.04], ["M9", 188.740, 182.04], ["M9", 188.740, 184.04], ["M9", 194.740, 170.04], ["M9", 194.740, 172.04], ["M9", 194.740, 174.04], ["M9", 194.740, 176.04], ["M9", 194.740, 178.04], ["M9", 194.740, 180.04], ["M9", 194.740, 182.04], ["M9", 194.740, 184.04], ["M9", 182.740, 250.04], ["M9", 182.740, 252.04], ["M9", 182.740, 254.04], ["M9", 182.740, 256.04], ["M9", 182.740, 258.04], ["M9", 182.740, 260.04], ["M9", 182.740, 262.04], ["M9", 182.740, 264.04], ["M9", 188.740, 250.04], ["M9", 188.740, 252.04], ["M9", 188.740, 254.04], ["M9", 188.740, 256.04], ["M9", 188.740, 258.04], ["M9", 188.740, 260.04], ["M9", 188.740, 262.04], ["M9", 188.740, 264.04], ["M9", 194.740, 250.04], ["M9", 194.740, 252.04], ["M9", 194.740, 254.04], ["M9", 194.740, 256.04], ["M9", 194.740, 258.04], ["M9", 194.740, 260.04], ["M9", 194.740, 262.04], ["M9", 194.740, 264.04], ["M9", 182.740, 330.04], ["M9", 182.740, 332.04], ["M9", 182.740, 334.04], ["M9", 182.740, 336.04], ["M9", 182.740, 338.04], ["M9", 182.740, 340.04], ["M9", 182.740, 342.04], ["M9", 182.740, 344.04], ["M9", 188.740, 330.04], ["M9", 188.740, 332.04], ["M9", 188.740, 334.04], ["M9", 188.740, 336.04], ["M9", 188.740, 338.04], ["M9", 188.740, 340.04], ["M9", 188.740, 342.04], ["M9", 188.740, 344.04], ["M9", 194.740, 330.04], ["M9", 194.740, 332.04], ["M9", 194.740, 334.04], ["M9", 194.740, 336.04], ["M9", 194.740, 338.04], ["M9", 194.740, 340.04], ["M9", 194.740, 342.04], ["M9", 194.740, 344.04], ["M9", 224.740, 50.04], ["M9", 224.740, 52.04], ["M9", 224.740, 54.04], ["M9", 224.740, 56.04], ["M9", 224.740, 58.04], ["M9", 224.740, 60.04], ["M9", 224.740, 62.04], ["M9", 224.740, 64.04], ["M9", 230.740, 50.04], ["M9", 230.740, 52.04], ["M9", 230.740, 54.04], ["M9", 230.740, 56.04], ["M9", 230.740, 58.04], ["M9", 230.740, 60.04], ["M9", 230.740, 62.04], ["M9", 230.740, 64.04], ["M9", 224.740, 130.04], ["M9", 224.740, 132.04], ["M9", 224.740, 134.04], ["M9", 224.740, 136.04], ["M9", 224.740, 138.04], ["M9", 224.740, 140.04], ["M9", 224.740, 142.04], ["M9", 224.740, 144.04], ["M9", 230.740, 130.04], ["M9", 230.740, 132.04], ["M9", 230.740, 134.04], ["M9", 230.740, 136.04], ["M9", 230.740, 138.04], ["M9", 230.740, 140.04], ["M9", 230.740, 142.04], ["M9", 230.740, 144.04], ["M9", 224.740, 210.04], ["M9", 224.740, 212.04], ["M9", 224.740, 214.04], ["M9", 224.740, 216.04], ["M9", 224.740, 218.04], ["M9", 224.740, 220.04], ["M9", 224.740, 222.04], ["M9", 224.740, 224.04], ["M9", 230.740, 210.04], ["M9", 230.740, 212.04], ["M9", 230.740, 214.04], ["M9", 230.740, 216.04], ["M9", 230.740, 218.04], ["M9", 230.740, 220.04], ["M9", 230.740, 222.04], ["M9", 230.740, 224.04], ["M9", 224.740, 290.04], ["M9", 224.740, 292.04], ["M9", 224.740, 294.04], ["M9", 224.740, 296.04], ["M9", 224.740, 298.04], ["M9", 224.740, 300.04], ["M9", 224.740, 302.04], ["M9", 224.740, 304.04], ["M9", 230.740, 290.04], ["M9", 230.740, 292.04], ["M9", 230.740, 294.04], ["M9", 230.740, 296.04], ["M9", 230.740, 298.04], ["M9", 230.740, 300.04], ["M9", 230.740, 302.04], ["M9", 230.740, 304.04], ["M9", 224.740, 370.04], ["M9", 224.740, 372.04], ["M9", 224.740, 374.04], ["M9", 224.740, 376.04], ["M9", 224.740, 378.04], ["M9", 224.740, 380.04], ["M9", 224.740, 382.04], ["M9", 224.740, 384.04], ["M9", 230.740, 370.04], ["M9", 230.740, 372.04], ["M9", 230.740, 374.04], ["M9", 230.740, 376.04], ["M9", 230.740, 378.04], ["M9", 230.740, 380.04], ["M9", 230.740, 382.04], ["M9", 230.740, 384.04], ["M9", 266.740, 10.04], ["M9", 266.740, 12.04], ["M9", 266.740, 14.04], ["M9", 266.740, 16.04], ["M9", 266.740, 18.04], ["M9", 266.740, 20.04], ["M9", 266.740, 22.04], ["M9", 266.740, 24.04], ["M9", 272.740, 10.04], ["M9", 272.740, 12.04], ["M9", 272.740, 14.04], ["M9", 272.740, 16.04], ["M9", 272.740, 18.04], ["M9", 272.740, 20.04], ["M9", 272.740, 22.04], ["M9", 272.740, 24.04], ["M9", 266.740, 90.04], ["M9", 266.740, 92.04], ["M9", 266.740, 94.04], ["M9", 266.740, 96.04], ["M9", 266.740, 98.04], ["M9", 266.740, 100.04], ["M9", 266.740, 102.04], ["M9", 266.740, 104.04], ["M9", 272.740, 90.04], ["M9", 272.740, 92.04], ["M9", 272.740, 94.04], ["M9", 272.740, 96.04], ["M9", 272.740, 98.04], ["M9", 272.740, 100.04], ["M9", 272.740, 102.04], ["M9", 272.740, 104.04], ["M9", 266.740, 170.04], ["M9", 266.740, 172.04], ["M9", 266.740, 174.04], ["M9", 266.740, 176.04], ["M9", 266.740, 178.04], ["M9", 266.740, 180.04], ["M9", 266.740, 182.04], ["M9", 266.740, 184.04], ["M9", 272.740, 170.04], ["M9", 272.740, 172.04], ["M9", 272.740, 174.04], ["M9", 272.740, 176.04], ["M9", 272.740, 178.04], ["M9", 272.740, 180.04], ["M9", 272.740, 182.04], ["M9", 272.740, 184.04], ["M9", 266.740, 250.04], ["M9", 266.740, 252.04], ["M9", 266.740, 254.04], ["M9", 266.740, 256.04], ["M9", 266.740, 258.04], ["M9", 266.740, 260.04], ["M9", 266.740, 262.04], ["M9", 266.740, 264.04], ["M9", 272.740, 250.04], ["M9", 272.740, 252.04], ["M9", 272.740, 254.04], ["M9", 272.740, 256.04], ["M9", 272.740, 258.04], ["M9", 272.740, 260.04], ["M9", 272.740, 262.04], ["M9", 272.740, 264.04], ["M9", 266.740, 330.04], ["M9", 266.740, 332.04], ["M9", 266.740, 334.04], ["M9", 266.740, 336.04], ["M9", 266.740, 338.04], ["M9", 266.740, 340.04], ["M9", 266.740, 342.04], ["M9", 266.740, 344.04], ["M9", 272.740, 330.04], ["M9", 272.740, 332.04], ["M9", 272.740, 334.04], ["M9", 272.740, 336.04], ["M9", 272.740, 338.04], ["M9", 272.740, 340.04], ["M9", 272.740, 342.04], ["M9", 272.740, 344.04]]
sources.VSS = [["M9", 23.740, 50.04], ["M9", 23.740, 52.04], ["M9", 23.740, 54.04], ["M9", 23.740, 56.04], ["M9", 23.740, 58.04], ["M9", 23.740, 60.04], ["M9", 23.740, 62.04], ["M9", 23.740, 64.04], ["M9", 29.740, 50.04], ["M9", 29.740, 52.04], ["M9", 29.740, 54.04], ["M9", 29.740, 56.04], ["M9", 29.740, 58.04], ["M9", 29.740, 60.04], ["M9", 29.740, 62.04], ["M9", 29.740, 64.04], ["M9", 23.740, 130.04], ["M9", 23.740, 132.04], ["M9", 23.740, 134.04], ["M9", 23.740, 136.04], ["M9", 23.740, 138.04], ["M9", 23.740, 140.04], ["M9", 23.740, 142.04], ["M9", 23.740, 144.04], ["M9", 29.740, 130.04], ["M9", 29.740, 132.04], ["M9", 29.740, 134.04], ["M9", 29.740, 136.04], ["M9", 29.740, 138.04], ["M9", 29.740, 140.04], ["M9", 29.740, 142.04], ["M9", 29.740, 144.04], ["M9", 23.740, 210.04], ["M9", 23.740, 212.04], ["M9", 23.740, 214.04], ["M9", 23.740, 216.04], ["M9", 23.740, 218.04], ["M9", 23.740, 220.04], ["M9", 23.740, 222.04], ["M9", 23.740, 224.04], ["M9", 29.740, 210.04], ["M9", 29.740, 212.04], ["M9", 29.740, 214.04], ["M9", 29.740, 216.04], ["M9", 29.740, 218.04], ["M9", 29.740, 220.04], ["M9", 29.740, 222.04], ["M9", 29.740, 224.04], ["M9", 23.740, 290.04], ["M9", 23.740, 292.04], ["M9", 23.740, 294.04], ["M9", 23.740, 296.04], ["M9", 23.740, 298.04], ["M9", 23.740, 300.04], ["M9", 23.740, 302.04], ["M9", 23.740, 304.04], ["M9", 29.740, 290.04], ["M9", 29.740, 292.04], ["M9", 29.740, 294.04], ["M9", 29.740, 296.04], ["M9", 29.740, 298.04], ["M9", 29.740, 300.04], ["M9", 29.740, 302.04], ["M9", 29.740, 304.04], ["M9", 23.740, 370.04], ["M9", 23.740, 372.04], ["M9", 23.740, 374.04], ["M9", 23.740, 376.04], ["M9", 23.740, 378.04], ["M9", 23.740, 380.04], ["M9", 23.740, 382.04], ["M9", 23.740, 384.04], ["M9", 29.740, 370.04], ["M9", 29.740, 372.04], ["M9", 29.740, 374.04], ["M9", 29.740, 376.04], ["M9", 29.740, 378.04], ["M9", 29.740, 380.04], ["M9", 29.740, 382.04], ["M9", 29.740, 384.04], ["M9", 65.740, 10.04], ["M9", 65.740, 12.04], ["M9", 65.740, 14.04], ["M9", 65.740, 16.04], ["M9", 65.740, 18.04], ["M9", 65.740, 20.04], ["M9", 65.740, 22.04], ["M9", 65.740, 24.04], ["M9", 71.740, 10.04], ["M9", 71.740, 12.04], ["M9", 71.740, 14.04], ["M9", 71.740, 16.04], ["M9", 71.740, 18.04], ["M9", 71.740, 20.04], ["M9", 71.740, 22.04], ["M9", 71.740, 24.04], ["M9", 65.740, 90.04], ["M9", 65.740, 92.04], ["M9", 65.740, 94.04], ["M9", 65.740, 96.04], ["M9", 65.740, 98.04], ["M9", 65.740, 100.04], ["M9", 65.740, 102.04], ["M9", 65.740, 104.04], ["M9", 71.740, 90.04], ["M9", 71.740, 92.04], ["M9", 71.740, 94.04], ["M9", 71.740, 96.04], ["M9", 71.740, 98.04], ["M9", 71.740, 100.04], ["M9", 71.740, 102.04], ["M9", 71.740, 104.04], ["M9", 65.740, 170.04], ["M9", 65.740, 172.04], ["M9", 65.740, 174.04], ["M9", 65.740, 176.04], ["M9", 65.740, 178.04], ["M9", 65.740, 180.04], ["M9", 65.740, 182.04], ["M9", 65.740, 184.04], ["M9", 71.740, 170.04], ["M9", 71.740, 172.04], ["M9", 71.740, 174.04], ["M9", 71.740, 176.04], ["M9", 71.740, 178.04], ["M9", 71.740, 180.04], ["M9", 71.740, 182.04], ["M9", 71.740, 184.04], ["M9", 65.740, 250.04], ["M9", 65.740, 252.04], ["M9", 65.740, 254.04], ["M9", 65.740, 256.04], ["M9", 65.740, 258.04], ["M9", 65.740, 260.04], ["M9", 65.740, 262.04], ["M9", 65.740, 264.04], ["M9", 71.740, 250.04], ["M9", 71.740, 252.04], ["M9", 71.740, 254.04], ["M9", 71.740, 256.04], ["M9", 71.740, 258.04], ["M9", 71.740, 260.04], ["M9", 71.740, 262.04], ["M9", 71.740, 264.04], ["M9", 65.740, 330.04], ["M9", 65.740, 332.04], ["M9", 65.740, 334.04], ["M9", 65.740, 336.04], ["M9", 65.740, 338.04], ["M9", 65.740, 340.04], ["M9", 65.740, 342.04], ["M9", 65.740, 344.04], ["M9", 71.740, 330.04], ["M9", 71.740, 332.04], ["M9", 71.740, 334.04], ["M9", 71.740, 336.04], ["M9", 71.740, 338.04], ["M9", 71.740, 340.04], ["M9", 71.740, 342.04], ["M9", 71.740, 344.04], ["M9", 101.740, 50.04], ["M9", 101.740, 52.04], ["M9", 101.740, 54.04], ["M9", 101.740, 56.04], ["M9", 101.740, 58.04], ["M9", 101.740, 60.04], ["M9", 101.740, 62.04], ["M9", 101.740, 64.04], ["M9", 107.740, 50.04], ["M9", 107.740, 52.04], ["M9", 107.740, 54.04], ["M9", 107.740, 56.04], ["M9", 107.740, 58.04], ["M9", 107.740, 60.04], ["M9", 107.740, 62.04], ["M9", 107.740, 64.04], ["M9", 113.740, 50.04], ["M9", 113.740, 52.04], ["M9", 113.740, 54.04], ["M9", 113.740, 56.04], ["M9", 113.740, 58.04], ["M9", 113.740, 60.04], ["M9", 113.740, 62.04], ["M9", 113.740, 64.04], ["M9", 101.740, 130.04], ["M9", 101.740, 132.04], ["M9", 101.740, 134.04], ["M9", 101.740, 136.04], ["M9", 101.740, 138.04], ["M9", 101.740, 140.04], ["M9", 101.740, 142.04], ["M9", 101.740, 144.04], ["M9", 107.740, 130.04], ["M9", 107.740, 132.04], ["M9", 107.740, 134.04], ["M9", 107.740, 136.04], ["M9", 107.740, 138.04], ["M9", 107.740, 140.04], ["M9", 107.740, 142.04], ["M9", 107.740, 144.04], ["M9", 113.740, 130.04], ["M9", 113.740, 132.04], ["M9", 113.740, 134.04], ["M9", 113.740, 136.04], ["M9", 113.740, 138.04], ["M9", 113.740, 140.04], ["M9", 113.740, 142.04], ["M9", 113.740, 144.04], ["M9", 101.740, 210.04], ["M9", 101.740, 212.04], ["M9", 101.740, 214.04], ["M9", 101.740, 216.04], ["M9", 101.740, 218.04], ["M9", 101.740, 220.04], ["M9", 101.740, 222.04], ["M9", 101.740, 224.04], ["M9", 107.740, 210.04], ["M9", 107.740, 212.04], ["M9", 107.740, 214.04], ["M9", 107.740, 216.04], ["M9", 107.740, 218.04], ["M9", 107.740, 220.04], ["M9", 107.740, 222.04], ["M9", 107.740, 224.04], ["M9", 113.740, 210.04], ["M9", 113.740, 212.04], ["M9", 113.740, 214.04], ["M9", 113.740, 216.04], ["M9", 113.740, 218.04], ["M9", 113.740, 220.04], ["M9", 113.740, 222.04], ["M9", 113.740, 224.04], ["M9", 101.740, 290.04], ["M9", 101.740, 292.04], ["M9", 101.740, 294.04], ["M9", 101.740, 296.04], ["M9", 101.740, 298.04], ["M9", 101.740, 300.04], ["M9", 101.740, 302.04], ["M9", 101.740, 304.04], ["M9", 107.740, 290.04], ["M9", 107.740, 292.04], ["M9", 107.740, 294.04], ["M9", 107.740, 296.04], ["M9", 107.740, 298.04], ["M9", 107.740, 300.04], ["M9", 107.740, 302.04], ["M9", 107.740, 304.04], ["M9", 113.740, 290.04], ["M9", 113.740, 292.04], ["M9", 113.740, 294.04], ["M9", 113.740, 296.04], ["M9", 113.740, 298.04], ["M9", 113.740, 300.04], ["M9", 113.740, 302.04], ["M9", 113.740, 304.04], ["M9", 101.740, 370.04], ["M9", 101.740, 372.04], ["M9", 101.740, 374.04], ["M9", 101.740, 376.04], ["M9", 101.740, 378.04], ["M9", 101.740, 380.04], ["M9", 101.740, 382.04], ["M9", 101.740, 384.04], ["M9", 107.740, 370.04], ["M9", 107.740, 372.04], ["M9", 107.740, 374.04], ["M9", 107.740, 376.04], ["M9", 107.740, 378.04], ["M9", 107.740, 380.04], ["M9", 107.740, 382.04], ["M9", 107.740, 384.04], ["M9", 113.740, 370.04], ["M9", 113.740, 372.04], ["M9", 113.740, 374.04], ["M9", 113.740, 376.04], ["M9", 113.740, 378.04], ["M9", 113.740, 380.04], ["M9", 113.740, 382.04], ["M9", 113.740, 384.04], ["M9", 143.740, 10.04], ["M9", 143.740, 12.04], ["M9", 143.740, 14.04], ["M9", 143.740, 16.04], ["M9", 143.740, 18.04], ["M9", 143.740, 20.04], ["M9", 143.740, 22.04], ["M9", 143.740, 24.04], ["M9", 149.740, 10.04], ["M9", 149.740, 12.04], ["M9", 149.740, 14.04], ["M9", 149.740, 16.04], ["M9", 149.740, 18.04], ["M9", 149.740, 20.04], ["M9", 149.740, 22.04], ["M9", 149.740, 24.04], ["M9", 143.740, 90.04], ["M9", 143.740, 92.04], ["M9", 143.740, 94.04], ["M9", 143.740, 96.04], ["M9", 143.740, 98.04], ["M9", 143.740, 100.04], ["M9", 143.740, 102.04], ["M9", 143.740, 104.04], ["M9", 149.740, 90.04], ["M9", 149.740, 92.04], ["M9", 149.740, 94.04], ["M9", 149.740, 96.04], ["M9", 149.740, 98.04], ["M9", 149.740, 100.04], ["M9", 149.740, 102.04], ["M9", 149.740, 104.04], ["M9", 143.740, 170.04], ["M9", 143.740, 172.04], ["M9", 143.740, 174.04], ["M9", 143.740, 176.04], ["M9", 143.740, 178.04], ["M9", 143.740, 180.04], ["M9", 143.740, 182.04], ["M9", 143.740, 184.04], ["M9", 149.740, 170.04], ["M9", 149.740, 172.04], ["M9", 149.740, 174.04], ["M9", 149.740, 176.04], ["M9", 149.740, 178.04], ["M9", 149.740, 180.04], ["M9", 149.740, 182.04], ["M9", 149.740, 184.04], ["M9", 143.740, 250.04], ["M9", 143.740, 252.04], ["M9", 143.740, 254.04], ["M9", 143.740, 256.04], ["M9", 143.740, 258.04], ["M9", 143.740, 260.04], ["M9", 143.740, 262.04], ["M9", 143.740, 264.04], ["M9", 149.740, 250.04], ["M9", 149.740, 252.04], ["M9", 149.740, 254.04], ["M9", 149.740, 256.04], ["M9", 149.740, 258.04], ["M9", 149.740, 260.04], ["M9", 149.740, 262.04], ["M9", 149.740, 264.04], ["M9", 143.740, 330.04], ["M9", 143.740, 332.04], ["M9", 143.740, 334.04], ["M9", 143.740, 336.04], ["M9", 143.740, 338.04], ["M9", 143.740, 340.04], ["M9", 143.740, 342.04], ["M9", 143.740, 344.04], ["M9", 149.740, 330.04], ["M9", 149.740, 332.04], ["M9", 149.740, 334.04], ["M9", 149.740, 336.04], ["M9", 149.740, 338.04], ["M9", 149.740, 340.04], ["M9", 149.740, 342.04], ["M9", 149.740, 344.04], ["M9", 185.740, 50.04], ["M9", 185.740, 52.04], ["M9", 185.740, 54.04], ["M9", 185.740, 56.04], ["M9", 185.740, 58.04], ["M9", 185.740, 60.04], ["M9", 185.740, 62.04], ["M9", 185.740, 64.04], ["M9", 191.740, 50.04], ["M9", 191.740, 52.04], ["M9", 191.740, 54.04], ["M9", 191.740, 56.04], ["M9", 191.740, 58.04], ["M9", 191.740, 60.04], ["M9", 191.740, 62.04], ["M9", 191.740, 64.04], ["M9", 185.740, 130.04], ["M9", 185.740, 132.04], ["M9", 185.740, 134.04], ["M9", 185.740, 136.04], ["M9", 185.740, 138.04], ["M9", 185.740, 140.04], ["M9", 185.740, 142.04], ["M9", 185.740, 144.04], ["M9", 191.740, 130.04], ["M9", 191.740, 132.04], ["M9", 191.740, 134.04], ["M9", 191.740, 136.04], ["M9", 191.740, 138.04], ["M9", 191.740, 140.04], ["M9", 191.740, 142.04], ["M9", 191.740, 144.04], ["M9", 185.740, 210.04], ["M9", 185.740, 212.04], ["M9", 185.740, 214.04], ["M9", 185.740, 216.04], ["M9", 185.740, 218.04], ["M9", 185.740, 220.04], ["M9", 185.740, 222.04], ["M9", 185.740, 224.04], ["M9", 191.740, 210.04], ["M9", 191.740, 212.04], ["M9", 191.740, 214.04], ["M9", 191.740, 216.04], ["M9", 191.740, 218.04], ["M9", 191.740, 220.04], ["M9", 191.740, 222.04], ["M9", 191.740, 224.04], ["M9", 185.740, 290.04], ["M9", 185.740, 292.04], ["M9", 185.740, 294.04], ["M9", 185.740, 296.04], ["M9", 185.740, 298.04], ["M9", 185.740, 300.04], ["M9", 185.740, 302.04], ["M9", 185.740, 304.04], ["M9", 191.740, 290.04], ["M9", 191.740, 292.04], ["M9", 191.740, 294.04], ["M9", 191.740, 296.04], ["M9", 191.740, 298.04], ["M9", 191.740, 300.04], ["M9", 191.740, 302.04], ["M9", 191.740, 304.04], ["M9", 185.740, 370.04], ["M9", 185.740, 372.04], ["M9", 185.740, 374.04], ["M9", 185.740, 376.04], ["M9", 185.740, 378.04], ["M9", 185.740, 380.04], ["M9", 185.740, 382.04], ["M9", 185.740, 384.04], ["M9", 191.740, 370.04], ["M9", 191.740, 372.04], ["M9", 191.740, 374.04], ["M9", 191.740, 376.04], ["M9", 191.740, 378.04], ["M9", 191.740, 380.04], ["M9", 191.740, 382.04], ["M9", 191.740, 384.04], ["M9", 221.740, 10.04], ["M9", 221.740, 12.04], ["M9", 221.740, 14.04], ["M9", 221.740, 16.04], ["M9", 221.740, 18.04], ["M9", 221.740, 20.04], ["M9", 221.740, 22.04], ["M9", 221.740, 24.04], ["M9", 227.740, 10.04], ["M9", 227.740, 12.04], ["M9", 227.740, 14.04], ["M9", 227.740, 16.04], ["M9", 227.740, 18.04], ["M9", 227.740, 20.04], ["M9", 227.740, 22.04], ["M9", 227.740, 24.04], ["M9", 233.740, 10.04], ["M9", 233.740, 12.04], ["M9", 233.740, 14.04], ["M9", 233.740, 16.04], ["M9", 233.740, 18.04], ["M9", 233.740, 20.04], ["M9", 233.740, 22.04], ["M9", 233.740, 24.04], ["M9", 221.740, 90.04], ["M9", 221.740, 92.04], ["M9", 221.740, 94.04], ["M9", 221.740, 96.04], ["M9", 221.740, 98.04], ["M9", 221.740, 100.04], ["M9", 221.740, 102.04], ["M9", 221.740, 104.04], ["M9", 227.740, 90.04], ["M9", 227.740, 92.04], ["M9", 227.740, 94.04], ["M9", 227.740, 96.04], ["M9", 227.740, 98.04], ["M9", 227.740, 100.04], ["M9", 227.740, 102.04], ["M9", 227.740, 104.04], ["M9", 233.740, 90.04], ["M9", 233.740, 92.04], ["M9", 233.740, 94.04], ["M9", 233.740, 96.04], ["M9", 233.740, 98.04], ["M9", 233.740, 100.04], ["M9", 233.740, 102.04], ["M9", 233.740, 104.04], ["M9", 221.740, 170.04], ["M9", 221.740, 172.04], ["M9", 221.740, 174.04], ["M9", 221.740, 176.04], ["M9", 221.740, 178.04], ["M9", 221.740, 180.04], ["M9", 221.740, 182.04], ["M9", 221.740, 184.04], ["M9", 227.740, 170.04], ["M9", 227.740, 172.04], ["M9", 227.740, 174.04], ["M9", 227.740, 176.04], ["M9", 227.740, 178.04], ["M9", 227.740, 180.04], ["M9", 227.740, 182.04], ["M9", 227.740, 184.04], ["M9", 233.740, 170.04], ["M9", 233.740, 172.04], ["M9", 233.740, 174.04], ["M9", 233.740, 176.04], ["M9", 233.740, 178.04], ["M9", 233.740, 180.04], ["M9", 233.740, 182.04], ["M9", 233.740, 184.04], ["M9", 221.740, 250.04], ["M9", 221.740, 252.04], ["M9", 221.740, 254.04], ["M9", 221.740, 256.04], ["M9", 221.740, 258.04], ["M9", 221.740, 260.04], ["M9", 221.740, 262.04], ["M9", 221.740, 264.04], ["M9", 227.740, 250.04], ["M9", 227.740, 252.04], ["M9", 227.740, 254.04], ["M9", 227.740, 256.04], ["M9", 227.740, 258.04], ["M9", 227.740, 260.04], ["M9", 227.740, 262.04], ["M9", 227.740, 264.04], ["M9", 233.740, 250.04], ["M9", 233.740, 252.04], ["M9", 233.740, 254.04], ["M9", 233.740, 256.04], ["M9", 233.740, 258.04], ["M9", 233.740, 260.04], ["M9", 233.740, 262.04], ["M9", 233.740, 264.04], ["M9", 221.740, 330.04], ["M9", 221.740, 332.04], ["M9", 221.740, 334.04], ["M9", 221.740, 336.04], ["M9", 221.740, 338.04], ["M9", 221.740, 340.04], ["M9", 221.740, 342.04], ["M9", 221.740, 344.04], ["M9", 227.740, 330.04], ["M9", 227.740, 332.04], ["M9", 227.740, 334.04], ["M9", 227.740, 336.04], ["M9", 227.740, 338.04], ["M9", 227.740, 340.04], ["M9", 227.740, 342.04], ["M9", 227.740, 344.04], ["M9", 233.740, 330.04], ["M9", 233.740, 332.04], ["M9", 233.740, 334.04], ["M9", 233.740, 336.04], ["M9", 233.740, 338.04], ["M9", 233.740, 340.04], ["M9", 233.740, 342.04], ["M9", 233.740, 344.04], ["M9", 263.740, 50.04], ["M9", 263.740, 52.04], ["M9", 263.740, 54.04], ["M9", 263.740, 56.04], ["M9", 263.740, 58.04], ["M9", 263.740, 60.04], ["M9", 263.740, 62.04], ["M9", 263.740, 64.04], ["M9", 269.740, 50.04], ["M9", 269.740, 52.04], ["M9", 269.740, 54.04], ["M9", 269.740, 56.04], ["M9", 269.740, 58.04], ["M9", 269.740, 60.04], ["M9", 269.740, 62.04], ["M9", 269.740, 64.04], ["M9", 263.740, 130.04], ["M9", 263.740, 132.04], ["M9", 263.740, 134.04], ["M9", 263.740, 136.04], ["M9", 263.740, 138.04], ["M9", 263.740, 140.04], ["M9", 263.740, 142.04], ["M9", 263.740, 144.04], ["M9", 269.740, 130.04], ["M9", 269.740, 132.04], ["M9", 269.740, 134.04], ["M9", 269.740, 136.04], ["M9", 269.740, 138.04], ["M9", 269.740, 140.04], ["M9", 269.740, 142.04], ["M9", 269.740, 144.04], ["M9", 263.740, 210.04], ["M9", 263.740, 212.04], ["M9", 263.740, 214.04], ["M9", 263.740, 216.04], ["M9", 263.740, 218.04], ["M9", 263.740, 220.04], ["M9", 263.740, 222.04], ["M9", 263.740, 224.04], ["M9", 269.740, 210.04], ["M9", 269.740, 212.04], ["M9", 269.740, 214.04], ["M9", 269.740, 216.04], ["M9", 269.740, 218.04], ["M9", 269.740, 220.04], ["M9", 269.740, 222.04], ["M9", 269.740, 224.04], ["M9", 263.740, 290.04], ["M9", 263.740, 292.04], ["M9", 263.740, 294.04], ["M9", 263.740, 296.04], ["M9", 263.740, 298.04], ["M9", 263.740, 300.04], ["M9", 263.740, 302.04], ["M9", 263.740, 304.04], ["M9", 269.740, 290.04], ["M9", 269.740, 292.04], ["M9", 269.740, 294.04], ["M9", 269.740, 296.04], ["M9", 269.740, 298.04], ["M9", 269.740, 300.04], ["M9", 269.740, 302.04], ["M9", 269.740, 304.04], ["M9", 263.740, 370.04], ["M9", 263.740, 372.04], ["M9", 263.740, 374.04], ["M9", 263.740, 376.04], ["M9", 263.740, 378.04], ["M9", 263.740, 380.04], ["M9", 263.740, 382.04], ["M9", 263.740, 384.04], ["M9", 269.740, 370.04], ["M9", 269.740, 372.04], ["M9", 269.740, 374.04], ["M9", 269.740, 376.04], ["M9", 269.740, 378.04], ["M9", 269.740, 380.04], ["M9", 269.740, 382.04], ["M9", 269.740, 384.04]]

# Power on the workload run, 25% below release 1.1's own draw of 147.6 mW
# (211.6 mW less the limits' 64 mW of IR allowance)
[[goal]]
figure = "power_mw"
max = 174.6
