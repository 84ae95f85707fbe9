# Cameron-RPT lane partition
include = "signoff/rpt_lane.limits.toml"
design = "designs/rpt_lane.json"

[vars]
out = "build/rpt_lane"

[files]
synth = "$out/synth/netlist.v"
def = "$out/final/final.def"
gds = "$out/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpt_lane_shift.sdc"]

# port drivers, loads and budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hold"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["out_valid*", "out_entry*"]
modes = ["func"]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "out_credit*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM macros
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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# Power on the workload run: an own draw of at most 25.0 mW against release
# 1.1's 34.9 mW (50.9 mW less the limits' 16 mW of IR allowance)
[[goal]]
figure = "power_mw"
max = 41.0
