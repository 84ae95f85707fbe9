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
     - 517.7 to 576.3, skew 58.6
     - 503.5 to 585.4
   * - ``TT``
     - not measured
     - 383.1 to 451.0
   * - ``FF``
     - 317.5 to 365.5, skew 47.9
     - 312.1 to 373.1

The flat timing figures come from ``make flat-timing`` in ``make signoff`` W8
(the release run of release 1.1, commit 3af8101), over 32,619 clock pins in the functional
mode. The views' figures come from ``make handoff-reva`` on the databases of
that run, read at a 20 ps transition. Flat timing has no typical corner.
Revision B keeps revision A's clock tree, and its views give the same
latencies to within 0.02 ps.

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

.. list-table:: Chains of both revisions (``make handoff`` on the databases of the release run W8)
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
inputs. On revision B itself, in the release run W8 of release 1.1, the XOR
found the scatter partition's 19 layers at or below M1 identical (84 s) and
the merged top's 20 (577 s). The gate count found 5 spare gates in change 1
(the grant on two credits) and 2 in change 2 (the ``NEAR_WRAP`` set term),
with no cell new, removed or given another master.

Checksums
---------

``make handoff`` writes the table of the files' sha256 for both revisions
into ``build/handoff/checksums.rst`` (``scripts/handoff_table.py``). The table
below is that file from the release run W8 of release 1.1 (commit 3af8101),
built with ``make handoff`` in the same clone after ``make signoff``.
Release 1.1 brings every spare pin up to M2 in revision A (Spare maps
above), so its revision A differs from release 1.0's and replaces it before
tape-out, and revision B of release 1.1 is cut from it. Of the sums below,
those of the layout, netlists, parasitics, timing views, scan chain lists and
spare maps differ from release 1.0's, and those of the abstracts, the
constraints and the supply feed points are the same.
Release 1.0's table, from its run W6 at commit 8dc481a, stands in this guide
as of commit 3af8101. The timing views repeat exactly from the same
databases, so a rebuild from the same databases gives the same sums, and
any other build gives its own.

.. list-table::
   :header-rows: 1

   * - File
     - revA (sha256)
     - revB (sha256)
   * - ``rpt.def``
     - ``3bfdc2a19b4ee6285eb9dcd3037532d0527805c8d03590f7d3e6ad4be216f5ce``
     - ``97749a1a653fd591825b0e24a1f2e3f945a521e9c94e7ea02c9a5ac6fb823bc2``
   * - ``rpt.gds``
     - ``f73b4230a0a40a6842a92cb40e010790020c16a924b1091bfe1978b53962d566``
     - ``e2e2cc9b1ad76533a9278a0cd94cac8b5cb0034151dee3b2885750458a3bd983``
   * - ``rpt.lef``
     - ``383ea03972c58895d9560dd4725c37d2459a9e60dd2e32e61d305462a52cba13``
     - ``383ea03972c58895d9560dd4725c37d2459a9e60dd2e32e61d305462a52cba13``
   * - ``rpt.spef``
     - ``8796deb0644428e466dd87c0e303be98dc2742f9d54e8ff15d7fdcd7a472c13b``
     - ``94eea6b2d0ba96f3680715597a02effdf03c50064af6a9be51fcb07d70405f7f``
   * - ``rpt.v``
     - ``85e70911df4e6875b1c099b06d6c35efbd0bf67e6b01f4824d138436b379e573``
     - ``cd9490d8aa9fe9e6047ae02779b2bde545e331e1e68c57122d20a929a150000c``
   * - ``rpt_FF.lib``
     - ``286e3583809f2f44b589256e0081fd3eaaa3f28cdc179c02553cfc0200619ed6``
     - ``4392f953e37289c91a4b2427ef47b30155606daaf97440370da702540a867392``
   * - ``rpt_SS.lib``
     - ``002f03527cf3ca2567df4145773f9b746e379c9badef77a31c70d17bc7a0fecc``
     - ``ec2863a75525169a48857b6a363bce65decc23e4a7e3a4a41bb2371ce52acbe1``
   * - ``rpt_TT.lib``
     - ``242d30cab666dfc080bedcdfe133d6c7d561ad4dbb82adc970641de3280e2fff``
     - ``41b01b95c250dbca1201c379a1479d35354019637eab569505010d0e41d0b16c``
   * - ``rpt_func.sdc``
     - ``5f958a67e64e1855f6405bff2c98132dbd6a0bb4e7ef8cebb354f513d168bfb5``
     - ``5f958a67e64e1855f6405bff2c98132dbd6a0bb4e7ef8cebb354f513d168bfb5``
   * - ``rpt_lane.lef``
     - ``42236c75e1a83e85df83680c0a6a45b18075d128cffbadaf1fc02c9dc883c1f7``
     - ``42236c75e1a83e85df83680c0a6a45b18075d128cffbadaf1fc02c9dc883c1f7``
   * - ``rpt_lane.spef``
     - ``626b8d6f3a2b1e8f110b5e2303ccc006bfd506a22e9f015ff8920201b6c29c8e``
     - ``626b8d6f3a2b1e8f110b5e2303ccc006bfd506a22e9f015ff8920201b6c29c8e``
   * - ``rpt_lane.v``
     - ``d436ebc8effa3fdca8581d6b8e37ce786e519b3455bc2d3eef4cd40427d74f1c``
     - ``d436ebc8effa3fdca8581d6b8e37ce786e519b3455bc2d3eef4cd40427d74f1c``
   * - ``rpt_lane_spares.csv``
     - ``f6bc7177cbdd7babfd80396a03da75c031e0e7b030857478e5350226bdd81bd4``
     - ``f6bc7177cbdd7babfd80396a03da75c031e0e7b030857478e5350226bdd81bd4``
   * - ``rpt_power_sources.toml``
     - ``f97bc8a7ea335cf550ffa63cdec94c560c3f356b07114ef8b1030c285cfcf776``
     - ``f97bc8a7ea335cf550ffa63cdec94c560c3f356b07114ef8b1030c285cfcf776``
   * - ``rpt_scan_chains.csv``
     - ``49cc4daf15f4819bff6cb3948a52b3d770d8dedd1636f7dfb0f8383ff2fc88a7``
     - ``49cc4daf15f4819bff6cb3948a52b3d770d8dedd1636f7dfb0f8383ff2fc88a7``
   * - ``rpt_scan_order.csv``
     - ``9cf1a050c6c57fd48c81b1c212262bc608a4a9f0528e7c88210e1df77cf0126c``
     - ``9cf1a050c6c57fd48c81b1c212262bc608a4a9f0528e7c88210e1df77cf0126c``
   * - ``rpt_scatter.lef``
     - ``1d91765d20e63147dd8438242054a751514cf90cfb3db277e4868c89780ff54d``
     - ``1d91765d20e63147dd8438242054a751514cf90cfb3db277e4868c89780ff54d``
   * - ``rpt_scatter.spef``
     - ``c9b769c61fcddc9127b95b7ddbba6d631e0dad93ed60d4754ed26eb8b1fd479c``
     - ``7e473d2f0b025aba701519cde63bae1672c1186afb3c9b84a7b898819a8e4f96``
   * - ``rpt_scatter.v``
     - ``1ef90dded579a126e9d39cfdb10cba1a2db985905404abdf9fd454ddd31cee4d``
     - ``7b269d9635fc0364e1d4e09d2b86f082746efd46ed40882c93ff92358614a09d``
   * - ``rpt_scatter_spares.csv``
     - ``e9979da443b9d952fb2cbfb89d4d65564d5d2519168d9dd980d2303a3804578a``
     - ``a86154f3343846a64498d68711a6ebebf97ab153757da0fa77ee43fb6108b606``
   * - ``rpt_shift.sdc``
     - ``8409537427c262c9a14651fcc74c32c7728fb5b33119cbe4b4e4fe0b3f742824``
     - ``8409537427c262c9a14651fcc74c32c7728fb5b33119cbe4b4e4fe0b3f742824``
   * - ``rpt_spares.csv``
     - ``ecbd013b1ae8bc4da68a51b9b459b5b068f6d675cd6b4b204fdafba9062cb40f``
     - ``e69d4848d65a402a28a4ab0f4fed107ee4d7396e3d78181dbb2279f8790a64f6``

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
