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

Release 1.2 is the run W13 of `make signoff` at commit b8facc6, from a
clean checkout beside the locked limits with an empty build folder (Release
1.2 below). Both revisions are signed off in it: SIGNOFF PASS for the lane,
the scatter partition and the top in revision A, and for the scatter
partition and the top in revision B, a metal-only change of revision A, each
again under `signoff run --release`. Release 1.2 is the power recovery
(Power recovery below): a clock gate on every SRAM clock pin and on the lane
FIFO's entries takes the design's own draw on the workload run from 147.6 mW
to 77.5 mW, and `power_mw` at the top from 211.6 mW to 141.5 mW against a
goal of 174.6 mW, with every target of release 1.1 kept. Release 1.1 (run W8
at commit 3af8101) and release 1.0 (run W6 at commit 8dc481a) are kept below
as history, and each can be rebuilt from its commit.

## Power recovery

A lane's six SRAM macros draw 1.345 pJ on every clock edge, rising or
falling, whether or not they are enabled. In release 1.1 their clock pins
ran at every edge and drew 22.8 mW of the lane's 34.9 mW of own draw (the
sign-off figure less the limits' 16 mW of IR allowance), although the
workload streams pairs for about 1,150 of its 3,787 cycles. Each macro clock
pin now has a clock gate that passes only the edges at which the macro reads
or writes for a beat (Specification, Memories, Macro clocks), and each lane
FIFO entry is clocked only when written. The gates hang on the clock tree at
the level that puts the macros at the registers' depth, and the hold buffers
ahead of the SRAM inputs fell from 610 to 129 at the clock tree (`make
sram-hold-buffers`).

Power on the workload run (the whole run of 3,787 cycles at the typical
corner), from the sign-off check's instance tables (`scripts/power_table.py`),
release 1.1's run W8 against release 1.2's run W13. A lane:

| Part of a lane | W8 (mW) | W13 (mW) |
|---|---|---|
| SRAMs, clock pins and internal | 22.81 | 9.08 |
| SRAMs, leakage and output switching | 0.84 | 0.82 |
| flip-flops | 6.86 (2.95 in the FIFOs) | 4.23 (0.36 in the FIFOs) |
| clock buffers and gates | 3.02 | 2.02 |
| hold buffers and other logic | 1.32 | 1.16 |
| own draw | 34.86 | 17.31 |
| with the limits' 16 mW of IR allowance (`power_mw`) | 50.86 | 33.31 (goal: at most 41.0) |

The whole design (the top's table with each partition counted by its own
table):

| Part of the design | W8 (mW) | W13 (mW) |
|---|---|---|
| SRAMs (24), from their Liberty | 94.60 | 39.60 |
| flip-flops | 30.85 | 20.31 |
| clock buffers | 13.99 | 9.96 |
| clock gates | 0.14 | 0.23 |
| hold buffers and other logic | 8.02 | 7.35 |
| own draw | 147.59 | 77.45 (-47.5 %; goal: at most 110.6) |
| with the limits' 64 mW of IR allowance (`power_mw` of `rpt`) | 211.59 | 141.45 (goal: at most 174.6) |

The saving in use is smaller than over the whole run, because every macro
is clocked for nearly every streamed beat. The project's own estimate
(`scripts/power_estimate.sh`, which read 34.95 mW on W8's lane over the
whole run against the sign-off check's 34.86 mW) ran on lane 0 of W13's
finished lane as run E9: an own draw of 17.35 mW over the whole run (the
sign-off check read 17.31 mW), 35.15 mW in the count pass against W8's
39.19 mW (-10.3 %), and 32.56 mW in the scatter pass against 39.78 mW
(-18.2 %); 14.7 % over both (Runs, Power recovery). These two windows are
the streaming phases alone; every other figure in this section covers the
whole workload run.

## Targets and results

This table is release 1.2's. It is written by `scripts/release_table.py`
from the reports and logs of the release run W13 (Release 1.2 below), and
every figure in it comes from that run. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV derates and 10% on the SRAMs, hold at the fast
corner. Power is at the typical corner over the whole workload run. Figures
that rest on the SRAMs' typical-only views are estimates. The run records
are in `runs/`, and the tables of releases 1.1 and 1.0 are in their
sections below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Counting throughput | at least 8.0 pairs per cycle | 8.000 | W13, bench check of every configuration |
| Scatter throughput | at least 5.0 pairs per cycle | 6.533 | same |
| Latency of a lone pair | at most 17 cycles | 11 | same |
| Line and branch coverage | 90% | lane 100% and 100%, scatter partition 100% and 100%, top 100% and 100% | W13 |
| Mutants caught | 26 of 30, 14 of 20 in control | `rpt_lane` 29 of 30, 18 of 20 in control (survivors 15, 101, 106); `rpt_scatter` 29 of 30, 18 of 20 in control (survivors 4, 103, 109); `rpt` 29 of 30, 17 of 20 in control (survivors 12, 92, 104, 106); `rpt_scatter_revb` 29 of 30, 18 of 20 in control (survivors 4, 103, 109); `rpt_revb` 29 of 30, 17 of 20 in control (survivors 12, 92, 104, 106) | W13; Specification, Known weaknesses |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (SIGNOFF PASS under --release), setup +33.6 ps, hold +12.9 ps, 33.3 mW | W13 (`runs/signoff/rpt_lane.txt`) |
| Sign-off, scatter partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (SIGNOFF PASS under --release), setup +31.6 ps, hold +11.6 ps, 5.9 mW | W13 (`runs/signoff/rpt_scatter.txt`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (SIGNOFF PASS under --release), setup +26.7 ps, hold +21.0 ps, 141.5 mW, port-register skew 27.2 ps | W13 (`runs/signoff/rpt.txt`) |
| Sign-off, revision B `rpt_scatter_revb` | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (SIGNOFF PASS under --release), setup +31.6 ps, hold +11.8 ps, frozen: pass | W13 (`runs/signoff/rpt_scatter_revb.txt`) |
| Sign-off, revision B `rpt_revb` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (SIGNOFF PASS under --release), setup +26.7 ps, hold +21.0 ps, frozen: pass | W13 (`runs/signoff/rpt_revb.txt`) |
| Power, lane | at most 41.0 mW on the workload run, own draw 28.3% below release 1.1's 34.9 mW | 33.3 mW (goals check pass), own draw 17.3 mW, 50.4% below release 1.1, with 16 mW of the limits' IR allowance | W13, power check (`runs/signoff/rpt_lane.txt`) |
| Power, top | at most 174.6 mW on the workload run, own draw 25.1% below release 1.1's 147.6 mW | 141.5 mW (goals check pass), own draw 77.5 mW, 47.5% below release 1.1, with 64 mW of the limits' IR allowance | W13, power check (`runs/signoff/rpt.txt`) |
| Power, revision B `rpt_revb` | at most 174.6 mW on the workload run, own draw 25.1% below release 1.1's 147.6 mW | 141.5 mW (goals check pass), own draw 77.5 mW, 47.5% below release 1.1, with 64 mW of the limits' IR allowance | W13, power check (`runs/signoff/rpt_revb.txt`) |
| Outlines | lane 14,550 um2, scatter 10,900 um2, top 120,500 um2 at most | lane 14,081 um2, scatter partition 10,703 um2, top 116,928 um2 (goals check passing) | W13 |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane VDD 0.24 % and VSS 0.27 %; scatter partition VDD 0.22 % and VSS 0.23 %; top VDD 0.69 % and VSS 0.80 % | W13, ir checks |
| Routed in the flow's extraction | slack of 0 or more | lane +6.1 ps and +13.7 ps; scatter partition +22.8 ps and +12.3 ps; top +1.6 ps and +22.0 ps (setup at SS, hold at FF); the top's ECO stage made 90 changes | W13 |
| Global route, lane | 0 router violations, overflow no worse than W6 | 194 tracks over the derated capacity on 184 gcell edges, 0 short of real tracks; 0 router violations | W13 |
| Global route, scatter partition | 0 router violations, overflow no worse than W6 | 1 track over the derated capacity on 1 gcell edge, 0 short of real tracks; 0 router violations | W13 |
| Global route, top | 0 router violations, overflow no worse than W6 | 25 tracks over the derated capacity on 25 gcell edges, 0 short of real tracks; 0 router violations | W13 |
| Flat timing across the levels | slack of 0 or more, hold at least 5 ps | setup +19.2 ps (func, slow), hold +12.3 ps (func, fast), +809.6 ps and +12.3 ps in shift; revision B +18.2 ps and +12.3 ps | W13, `make flat-timing`, `make flat-timing-revb` |
| Clock insertion and skew across the levels | 590 ps and 100 ps at every flop and SRAM | func slow 547.9 ps, skew 61.1 ps; func fast 334.2 ps, skew 32.9 ps; shift slow 517.6 ps, skew 61.1 ps; shift fast 316.2 ps, skew 32.9 ps | same |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 223.2 to 248.0 ps, skew 24.8 ps (slow) and 122.7 to 143.3 ps, skew 20.6 ps (fast); scatter partition 200.6 to 224.4 ps, skew 23.8 ps (slow) and 107.6 to 125.7 ps, skew 18.1 ps (fast) | W13, `make clock-tree-LEVEL` |
| Utilization | lane 54%, scatter 50% | lane 52.1% (target 54%), scatter partition 50.4% (target 50%) | W13, `make check-LEVEL` |
| Channels and aspect | channels at most 12 um, about 1:1.3 | 11.96 um at most, 1:1.33 (296.62 x 394.20 um) | W13, `make check-rpt` |
| SLVT share | at most 28% of cells | 0.0% (lane), 0.0% (scatter partition), 0.0% (top) | W13, layout checks |
| Spare groups | within 30 um of any point | 26.0 um (lane), 25.9 um (scatter partition), 27.0 um (top); maps in `eco/spares/` | W13, layout checks and spare maps |
| Spare pins with a VIA12 and M2 of their own | every pin (design review row 24) | pins without: lane 0 of 250, scatter partition 0 of 275, top 0 of 1500; the item fails on a copy with one via taken off | W13, layout checks, `make spare-pins-selftest` |
| Cells | about 111,000 placed | 102,459 placed, taps aside (14,289 a lane, 34,852 scatter, 10,451 top); 132,837 routed (19,418, 39,755 and 15,410) | W13, layout checks |
| Revision B changes | at most 30 spare gates each | 5 (credit reserve) and 2 (near-wrap flag), no cell added, moved or resized | W13, `make gate-count-revb-LEVEL` |
| Revision B layers through M1 | identical to revision A | flattened XOR: 19 layers identical (scatter partition), 20 layers identical (top) | W13, `make xor-revb-LEVEL` |
| Revision B VIA12s at new positions | none | `rpt_scatter_revb` layer/M1 pass (0 changes); `rpt_revb` layer/M1 pass (0 changes) | W13, frozen check |
| Revision B proofs | equivalent to the revision B RTL | `rpt_scatter_revb` equiv pass, rtl pass, `rpt_revb` equiv pass, rtl pass | W13, sign-off of both revision B configurations |

## Status

Every level of revision A is routed to GDS, the top's GDS is merged with the
partitions', and `make signoff` rebuilds all three levels from a clean
checkout and runs the sign-off command and the project's own checks on them.
Since release 1.2 the lanes have gated SRAM clocks and FIFO entries, the
lane is 81.54 um tall and the die 296.62 x 394.20 um, and after its clock
tree the top puts each partition's registers at its own registers' depth
(Specification, Clock tree).
The scatter partition holds a spare group beside each write port's credit
registers, so that revision B's grant change meets setup. Every pin of every
spare cell stands on a VIA12 of its own with M2 on it, so that a metal-only
change adds and removes wiring on M2 and above only (design review row 24):
each spare output is alone on a net of its own with a via and an M2 stub,
and the routed layout checks fail on any spare pin without one. The top is
placed on the partitions' placed views, so that routing a partition again
does not move the top's cells (design review row 26). The top's ECO stage
holds the top's own registers within 30 ps of the mean clock arrival, which
mends the skew of the lone port registers beside the lanes (Specification,
Clock tree, and design review row 22). The RTL was frozen at commit fbeac75
and changed once since, in the lane, for the clock gates of the power
recovery (Specification, RTL freeze). CI runs coverage and mutants of both
revisions and the unit benches on every change.

Revision B's RTL, model and testbench are patches in `eco/revb/`, and its
bench passes at both levels. Its two changes are scripts on revision A's
finished databases (`make revb`). Change 1, the grant on two credits, takes
spares in the scatter partition and change 2, the NEAR_WRAP set term, takes
spares at the top. No cell is added, moved or resized, no VIA12 is placed at
a new position, the layers through M1 are identical, both proofs pass and
revision A's margins are kept.

## Release 1.2

Release 1.2 is commit b8facc6. It is release 1.1's design with the power
recovery (Power recovery above; Runs, Power recovery): in the lane's RTL a
clock gate on each SRAM clock pin, enabled from the stage registers and the
registered hold, the held-address registers of the prefix and splitter
tables removed, and a gate on each lane FIFO entry and on the FIFO's output
register (Specification, Memories, Macro clocks, and RTL freeze); in the
flow, the macro gates taken off the clock tree with their macros and fed
from the level that puts each macro at the registers' depth, the lane sized
for 12% of repair (81.54 um tall), the partitions' clock pins balanced to
the top's registers after the top's tree, and revision B's finishing merging
abutting router patches. The power goals are `[[goal]]` rows on `power_mw`
in `signoff/rpt_lane.toml` (41.0 mW), `signoff/rpt.toml` and
`signoff/rpt_revb.toml` (174.6 mW), so that the sign-off command judges
them. The scatter partition's RTL is release 1.1's.

The release run W13 started at 12:57 UTC on 2026-12-27 in a fresh clone at
commit b8facc6 beside the locked limits with an empty build folder. It built
both partitions side by side (`make handoff-rpt_lane` and `make
handoff-rpt_scatter`, both done at 13:00), then ran `make signoff
SIGNOFF_FLAGS=--record`, which builds the top, writes the spare maps, cuts
revision B and judges both revisions, and ended with exit 0 at 15:38.
`signoff run --release` ran in the same clone for each configuration once
`make signoff` had judged it, and `make handoff PARTITION_VIEWS=views` built
the hand-off views of both revisions from the signed-off databases, whose
sha256 are in the Hand-off views guide (Checksums). The table is written by
`scripts/release_table.py` from the run's reports:

| Configuration | make signoff | signoff run --release |
|---|---|---|
| `rpt_lane` | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 29 checks pass |
| `rpt_scatter` | SIGNOFF PASS, 27 checks pass | SIGNOFF PASS, 28 checks pass |
| `rpt` | SIGNOFF PASS, 29 checks pass | SIGNOFF PASS, 30 checks pass |
| `rpt_scatter_revb` | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 29 checks pass |
| `rpt_revb` | SIGNOFF PASS, 30 checks pass | SIGNOFF PASS, 31 checks pass |

Every project check of the run passed: four-state reset, scan shift through
all 32 chains in both revisions, flat timing and flat clock in both modes at
both corners in both revisions, the placed and routed layout checks with the
spare pins item, the clock trees, the spare maps, the spare pins self-test,
the layer XOR and the gate counts. The spare maps in `eco/spares`, the
excerpts in `runs/signoff` and `runs/signoff.csv` come from W13. The pictures
in `doc/layout` were drawn from W13's databases (`make picture-LEVEL`,
`make picture-routed-LEVEL` and `make picture-grid-rpt` in the same clone);
six of the seven are byte for byte the pictures committed before the run,
and the scatter partition's placement picture is new.

The top's ECO stage made 90 changes: 42 clock buffers that bring the 35
registers clocked over 30 ps before the mean arrival into that window, 43
hold cells on the paths into them; the other 5 (2 cells added, 2 resized,
1 moved) come from its repair of the 16 slew violations that it found with
the test pins free and of setup to 2 ps. The partitions' ECO stages made
none.

Revision B was cut again on W13's revision A. Change 1 (the grant on two
credits) took 5 spare gates in the scatter partition (a MUX2, an AOI22, an
inverter and two NAND2) and change 2 (the `NEAR_WRAP` set term) took 2 at
the top (an AOI22 and a MUX2). In both, 0 pins of the touched nets were left
without a via of their own, every kept via stood (123 of 123 and 69 of 69),
no new via was placed inside a pin, the router left 0 violations, and both
finished with every slack 0 or more in the flow (+22.8 ps and +1.6 ps of
setup at the slow corner). The patches in `eco/revb` applied to the locked
bench and model.

Commits after b8facc6 record the run (README, `runs/`, `doc/`,
`eco/spares`) and add the lookup miter for mutant 101 (`tests/cases`, run
M2). Commit a23ea17 makes CI's layout check judge the lane's utilization at
global placement (54% over the repair allowance of 1.12, within 3 points) and
flat timing fail on hold under 5 ps, each with a self-test that sees it fail
(`make utilization-selftest`, `make flat-hold-selftest`). Commit ba53bc2
corrects the Interface specification from probe run I1 (Runs, Interface
probes). Run F1 at ba53bc2 rebuilt W13's databases bit for bit and repeated
W13's flat timing figures in both revisions under the 5 ps bar (Runs, Checks
of the targets). None of these commits changes the RTL, a constraint or a
layout script.

Open items:

- Global route of the top ends with 25 tracks over the derated capacity on
  25 gcell edges, none short of real tracks, above W6's 8 on 7 (4 short);
  the lane's 194 on 184 is below W6's 348 on 312. Every level routes with 0
  router violations.
- `make handoff` reads the partitions' views that `make signoff` built the
  top on only when given `PARTITION_VIEWS=views`, as `make signoff` passes
  it. Without it make redoes the top's floorplan on the placed views (Hand-off
  views guide, Building the views).
- The lookup stages' registers, which load at every edge that the hold
  leaves free, and the counter table's read port during the whole prefix
  sum are not gated (Runs, Power recovery, Not done).
- The Interface specification states no bound on the wait of a pair at a
  contended write port, because the wait depends on the whole load (design
  review row 23).
- Mutants 15 and 106 of the lane's draw change only when a macro is clocked
  and survive the functional bench; the macro clock bench fails on both
  (`make unit`). Mutant 101 of the lane is equivalent and proved so by a
  miter (`make miter-lookup-101`, run M2). Mutants 4, 103 and 109 of the
  scatter partition's draw and 12, 92, 104 and 106 of the top's survive;
  92 and 109 are proved equivalent by miters, and 104 is a power-only mutant
  that the macro clock bench fails on (Specification, Known weaknesses).
- The SRAM figures, power among them, rest on typical-only views, and flat
  timing has no typical corner.

## Release 1.1

Release 1.1 is commit 3af8101. It replaces release 1.0's revision A with one
in which every pin of every spare cell stands on a VIA12 of its own with M2
on it, so that revision B adds and removes wiring on M2 and above only
(design review row 24). That took revision A through layout again: the
partitions route around a stub pin on each spare output, the lane keeps M5
off its SRAMs' pin edges (row 25), the top draws its stubs on the finished
wiring and is placed on the partitions' placed views (row 26), and the top's
ECO stage checks the scan enable's tree with the test pins free (commit
89468ed). Its layout therefore differs from release 1.0's, and revision
B of release 1.1 is cut from revision A of release 1.1. Release 1.0 can
still be rebuilt from commit 8dc481a. The work is recorded in
`runs/spare_pins.rst` and `runs/closure.rst`.

The release run W8 started at 00:34 UTC on 2026-12-27 in a fresh clone at
commit 3af8101 beside the locked limits with an empty build folder. It built
both partitions side by side (`make handoff-rpt_lane` and `make
handoff-rpt_scatter`), then ran `make signoff SIGNOFF_FLAGS=--record`, which
covers revision A and then revision B, and ended with exit 0 at
04:52. `signoff run --release` ran in the same clone for each
configuration once `make signoff` had judged it, and `make handoff` built
the hand-off views of both revisions, whose sha256 are in the Hand-off views
guide (Checksums). The table is written by `scripts/release_table.py` from
the run's reports:

| Configuration | make signoff | signoff run --release |
|---|---|---|
| `rpt_lane` | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 29 checks pass |
| `rpt_scatter` | SIGNOFF PASS, 27 checks pass | SIGNOFF PASS, 28 checks pass |
| `rpt` | SIGNOFF PASS, 29 checks pass | SIGNOFF PASS, 30 checks pass |
| `rpt_scatter_revb` | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 29 checks pass |
| `rpt_revb` | SIGNOFF PASS, 30 checks pass | SIGNOFF PASS, 31 checks pass |

Every project check of the run passed: four-state reset, scan shift through
all 32 chains in both revisions, flat timing and flat clock in both modes at
both corners in both revisions, the placed and routed layout checks with the
spare pins item, the clock trees, the spare maps, the spare pins self-test,
the layer XOR and the gate counts. The spare maps in `eco/spares`, the
routed pictures in `doc/layout` and the excerpts in `runs/signoff` come from
W8.

Revision B's change 1 (the grant on two credits) took 5 spare gates in the
scatter partition and change 2 (the `NEAR_WRAP` set term) took 2 at the top.
Neither placed a VIA12 at a new position: every touched pin kept the via
that revision A gave it, and the frozen check passes at both revision B
levels with M1 and V0 frozen. The two rows of `signoff/pending` that release
1.0 had for that check are gone, and the file is empty.

Release 1.1's targets table, from W8 unless the last column names another
(written by `scripts/release_table.py` at commit 8363cdb):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Counting throughput | at least 8.0 pairs per cycle | 8.000 | W8, bench check of every configuration |
| Scatter throughput | at least 5.0 pairs per cycle | 6.533 | same |
| Latency of a lone pair | at most 17 cycles | 11 | same |
| Line and branch coverage | 90% | lane 100% and 100%, scatter partition 100% and 100%, top 100% and 100% | W8 |
| Mutants caught | 26 of 30, 14 of 20 in control | `rpt_lane` 30 of 30, 20 of 20 in control (survivors none); `rpt_scatter` 29 of 30, 18 of 20 in control (survivors 4, 103, 109); `rpt` 29 of 30, 18 of 20 in control (survivors 12, 92, 104); `rpt_scatter_revb` 29 of 30, 18 of 20 in control (survivors 4, 103, 109); `rpt_revb` 29 of 30, 18 of 20 in control (survivors 12, 92, 104) | W8; Specification, Known weaknesses |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (SIGNOFF PASS under --release), setup +18.5 ps, hold +11.4 ps, 50.9 mW | W8 (`runs/signoff/rpt_lane.txt`) |
| Sign-off, scatter partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (SIGNOFF PASS under --release), setup +31.6 ps, hold +11.6 ps, 5.9 mW | W8 (`runs/signoff/rpt_scatter.txt`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (SIGNOFF PASS under --release), setup +12.3 ps, hold +20.6 ps, 211.6 mW, port-register skew 25.2 ps | W8 (`runs/signoff/rpt.txt`) |
| Sign-off, revision B `rpt_scatter_revb` | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (SIGNOFF PASS under --release), setup +31.6 ps, hold +11.8 ps, frozen: pass | W8 (`runs/signoff/rpt_scatter_revb.txt`) |
| Sign-off, revision B `rpt_revb` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (SIGNOFF PASS under --release), setup +12.2 ps, hold +20.6 ps, frozen: pass | W8 (`runs/signoff/rpt_revb.txt`) |
| Outlines | lane 14,550 um2, scatter 10,900 um2, top 120,500 um2 at most | lane 14,501 um2, scatter partition 10,703 um2, top 119,812 um2 (goals check passing) | W8 |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane VDD 0.36 % and VSS 0.42 %; scatter partition VDD 0.22 % and VSS 0.23 %; top VDD 0.98 % and VSS 1.16 % | W8, ir checks |
| Routed in the flow's extraction | slack of 0 or more | lane +13.6 ps and +12.0 ps; scatter partition +22.8 ps and +12.3 ps; top +2.9 ps and +22.0 ps (setup at SS, hold at FF); the top's ECO stage made 2 changes | W8 |
| Global route, lane | 0 router violations, overflow no worse than W6 | 380 tracks over the derated capacity on 344 gcell edges, 0 short of real tracks; 0 router violations | W8 |
| Global route, scatter partition | 0 router violations, overflow no worse than W6 | 1 track over the derated capacity on 1 gcell edge, 0 short of real tracks; 0 router violations | W8 |
| Global route, top | 0 router violations, overflow no worse than W6 | 12 tracks over the derated capacity on 11 gcell edges, 2 short of real tracks; 0 router violations | W8 |
| Flat timing across the levels | slack of 0 or more, hold at least 5 ps | setup +22.5 ps (func, slow), hold +8.5 ps (func, fast), +794.5 ps and +10.1 ps in shift; revision B +22.5 ps and +8.5 ps | W8, `make flat-timing`, `make flat-timing-revb` |
| Clock insertion and skew across the levels | 590 ps and 100 ps at every flop and SRAM | func slow 576.3 ps, skew 58.6 ps; func fast 365.5 ps, skew 47.9 ps; shift slow 547.0 ps, skew 58.6 ps; shift fast 348.1 ps, skew 47.9 ps | same |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 213.7 to 242.4 ps, skew 28.7 ps (slow) and 123.8 to 141.4 ps, skew 17.6 ps (fast); scatter partition 200.6 to 224.4 ps, skew 23.8 ps (slow) and 107.6 to 125.7 ps, skew 18.1 ps (fast) | W8, `make clock-tree-LEVEL` |
| Utilization | lane 54%, scatter 50% | lane 54.4% (target 54%), scatter partition 50.4% (target 50%) | W8, `make check-LEVEL` |
| Channels and aspect | channels at most 12 um, about 1:1.3 | 11.96 um at most, 1:1.36 (296.62 x 403.92 um) | W8, `make check-rpt` |
| SLVT share | at most 28% of cells | 0.0% (lane), 0.0% (scatter partition), 0.0% (top) | W8, layout checks |
| Spare groups | within 30 um of any point | 26.1 um (lane), 25.9 um (scatter partition), 27.3 um (top); maps in `eco/spares/` | W8, layout checks and spare maps |
| Spare pins with a VIA12 and M2 of their own | every pin (design review row 24) | pins without: lane 0 of 250, scatter partition 0 of 275, top 0 of 1525; the item fails on a copy with one via taken off | W8, layout checks, `make spare-pins-selftest` |
| Cells | about 111,000 placed | 116,093 placed, taps aside (17,468 a lane, 34,852 scatter, 11,369 top); 140,103 routed (20,801, 39,755 and 17,144) | W8, layout checks |
| Revision B changes | at most 30 spare gates each | 5 (credit reserve) and 2 (near-wrap flag), no cell added, moved or resized | W8, `make gate-count-revb-LEVEL` |
| Revision B layers through M1 | identical to revision A | flattened XOR: 19 layers identical (scatter partition), 20 layers identical (top) | W8, `make xor-revb-LEVEL` |
| Revision B VIA12s at new positions | none | `rpt_scatter_revb` layer/M1 pass (0 changes); `rpt_revb` layer/M1 pass (0 changes) | W8, frozen check |
| Revision B proofs | equivalent to the revision B RTL | `rpt_scatter_revb` equiv pass, rtl pass, `rpt_revb` equiv pass, rtl pass | W8, sign-off of both revision B configurations |

Commits after 3af8101 record the run (README, `runs/`, `doc/`,
`eco/spares`) and extend `scripts/release_table.py`, which writes the
tables. They change no RTL, constraint or layout script.

Open items:

- Global route of the lane and the top ends above W6's overflow (lane 380
  tracks on 344 gcell edges against 348 on 312, top 12 on 11 against 8 on
  7), with 0 router violations at every level. At the lane the rise comes
  from the stub pins and the M5 keep-out together, and with neither the
  count is W6's (Runs, Spare pins on M2, runs G1 to G4).
- Mutants 4, 103 and 109 of the scatter partition's draw survive, and
  mutants 12, 92 and 104 of the top's (Specification, Known weaknesses).
  Mutants 92 and 109 are proved equivalent by the miters in `tests/cases`
  (`make miters`).
- The SRAM figures rest on typical-only views, and flat timing has no
  typical corner.

## Release 1.0

Release 1.0 is commit 8dc481a. The release run W6 started at 11:41 UTC on
2026-12-26 in a fresh clone beside the locked limits with an empty build
folder. It built both partitions side by side (`make handoff-rpt_lane` and
`make handoff-rpt_scatter`), then ran `make signoff SIGNOFF_FLAGS=--record`,
which covers revision A and then revision B, and ended with exit 0 at 14:34.
`signoff run --release` then ran in the same clone at every level where
nothing is open, and `make handoff` built the hand-off views of both
revisions, whose sha256 are in the Hand-off views guide (Checksums).

| Configuration | make signoff | signoff run --release |
|---|---|---|
| `rpt_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `rpt_scatter` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `rpt` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `rpt_scatter_revb` | SIGNOFF OPEN, 27 checks pass, frozen open | not run, because frozen is open |
| `rpt_revb` | SIGNOFF OPEN, 28 checks pass, frozen and levels open | not run, because frozen and levels are open |

Release 1.0's targets table, from W6 unless the last column names another:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Counting throughput | at least 8.0 pairs per cycle | 8.000 | W6, bench check at every level and in both revisions |
| Scatter throughput | at least 5.0 pairs per cycle | 6.533 | same |
| Latency of a lone pair | at most 17 cycles | 11 | same |
| Line and branch coverage | 90% | 100% and 100% at every level | W6 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20 (survivors 12, 92, 104); lane 30 and 20; scatter 27 of 30 and 14 of 20 in W6, 29 and 18 with the tests of f36eda4 (survivors 4, 103, 109); see the specification's Known weaknesses | W6; scatter after W6 in `runs/mutants.rst` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (29 under --release), setup +25.7 ps, hold +8.5 ps, 50.8 mW | W6 (`runs/signoff/rpt_lane.txt`) |
| Scatter sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 under --release), setup +27.4 ps, hold +11.9 ps, 5.9 mW | W6 (`runs/signoff/rpt_scatter.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 under --release), setup +15.6 ps, hold +20.4 ps, port-register skew 15.7 ps, 211.5 mW for the design | W6 (`runs/signoff/rpt.txt`) |
| Revision B sign-off | SIGNOFF PASS | `rpt_scatter_revb` SIGNOFF OPEN (27 checks pass, frozen open), `rpt_revb` SIGNOFF OPEN (28 pass, frozen and levels open); setup +27.4 ps and +15.8 ps, hold +11.9 ps and +20.2 ps | W6 (`runs/signoff/rpt_scatter_revb.txt`, `rpt_revb.txt`) |
| Outlines | lane 14,550 um2, scatter 10,900 um2, top 120,500 um2 at most | 14,501, 10,703 and 119,812 um2 (goals check passing) | W6 (`runs/signoff.csv`) |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane 0.36 % and 0.42 %, scatter 0.23 % and 0.22 %, top 0.98 % (VDD) and 1.15 % (VSS) at the lanes' terminals | W6, ir checks |
| Routed in the flow's extraction | slack of 0 or more | lane +25.2 ps and +10.1 ps, scatter +18.9 ps and +12.2 ps, top +12.9 ps and +22.0 ps; 0 router violations; the ECO stage made 0 changes in the partitions and 13 at the top (12 clock buffers, 1 hold cell) | W6 |
| Top global route | 0 router violations, overflow no worse than run T30 | 8 tracks over the derated capacity on 7 gcell edges (T30 14 on 13), 4 edges short of real tracks (T30 2) | W6 |
| Flat timing across the levels | slack of 0 or more, hold at least 5 ps | setup +19.3 ps (func, slow), hold +8.3 ps (func, fast), +791.9 ps and +10.0 ps in shift; revision B +19.3 ps and +9.1 ps | W6, `make flat-timing`, `make flat-timing-revb` |
| Clock insertion and skew across the levels | 590 ps and 100 ps at every flop and SRAM | 506.8 ps at most, skew 65.4 ps (func, slow); 316.8 ps, skew 50.7 ps (fast); shift 476.4 ps, skew 65.4 ps | same |
| Partition clock insertion and skew | 300 ps and 50 ps (a share of 590 ps and 100 ps) | lane 214.4 to 237.4 ps, skew 22.9 ps; scatter 200.7 to 222.7 ps, skew 22.0 ps | W6, `make clock-tree-LEVEL` |
| Lane utilization | 54% | 54.4% | W6, `make check-rpt_lane` |
| Scatter utilization | 50% | 50.4% | W6, `make check-rpt_scatter` |
| Channels and aspect | channels at most 12 um, about 1:1.3 | 11.96 um at most, 1:1.36 (296.62 x 403.92 um) | W6, `make check-rpt` |
| SLVT share | at most 28% of cells | 0% at every level | W6, layout checks |
| Spare groups | within 30 um of any point | 26.1 um (lane), 25.9 um (scatter), 27.3 um (top); maps in `eco/spares/` | W6, layout checks and spare maps |
| Cells | about 111,000 placed | 115,297 placed, taps aside (17,468 a lane, 34,852 scatter, 10,573 top) | W6, layout checks |
| Revision B changes | at most 30 spare gates each | 6 (grant on two credits) and 2 (NEAR_WRAP set term), no cell added, moved or resized | W6, `make gate-count-revb-LEVEL` |
| Revision B layers through M1 | identical to revision A | flattened XOR empty on 19 layers (scatter partition) and 20 (merged top) | W6, `make xor-revb-LEVEL` |
| Revision B proofs | equivalent to the revision B RTL | equiv and rtl pass at both levels | W6, sign-off of both revision B configurations |
| Revision B bench | the same goals as revision A | 8.000, 6.533 and 11; 100 % coverage; top 29 of 30 and 18 of 20 mutants (survivors 12, 92, 104) | W6 |

Every project check of the run passed: four-state reset, scan shift through
all 32 chains in both revisions, flat timing and flat clock in both modes at
both corners in both revisions, the placed and routed layout checks, the
clock trees, the spare maps, the layer XOR and the gate counts.

Revision A is signed off in release 1.0. Revision B is delivered with the
following open items:

- frozen, at both levels: the check counts each new VIA12 as a change of M1
  (6 in change 1, 3 in change 2), as its documentation says a frozen layer
  covers the vias on it, although every new VIA12's M1 shape lies inside the
  cell pin's own M1 and the flattened XOR finds the layers through M1
  identical. Release 1.0 listed it in `signoff/pending` as a tool row. It was
  a fault of the design (design review row 24), and release 1.1 mends it by
  bringing every spare pin up to M2 in revision A.
- levels, at the top: the top's run reads the revision B scatter partition's
  report, which is open on frozen.

Commits after 8dc481a add testbench loads that catch six more of the scatter
partition's mutants, restate the write ports' wait bound (Interface, Write
ports), and record the run. They change no RTL, constraint or layout script.

Other open items:

- Mutants 4, 103 and 109 of the scatter partition's draw survive, and
  mutants 12, 92 and 104 of the top's (Specification, Known weaknesses).

## Building

The flow needs the tools listed in `tools/README.rst`, OpenROAD (`openroad`,
`sta`), KLayout, Verilator and Python 3, and the project's sign-off command,
`signoff`, which judges every level. Only its `SIGNOFF PASS` counts as signed
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutants checks of both revisions, the lane through global placement with its layout checks and equivalence proof, the utilization item's self-test (`make utilization-selftest`), the unit benches (`make unit`) and the early sign-off of every level. At global placement the lane's utilization is held to the plan's 54% over the flow's repair allowance of 1.12 (48.2%), within 3 points |
| `make place-LEVEL` | synthesis, floorplan and placement of `rpt_lane`, `rpt_scatter` or `rpt` |
| `make final-LEVEL` | clock tree, routing, the ECO stage (`make eco-LEVEL`: repairs in place what misses on the extracted wires, and passes the routed database on unchanged where nothing misses), finishing and GDS |
| `make handoff-LEVEL` | a partition's LEF, Liberty per corner, GDS, netlist and SPEF for the top |
| `make signoff` | every level from a clean checkout to GDS, the spare maps, revision B's changes, the sign-off command on both partitions and on revision B's scatter partition side by side while the project's own checks run (scan shift, four-state reset, flat timing, layout checks, clock trees), then on the top and on revision B's top, and revision B's own checks (layer XOR, gate counts, scan shift, flat timing and spare maps). `make signoff-revb` runs revision B's part alone |
| `make fourstate`, `make scan` | the four-state reset simulation and the scan shift simulation through every chain |
| `make unit` | the counter, lane, lane FIFO and macro clock unit benches, and the macro clock bench's fault script |
| `make flat-timing` | setup and hold across the routed hierarchy, and the clock insertion and skew at every flop and SRAM of every level, in both modes at the slow and fast corners. It fails on negative slack and on hold under 5 ps |
| `make flat-hold-selftest`, `make spare-pins-selftest` | the 5 ps hold bar of flat timing seen to fail on the hierarchy timed with about 2.5 ps of hold left, and the spare pins item seen to fail on a lane with one via taken off; both part of `make signoff` |
| `make clock-tree-LEVEL`, `make check-routed-LEVEL` | a finished level's clock tree measure and layout checks |
| `make sram-hold-buffers` | the lane's hold buffers at the clock tree and after routing, and those ahead of its SRAM inputs |
| `scripts/power_estimate.sh NETLIST` | the lane's power on the workload run, or a window of it (`--from-ns`, `--to-ns`), with lane 0 as the netlist of a stage, from simulated activity |
| `scripts/power_table.py TABLE` | a power instance table of the sign-off command or of `power_estimate.sh`, broken down by kind and unit |
| `make spare-map-LEVEL` | `eco/spares/LEVEL.csv`, the spare cells of a finished level |
| `make revb-src` | revision B's RTL, model and testbench: revision A's files with the patches in `eco/revb/`, in `build/revb/src` |
| `make revb` | revision B's metal-only changes, each a script on the finished revision A database of its level, into `build/revb/` |
| `make xor-revb-rpt_scatter`, `make xor-revb-rpt` | the layer XOR of revision B against revision A through M1 |
| `make gate-count-revb-rpt_scatter`, `make gate-count-revb-rpt` | the spare gates that each change uses, from the netlists of both revisions |
| `make handoff PARTITION_VIEWS=views` | the hand-off views of both revisions for chip integration, described in `doc/handoff.rst`; after `make signoff`, with the partition views that it builds the top on |
| `make miters` | the formal miters of the surviving mutants that are equivalent to the RTL (`tests/cases`), outside CI |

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
