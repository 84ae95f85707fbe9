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

![Top level as routed: four lanes in the west column, the scatter partition against the east edge, the lanes' buses over the rows north and south of it](doc/layout/rpt_route.png)

The lane and the scatter partition are signed off. The top passes every check
of the sign-off command but its static IR drop, which `signoff/pending` lists,
so the design is not signed off yet. The status below gives what is met and
what is open.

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
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, setup +25.7 ps, hold +8.5 ps, 50.8 mW | `make signoff` at f97dc95 (`runs/signoff/rpt_lane.txt`) |
| Scatter sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks, setup +38.2 ps, hold +11.8 ps, 5.8 mW | `make signoff` at f97dc95 (`runs/signoff/rpt_scatter.txt`) |
| Top sign-off | SIGNOFF PASS | not signed off: 27 checks pass (setup +24.7 ps, hold +10.1 ps, 211.4 mW for the design), ir open (below, `signoff/pending`) | `make signoff` at f97dc95, top rerun after the partitions' runs at b5ece2c (`runs/signoff/rpt.txt`) |
| Setup and hold, routed, in the flow's extraction | slack of 0 or more | lane +25.2 ps and +10.1 ps, scatter +27.6 ps and +13.5 ps, top +9.3 ps and +10.4 ps; 0 router violations at every level | runs P5, S4 (c6e39f8) and T30 |
| Flat timing across the levels | slack of 0 or more | setup +25.3 ps (func, slow), hold +1.2 ps (func, fast), +785.6 ps and +2.2 ps in shift | `make signoff` at f97dc95, `make flat-timing` |
| Clock insertion and skew across the levels | 590 ps and 100 ps at every flop and SRAM | 482.2 to 557.0 ps, skew 74.8 ps (func, slow); 296.0 to 367.3 ps, skew 71.3 ps (fast); shift 452.1 to 526.9 ps | same run |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 214.4 to 237.3 ps, skew 22.9 ps; scatter 200.8 to 227.8 ps, skew 27.0 ps | routed partitions, slow corner |
| Top placement | within 47 ps of the period | +44.9 ps | run T30 |
| Lane utilization | 54% | 54.4% | `make check-rpt_lane` in `make signoff` at f97dc95 |
| Scatter utilization | 50% | 50.3% | `make check-rpt_scatter` in `make signoff` at f97dc95 |
| Channels and aspect | channels at most 12 um, about 1:1.3 | 11.96 um at most, 1:1.36 (297.11 x 403.92 um) | `make check-rpt` |
| SLVT share | at most 28% of cells | 0% at every level | layout checks |
| Spare groups | within 30 um of any point | 26.1 um (lane), 26.4 um (scatter), 27.5 um (top); maps in `eco/spares/` | layout checks, `make spare-map-LEVEL` |
| Cells | about 111,000 placed | 115,255 placed, taps aside (17,468 a lane, 34,813 scatter, 10,570 top) | layout checks of the placed levels |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | partitions within their 1.0% (sign-off ir checks pass); top 4.53% (VDD) and 4.32% (VSS) at the lanes' terminals, 1.3% and 1.4% at its own cells, so over its 2.0% | `make signoff` at f97dc95 |

## Status

Every level is routed to GDS, the top's GDS is merged with the partitions',
and `make signoff` rebuilds all three levels from a clean checkout and runs the
sign-off command and the project's own checks on them. The RTL is frozen at
commit fbeac75 (see the specification's RTL freeze section), and CI runs
coverage and mutants on every change.

Open: the top's static IR drop, which the sign-off command reads as 4.5% at
the lanes' supply terminals against the top's 2.0% (`signoff/pending`). The
check loads each lane on the centre-line nodes of its M5 pin straps, and about
23 of the 31.7 mV fall along those 0.12 um straps between the top's nearest M6
straps and that line. The top's own cells see 1.3%. The design draws 211 mW at
the typical corner, against the 150 mW for which the top's grid and bumps were
sized, and almost all of it is in the lanes. The grid must feed the lanes'
straps nearer their centre lines and be sized again from the measured power.
Flat hold at the fast corner has 1.2 ps in hand (`rsp_ready` to the response
data register). Revision B is not started.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level (both partitions side by side, then the top), and the project's own checks (scan shift, four-state reset, flat timing, layout checks, clock trees, spare maps) |
| `make fourstate`, `make scan` | the four-state reset simulation and the scan shift simulation through every chain |
| `make flat-timing` | setup and hold across the routed hierarchy, and the clock insertion and skew at every flop and SRAM of every level, in both modes at the slow and fast corners |
| `make clock-tree-LEVEL`, `make check-routed-LEVEL` | a finished level's clock tree measure and layout checks |
| `make spare-map-LEVEL` | `eco/spares/LEVEL.csv`, the spare cells of a finished level |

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
| `eco/` | the spare maps that the flow writes |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table and the run records |
