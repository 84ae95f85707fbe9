Hand-off views
==============

The block ``rpt`` goes to chip integration as one hard block in two
revisions, A and B, which have the same outline, pins and supply straps.
``make handoff`` builds the views of both from the finished databases of a
build into ``build/handoff/revA/`` and ``build/handoff/revB/``. The views are
made from committed files by the flow and are never committed. How the ports
behave is given in the Interface specification, and the floor position, port
budgets, clocks and power of the block in the Integration notes.

Building the views
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make handoff-reva``
     - the views of revision A from ``build/rpt/final/``, ``build/rpt_scatter/`` and ``build/rpt_lane/``, into ``build/handoff/revA/``
   * - ``make handoff-revb``
     - the views of revision B from ``build/revb/rpt/final/`` and ``build/revb/rpt_scatter/`` with revision A's lanes, into ``build/handoff/revB/``
   * - ``make handoff``
     - both, and the checksum table for this guide in ``build/handoff/checksums.rst``
   * - ``make xor-revb-rpt_scatter``, ``make xor-revb-rpt``
     - the layer XOR of revision B against revision A through M1, for the scatter partition and for the merged top
   * - ``make gate-count-revb-rpt_scatter``, ``make gate-count-revb-rpt``
     - the spare gates that each change of revision B uses, from the netlists of both revisions
   * - ``make xor-selftest``, ``make gate-count-selftest``, ``make handoff-selftest``
     - the checks above and the chain and spare map checks of ``make handoff``, each run on faulty copies

A revision's folder is rebuilt whole when one of its databases, views,
spare maps or scripts changes, which takes about 25 s on two threads once the
databases are finished. Each build first checks that every spare map
names the database that it hands off (by the first 16 digits of the
database's sha256), then traces every scan chain, and stops when either
check fails.

Files
-----

Every revision folder holds the files below. The top's netlist, SPEF and
DEF hold the four lanes and the scatter partition as instances of the hard
macros ``rpt_lane`` and ``rpt_scatter``, so the partitions' own netlists,
SPEF and abstracts are delivered beside them. Together they give the whole
gate-level design.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - File
     - Contents
     - How it is made
   * - ``rpt.gds``
     - the merged layout of the top and its partitions, SRAM macros as empty cells (the kit has no layout of them)
     - the finishing stage's GDS merge, copied
   * - ``rpt.lef``
     - the abstract: outline, pins, and every layer that the block uses blocked over its area
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session of the timing views
   * - ``rpt_SS.lib``, ``rpt_TT.lib``, ``rpt_FF.lib``
     - timing models of the functional mode at the three corners
     - ``write_timing_model``, one session a corner, see Timing views
   * - ``rpt.v``, ``rpt_lane.v``, ``rpt_scatter.v``
     - the gate-level netlists of the top and of each partition, scan chains and spare cells included
     - the finished netlists with fill, tap and decap cells left out (``scripts/handoff_netlist.py``)
   * - ``rpt.spef``, ``rpt_lane.spef``, ``rpt_scatter.spef``
     - the parasitics of each level's own nets
     - extracted by the finishing stage of each level
   * - ``rpt.def``
     - the finished top, with fill, and the partitions as blocks
     - the finishing stage, copied
   * - ``rpt_lane.lef``, ``rpt_scatter.lef``
     - the partitions' abstracts, which you need to read ``rpt.def``
     - the partitions' hand-off views
   * - ``rpt_func.sdc``, ``rpt_shift.sdc``
     - the block's constraints in the functional and the scan shift mode
     - copies of ``constraints/``
   * - ``rpt_scan_chains.csv``, ``rpt_scan_order.csv``
     - every scan chain with its ports, length and inversions, and every scan flop in chain order
     - traced through the three netlists (``scripts/handoff_chains.py``), see Scan chains
   * - ``rpt_spares.csv``, ``rpt_lane_spares.csv``, ``rpt_scatter_spares.csv``
     - the spare cells of each level, with their places and inputs
     - the spare maps in ``eco/spares/`` that name the databases handed off
   * - ``rpt_power_sources.toml``
     - the supply feed points on M9 under the bump array
     - the top's floorplan
   * - ``SHA256SUMS``
     - the sha256 of every other file in the folder
     - ``sha256sum``

The SDC files are the block's own constraints. They source the sign-off
command's SDC procedures (``source /opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which makes each port budget count from the mean clock
arrival at the block's port registers, so they read only where that file is
installed. At the chip, time the block from its Liberty views, whose arcs
already hold the clock latency.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Use
   * - ``SS``
     - 0.63 V, 100 C
     - setup and hold, and the figures of the specification
   * - ``TT``
     - 0.70 V, 25 C
     - power
   * - ``FF``
     - 0.77 V, 0 C
     - hold

The kit's extraction rules hold one RC corner, so each level has one SPEF
and it serves every timing corner. The block's own sign-off reads the same
parasitics at every corner. The SRAM macros have a typical view only, which
every corner uses, so each figure that rests on them is an estimate.

Timing views
------------

Each view is written in a session of its own, because a view written with
several corners loaded takes the slow clock-to-output at every corner. The
session reads the finished top, its SPEF, the kit's cells at that corner and
the partitions' own views at the same corner, with ``constraints/rpt_views.sdc``.
That file holds ``clk`` at 943 ps as a propagated clock with no driving cell,
so that no driver is counted into the arcs, and ``test_mode`` at 0. The view
therefore describes the functional mode with ``clk`` as its one clock, and
keeps the scan arcs of ``scan_en`` and ``scan_in`` against ``clk``. It holds
no derate and no uncertainty, so apply the chip's own.

The partitions' views keep ``test_mode`` free, so the arcs inside them do not
see it held at 0, and the tool warns of this when it writes the top's view.
The shift mode has no view. Its budgets (2,000 ps outside the block at
200 MHz) are in ``rpt_shift.sdc``, and flat timing of the block passes it at
both corners (Specification, Clock tree).

``rst_n`` is asynchronous at the pin and enters the block's reset
synchronizer. The view gives it setup and hold arcs against ``clk``, which
you can leave unchecked as the block's own constraints do.

Clock latency at the clock port
-------------------------------

The block's insertion delay is balanced for the fabrics' trees, so balance
the chip's tree to the latency from the ``clk`` pin below. Flat timing reads
the arrival at every flop and SRAM clock pin of every level, as the mean of
the early and late arrival with 5 % OCV and the port driver of the SDC. The
views give the shortest and longest clock tree path from the pin, without
derates, for a rising ``clk`` with a 20 ps transition at the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat timing, all levels (ps)
     - Timing view (ps)
   * - ``SS``
     - 441.4 to 506.8, skew 65.4
     - 427.0 to 511.6
   * - ``TT``
     - not measured
     - 322.1 to 390.4
   * - ``FF``
     - 266.1 to 316.8, skew 50.7
     - 260.5 to 320.8

The flat timing figures come from ``make flat-timing`` in ``make signoff`` W6
(the release run, commit 8dc481a), over 32,619 clock pins in the functional
mode. The views' figures come from ``make handoff-reva`` on the databases of
that run, read at a 20 ps transition. Flat timing has no typical corner.
Revision B keeps revision A's clock tree, and its views give the same
latencies except the latest at ``SS``, 512.2 ps.

Assumptions
-----------

The figures of the views and of the block's sign-off rest on the following:

- The ports meet the budgets of the Integration notes (Port budgets), which
  count from the mean clock arrival at the block's port registers. Every port
  is registered inside the block.
- The supply enters at the bump sites in ``rpt_power_sources.toml`` (35 VDD
  and 35 VSS points on the M9 straps), which sign-off takes as the sources of
  its IR drop analysis. Bumps of the chip placed elsewhere change the drop.
- The SRAM macros are timed from their typical view under a 10 % derate, and
  have no layout, so DRC and LVS see them as black boxes.
- The chip drives ``clk`` with a transition near the 20 ps at which the
  latencies above are read, and holds ``test_mode`` and ``scan_en`` at 0 in
  functional operation.

Scan chains
-----------

``rpt_scan_chains.csv`` has a row per chain, with its ``scan_in`` and
``scan_out`` ports, its length in flops, the number of inversions from port
to port, the polarity at ``scan_out`` and the partition that it runs
through. The scan flops have only a QN output, so every flop inverts, and
the repeaters that repair put on the chain add their own. ``rpt_scan_order.csv``
lists every scan flop by its hierarchical name (``g_lane[0].u_lane/...``),
position 1 nearest ``scan_in``, with the inversions from ``scan_in`` to its
SI pin. The trace fails when a chain does not reach a scan output, when a
flop sits on two chains, or when a scan flop other than a spare is on no
chain.

.. list-table:: Chains of both revisions (``make handoff`` on the databases of the release run W6)
   :header-rows: 1

   * - Chains
     - Ports
     - Through
     - Length
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - the four lanes, four chains each
     - 1,475
   * - 16 to 23
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - the scatter partition
     - 812, and 805 on chain 23
   * - 24 to 31
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - the top's own flops
     - 310

The trace found 32,569 scan flops, spare flops aside, and every one on one
chain. The netlists hold 18 plain flops besides (9 in the top, one in each
lane and 5 in the scatter partition), which are the flops that the
Specification (Test) keeps out of scan.

Spare maps
----------

Each spare map lists the spare groups of its level (INV, NAND2, NOR2, AOI22,
a 2-to-1 multiplexer built as AO22 with its own inverter, a scan flop and a
tie cell), with each cell's place and what its inputs connect to. The top's
map covers its own rows, and the partitions' maps cover each partition once
(the four lanes are the same block). Revision B's maps come from revision
B's databases, so the spares that its changes use show their new
connections there.

Beside each map, ``LEVEL_pins.csv`` lists every signal pin of every spare
cell, tie cells aside: its group, cell, pin and direction, its net, and the
place of the VIA12 that a metal-only change starts from (``via_x_um``,
``via_y_um``). The ``via`` column says where that via comes from: ``wire``
for a via in the net's wiring (the tie net's, or the via that revision A
draws on each spare output) and ``cell`` for the scan flop's own via and M2
on D, SI and SE. Each spare output in revision A is alone on a net named
after its pin (``spare_3_nand_Y``), with the via and a 40 nm M2 stub inside
its group, so a change connects it on M2 and above and takes the net's via
along. The ``fault`` column is empty on every row of the release run's maps,
and the routed layout checks fail on any spare pin without such a via
(design review row 24).

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Revision B against revision A
   * - ``rpt.gds``
     - wires and vias above M1 change where the spare cells are wired in, in the scatter partition and the top. Layers through M1 are identical (layer XOR)
   * - ``rpt.lef``, ``rpt_lane.lef``, ``rpt_scatter.lef``
     - same outline, pins and pin shapes
   * - Liberty
     - the write ports' grant path inside the scatter partition changes, so use the views of the revision that you build with
   * - ``rpt.v``, ``rpt_scatter.v``
     - spare cells wired in by the two changes. ``rpt_lane.v`` is the same file
   * - SPEF and DEF
     - the rewired nets of the scatter partition and the top. ``rpt_lane.spef`` is the same file
   * - SDC
     - the same files
   * - scan chains
     - the same chains. Change 2 sets the status register that revision A already holds (``u_response.near_wrap_sticky``, on a top chain), so no flop joins a chain
   * - spare maps
     - revision B's maps of the scatter partition and the top
   * - ``rpt_power_sources.toml``
     - the same file

At the ports, revision B grants a write port only while two or more
credits remain, and sets the sticky status bit ``NEAR_WRAP`` (Interface
specification, Credits and Status word).

Revision B checks
-----------------

The layer XOR reads both GDS files with KLayout and compares them flat.
Every shape of every cell instance is taken into the top cell's coordinates,
and each layer is compared as a merged region, tile by tile (10 um tiles, two
threads), with its texts compared as a set. A layer passes only when its
XOR is empty. The check compares every layer at or below M1, that is every
layer but V1 to V9 and M2 to M9 as the kit's layer map numbers them, so it
includes V0 and every base layer, and it lists them as it runs: well (1),
fin (2), P_SUB pin (3), gate (7), gate cut (10), active (11), N and P select
(12, 13), LIG (16), LISD (17), V0 (18), M1 (19, drawing, label and pin),
SDT (88), LVT (98), cell boundary (100) and die area (235), with the top's
layer 31 (two boxes in its own cell). The check fails when a layer is in
only one file, when the top cells or the database units differ, and when a
file can't be read.

The gate count reads the netlists of both revisions of a level and the spare
map of revision A, after checking that the map names revision A's database.
It lists every cell whose connections changed, spares first, and fails when
a change uses more than 30 spare cells, or when a cell was added, removed or
given another master, because a metal-only change keeps every cell. A spare
flop that takes the name of a register counts as a spare used.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Time
   * - ``make xor-selftest``
     - the routed scatter partition of f97dc95, an identical copy, a copy with one AND2x2 moved by one site (0.054 um), and a copy with one M1 shape 8 nm taller
     - PASS on the identical copy. FAIL on the moved cell (17 of 19 layers differ) and on the M1 shape (M1 differs, 0.64 um2)
     - 82 to 87 s a comparison
   * - ``make gate-count-selftest``
     - the scatter partition's netlist of f97dc95 against copies
     - PASS with 0 gates on an identical copy and with 1 on one spare rewired. FAIL on 31 spares rewired and on one added inverter
     - 27 s
   * - ``make handoff-selftest``
     - the same netlist with one chain cut at an SI pin, and the top's spare map against the scatter partition's database
     - FAIL on both, and PASS on the identical netlist
     - 13 s
   * - ``make xor-revb-rpt_scatter``
     - a copy of revision A in place of revision B
     - PASS, 19 layers identical
     - 94 s
   * - ``make xor-revb-rpt``
     - a copy of revision A's merged top in place of revision B
     - PASS, 20 layers identical
     - 521 s, 3.1 GB
   * - ``make gate-count-revb-rpt_scatter``, ``make gate-count-revb-rpt``
     - copies of revision A in place of revision B
     - PASS, 0 spare gates
     - 4 s and 17 s

The runs above on copies show that the checks run and pass on identical
inputs. On revision B itself, in the release run W6, the XOR found the
scatter partition's 19 layers at or below M1 identical (73 s) and the merged
top's 20 (440 s). The gate count found 6 spare gates in change 1 (the grant
on two credits) and 2 in change 2 (the ``NEAR_WRAP`` set term), with no cell
new, removed or given another master.

Checksums
---------

``make handoff`` writes the table of the files' sha256 for both revisions
into ``build/handoff/checksums.rst`` (``scripts/handoff_table.py``). The table
below is that file from the release run W6 (commit 8dc481a), built with
``make handoff`` in the same clone after ``make signoff``. It is release
1.0's. Release 1.1 brings every spare pin up to M2 in revision A (Spare
maps above), so its revision A differs from release 1.0's in every layer and
replaces it, and revision B of release 1.1 is cut from it. Release 1.1's
table comes from its own release run, which has not yet signed off. The timing views
repeat exactly from the same databases, so a rebuild from the same databases
gives the same sums, and any other build gives its own.

.. list-table::
   :header-rows: 1

   * - File
     - revA (sha256)
     - revB (sha256)
   * - ``rpt.def``
     - ``dc4926444dcade5a682ec613f9d9788bc176f5d24cec3098455d8fb7f75eaa9f``
     - ``41f1e90e569f18b8f40c393553a56654b744b91ce3fb5a3a4bba2d6faa38f925``
   * - ``rpt.gds``
     - ``e7492672a79384ca80380bc286a2aa0313a3a6879c929f4bb3e38510c28e75cb``
     - ``98a136e755948089f5ee278e44197bcdca8fdbfd654390c38e1f7fc00e2367b2``
   * - ``rpt.lef``
     - ``383ea03972c58895d9560dd4725c37d2459a9e60dd2e32e61d305462a52cba13``
     - ``383ea03972c58895d9560dd4725c37d2459a9e60dd2e32e61d305462a52cba13``
   * - ``rpt.spef``
     - ``6165f0f405b2c18f3dbe46119ba2098a4c21aac26516962419f4bb403ff93c2d``
     - ``18236fd3c06ec165de874c8537eb9914c73a825fb1db8452a825e01d3ad1a61e``
   * - ``rpt.v``
     - ``5cb1484c8800ffef8a86b0a7824127964b265fe0ccc2f4cc5db4b35472690fbf``
     - ``0e295fc02caf72e3245ca206bda0e85b0b1c8409d6967e12e9df8c66285c1a3d``
   * - ``rpt_FF.lib``
     - ``cd386d58ada5d30c26e6d904c763bff83f93a64a92abe7a834a2a7f76616e6aa``
     - ``f3be2481b0e64b12fd0866dd60656f279f34f1297def7889dfad9ce31590c03a``
   * - ``rpt_SS.lib``
     - ``1d07fef7fa408f13c1636eb2598651d0d1163d32d76be2c0b1f243d8acdab42f``
     - ``e2efdfbf0a8f0eaa854f45db281240a15b7c45124bfa78db58509c4c188f59e4``
   * - ``rpt_TT.lib``
     - ``a63b1911d21055c58edd2751e61a935513c4bae49aecc6bb67be8cc9dbc72238``
     - ``03c5f1f06de27e56e1f5db36d59292672fb67c260dbd053c2ebcf20f79889c93``
   * - ``rpt_func.sdc``
     - ``5f958a67e64e1855f6405bff2c98132dbd6a0bb4e7ef8cebb354f513d168bfb5``
     - ``5f958a67e64e1855f6405bff2c98132dbd6a0bb4e7ef8cebb354f513d168bfb5``
   * - ``rpt_lane.lef``
     - ``42236c75e1a83e85df83680c0a6a45b18075d128cffbadaf1fc02c9dc883c1f7``
     - ``42236c75e1a83e85df83680c0a6a45b18075d128cffbadaf1fc02c9dc883c1f7``
   * - ``rpt_lane.spef``
     - ``e04d57a55be69ae1c1867626bee2ab3dfec804022ae53998085b4c6132cee652``
     - ``e04d57a55be69ae1c1867626bee2ab3dfec804022ae53998085b4c6132cee652``
   * - ``rpt_lane.v``
     - ``426bb58d0804906e09b96d7142578a7af2169a175de50b355201936b8609f83e``
     - ``426bb58d0804906e09b96d7142578a7af2169a175de50b355201936b8609f83e``
   * - ``rpt_lane_spares.csv``
     - ``614a27ba14a51dc5ba99de002d920392362d97dfba6761e93544c72704943f0c``
     - ``614a27ba14a51dc5ba99de002d920392362d97dfba6761e93544c72704943f0c``
   * - ``rpt_power_sources.toml``
     - ``f97bc8a7ea335cf550ffa63cdec94c560c3f356b07114ef8b1030c285cfcf776``
     - ``f97bc8a7ea335cf550ffa63cdec94c560c3f356b07114ef8b1030c285cfcf776``
   * - ``rpt_scan_chains.csv``
     - ``8d69055cf479b683faa65d5813192368d5662bd647b5700ebda83e1d2c00d891``
     - ``8d69055cf479b683faa65d5813192368d5662bd647b5700ebda83e1d2c00d891``
   * - ``rpt_scan_order.csv``
     - ``dc48c71ce3b9b0494d20683416621f287a744db9a358c4750639a1f995ed4015``
     - ``dc48c71ce3b9b0494d20683416621f287a744db9a358c4750639a1f995ed4015``
   * - ``rpt_scatter.lef``
     - ``1d91765d20e63147dd8438242054a751514cf90cfb3db277e4868c89780ff54d``
     - ``1d91765d20e63147dd8438242054a751514cf90cfb3db277e4868c89780ff54d``
   * - ``rpt_scatter.spef``
     - ``e003a08c5b0cff1e0347b141ecded1144f42a3ad3019caa8acdefb6cc7a8f58f``
     - ``fe28c986e585a0f67bdb7488ce889155c1b0371aa32c9a8289319181e299835f``
   * - ``rpt_scatter.v``
     - ``a3df6a5595c87eacaecf0e61be0b6239143ffa77fbcfacbbea4224cf769cb4b4``
     - ``cd3fc05b0a2710f840e4e6df2525659659fdbb07d52a5935a6d4066b20a391d9``
   * - ``rpt_scatter_spares.csv``
     - ``ed091c5cd991d3639de0e102dff44005bd3b8f0eb1eca04fff9f50a628a0479c``
     - ``cd6873212dbc9dfe7d1f27bf4829689ed5e6276cbd1e15ba91e58fd8e9ef6ebf``
   * - ``rpt_shift.sdc``
     - ``8409537427c262c9a14651fcc74c32c7728fb5b33119cbe4b4e4fe0b3f742824``
     - ``8409537427c262c9a14651fcc74c32c7728fb5b33119cbe4b4e4fe0b3f742824``
   * - ``rpt_spares.csv``
     - ``6a0b12da548051c9119b3ba0576b4c2f4cb7d7a03f00a0f0fbb06ba573bb37c4``
     - ``0042b253f1be97620186001513c8095b7acb056347e30dec982d800f0dc4940b``

Open items
----------

- Revision B is not signed off. Both of its sign-offs are open on one item,
  ``frozen``, which counts each new VIA12 as a change of M1 although its M1
  shape lies inside the cell pin's own M1, and the top's ``levels`` item is
  open with the scatter partition's. The layer XOR through M1 stands in for
  that item.
- The views describe the functional mode only, and the typical corner has no
  flat timing figure.
- The SRAM macros have typical timing only and no layout, so every figure
  that rests on them is an estimate.
