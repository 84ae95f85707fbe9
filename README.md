# Cameron-RPT

Cameron-RPT is the range partitioner of a distributed-sort offload chip. It
takes 16-byte pairs (a 64-bit key and a 64-bit row ID) eight per cycle from a
1,024-bit valid/ready stream and sorts them into 256 buckets in two passes. The
counting pass counts the pairs of every bucket, a prefix-sum engine turns the
counts into base indices, and the scatter pass sends every pair with its output
index to four credit-based write ports. Four lane partitions (two pairs per
cycle each, six SRAM macros each) do the key transform, the lookup, the
comparison and the counting. A scatter partition routes the pairs to the write
ports, and the top holds the command decoder, the pipeline hold, the prefix-sum
engine and the response stream. The design is built in ASAP7 for 1.06 GHz
(943 ps) at the slow corner.

![Top level as placed: four lanes in the west column, the scatter partition against the east edge](doc/layout/rpt_place.png)

The design is not signed off. The status below lists what is met and what is
open.

## Targets and results

Figures come from the runs named in the last column. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV derates and 10% on the SRAMs, hold at the
fast corner. Figures that rest on the SRAMs' typical-only views are estimates.
The run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Counting throughput | at least 8.0 pairs per cycle | 8.000 | sign-off checks of commit 6660175, workload run |
| Scatter throughput | at least 5.0 pairs per cycle | 6.533 | same run |
| Latency of a lone pair | at most 17 cycles | 11 | same run |
| Line and branch coverage | 90% | 100% and 100% | same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 12 and 92, see the specification's Verification section) | same run |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +25.7 ps, hold +8.5 ps, 27 checks | run P5, checkout 3de6e51, layout of cda7edb (`runs/signoff/rpt_lane.txt`) |
| Scatter setup and hold, routed | slack of 0 or more | +0.1 ps, hold +10.1 ps in the flow's own extraction, 0 router violations | run S2, commit c79c6f6 |
| Top setup, placed | within 47 ps of the period | -11.2 ps (rsp_ready to the response queue count); +29.4 ps before the running-sum split | run T19, commit e0849b0; run T17, commit 3de6e51 |
| Top clock tree and routing | 590 ps insertion, 100 ps skew, no overflow | 866 to 1,077 ps, skew 211 ps; global route stops at 314% beside the scatter partition | runs T15 to T18 |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 233.5 to 264.3 ps, skew 30.7 ps; scatter 201.7 to 227.5 ps, skew 25.8 ps | routed partitions |
| Lane utilization | 54% | 54.0% | lane placement, `make check-rpt_lane` |
| Scatter utilization | 50% | 51.4% | scatter placement, `make check-rpt_scatter` |
| SLVT share | at most 28% of cells | 0% at every level | layout checks |
| Spare groups | within 30 um of any point | 25.3 um (lane), 25.7 um (scatter), 29.0 um (top) | layout checks |
| Cells | about 111,000 placed | 113,000 placed (16,513 a lane, 33,000 scatter, 13,955 top) | layout checks of the placed levels |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane within its 1.0% (sign-off ir check passes); top not measured | run P5 |
| Scatter sign-off | SIGNOFF PASS | 25 checks pass (setup +12.9 ps, hold +8.6 ps); clocks fails on clock pin slew, 66.1 ps against 60 ps at 9 of 6,494 pins | layout of c79c6f6, checkout a299545 (`runs/signoff/rpt_scatter.txt`, `signoff/pending`) |
| Top sign-off | SIGNOFF PASS | not run: the top is not routed | |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference
model, the RTL of every unit, the self-checking testbench with its throughput
figures, coverage and mutants, the constraints of every level and mode, the
floorplans, placement of every level within the placement goal, the clock tree,
routing and GDS of both partitions, the lane's whole sign-off (SIGNOFF PASS),
the scan shift simulation and the four-state reset simulation.

Open: the top's clock tree (not yet balanced to the partitions' latencies) and
routing (global route congests in the channel beside the scatter partition,
whose entry pins span 134 um against the lanes' 372 um), the scatter
partition's clock pin slew, flat timing of the routed
hierarchy, RTL freeze, and revision B. `signoff/pending` lists what the
sign-off command still fails.

The scatter partition's one open item is the clock pin slew behind its window
entry clock gates: a gated leaf buffer drives a long leaf wire, and the far pins
reach 66.1 ps at the typical corner. The tree aims its slew at the buffers, so
the gated leaves need smaller clusters and the partition another route.

## Building

The flow needs the tools listed in `tools/README.rst`, OpenROAD (`openroad`,
`sta`), KLayout, Verilator and Python 3, and the project's sign-off command,
`signoff`, which judges every level. Only its `SIGNOFF PASS` counts as signed
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutants checks, the lane through global placement with its layout checks and equivalence proof, and the early sign-off of every level |
| `make place-LEVEL` | synthesis, floorplan and placement of `rpt_lane`, `rpt_scatter` or `rpt` |
| `make final-LEVEL` | clock tree, routing, finishing and GDS |
| `make handoff-LEVEL` | a partition's LEF, Liberty per corner, GDS, netlist and SPEF for the top |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level, and the project's own checks (scan shift, four-state reset, flat timing, layout checks) |
| `make fourstate`, `make scan`, `make flat-timing` | the project's own simulations and flat timing |

`build/` holds every product. A stage is redone only when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rpt_pkg` |
| `sim/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the reference model and the throughput cycle model |
| `tb/` | the top-level testbench and the unit benches |
| `tests/` | the four-state and scan shift simulations, and test inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan and clock files per level |
| `tools/` | the tool command lines, the synthesis script and hooks |
| `scripts/` | layout checks, clock tree measures, flat timing, pictures, the GDS merge |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table and the run records |
