Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review of the
specification added five cases, and the layout work found two more faults in
the plan's floorplan. A third review, of the closure of revision A and the
cutting of revision B, added five more (rows 16 to 20), and the work on
revision B found one (row 21). Every row below gives the failing case, its severity,
the fix that the specification now carries (or the reason for none) and the
test or run that covers it. Testbench runs are named by their ``+test`` value
and layout runs as in the run table (Runs).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The hold rises while beat A's prefix read is in flight and beat B waits in the address stage. The held macro reads again from B's address on every held edge, so A leaves with B's group and base. The splitter and counter reads fail the same way, and up to 16 pairs per hold land in the wrong bucket.
     - high
     - While the hold is up, the prefix and splitter tables' clocks are stopped and their read data holds, and the counter table's read port reads again from a copy of the held beat's address once after a write (Specification, Pipeline hold and Macro clocks). Until release 1.1 every table read again from that copy on each held edge.
     - ``holds`` and ``same_bucket``, with every pair's index checked, the counter stage's unit bench (``tb/unit/rpt_counter_tb.sv``) and the lane unit benches (``tb/unit/rpt_lane_run.sh``). The macro clock bench fails with a prefix gate left open under the hold and with the counter table's second read taken out (``tb/unit/rpt_macro_clock_faults.sh``)
   * - 2
     - A prefix-sum start right behind the last counting beat freezes up to 32 pairs short of the counter stage, so the engine sums incomplete counts. A mode change sends older beats down the wrong path, and a hold that also drives ``in_ready`` can't stop the input while the lanes drain.
     - high
     - Pass mode and key format travel with each beat. A separate input stop lowers ``in_ready`` until every earlier beat has left the counter stage, and only then does the engine start.
     - ``back_to_back``
   * - 3
     - A hold on FIFO occupancy alone has a threshold of 0 at a lane FIFO depth of 2, so the scatter pass never moves, and at depth 3 it runs at about 4.0 pairs per cycle against 5.0 required.
     - high
     - The hold counts FIFO entries, pairs on their way and the pops that window credits guarantee. The window depth of 4 is fixed by the cycle model (Specification, Scatter throughput).
     - The cycle model's table for depths 2 to 6, and ``scatter_pairs_per_cycle`` of ``workload`` at the chosen depth of 6. The testbench is not run at the other depths.
   * - 4
     - A counter read answers about nine cycles after acceptance and a status read decoded in the top in two or three, so the host takes the status word for a count.
     - medium
     - Responses leave in request order, and a status word waits behind the reads in flight (Interface, Responses).
     - ``back_to_back``, a ``STATUS_READ`` directly behind a ``COUNTER_READ`` with ``rsp_ready`` low across both
   * - 5
     - After a reset of this block alone, beats still in the fabric return their credits. A counter that restarts at the pool overcounts, one that restarts at 0 never receives the pool again, and a 4-bit counter can wrap to 0 and stop its port.
     - high
     - The credit contract (Interface, Credits and Reset): the counter resets to the pool, credits in reset are dropped, the minimum reset length covers every credit out, and a credit on a full pool saturates and sets a sticky error (Specification, Reset).
     - ``resets`` (minimum length in mid-traffic with credits out, and a beat in the first cycle after ``in_ready`` rises) and ``errors`` (an extra credit sets ``CREDIT_ERROR``)
   * - 6
     - When shift ends with ``rst_n`` low, the scanned synchronizer and reset flops take two or three cycles to reset, and meanwhile ``in_ready``, ``wr_valid`` and ``rsp_valid`` come from scan data.
     - medium
     - The reset synchronizer, the partition reset registers and the handshake flops stay out of the chains and sample reset during shift (Specification, Test).
     - The scan shift simulation (``tests/scan``), which ends shift with ``rst_n`` low, switches to ``func`` and fails when a handshake output is high or unknown over the 16 edges of the minimum reset. It passes on the routed lane and scatter partition and on the placed top (32 chains). The four-state reset simulation (``tests/fourstate``) fails when a control output is unknown from the fifth edge of reset on, and passes on the RTL.
   * - 7
     - Six macros in one row in a 165 x 68 um lane leave no room for the pin channels of their 1,400 pins on M4, and the cells are squeezed to about 81 % before the hold buffers on the SRAM inputs.
     - high
     - Macros in pairs facing each other across shared pin channels sized from their escaping nets, utilization measured over the placeable rows, and an allowance for hold buffers. After finding 14 the lane is 172.69 x 83.97 um (Specification, Floorplan, Lane).
     - Run L4, at 54.9 % placed by the layout check, with no gcell edge short of tracks in global route and 0 detailed-route violations. L4b (6cb07ef) gives the same route with setup +3.0 ps and hold +7.6 ps. The finished lane (P5) signs off (SIGNOFF PASS, routing and DRC among the 27 checks).
   * - 8
     - A scatter outline of 55 x 110 um holds its window and port registers (about 2,400 um2) and crossbar (about 1,700 um2) at 67 %, not 50 %.
     - high
     - The outline is sized from the synthesized scan netlist and the port buffers at 50 %, 80.46 x 134.46 um (Specification, Floorplan).
     - Runs scatter-place-2 (51.3 %) and scatter-place-3 (51.1 %). R6, R11, S1 and S2 route with no gcell edge short of tracks and with 0 detailed-route violations, and the sign-off run R9 passed placement, routing, DRC and LVS on R6. S2 meets setup by +0.1 ps. A sign-off run on S2 is open.

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - A beat offered right behind a ``PREFIX_SUM`` beat is accepted while the engine still rewrites the counters, so its pairs count into a table that is half base indices.
     - high
     - ``in_ready`` stays 0 from the ``PREFIX_SUM`` beat until the engine has written its last base (Interface, Counters and indices).
     - ``back_to_back``, a beat offered in the cycle after the ``PREFIX_SUM`` beat
   * - 10
     - The status word is formed when its beat passes the counters, while pairs of earlier scatter beats are still on their way to the ports. A host that takes any status word as the end of the pass resets or reads the output array too early.
     - medium
     - The ``IDLE`` bit is set only when no pair is inside and every port holds its full pool. The end of a scatter pass is the first status word with ``IDLE`` set (Interface, Status word).
     - ``back_to_back``, a status read directly behind the last scatter beat, and in every run the testbench's check that no status word has ``IDLE`` set while a pair or credit is still out
   * - 11
     - A pair that enters in another slot in the scatter pass than in the counting pass takes an index from another slot's counter, which belongs to another pair.
     - medium
     - No hardware fix, because a slot's counters are its own by design. Interface, Input stream requires every pair to keep its slot and allows any other regrouping and gaps.
     - ``regroup``, a second pass with a different beat grouping and gaps that keep every pair in its slot
   * - 12
     - A prefix entry whose group has fewer than four valid splitters still compares the unused ones. A key of all ones then counts them and lands beyond the prefix's last bucket, in another prefix's range.
     - high
     - The prefix entry carries the number of valid splitters, and only that many are compared (Interface, Keys and buckets).
     - ``formats``, with splitter counts 0 to 4 and keys of all ones
   * - 13
     - A spare tie or a net routed on M1 makes revision B change M1, which breaks the rule that layers through M1 stay identical.
     - high
     - M2 is the lowest signal routing layer at every level, so spare ties and revision B's nets carry no routed M1 (Specification, Routing layers).
     - Every level's flow settings route signals on M2 and up (M2 to M5 in the lane, M2 to M6 in the scatter partition, M2 to M7 at the top), and the layout check holds every level to M2 as the lowest signal layer. On a routed level ``make check-routed-LEVEL`` fails on any signal wire or patch under M2. It fails on a copy with one M2 segment moved to M1, and passes on every routed level in ``make signoff`` (commit f97dc95): the lane, the scatter partition and the top (21,255, 41,153 and 19,140 routed signal nets). The layer XOR of revision B against revision A through M1 is empty at both levels and for the merged top in run B1 and in the release run W6 (row 18).

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The plan's lane of about 185 x 74 um, with both splitter tables on one shared channel and rows east of the macro row, can't route at 54 %. In the lane as first built (185.38 x 71.55 um) only 24.7 um of rows lie above the 46.8 um macros, every west-to-east net runs there on M2 or M4, and 828 nets must cross x = 99.2 um against 685 tracks, so global route fails (run R5). At 44 % it routes globally, but the 1,040 splitter nets that rise out of one channel mouth leave 2,921 detailed-route violations (run R7).
     - high
     - Each slot's prefix table faces its own splitter table and the counter tables face each other, so no channel takes both splitters. The rows over each channel mouth are cut, the macros are aligned to the routing tracks, and the height is set by the 898 nets that cross the worst cut. The lane is 172.69 x 83.97 um at 54 %, and the top's lane column grows to 371.88 um, which sets the die's height (Specification, Floorplan).
     - Runs L1 to L4 and L4b: no gcell edge short of tracks and 0 detailed-route violations at 54.9 % and 54.5 % placed. Runs T14 and T17 place the top with the new lane on a die of 297.11 x 403.92 um (1:1.36), with every channel within 12 um, at -20.1 ps and +29.4 ps.
   * - 15
     - The scatter partition's 1,280 entry pins span its 134 um height on the east side, while the lanes' output pins span 16 to 388 um of the die. Lane 0's bus must fall about 100 um to the scatter partition's slot 0 and 1 pins through the same 12 um channel as lane 1's bus, and the top's global route stops at 380 % there (run T15). With M6 and M7 at a 10 % capacity adjustment it still stops at 240 % (run T16).
     - high
     - The scatter partition's entry pins face the lanes that drive them: lane 0's slots on its north edge, lane 3's on its south edge, lanes 1 and 2 on its west edge. The outer lanes' buses run over the top's open rows north and south of the partition. The partition is placed with the placer's routability aim (its crossbar did not route otherwise with pins on three edges, run S3), keeps one row height free along its north and south edges so that its straps and abstract stop at the outline, and the top's noise repairs are off.
     - Run T30: the top's global route peaks at 117 % with one gcell edge over its tracks, and detailed route ends with 0 violations. The scatter partition routes with 0 violations at +27.6 ps (commit c6e39f8).

Closure and revision B review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The flag's register already exists. Revision A's RTL holds ``near_wrap_sticky`` in ``rpt_response`` with its clear and hold terms, and only its set term is tied to 0 in ``rpt_prefix``. A revision B that builds a second register from a spare flop leaves the named register unset, so equivalence with the revision B RTL fails and the flag never reads 1. A spare flop on a gated queue-entry leaf would also miss the engine's reads.
     - high
     - Synthesis keeps every register, so ``near_wrap_sticky`` is in revision A's netlist, on a leaf without a clock gate and in a scan chain. Change 2 is its set term alone, from 2 spare gates (an AOI22 and the AO22 of a spare mux); the script stops if the register is missing.
     - ``errors`` in both revisions (the flag never set in revision A; set by bit 31 in the engine's first, last and a random read, held across status reads, cleared by a clearing read and by reset in revision B), and the proof of the revision B top against the revision B RTL (equivalent) in run B1.
   * - 17
     - The testbench's credit pool checks expect exactly the pool (12 beats) while the fabric withholds credits. In revision B a port stops at 11, so the errors and resets runs fail and neither revision B configuration can pass bench.
     - high
     - The revision B patches make the reference model (``MODEL_RESERVE``) and every credit check follow the revision: a beat sent with one credit left fails, and the pool checks of ``errors`` and ``resets`` expect 11 beats. The Interface states both revisions.
     - Bench of both revision B configurations (12 runs pass; 8.000, 6.533 and 11) and the ``reserve`` run. Revision B's bench fails on revision A's RTL (``port 0 sent 12 beats with its credits withheld, expected 11``), and revision A's fails on revision B's RTL (``resets: port 1 sent 11 beats on a full pool of 12``).
   * - 18
     - Rerouting a touched net removes the VIA12 on each rewired pin. Its M1 shape (0.018 x 0.022 um) stands outside a pin arm 0.018 um tall, so M1 changes and the XOR through M1 is not empty.
     - high
     - The scripts keep every existing VIA12 on a touched pin as a fixed pin shape for the router and cut and rejoin the net above it, and place a new VIA12 only on a spare's output pin, inside the pin's own M1.
     - The flattened layer XOR through M1 of run B1: 19 layers of the scatter partition and 20 of the merged top identical. It was also run after a single rewired pin during development. The frozen check of W6 failed on the new VIA12s on spare outputs, since a frozen layer covers the vias on it; row 24 mends that in revision A.
   * - 19
     - The committed spare maps come from databases that closure replaces (the top laid out again for its grid, an ECO stage that legalizes cells), so spares move or go, and scripts written from the maps point at cells that are no longer there.
     - medium
     - The final revision A run writes every level's spare map from its finished database, and each map names that database by its sha256. The revision B scripts find spares, leaves, chain neighbours and nets by query and stop when the map names another database.
     - ``make signoff`` at 775a3bc (W2) wrote the three maps (``spare-map-LEVEL``, all passing) from the finished databases that the sign-off command judged. The revision B scripts stopped on maps of earlier databases until maps of their start databases were written.
   * - 20
     - A routability bar of "no overflow" rejects even the routed top of run T30 (one gcell edge over at 117 % peak with 0 router violations), so every grid design would fail it and the IR row would stay pending.
     - medium
     - The bar is 0 router violations, a passing routing check and global-route overflow no worse than T30's, with the figure recorded. T30's own route log ends at 14 tracks over the derated capacity on 13 gcell edges, 2 of them short of real tracks.
     - The grid runs T32 and T33 (Runs) and the top of W2: 0 router violations, the sign-off routing check passing, and global route ending at 6 tracks on 5 gcell edges (1 short of real tracks), 3 on 2 (2 short) and 5 on 4 (2 short).
   * - 21
     - Revision B's grant test on two credits needs spares near the write ports' grant gates, but the scatter partition's spare grid put the nearest groups 13 to 37 um away. A 1x spare with that wire adds 87 to 161 ps to a path with 78 to 120 ps in hand, and change 1 misses setup by 133.6 ps on W2's layout.
     - high
     - A spare group beside each write port's credit registers (commit 498500a). Revision A must be closed again with it; the top's port-register skew (54.0 ps against 47.15 ps in run W4) must be mended first.
     - Run W4 with the groups: change 1 takes 6 spares, routes clean, is proved equal and meets setup at +18.9 ps. Closed with row 22 in ``make signoff`` W6 (commit 8dc481a), where revision A passes at every level with the groups and revision B is cut from it.
   * - 22
     - The top's registers that stand alone by a lane's pins (``u_hold``) sit on clock leaves of their own, which the tree builder balances coarsely. On W4's routed top six of them arrived 40 to 54 ps before the mean arrival of the registers on port paths, against 47.15 ps (5 % of the period), and the top's clocks check failed.
     - high
     - The top's ECO stage times the extracted wires, holds each of the top's registers within 30 ps of the mean arrival at both corners, and delays an early one by clock buffers beside its clock pin (commit c7152e2). Hold that a delay takes from the paths into the register is given back, up to 32 ps, by hold delay cells (commit 8dc481a), because flat timing read -0.5 ps into ``u_hold.hold_q[3]`` without them (run W5).
     - ``make signoff`` W6 (commit 8dc481a): the ECO put 12 clock buffers ahead of the six registers and one hold cell, and the top's clocks check passed with a port-register skew of 15.7 ps (SS), 15.1 ps (TT) and 16.4 ps (FF). Flat hold read +8.3 ps (func, fast).
   * - 23
     - The wait of a pair at a contended write port depends on the whole load. A port sends at most 2 pairs a cycle, and a 48-beat load that offers one port 17 pairs over the beats accepted at any 8 consecutive edges keeps a pair 33 cycles from its accepting edge to the pins, so a bound of 32 cycles for such loads does not hold.
     - medium
     - The Interface states no bound on the wait of a pair whose port is contended. The RTL is frozen and unchanged.
     - Run I1 (Runs, Interface probes): 33 cycles on that load, at most 16 on random loads that offer a port at most 16 pairs over any 8 edges, and 12 to 14 on 300-beat loads that offer one port 2 pairs a cycle. ``holds`` keeps the bench's own limit on its contention loads (Specification, Known weaknesses).
   * - 24
     - A frozen layer covers the wires, vias and fill on it, so a VIA12 that revision B puts at a new position changes M1 even where its M1 lies inside a cell pin. Revision A's spare outputs had no net and no via, and the tie net's router used a spare flop's own M2 on some inputs, so both changes of W6 needed new VIA12s (6 and 3) and the frozen check failed at both revision B levels.
     - high
     - Revision A gives every spare output a net of its own with a VIA12 on the pin and a 40 nm M2 stub inside its group. In the partitions each such net holds a pin of the block on M2 the size of the stub during routing, so that the router lays the via and keeps every rule to the stub, and the finishing stage turns the pin into wire of the net. At the top, where M2 is sparse, the finishing stage draws the via and stub on the finished wiring where M2 and V1 are clear by the layers' rules. A stub drawn as special wiring before routing was not enough, because the router keeps no rule to the wiring of a net with one pin, and the sign-off routing check then found 22 line-end and corner faults beside such stubs at the lane. Inputs take their VIA12 from the tie nets, which route from M2 up, or use the scan flop's own via and M2. The routed layout checks fail on any spare pin without a via of its own. The revision B scripts carry each moved pin's via, remove the emptied net, bar the M1 of pins that have the cell's own via so that the router joins them on M2, and report any touched pin without a via (none in either change).
     - The spare pins item of the layout checks on every finished level, seen to fail on a copy of the lane with one via taken off (``make spare-pins-selftest``), and the frozen check: 7 of 7 items at both revision B levels alone (runs V2 and V5) and in the whole sign-offs of both revision B levels in the release run W8, which pass with ``signoff run --release`` too (README, Release 1.1).
   * - 25
     - The lane's SRAM pins stand 24 nm from the ends of the SRAMs' M4 supply straps. A via from an M5 track 13 nm behind the pin edge puts its M4 within spacing of a strap end, and the router then patches into the strap. Once the spare stubs moved the global routes, two nets of slot 0's splitter table were reached that way, and their faults stayed through two router calls, rerouting of the nets and a V4 blockage along the pin edge.
     - medium
     - The route stage keeps M5 off the 100 nm inside each SRAM's pin edge, so that global and detailed routing reach the pins on M4 from the channel, as the other pins already were.
     - The lane of the release run W8 routes with 0 router violations, and its sign-off passes, under ``--release`` too (README, Release 1.1). The keep-out and the stub pins together raise the lane's global route overflow from W6's 348 tracks to 380, with 0 violations (Runs, Spare pins on M2, runs G1 to G4).
   * - 26
     - The top was placed on the partitions' routed views, so routing a partition again moved every top cell: with the spare stubs the partitions' interface timing moved by a few ps, the top placed differently from release 1.0, and its clock reached 596 to 619 ps with 105 to 127 ps of skew against 590 and 100, and sign-off slack read -6.5 ps.
     - high
     - The top's floorplan and placement read the partitions' placed views, which their routing does not change, and the clock tree and later stages read the routed views.
     - Run V5 (Runs, Spare pins on M2): clock 513 to 576 ps, skew 63 ps, flat timing +22.5 ps and +8.3 ps, sign-off slack passing. Run W7 repeated those figures, and its top failed only the scan enable's slew, which the ECO stage now mends (run V6). The release run W8 repeated them again (flat clock 517.7 to 576.3 ps, skew 58.6 ps; flat timing +22.5 ps and +8.5 ps), and the top signed off (README, Release 1.1).
   * - 27
     - A clock gate on each SRAM clock pin adds a stage that the macro clock procedure can't see. It takes the gate's output net as the root, finds no register leaf behind it and hangs the macro's buffer on the gate, while the tree builder balances the gate's clock pin as a register's. The macros then arrive a gate and a buffer (50 to 60 ps) after the registers, against the lane's 50 ps skew share, and the SRAM inputs' hold at the fast corner moves by as much.
     - high
     - The clock tree stage takes each gate's clock pin off the tree with its macro's pin, hangs the macro's BUFx12f on the gate, and feeds the gate from the level above the nearest register leaf at which the macro arrives nearest to that leaf's registers (Specification, Clock tree).
     - ``make clock-tree-rpt_lane`` in func and shift at both corners and the hold buffers on the SRAM inputs (Runs, Power recovery), and in the release run W13 (README, Release 1.2): the lane's tree 223.2 to 248.0 ps, skew 24.8 ps (slow), and 122.7 to 143.3 ps, skew 20.6 ps (fast); ``make flat-timing`` 547.9 ps, skew 61.1 ps (func, slow) against 590 ps and 100 ps, hold +12.3 ps.
   * - 28
     - A top goal of 175.0 mW would pass a design 24.8 % below release 1.1's own draw of 147.6 mW, and the first breakdown counted the SRAMs' leakage as clock power.
     - medium
     - The goal is 174.6 mW at both top configurations (own draw at most 110.6 mW), and the SRAM rows give clock pins, leakage and output switching apart (Specification, Power estimate).
     - The goals item of ``rpt`` and ``rpt_revb`` in the release run W13 (141.45 mW at both), and the own draw and its percentage in the README's release 1.2 table from the same run (77.5 mW, 47.5 % below release 1.1).
   * - 29
     - The fallback for a missed power goal allowed a release with the goal open while claiming the release bars, which allow nothing open.
     - medium
     - A missed goal stays in ``signoff/pending`` with the best figure, the release is cut with SIGNOFF OPEN on ``power_mw`` alone, and ``--release`` is claimed only where nothing is open.
     - The verdict lines of the release run W13 in ``runs/signoff/*.txt`` and the README's release 1.2 table: no goal missed, ``signoff/pending`` empty, SIGNOFF PASS at all five configurations under ``make signoff`` and ``--release``.
   * - 30
     - The Power estimate took a lane's cells as its 50.8 mW less the macros' 16 mW, that is 34.8 mW, and sized the lane's rails on it. The cells drew 11.2 mW in release 1.1. The SRAMs drew 23.65 mW from their Liberty, and the 16 mW is the limits' allowance for IR analysis on top of that.
     - low
     - The Power estimate gives a lane's breakdown as measured, and the rail estimate of the partition grids uses the cells' 11.2 mW.
     - The breakdown of runs W8 and E3 by ``scripts/power_table.py`` (Specification, Power estimate), and of W8 against the release run W13 in the README (Power recovery).
