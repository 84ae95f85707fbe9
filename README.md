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

Revision A is signed off: `make signoff` at commit 775a3bc (run W2), from a
clean checkout beside the locked limits with an empty build folder, gave
SIGNOFF PASS for the lane, the scatter partition and the top, and every check
of the project's own passed. Later commits change no revision A layout script.
Revision B, a metal-only change of revision A, is not signed off (Status).

## Targets and results

Figures come from the runs named in the last column. W2 is `make signoff` at
775a3bc (Runs, Closure of revision A). Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 10% on the SRAMs, hold at the fast corner.
Figures that rest on the SRAMs' typical-only views are estimates. The run
records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Counting throughput | at least 8.0 pairs per cycle | 8.000 | W2, bench check at every level |
| Scatter throughput | at least 5.0 pairs per cycle | 6.533 | same |
| Latency of a lone pair | at most 17 cycles | 11 | same |
| Line and branch coverage | 90% | 100% and 100% | W2, top |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (survivors 12, 92 and 104, see the specification's Known weaknesses) | W2, top |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +25.7 ps, hold +8.5 ps, 50.8 mW | W2 (`runs/signoff/rpt_lane.txt`) |
| Scatter sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup +31.7 ps, hold +12.7 ps, 6.0 mW | W2 (`runs/signoff/rpt_scatter.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +32.7 ps, hold +15.4 ps, 211.6 mW for the design | W2 (`runs/signoff/rpt.txt`) |
| Outlines | lane 14,550 um2, scatter 10,900 um2, top 120,500 um2 at most | 14,501, 10,703 and 119,810 um2 (goals check passing) | W2 |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | partitions within their 1.0%; top 0.98 % (VDD) and 1.15 % (VSS) at the lanes' terminals | W2, ir checks |
| Routed in the flow's extraction | slack of 0 or more | lane +25.2 ps and +10.1 ps, scatter +20.9 ps and +13.8 ps, top +29.4 ps and +16.1 ps; 0 router violations; the ECO stage found nothing to repair at any level (0 changes) | W2 |
| Top global route | 0 router violations, overflow no worse than run T30 | 5 tracks over the derated capacity on 4 gcell edges (T30 14 on 13), 2 edges short of real tracks (T30 2) | W2 |
| Flat timing across the levels | slack of 0 or more, hold at least 5 ps | setup +21.8 ps (func, slow), hold +10.0 ps (func, fast), +804.8 ps and +10.0 ps in shift | W2, `make flat-timing` |
| Clock insertion and skew across the levels | 590 ps and 100 ps at every flop and SRAM | 499.6 ps at most, skew 55.4 ps (func, slow); 304.4 ps, skew 36.1 ps (fast); shift 469.2 ps, skew 55.4 ps | same |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 214.4 to 237.4 ps, skew 22.9 ps; scatter 201.7 to 227.9 ps, skew 26.3 ps | W2, `make clock-tree-LEVEL` |
| Lane utilization | 54% | 54.4% | W2, `make check-rpt_lane` |
| Scatter utilization | 50% | 50.4% | W2, `make check-rpt_scatter` |
| Channels and aspect | channels at most 12 um, about 1:1.3 | 11.96 um at most, 1:1.36 (296.62 x 403.92 um) | W2, `make check-rpt` |
| SLVT share | at most 28% of cells | 0% at every level | W2, layout checks |
| Spare groups | within 30 um of any point | 26.1 um (lane), 25.9 um (scatter), 27.3 um (top); maps in `eco/spares/` | W2, layout checks and spare maps |
| Cells | about 111,000 placed | 115,272 placed, taps aside (17,468 a lane, 34,828 scatter, 10,572 top) | W2, layout checks |
| Revision B changes | at most 30 spare gates each | 6 (grant on two credits) and 2 (NEAR_WRAP set term), no cell added, moved or resized | run B1, `make gate-count-revb-LEVEL` |
| Revision B layers through M1 | identical to revision A | flattened XOR empty on 19 layers (scatter partition) and 20 (merged top) | run B1, `make xor-revb-LEVEL` |
| Revision B bench | the same goals as revision A | 8.000, 6.533 and 11; 100 % coverage; 29 of 30 mutants (survivors 12, 92, 104) | `make signoff-ci-revb` |

## Status

Revision A is routed to GDS at every level, the top's GDS is merged with the
partitions', and `make signoff` rebuilds all three levels from a clean checkout
and runs the sign-off command and the project's own checks on them (run W2).
The top's power grid was derived again for the measured 211 mW, with each
lane fed on the line where the check loads it and each bump fed over its pad
(Specification, Power grid and bumps, and run record Top IR drop). An ECO stage
after routing repairs in place what misses on the extracted wires, and found
nothing at any level. The RTL is frozen at commit fbeac75 (Specification, RTL
freeze), and CI runs coverage and mutants of both revisions on every change.

Revision B's RTL, model and testbench are patches in `eco/revb/`, and its
bench passes at both levels. Its two changes are scripts on revision A's
finished databases (`make revb`). The NEAR_WRAP set term takes 2 spares at the
top, proved equal to the revision B RTL, with revision A's slack kept. The
grant on two credits closes only with spares beside the write ports. On W2's
layout the nearest spares lie 13 to 37 um from the grant gates and the change
misses setup by 133.6 ps. With a spare group beside each write port's credit
registers (run W4) it takes 6 spares, routes with 0 violations, leaves the
layers through M1 identical, is proved equal and meets setup at +18.9 ps. In W4
the top then failed one sign-off item, the skew of its port registers
(54.0 ps against 47.15 ps at 2 of 98 registers), so revision A stays at W2's
layout. Revision B cut from W4's databases (run B1, Runs, Closure of revision
A) gives SIGNOFF OPEN for `rpt_scatter_revb`, where only the frozen item is
open under a tool row, and SIGNOFF FAIL for `rpt_revb` on the same
port-register skew (54.2 ps).

Open:

- Revision A must be closed again with the spare groups by the write ports
  (commit 498500a, taken out again in c96ce09) and the top's port registers
  balanced within 47.15 ps, before revision B is cut from it.
- The sign-off command's frozen check counts a new VIA12 whose M1 shape lies
  inside the cell pin's M1 as a change of M1. The project's flattened XOR
  through M1 stands in (`signoff/pending`, rows marked tool).
- The hand-off views of the release (`make handoff`, Hand-off views guide)
  and release 1.0 wait for revision B.

## Building

The flow needs the tools listed in `tools/README.rst`, OpenROAD (`openroad`,
`sta`), KLayout, Verilator and Python 3, and the project's sign-off command,
`signoff`, which judges every level. Only its `SIGNOFF PASS` counts as signed
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutants checks of both revisions, the lane through global placement with its layout checks and equivalence proof, and the early sign-off of every level |
| `make place-LEVEL` | synthesis, floorplan and placement of `rpt_lane`, `rpt_scatter` or `rpt` |
| `make final-LEVEL` | clock tree, routing, the ECO stage (`make eco-LEVEL`: repairs in place what misses on the extracted wires, and passes the routed database on unchanged where nothing misses), finishing and GDS |
| `make handoff-LEVEL` | a partition's LEF, Liberty per corner, GDS, netlist and SPEF for the top |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level (both partitions side by side, then the top), and the project's own checks (scan shift, four-state reset, flat timing, layout checks, clock trees, spare maps), then revision B (`make signoff-revb`: its changes, its two sign-offs, layer XOR, gate counts, scan shift, flat timing and spare maps) |
| `make fourstate`, `make scan` | the four-state reset simulation and the scan shift simulation through every chain |
| `make flat-timing` | setup and hold across the routed hierarchy, and the clock insertion and skew at every flop and SRAM of every level, in both modes at the slow and fast corners |
| `make clock-tree-LEVEL`, `make check-routed-LEVEL` | a finished level's clock tree measure and layout checks |
| `make spare-map-LEVEL` | `eco/spares/LEVEL.csv`, the spare cells of a finished level |
| `make revb-src` | revision B's RTL, model and testbench: revision A's files with the patches in `eco/revb/`, in `build/revb/src` |
| `make revb` | revision B's metal-only changes, each a script on the finished revision A database of its level, into `build/revb/` |
| `make xor-revb-rpt_scatter`, `make xor-revb-rpt` | the layer XOR of revision B against revision A through M1 |
| `make gate-count-revb-rpt_scatter`, `make gate-count-revb-rpt` | the spare gates that each change uses, from the netlists of both revisions |
| `make handoff` | the hand-off views of both revisions for chip integration, described in `doc/handoff.rst` |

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
| `eco/` | revision B's RTL, model and testbench patches, and the spare maps that the flow writes |
| `doc/` | the specification, the interface, the design review, the integration notes and the hand-off guide |
| `runs/` | the run table and the run records |
