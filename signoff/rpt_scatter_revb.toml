# Cameron-RPT scatter partition, revision B
include = "signoff/rpt_scatter.limits.toml"
design = "designs/rpt_scatter_revb.json"

[vars]
out = "build/revb/rpt_scatter"

[files]
synth = "$out/synth/netlist.v"
def = "$out/final/final.def"
gds = "$out/final/final.gds"

# metal-only change on revision A's finished layout
[frozen]
start = "build/rpt_scatter/final/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
reason = "revision B rewires spare cells above M1 on revision A's database, so no cell moves and layers through M1 stay as they are"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpt_scatter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpt_scatter_shift.sdc"]

# port drivers, loads and budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["in_valid*", "in_entry*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "in_credit*"
modes = ["func"]
output_ns = [0.0, 0.665]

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# constant outputs
[[allow]]
what = "constant_output"
names = ["wr_index[2]", "wr_index[3]", "wr_index[34]", "wr_index[35]", "wr_index[66]", "wr_index[67]", "wr_index[98]", "wr_index[99]", "wr_index[130]", "wr_index[131]", "wr_index[162]", "wr_index[163]", "wr_index[194]", "wr_index[195]", "wr_index[226]", "wr_index[227]"]
reason = "bits 3:2 of every pair's output index are the number of its write port, so the port registers leave them out and tie them"

# SRAM macros of the lanes, for the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
