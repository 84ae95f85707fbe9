Cameron-RPT specification
=========================

Cameron-RPT is the range partitioner of the distributed-sort offload chip. It
takes up to eight 16-byte pairs per cycle from a 1,024-bit input stream, sorts
them into 256 buckets in a counting pass and a scatter pass, and writes every
pair of the scatter pass to one of four credit-based write ports with its
position in the output array. It runs at 1.06 GHz in ASAP7. What is seen at
the ports and in the status word is given in the Interface specification.

The data flows from west to east. Four lanes, one hardened partition placed
four times, each take two pairs per cycle (one per slot). A lane transforms the
key, reads its prefix and splitter tables, compares the key with up to four
splitters and counts or indexes the pair in its counter table. The scatter
partition takes the eight indexed pairs from the lanes and sends them to the
write ports, which interleave by 64-byte line. The top holds the command
decoder, the pipeline hold, the prefix-sum engine, the response queue, the clock
mux and the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Layers
     - Utilization
     - Planned cells (first synthesis)
     - Macros
   * - top
     - ``rpt``
     - one
     - M1-M7, with M8-M9 for supply
     - not set
     - 10,000 own (5,083 synthesized)
     - none of its own
   * - lane
     - ``rpt_lane``
     - ``g_lane[0].u_lane`` to ``g_lane[3].u_lane``
     - M1-M5
     - 54 %
     - 20,000 (13,493 synthesized)
     - 6
   * - scatter
     - ``rpt_scatter``
     - ``u_scatter``
     - M1-M6
     - 50 %
     - 21,000 (28,309 synthesized)
     - none

Utilization is the standard-cell area (placed cells and taps, without fill and
decap) over the area where cells may be placed, which is the core less the
macros, their halos and the pin channels between them. The sign-off command's
``utilisation_pct`` counts the macros as well, so it is a different figure.

Memories
--------

Every slot owns one table of each kind, so a lane holds six macros and the
design 24.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Wrapper
     - Size (um)
     - Per lane
     - Power for IR (mW)
   * - prefix
     - ``fakeram_256x64``
     - ``rpt_sram_256x64``
     - 16.72 x 42.0
     - 2
     - 3.0
   * - splitter
     - ``fakeram7_64x256``
     - ``rpt_sram_64x256``
     - 33.25 x 46.8
     - 2
     - 3.0
   * - counter
     - ``fakeregfile_128x64``
     - ``rpt_regfile_128x64``
     - 8.36 x 33.6
     - 2
     - 2.0

The macros have typical-only Liberty, no GDS and no simulation models in the
kit that match their pins, so the project writes the models. Every figure in
this document that rests on their timing or power is marked as an estimate.
They are black boxes in DRC and LVS.

Macro clocks
~~~~~~~~~~~~

A macro draws 1.345 pJ on every clock edge, rising or falling, whether or not
its enable is high, so every macro clock pin has a clock gate of its own
(``ICGx2_ASAP7_75t_R``) that passes only the edges at which the macro reads
or writes for a beat. The counter table has separate read and write clock
pins, and each has its own gate. Every enable is formed from registers and
the registered ``hold``. With ``test_mode`` high every gate is open.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Gate
     - The edge is passed when
   * - prefix table ``clk``
     - ``u_lookup.u_prefix_gate``
     - ``hold`` is low and S2 holds a pair, a prefix read or a prefix write
   * - splitter table ``clk``
     - ``u_lookup.u_splitter_table_gate``
     - ``hold`` is low and S4 holds a pair, a splitter read or the write of
       splitter 3
   * - counter table ``rclk``
     - ``u_counter.u_read_gate``
     - the engine's ``table_enable`` (registered in the lane) is high, or
       ``hold`` is low and S7 holds a pair or a counter read, or ``hold`` is
       high and the counter table was written at the edge before
   * - counter table ``wclk``
     - ``u_counter.u_write_gate``
     - the counter table is written (the engine's write, or the stage
       advancing with a pair or a counter write)

While its clock is stopped a macro's read data holds the last word that it
read, and its memory is unchanged. The project's macro models behave so, and
the data of a beat held in a read stage therefore stays that beat's own
without a second read. The gates are part of the function: a prefix or
splitter table clocked under the hold would read the address of the beat
behind the held one. The counter table's read port is the exception. A read
at the edge of a write to the same word returns unknown bits, which the
bypass register replaces for one cycle only, so in a held cycle that follows
any write the read port reads the held bucket once more.

The lane FIFO's entries are clocked only at an edge that pushes into them,
and its output register only while the FIFO holds an entry.

Pipeline and latency
--------------------

A pair passes 12 registers from the input pins to the write-port pins when no
other pair contends for its port, against the specification's limit of 17.

.. list-table::
   :header-rows: 1

   * - Register
     - Stage
     - Contents
   * - 1
     - S1
     - lane input register at the lane's west edge
   * - 2
     - S2
     - transformed key, prefix table address
   * - 3
     - S3
     - prefix table read
   * - 4
     - S4
     - prefix entry, splitter address
   * - 5
     - S5
     - splitter read
   * - 6
     - S6
     - splitter data, 2 x 256 bits
   * - 7
     - S7
     - compare result and bucket, counter read address
   * - 8
     - S8
     - counter read, bypass, increment and write
   * - 9
     - FIFO
     - pair with index pushed into the lane FIFO
   * - 10
     - S10
     - lane output register at the lane's east edge
   * - 11
     - S11
     - scatter window
   * - 12
     - S12
     - write-port register at the east edge

The edge that accepts a beat loads register 1, and the edge that loads
register 12 puts the pair on the ``wr_`` pins, so a lone pair leaves 11 cycles
after the edge that accepted it. Registers 13 to 17 are spare, for repeater
stages on the lane-to-scatter buses if the floorplan needs them. The testbench
reports the measured figure as ``idle_latency_cycles``.

Every top input and output goes straight to or from a flop in the partition or
top unit behind it, and every partition port is registered on its side of the
boundary.

Pipeline hold
~~~~~~~~~~~~~

All pairs of a beat advance together. Two registered controls in ``rpt_hold``
stop the input:

- The pipeline hold stops S1 to S8 of every lane and the input together. Each
  lane FIFO raises a registered ``full_soon`` request, and ``rpt_hold`` ORs the
  eight requests with the response queue's request into the registered
  ``hold``. A request computed from the state after edge *t* can first block
  edge *t* + 3, so pushes at edges *t* + 1 and *t* + 2 must still fit.
- The input stop lowers ``in_ready`` alone while the pipelines drain ahead of a
  global command.

``in_ready`` comes from a register (``in_ready_q``) beside the west edge and
is 0 in every cycle in which either control is up. Each lane's ``hold`` and
``in_ready`` inputs come from copies of their own, ``hold_q[3:0]`` and
``in_ready_q_lane[3:0]``, which take the same next state as ``hold`` and
``in_ready_q`` and are placed beside the pins that they drive (Port budgets).
One register still lies between ``full_soon`` and every lane's ``hold``. The
lane FIFO pops into S10, and S10 sends to the window by credits, whether or
not the hold is up.

A held SRAM is not clocked, and its read data stays the held beat's own
(Memories, Macro clocks). The counter table's read port is the exception: it
reads again at a held edge that follows a write, and its address then comes
from a copy of the address of the beat in its read stage, so the repeated read
returns the held beat's own count. The counter table writes once, when its
stage advances.

The key transform is applied in S2, and the pairs carry the transformed key
from S2 to S8. The original key is restored from it when the pair is pushed
into the lane FIFO, to avoid carrying both keys through the pipeline.

Commands and responses
~~~~~~~~~~~~~~~~~~~~~~

Each lane registers the headers of its two slots' records at the edge that
accepts a configuration beat and presents them on ``record_valid[1:0]``,
``record_opcode[7:0]`` (4 bits per slot) and ``record_argument[3:0]`` (argument
bits 3:0 of slot 0). ``rpt_command`` decodes them in the next cycle, so no
``in_data`` or ``in_keep`` net runs from the west pins to the command decoder.
Only lane 0's ``record_argument`` is used. The input stop, the mode change and
the ``BAD_RECORD`` flag keep the cycles that they had when the decoder read the
pins.

A global command that must follow the beats ahead of it raises the input stop
when it is accepted. ``STATUS_READ`` forms its word, and ``PREFIX_SUM`` starts
the engine, only once every earlier beat has left the counter stage. The
prefix-sum engine reads and writes all eight counter tables through each
lane's table port while the lanes are idle. It takes one lane, two slots, per
step in bucket-major order, so a prefix sum takes 1,024 steps and a few cycles
of pipeline, and ``in_ready`` stays 0 for that time (1,034 cycles from the
``PREFIX_SUM`` beat of an idle block, Interface, Counters and indices).

Every lane registers its table port (``table_enable``, ``table_read_bucket``,
``table_write``, ``table_write_bucket``, ``table_write_data``) at its input, to
keep the top's wires off the counter table's address, mask and data pins. An
engine read therefore returns one cycle later, and the engine has one more
stage (``port_stage``). Its ``done`` is registered and is 1 in the cycle in
which the last base reaches the counter table's pins.

The running sum is split over two cycles, because a three-input 32-bit sum
was about 24 cells deep and swung between +29 and -116 ps from one top
placement to the next. The engine first registers the sum of a lane's two
counts (``pair_sum``) and the first count, then adds ``pair_sum`` to the
running sum and writes the bases ``running + pair_first`` and ``running``, so
every adder has two operands from registers. A prefix sum therefore takes
three cycles more than an engine without the port register and the split, and
the whole ``workload`` run (seed 1) takes 3,788 cycles in the simulator.

The response queue (``RESPONSE_QUEUE_DEPTH`` = 4 entries) holds the reads of
one beat per entry, up to eight words, or a status word alone, and words leave
in request order. It requests the hold at 2 or more entries, so that the
pushes that can still arrive behind the registered hold fit.

Scatter throughput
------------------

The scatter pass is limited by the write ports and by the window in front of
them, not by the lane FIFO. Each slot has a window of ``WINDOW_DEPTH`` = 4
entries in the scatter partition. The lane output register sends an entry only
when it holds a window credit, and the window returns one credit per entry
freed. Arbitration sees the oldest two entries of every slot (16 candidates),
and every port takes up to two of them per cycle in rotating priority while it
holds a credit. The lane FIFO only carries pairs from the counter stage to the
lane output register, so its depth changes the rate by little.

Window credit loop
~~~~~~~~~~~~~~~~~~

An entry that the lane output register takes at edge *e* is in the window after
edge *e* + 1 and can be granted in the next cycle. The window returns its credit
as a registered pulse one cycle after the grant, and the lane may spend that
credit in the cycle that it arrives. The loop is therefore 3 cycles with no wait
at the ports, so 4 credits cover it with one entry to spare for port
contention. The window returns at most one credit per slot and cycle and keeps
a count of the credits that it still owes, because two entries of one slot can
leave in one cycle.

Hold rule
~~~~~~~~~

The lane FIFO raises ``full_soon`` from the state after edge *t*, and that
request can first block edge *t* + 3. The FIFO therefore steps its own
occupancy through edges *t* + 1 to *t* + 3 at the worst case and raises the
request when the result would exceed ``LANE_FIFO_DEPTH``:

- A pair is pushed at each of those edges that is not already blocked, taken in
  order from the counter stage and the two stages before it (``on_way[2:0]``).
  Edge *t* + 1 is blocked when ``hold`` is 1 in this cycle, and edge *t* + 2 is
  blocked when the FIFO's own ``full_soon`` is 1, because the hold register
  follows it.
- An entry is popped at each edge where the FIFO is not empty and a credit is
  left. Only the credits held now (the credit counter and the credit pulse of
  this cycle) are counted, because later returns are not guaranteed.

Fewer pushes or more credits can only lower the occupancy, so the rule is safe
for any pattern of gaps, other slots' requests and response-queue holds. A rule
that counts the pairs on their way but not the guaranteed pops holds the lanes
in every cycle at a depth of 2. A rule that counts the FIFO entries alone
overflows a depth-2 FIFO in the 13th cycle of the scatter pass.

Cycle model
~~~~~~~~~~~

The cycle model (``model/throughput/rpt_throughput.py``) steps every register
of the loop: the lane pipeline from the counter stage back, the lane FIFO with
the hold rule, the registered global hold, the lane output register, the
windows, the arbiters, the port registers with their credit counters (pool of
12), and a fabric that returns each credit either in the cycle after its beat
(fast) or 10 cycles after it (slow, the limit in Interface, Credits). The input
offers a full beat in every cycle, ``in_ready`` follows the hold, and the write
port of every pair is drawn uniformly at random, which is what uniformly random
keys give to index bits [3:2]. Every run starts from reset, skips 400 cycles
and counts the pairs that leave the ports in the next 3,600. The model stops
with an error when a lane FIFO, a window or a credit counter goes out of range.

Scatter pairs per cycle from ``rpt_throughput.py --seed 20260 --cycles 4000
--window 4``:

.. list-table::
   :header-rows: 1

   * - Window depth
     - Fabric, revision
     - FIFO 2
     - FIFO 3
     - FIFO 4
     - FIFO 5
     - FIFO 6
   * - 3
     - fast or slow, A
     - 4.90
     - 5.71
     - 6.03
     - 6.11
     - 6.13
   * - 3
     - slow, B
     - 4.87
     - 5.54
     - 5.75
     - 5.83
     - 5.85
   * - 4
     - fast or slow, A
     - 5.75
     - 6.28
     - 6.45
     - 6.56
     - 6.67
   * - 4
     - slow, B
     - 5.58
     - 5.98
     - 6.07
     - 6.15
     - 6.18
   * - 5
     - fast or slow, A
     - 6.26
     - 6.55
     - 6.68
     - 6.79
     - 6.81
   * - 5
     - slow, B
     - 5.95
     - 6.14
     - 6.20
     - 6.29
     - 6.28

Revision B with the fast fabric gives the same figures as revision A, because
a port then never falls below two credits. With the slow fabric, revision B
keeps one credit of the 12 back, so a port can send at most 11 beats in 12
cycles.

A window depth of 4 is the smallest that keeps every case at 5.5 pairs per
cycle or more (10 % above the required 5.0), and it is used. A depth of 3 falls
to 4.9 at a lane FIFO depth of 2. Any lane FIFO depth from 2 to 6 keeps the
required rate. The depth was planned at 4 (6.45 pairs per cycle) and is set to
6 (6.67 pairs per cycle), the top of the accepted range, because the first
synthesis came to about 87,000 cells against the planned 111,000 and the depth
is the parameter that moves size most. The same model run also drives every FIFO depth with 20 % input gaps,
10 % outside holds and the slow fabric over four seeds, with no overflow. With
``--rule occupancy`` it stops with ``lane FIFO overflow in slot 7 at cycle 13:
3 entries, depth 2``.

With an unbounded lane FIFO the same run gives 6.82 pairs per cycle for a
window depth of 4. The scatter partition's unit bench
(``tb/unit/rpt_scatter_run.sh``), which drives the windows from ideal lane
senders, measures 6.85 at full rate with either fabric and checks that figure
against the model to within 3 %.

The model leaves out the bubbles that a registered ``in_ready`` may put into
the lane pipeline after a hold, and the counting pass, in which no pair reaches
the lane FIFO. Bubbles can only lower the FIFO occupancy, so they do not affect
the hold rule, but they can lower the rate slightly at a FIFO depth of 2.

Both depths are set in ``rpt_pkg`` (``LANE_FIFO_DEPTH``, ``WINDOW_DEPTH``) and
never by a parameter override at an instance, because a hardened block is
instantiated without overrides.

Write-port credits
------------------

Each write port has a pool of 12 credits, held in a 4-bit counter. The pool
covers the longest credit round trip that Interface, Credits allows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - beat on the ``wr_`` pins (loaded at edge *t*)
     - 1
   * - fabric returns the credit at the latest in cycle *t* + 10
     - 10
   * - ``wr_credit`` input register (edge *t* + 11), seen by the grant that loads edge *t* + 12
     - 1
   * - credits out at the worst case
     - 12

A port that sends in every cycle therefore spends its twelfth credit at edge
*t* + 11 and gets the first one back for edge *t* + 12. This holds because the
grant test adds the registered credit pulse to the counter in the same cycle.
A further register on that path would make the loop 13 cycles and cost a beat
in every 13 with the slowest fabric. The counter resets to the pool. A credit on a full pool is
dropped and pulses ``credit_error`` to the top, which keeps the sticky
``CREDIT_ERROR`` bit.

Revision B's grant test passes at two credits instead of one (``GRANT_CREDITS``
in ``rpt_write_port``). A port whose credits are all withheld then stops after
11 beats with one credit in its counter, which the fabric keeps for its flush
writes, and each credit returned after that lets exactly one beat out. With the
slowest fabric the 11 usable credits cover 11 of the 12 cycles of the round
trip (Scatter throughput).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Use
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - ``func``
     - every register and SRAM
   * - ``test_clk``
     - ``test_clk``
     - 5,000 ps (200 MHz)
     - ``shift``
     - scan shift

The two clocks meet in one mux at the clock root (``rpt_clock_mux``), which
``test_mode`` selects. ASAP7 has no mux cell, so the wrapper builds the mux from
named kit cells that the flow marks dont_touch. A partition sees only its
``clk`` port, which its constraints name ``clk`` in ``func`` and ``test_clk`` in
``shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``rpt_func.sdc``, ``rpt_lane_func.sdc``, ``rpt_scatter_func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``rpt_shift.sdc``, ``rpt_lane_shift.sdc``, ``rpt_scatter_shift.sdc``

Each mode has one SDC file per level in ``constraints/``. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty. The files are arranged by
clock and then by interface, and every exception carries its reason in a
comment above it. At the top the case analysis on ``test_mode`` lets exactly
one clock through the mux, so each mode defines only its own clock.

Both modes use a setup uncertainty of 28 ps and a hold uncertainty of 8 ps.
Cells and nets carry 5 % derates, early and late. The SRAM macros carry 10 % on
their cell delays, because their Liberty has a typical corner only. The top has
no SRAM of its own and therefore no SRAM derate. Timing is signed off at the
slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for
hold.

``rst_n`` is asynchronous at the pin and enters the two-stage synchronizer. It
is bounded by a ``set_max_delay`` of 943 ps, which ignores clock latency, and
has no hold check. The partitions' ``rst_n`` ports are driven by the top's
synchronizer, so they are timed as ordinary synchronous inputs.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, so a port budget
does not change when the clock tree grows. The minimum delay is 0 ps on every
port.

Across the hierarchy that mean takes in every level's registers, and it lies
9 to 11.5 ps earlier than the mean that the top's own layout sees through the
partitions' views (``make signoff`` at f97dc95, 775a3bc and 13bd420). An input
path of the top therefore has that much less hold in flat timing than in the
top's flow, so the top repairs hold to 22 ps, where the partitions repair to
10 ps.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Edge
     - ``func``, outside the block
     - ``shift``, outside the block
   * - ``in_valid``, ``in_cfg``, ``in_keep``, ``in_data``, ``in_ready``
     - west
     - 380 ps
     - 2,000 ps
   * - ``wr_valid``, ``wr_mask``, ``wr_data``, ``wr_index``, ``wr_credit``
     - east
     - 470 ps
     - 2,000 ps
   * - ``rsp_valid``, ``rsp_data``, ``rsp_ready``
     - north
     - 500 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - south
     - 100 ps
     - 2,000 ps

The functional budgets are the specification's. The scan ports carry no data
in ``func``, so they keep a small budget only to stay timed. In ``shift`` the
tester drives and samples every port against ``test_clk``, and 40 % of the
period is left outside the block. Inputs are driven by ``BUFx4_ASAP7_75t_R``.
Outputs carry 10 fF at the top, which stands for the receiving buffer and a
short wire beside the die edge.

Every port of a partition connects to a flop right behind the pin, on both
sides of the boundary. A transfer from a flop in one partition to a flop in
another, or to a flop of the top, therefore has 943 - 28 = 915 ps, which is
shared out as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - What it covers
   * - launching partition
     - 300 ps
     - clock-to-output (65 to 75 ps for DFFHQNx1 at the slow corner in the first lane synthesis, timed without wires), the output buffer and the wire to the pin
   * - top
     - 315 ps
     - repeated wires through the channels and over the partitions, and the offset between the two partitions' mean clock arrivals (at most 50 ps by the clock tree budget)
   * - capturing partition
     - 300 ps
     - the input buffer, the enable or select logic in front of the flop, and its setup time (23 to 30 ps in the same run)

Each partition port is therefore constrained with 615 ps outside (``-max 615``,
``-min 0``). The longest run in the first-cut floorplan goes from lane 0 at
the north end of the west column to the scatter partition's west edge, about
140 um through the channel and over the lanes on M6 and M7.

The same rule fits the top's pins. An ``in_`` input has 915 - 380 = 535 ps
inside the block, of which the lane takes 300 ps, which leaves 235 ps for the
short run from the west pin to the lane beside it. The scatter partition's
``wr_`` outputs leave 615 - 470 = 145 ps for the wire from its east edge to the
die edge next to it.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - ``func``, outside
     - ``shift``, outside
   * - every data input and output
     - 615 ps
     - 2,000 ps
   * - ``hold`` (lane)
     - 150 ps
     - 2,000 ps
   * - ``out_valid``, ``out_entry`` (lane), ``in_credit`` (scatter)
     - 665 ps
     - 2,000 ps
   * - ``out_credit`` (lane), ``in_valid``, ``in_entry`` (scatter)
     - 400 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - 100 ps
     - 2,000 ps

The lane's ``hold`` input is the exception. It fans out to every held stage
and to the table address selects of both slots, so it needs more than 300 ps
inside the lane. The top drives each lane's ``hold`` from its own copy of the
hold register, placed beside that lane's pin, so only that register's
clock-to-output and a short wire lie outside. The lane then has
915 - 150 = 765 ps for the fan-out.

The pair transfer from a lane to the scatter partition is split unevenly for
the same reason. The lane output register and the window's credit register
drive their pins directly, so the launching side needs 250 ps (the register,
its port buffer and the wire to the pin, which the synthesis estimate puts at
about 255 ps) and its output is constrained at 915 - 250 = 665 ps. The
receiving side then sees 250 ps of the launching partition and 150 ps of
channel wire outside, and keeps 515 ps for the window's enable fan-out behind
``in_valid`` (about 350 ps of logic at the slow corner) and for the lane FIFO's
credit logic. The
scatter partition's first routed run (R6) missed setup by 86 ps on that fan-out
with 300 ps inside.

Before the scan chains are stitched, a partition passes ``scan_in`` straight to
``scan_out``. The 100 ps budgets on both ends keep that path within the period.
Partition inputs are driven by ``BUFx4_ASAP7_75t_R``, and partition outputs
carry 4 fF, the first repeater of the top and a few micrometres of wire.

Constraint variants
~~~~~~~~~~~~~~~~~~~

The flow sets the Tcl variable ``rpt_free_test_pins`` to 1 before it reads the
functional SDC. The files then leave ``test_mode`` and ``scan_en`` free and give
them a 100 ps input delay, so that hold repair also sees the shift paths.
Sign-off reads the files without the variable.

The partitions' timing views are written from ``rpt_lane_views.sdc`` and
``rpt_scatter_views.sdc``. These define the propagated clock alone, with no
driving cell, because a driver on ``clk`` would be counted into every arc of
the view. They have no case analysis either, so that the scan arcs stay in the
view for the top's shift mode. The top applies its own derates to the views.

Early sign-off runs
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - early sign-off of ``rpt_lane``
     - ``build/rpt_lane/place/place.def`` (constraints of commit 5a898af)
     - SIGNOFF PARTIAL, with lock, placement (taps), sdc, constrained and exceptions passing
   * - early sign-off of ``rpt_scatter``
     - a synthesized netlist of commit 5a898af
     - SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing
   * - early sign-off of ``rpt``
     - ``build/rpt/synth/netlist.v``, with the lane's views and without the scatter partition's
     - SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing and the paths through ``u_scatter`` not judged

The early runs take ideal clocks and no parasitics, so slack, clock latencies
and what a port delay counts from are judged only by a whole sign-off run.

Clock tree
~~~~~~~~~~

The root is the clock mux beside the clock pins at mid-height on the west
edge. A trunk runs east along the middle channel to one tap per partition and
to the top's own regions north and south of the scatter partition. Each SRAM
clock pin has a clock gate and a buffer of its own, and the gate hangs on the
register tree of its lane at the level from which gate and buffer reach the
macro at the registers' depth.

The specification's limits are an insertion delay of at most 590 ps and a
skew of at most 100 ps to every flop and SRAM clock pin, across all levels.
They are shared out between the levels:

.. list-table::
   :header-rows: 1

   * - Segment
     - Insertion
     - Skew
   * - top: clock pin, mux and trunk to each partition's ``clk`` pin
     - at most 290 ps
     - at most 50 ps between taps, after balancing
   * - inside each partition, ``clk`` pin to every sink
     - at most 300 ps
     - at most 50 ps
   * - whole design
     - at most 590 ps
     - at most 100 ps

Each partition's insertion is measured on its own routed layout and written
into its timing view. The top then delays each tap so that the tap latency plus
the partition's measured latency is the same for every partition, within 50 ps,
and builds its own registers' tree to the same total. The trunk to the farthest
tap (the scatter partition, about 200 um east of the root, and lanes 0 and 3,
about 150 um north and south) is about 10 buffer stages of 20 to 25 ps,
so about 250 ps of the 290 ps (estimate). The port budgets count from the mean
clock arrival at the port registers, so the skew among port registers is part
of each port budget.

.. list-table:: Partition trees on their final layouts (``make clock-tree-LEVEL``)
   :header-rows: 1

   * - Level
     - Run
     - Insertion (ps)
     - Skew (ps)
   * - lane
     - P5
     - 214.4 to 237.4
     - 22.9
   * - scatter
     - S2
     - 195.3 to 228.2
     - 32.8

The clock tree measure reads every clock pin of the final layout with its
parasitics at both corners, in ``func`` and in ``shift``, and fails where the
insertion or skew is over the level's share or a register has no clock
arrival. The figures above hold in both modes.

Both partitions stay inside their 300 ps and 50 ps. The partitions' trees use
LVT buffers, because the lane's first tree of RVT buffers reached 312.6 to
327.4 ps (run R1). Each SRAM clock pin has a buffer of its own at the
registers' depth, because two register file clock pins on one register leaf
gave a slew of 123.7 ps and a setup miss of 96.7 ps (run R3). At the top, each
partition's clock pin is a sink of the top's tree, and the tree builder
balances it by the clock tree path of the partition's timing view, so the
pin is reached ahead of the top's registers by the latency of the partition's
own tree. The builder does not always land the pins at the right depth: on
the top of the gated lanes it hung every partition's pin two buffer levels
higher than before, 60 to 100 ps early (run W10). So after the tree each
partition's pin takes the clock net within 40 um at which its registers, by
its view's latency, arrive nearest to the mean of the top's registers, and
up to four BUFx2 beside the pin delay it further while each brings it nearer
(run E7: within -6.8 to +4.4 ps). The tree is built for balance alone, because the builder's timing
mode added 80 ps of insertion (628.2 against 546.7 ps at the latest register
in run T24). The clock multiplexer stands fixed beside ``clk``. An earlier
tree with each partition's pin on a buffer of its own, fed straight from the
multiplexer, measured 865.7 to 1,076.7 ps with a skew of 211.0 ps (run T18),
because the multiplexer's AO22x1 drove 90.8 fF across the die. In run T30
flat timing measured 482.2 to 557.0 ps (skew 74.8 ps) at the slow corner and
296.0 to 367.3 ps (skew 71.3 ps) at the fast corner over 32,619 clock pins
of all levels in the func mode, within 590 ps and 100 ps. The insertion and
skew across the levels come from flat timing of the routed hierarchy
(``make flat-timing``), because the top's own clock report sees each partition
only at its pin. It reads the arrival from the clock's source port at every
flop and SRAM clock pin of every level, clock gates aside, as the mean of the
early and late arrival, in func (``clk``) and shift (``test_clk``) at the slow
and fast corners, and holds every pin to 590 ps and their spread to 100 ps at
both corners. It also fails when the worst hold slack across the levels is
under 5 ps at the fast corner in either mode, and ``make flat-hold-selftest``
sees that bar fail on the hierarchy timed with its hold uncertainty raised
until about 2.5 ps of hold is left.

Sign-off holds every register on a port path within 5 % of the period
(47.15 ps) of their mean clock arrival. The top's registers that stand alone
by a lane's pins (``u_hold``: the hold stage and the ``in_ready`` registers)
each sit on a leaf of their own, which the tree builder balances coarsely: on
the routed layout of run W4 six of them came 40 to 54 ps before the mean, and
the top failed that item at 54.0 ps. The top's ECO stage therefore times the
extracted wires and holds each of the top's own registers within 30 ps of the
mean arrival of every sink (registers, SRAMs and each partition's earliest
and latest register by its view) at both corners; a register that comes
earlier gets clock buffers (``BUFx2_ASAP7_75t_L``, at most three) beside
its clock pin, one at a time, until it reaches the middle of that window,
and the changed nets are routed again. A later clock takes the same time from
the hold of every path into the register, and flat timing counts the port
budgets from a reference that arrived 22 ps before the top's own in run W5,
where the delayed ``u_hold.hold_q[3]`` read 21.9 ps of hold from
``scan_in[24]`` at the top and -0.5 ps flat. So where a delay leaves a data
pin of the register under 32 ps of hold at the fast corner, and under its hold
before the delay, the stage puts hold delay cells (``HB1xp67_ASAP7_75t_R``)
in front of the pin up to the lesser of the two, and stops if the pin's setup
would fall under 0. On the routed top of run W4 the stage inserted two
buffers ahead of each of the six registers and one hold cell at
``u_hold.hold_q[3]/SI`` (21.9 to 33.9 ps), 13 cells in all, with 0 router
violations and no register left outside the window.

Reset
-----

``rst_n`` is asynchronous at the pin and passes a two-stage synchronizer
(``rpt_reset_sync``) on ``clk`` in the top. Each partition, and the top for
its own units, registers the synchronized reset once more
(``rpt_reset_register``) and gives its units an active-high synchronous reset. Every flop has a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset.

Minimum length
~~~~~~~~~~~~~~

Interface, Reset sets the minimum at 16 rising edges of ``clk`` with ``rst_n``
low. The length must cover the internal reset pipeline and the fabric's return
of every credit still out, so that a reset of this block alone leaves every
credit counter equal to the credits that the fabric really holds. The edges are
numbered from 1, the first edge with ``rst_n`` low, and the first sample is
taken as missed by the synchronizer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - first synchronizer stage misses ``rst_n`` low
   * - 2, 3
     - synchronizer stages low, synchronized reset asserted
   * - 4
     - partition reset registers asserted, the last beat that can be sent is loaded into a port register
   * - 5
     - every port, pipeline and queue register is reset, ``wr_valid`` is 0
   * - 15
     - the credit of the last beat (pulse at the latest in cycle 14) is registered and dropped
   * - 16
     - last edge with ``rst_n`` low
   * - 17, 18
     - synchronizer stages high
   * - 19
     - partition reset registers released
   * - 20
     - first edge at which the logic leaves reset, ``in_ready`` rises

The last credit that can still arrive is registered at edge 15, four edges
before the partitions leave reset, so 16 edges cover it with 4 cycles to
spare. ``in_ready`` rises 4 edges after ``rst_n`` rises (5 if the
synchronizer misses the rising edge too), within the 8 cycles that Interface,
Reset allows.

What reset does
~~~~~~~~~~~~~~~

Only control state is reset. Datapath registers, the splitter staging
registers and the SRAM contents keep their values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset state
   * - lane pipeline S1 to S8
     - valid bits cleared, pass and key format of the beats in flight lost
   * - lane FIFO, lane output register, window
     - empty, window credits at ``WINDOW_DEPTH``
   * - write ports
     - ``wr_valid`` 0, credit counters at the pool of 12, incoming credits dropped
   * - ``rpt_command``
     - counting pass, unsigned, ascending
   * - ``rpt_hold``
     - hold and input stop low, ``in_ready`` 0 until the partitions leave reset
   * - ``rpt_prefix``
     - idle
   * - ``rpt_response``
     - queue empty, ``rsp_valid`` 0, sticky status bits cleared

There is one functional clock, so there is no reset of one clock domain alone.
A reset of the whole block while the fabric keeps running is the case that the
credit contract covers.

Floorplan
---------

The data flows from west to east through every level. The first cut (lanes of
185 x 74 um, a scatter partition of 70 x 117 um and a die of 270 x 350 um) was
sized from the planned cells. The outlines below are derived from the first
synthesis instead. The floorplan swaps every flop but the reset and handshake
registers for an SDFH scan flop before it sizes the outline, so each outline
holds the scan netlist's area plus 7 % for taps and repair at the target
utilization.

.. list-table:: First synthesis (RTL of commit 7837ccd)
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - lane
     - 13,493
     - 5,145
     - 7,243, of which 2,165 in cells
   * - scatter
     - 28,309
     - 6,494
     - 4,388
   * - top, own logic
     - 5,083
     - 2,440
     - 1,003

The 7 % allowance must also take the hold buffers that the fast corner adds on
the lane's 964 SRAM inputs, because the typical-only macro views give a hold
time of about 50 ps (estimate). At one BUFx2 (0.073 um2) on most of those
inputs that is about 100 um2, or 4 % of the lane's cells.

Lane
~~~~

The lane is 172.69 x 81.54 um. Its six macros form one row along the south
edge over the whole width, and the cell rows lie above that row. The lane has
no horizontal layer above M4 and the macros block M1 to M4, so every net that
crosses the lane runs on M2 or M4 in the rows above the macros. The height of
those rows and the place where the macro pins escape decide whether the lane
routes. The first floorplan, with both splitter tables on one channel and a
24 um strip of rows east of the macros, left 24.7 um of rows above the macros
and failed global route with 828 nets across 685 tracks (run R5).

Each slot's prefix table faces its own splitter table across a pin channel,
and the two counter tables face each other. The left macro of a pair is MY and
the right one R0, so both pin edges face the channel, and the pairs stand back
to back, two 1 um halos apart. No channel carries the nets of both splitters.
A channel needs a vertical track on M3 or M5 for every net that escapes into
it. M3 and M5 give 1/0.036 + 1/0.048 = 48.6 tracks per um, of which 70 % are
counted.

.. list-table::
   :header-rows: 1

   * - Channel
     - Macros, west to east
     - Escaping nets
     - Width (um)
     - Mouth (um)
   * - 1
     - prefix 0 (MY), splitter 0 (R0)
     - 138 + 520 = 658
     - 19.39
     - 10.92
   * - 2
     - prefix 1 (MY), splitter 1 (R0)
     - 658
     - 19.39
     - 10.92
   * - 3
     - counter 0 (MY), counter 1 (R0)
     - 208 + 208 = 416
     - 12.26
     - 6.90

The rows above each channel are cut for the height of its mouth, where the
escaping nets turn into the rows. Half of a channel's nets turn each way on
free M2 and M4 tracks at 70 % use. M2 has six signal tracks in a row of
0.27 um and M4 a pitch of 0.048 um, which gives 43.1 horizontal tracks per um,
so the mouth of a 658-net channel is 329 / (43.1 x 0.7) = 10.92 um tall.

Every macro is moved by whole nanometres towards its channel until an M3
track runs through its pins and no M5 track lands on them or within 10 nm
behind them. The pins are 24 nm wide and the macro's M4 supply rails end 24 nm
behind them, so an M5 via on a pin would push its M4 landing into the end of a
rail (runs L2 and L3).

The worst cut is the pin edge of splitter 1 (x = 107.7 um), which 898 nets
cross (run L1). At 70 % of 43.1 tracks per um they need 29.8 um of rows above
the macro row, whose keep-outs end at 48.06 um, so the lane must be at least
77.9 um tall. The macro row with its halos sets the width of 172.69 um, and
there is no strip of rows east of it. The height is the least number of rows
that gives the scan netlist's area plus an allowance for repair at 54 %. The
allowance was 7 % until release 1.1 (6,099 um2 of rows, 83.97 um). With the
gated clocks the scan netlist is smaller and the repairs after the tree add
12 % (run E2), so the allowance is 12 %, which gives 5,680 um2 of rows and
81.54 um (run E3). The rows above the macros are then 33.5 um tall, and the
crossing nets take 62 % of their tracks.

The input slice (``in_*``) enters on the west edge above the macro keep-outs
(from 48.06 um up) on M4, ``in_data`` in bit order. Every other pin, the
``record_*`` outputs included, sits on the east edge above the counter pair
(from 34.83 um up) on M4, ``out_entry`` in bit order.

.. list-table:: Lane floorplan runs (Runs, Lane floorplan)
   :header-rows: 1

   * - Run
     - Commit
     - Placed, tree, routed
     - Global route
     - Detailed route
     - Setup, hold (ps)
   * - L4
     - c987ca4, RTL of 584b24c
     - 54.9 %, 57.7 %, 59.3 %
     - no gcell edge short of tracks, 122 % peak
     - 0 violations
     - -31.6, +7.3
   * - L4b
     - 6cb07ef
     - 54.5 %, 57.0 %, 58.7 %
     - no gcell edge short of tracks, 122 % peak
     - 0 violations
     - +3.0, +7.6

Setup is at the slow corner and hold at the fast corner, at the end of
detailed routing. L4 missed on the lane FIFO's output registers to the
``out_entry`` pins. L4b adds the lane FIFO's head select, the launching budget
of 250 ps (Port budgets) and port buffering at placement, and meets setup. Its
hold slack is below the 10 ps that repair aims for, which the repair on
extracted wires after routing restores (+10.1 ps in run P5). The layout check
passes on the placement of L4 (four scan chains of 1,475 flops, ten spare
groups within 26.1 um of every row point). The finished lane of this
floorplan signs off (run P5: SIGNOFF PASS, setup +25.7 ps, hold +8.5 ps).

Scatter partition
~~~~~~~~~~~~~~~~~

The scatter partition has no macros. Its crossbar needs both directions of
wiring, so the outline is kept compact. The outline gives the scan netlist's
area and the port buffers' area plus 7 % at 50 % utilization with the first
cut's aspect of 1.67, which gives 80.46 x 134.46 um. Every port has a BUFx2
buffer beside its pin. The entries, clock, reset and scan enter on the west
edge, the write ports leave on the east edge and the status pins on the north
edge, with ``in_entry``, ``wr_data`` and ``wr_index`` in bit order on M4 and
M6.

Top
~~~

The die is as wide as a 16 um inset on each side, a lane, one 12 um channel
and the scatter partition. Its height is 1.3 times that, or the lane column
(four lanes and three 12 um channels) plus both insets if that is more. Each
inset holds a band of rows at least 14 um wide, so that the port buffers stand
beside their pins, and every port buffer starts on its pin. With a 5 um inset
no row fitted there, the buffers went to the channels and ``in_data[515]``
reached lane 2 at -249 ps (run top-place-5).

With the lane of 172.69 x 81.54 um the lane column is
4 x 81.54 + 3 x 12 = 362.16 um, so the column sets the height. The die is
296.62 x 394.20 um (run E6), 1:1.33, against the specification's 1:1.3. With
the lanes of release 1.1 (83.97 um) it was 296.62 x 403.92 um, 1:1.36.

The lanes are stacked in the west column, ``g_lane[0].u_lane`` at the north,
and every second lane is mirrored (MX), so that lanes 1 and 2 turn their cell
rows towards the clock trunk in the middle channel. The lane column is centred
on the die, so the middle channel lies at mid-height beside the clock pins,
and the lanes are stepped by whole rows, so that every channel stays within
12 um (11.88 um between lanes, 11.93 um at most to the scatter partition).
The scatter partition is centred on the east edge, upright. Its entry pins
face the lane that drives them: lane 0's two slots on its north edge, lane 3's
on its south edge, and lanes 1 and 2 on its west edge in slot order, slot 2
at the north. With all eight slots on the west edge, which spans only 134 um
of the lanes' 372 um, lane 0's and lane 3's buses fell about 100 um along the
12 um channel beside the partition, and the top's global route stopped at up
to 380 % there (runs T15 and T18). The outer lanes' buses now run over the
top's open rows north and south of the partition. Every partition has a 2 um
halo. The top's rows fill the channels,
the margins and the east column, and row pieces down to 7 um are kept, so that
the 8 um between the halos in the channel beside the scatter partition hold
the repeaters of the lanes' buses. The eight 160-bit pair buses run east
through the channels, and lanes 0 and 3 have the longest run.

The prefix-sum engine and the response queue are kept in a square region at
the north-east corner, under the response pins, sized for their cells plus
30 % at 50 % density. Without a region the response queue's read multiplexer
spread along the lanes' east edges and missed by 1.27 ns (run top-place-1). At
the north-west corner of the east column the region took the rows beside lane
0's east pins, and lane 0's buses to the scatter partition and its hold
register missed by 100 ps and more.

The command decoder and the rest of the hold logic are kept together in a
region at the east end of the middle channel, level with the middle of the
lanes' record and ``full_soon`` pins. Left free, their few cells spread over
the whole die and ``stop`` crossed it twice (run T8). A port buffer whose pin
lies on a region belongs to that region's group.

The top's hold and ``in_ready`` registers are fixed by pin, each with its
output inverter, because each drives one pin. Each ``hold_q[i]`` stands beside
lane i's ``hold`` pin, because the lane spends 570 ps behind that pin, and each
``in_ready_q_lane[i]`` beside lane i's ``in_ready`` pin. ``in_ready_q`` stands
beside its port. The copies' next state comes from the command decoder through
``stop``, which reaches them in time only with the command decoder and hold
logic in their region and setup repaired a second time after legalization.
Before that, copies at the lanes' pins missed by up to 260 ps on ``stop``
(runs T3 to T8).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_data``, ``in_keep``
     - west, each pin level with the lane pin it feeds
   * - ``in_valid``, ``in_ready``, ``in_cfg``, ``clk``, ``test_clk``, ``rst_n``
     - west, within 12 um of mid-height
   * - ``wr_`` (write ports and credit returns)
     - east, each pin level with its scatter partition pin
   * - ``rsp_`` (response stream)
     - north, over the east column
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south

Placement results
~~~~~~~~~~~~~~~~~

The goal at placement is a worst setup slack of -47 ps or better at every
level, at the slow corner with the SDC's derates, ideal clocks and placement
parasitics. The first placements missed it at the lane and the top on paths
from partition ports, and the fixes went into the RTL (the lane FIFO's
``full_soon`` and credit logic, the registered counter table port, the held
read addresses, a hold and an ``in_ready`` register per lane, record headers
registered in the lanes) and into the port budgets. The run record Placement
runs gives the failing paths. Utilization is by this document's definition.

The scatter partition is placed with the placer's routability aim, which
inflates cells where the routing estimate runs high. The crossbar's wiring
fills most of the partition, and with the entry pins on three edges a
placement for wire length alone left 63 % of the partition over what detailed
routing fills (run S3). The lane and the top route without it.

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - Latest run
     - Utilization (latest)
     - Worst setup slack (latest)
   * - lane
     - lane-place-1, -102 ps
     - L4b (6cb07ef)
     - 54.5 %
     - +45.9 ps
   * - scatter
     - scatter-place-1, -14.4 ps
     - S4 (e160e49)
     - 50.2 % (5,431 of 10,811 um2)
     - +46.1 ps
   * - top
     - top-place-1, -86 ps
     - T17 (3de6e51)
     - 5.1 % of its own rows in T9 (2,354 of 45,842 um2)
     - +29.4 ps

The top's worst path at placement is the prefix-sum engine's 32-bit running
sum (``u_prefix.running[15]`` to ``running[31]`` in T17), 24 cells and about
1,000 ps of logic against 915 ps. Placement moves it by about 100 ps (-20.1 ps
in T14, -115.9 ps with the routed partition views in T15). The sum is now
split over two cycles in the RTL (commit fbeac75). Placed again on that RTL
(run T19, commit e0849b0), the top's worst setup slack is -11.2 ps, on
``rsp_ready`` to the response queue's count and on the scan ports, and the
running sum is no longer among the worst paths.

The top routes with the scatter partition's entry pins on three edges (see
Floorplan). In run T30 its global route peaks at 117 % with one gcell edge
over its tracks, and detailed route ends with 0 violations. Two further causes
had to go first. The partitions are placed on routing tracks (the macro
placer moves each by up to one track), because 6,181 partition pins stood off
their tracks (run T22). The router's repair against crosstalk is turned off
at the top, because it buffered every net into or over a partition (10,613
buffers on 9,208 nets in run T29), which filled the channel beside lane 1,
and no sign-off limit asks for it.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
   * - top
     - M2 to M7
     - M1, M2 followpins and M5 to M9
   * - lane
     - M2 to M5
     - M1, M2 followpins and M5
   * - scatter
     - M2 to M6
     - M1, M2 followpins, M5 and M6

M2 is the lowest signal routing layer at every level, and M1 is left to the
cells' own pins. Spare cell ties and the nets of revision B therefore carry no
routed M1, so revision B can change them above M1 alone.

Power grid and bumps
--------------------

The supply is VDD at 0.7 V nominal (typical corner) and 0.63 V at the slow
corner. The sign-off ir check computes power at the typical corner, so the
budgets are taken against 0.7 V. The specification's limit on static drop is
3 % per rail, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of supply
     - Budget at 0.7 V
     - Path it covers
   * - top
     - 2.0 %
     - 14.0 mV
     - bumps, M9 and M8 mesh, M7 and M6, vias down to the partition pins and the top's own cells
   * - lane, scatter
     - 1.0 %
     - 7.0 mV
     - from the partition's own top-layer pins to its cells and macro pins

Power estimate
~~~~~~~~~~~~~~

The grid was first sized from cell counts, at 150 mW for the design (an
estimate of 121.9 mW from the first synthesis, with 23 % added for the clock
tree, the hold buffers and the error of the estimate). The sign-off power
check then measured far more in the lanes, so the grid is sized from the
measured figures of release 1.1 (run W8), which stay the larger. They come
from the sign-off power check on the testbench's whole workload run (3,787
cycles) at the typical corner, and include the limits' allowance for IR
analysis of 3.0, 3.0 and 2.0 mW on each prefix, splitter and counter table.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (mW)
     - Release 1.1, W8 (mW)
     - Current per rail at 0.7 V (mA)
   * - lane (each)
     - 26.1
     - 50.9
     - 72.6
   * - scatter
     - 12.6
     - 5.9
     - 8.3
   * - top (own cells)
     - 4.9
     - 2.3
     - 2.3
   * - design
     - 121.9
     - 211.6
     - 302

The lanes draw 96 % of the current, all of it in the west column, which gives
4.5 uA per um2 there against 2.5 uA per um2 over the whole die. The grid is
therefore sized for the lane column.

A lane's power breaks down as below (``scripts/power_table.py`` on the
instance table of each lane sign-off run, both slots added up). The SRAMs
draw 1.345 pJ on every clock edge, rising or falling, whether or not they are
enabled, so in release 1.1 they drew 22.9 mW on their clock pins alone. The
macro clock gates (Memories, Macro clocks) and the FIFO entries' gates took
the lane's own draw from 34.9 mW to 17.3 mW (run E3, at 3b46bb1 with the
lane sized for 12 % repair).

.. list-table::
   :header-rows: 1

   * - Part of a lane
     - Release 1.1, W8 (mW)
     - Gated clocks, E3 (mW)
   * - SRAMs, clock pins and internal
     - 22.81
     - 9.08
   * - SRAMs, leakage
     - 0.77
     - 0.77
   * - SRAMs, switching on their outputs
     - 0.07
     - 0.05
   * - flip-flops
     - 6.86 (2.95 in the two FIFOs, 2.01 in the lookup stages)
     - 4.23 (0.36 in the two FIFOs, 1.96 in the lookup stages)
   * - clock buffers
     - 2.99 (2.42 at the leaves)
     - 1.96 (1.49 at the leaves)
   * - clock gates
     - 0.03 (20)
     - 0.05 (42)
   * - hold and delay buffers
     - 0.23
     - 0.17
   * - other logic
     - 1.10
     - 1.00
   * - own draw
     - 34.86
     - 17.31
   * - IR allowance of the limits
     - 16.00
     - 16.00
   * - power_mw
     - 50.86
     - 33.31

The lane's standard cells therefore draw 11.2 mW in release 1.1 and 7.4 mW
with the gated clocks, not 50.8 mW less the macros' 16 mW. The 16 mW is the
limits' allowance for IR analysis, which comes on top of the macros' own
Liberty power.

Where the check loads a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off ir check takes a hardened partition as one load. It draws the
lane's 72.6 mA out of the nodes where the lane's M5 pin straps cross the
lane's horizontal centre line (the load line), 41.985 um from its lower edge,
spread over its 32 VDD and 32 VSS straps (2.27 mA a strap on average). Every
milliampere therefore travels down the top's grid to that line and then along
the 0.12 um M5 straps, at 3.86 ohm per um, to the node. In the grid of the
first layout, whose M6 pairs crossed the straps 4.8 um and 5.2 um from the
line, that last run alone cost about 23 mV, and the check read 4.53 % (VDD)
and 4.32 % (VSS) against the top's 2.0 %. The grid below brings the feed onto
the line and lowers the drop of the mesh above it.

Bump array
~~~~~~~~~~

The bumps form a square grid of 40 um pitch, with VDD and VSS alternating as a
checkerboard. Site (i, j), counted from the south-west site, is VDD when
i + j is even and VSS when it is odd. The grid is centred on the die and every
site lies at least 15 um inside the die edge:

.. list-table::
   :header-rows: 1

   * - Axis
     - Sites
     - First site
     - Site k
   * - x (die width W)
     - ``nx = floor((W - 30) / 40) + 1``
     - ``x0 = (W - 40 (nx - 1)) / 2``, rounded down to the 0.08 um track grid
     - ``x0 + 40 k``
   * - y (die height H)
     - ``ny = floor((H - 30) / 40) + 1``
     - ``y0 = (H - 40 (ny - 1)) / 2``, rounded down to the 0.08 um track grid
     - ``y0 + 40 k``

The die gives 7 columns and 10 rows, so 70 sites, 35 VDD and 35 VSS, and each
bump of the lane column carries about 14.5 mA (3,200 um2 of its own net at
4.5 uA per um2).

Each bump has a pad 16 um across, which joins every M9 strap of its own net
that runs under it (two or three straps at the M9 pitch below). Sign-off takes
the bumps as ``power.sources``. The floorplan script finds those straps in the
built grid and writes one feed point on each of them every 2 um along the
pad, 640 points a net (``build/rpt/floorplan/power_sources.toml``), which is
copied into ``signoff/rpt.toml``. ``make signoff`` stops when the two lists
differ. A single point a bump, as in the first layout, leaves the current to
spread from a contact of about 1 um, which costs three times the drop of the
pad (8.2 mV against 2.4 mV in the estimate below).

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Where
   * - M9
     - vertical
     - 2.0 um wide, 1.0 um apart, VDD and VSS alternating (one of each net every 6 um), a VDD strap centred 1.5 um west of the first bump column
     - whole die
   * - M8
     - horizontal
     - the same pattern in y, from the first bump row
     - whole die
   * - M7
     - vertical
     - over each lane: a VDD strap 0.544 um wide centred on every VDD pin strap of the lane (every 5.4 um), and a VSS strap 0.072 um west of it; elsewhere VDD and VSS pairs 0.544 um wide every 10 um
     - lanes; whole die elsewhere, landing on the scatter partition's M6 pins
   * - M6
     - horizontal
     - over each lane: a VDD strap 0.416 um wide centred on the load line, a VSS strap 0.544 um wide 0.2 um to each side of it (centres 0.68 um from the line), and VDD and VSS pairs every 10 um, 10 to 40 um from the line; elsewhere pairs 0.544 um wide every 10 um
     - lanes and the top's own rows, never over the scatter partition
   * - M5, M2, M1
     - as in the partitions
     - straps and followpins
     - the top's own rows

The top routes no signal above M7, so M8 and M9 are given to the grid at the
widest strap (2.0 um) and the closest spacing of wide metal (1.0 um) that the
rules allow, 67 % of each layer. The lanes' M6 and M7 straps belong to a grid
of each lane instance, so they follow the lane's pins in both orientations,
and the top's own M6 and M7 pairs stop at the lane's 2 um halo. The layout
tool leaves 0.2 um between the line's VDD strap and its VSS neighbours, not the
0.072 um of the spacing rule, because their via arrays to M5 need it.

The top's 14.0 mV are shared out by segment for VSS, the net that can't sit on
the load line. Each estimate takes a lane's average strap current of 2.27 mA.
The check spreads a lane's load unevenly over its straps, so each share keeps
some room above its estimate.

.. list-table::
   :header-rows: 1

   * - Segment
     - Share (mV)
     - Estimate (mV)
     - How it is met
   * - bump pad, M9 and M8 mesh
     - 4.0
     - 2.4
     - a mesh of 0.401 x 6 / 2 = 1.2 ohm per square on each net, each bump feeding a disc of radius R = 31.9 um from its pad (a = 8 um): ``I Rs / 2 pi (ln(R / a) - 1/2)`` at I = 14.5 mA
   * - M7 down to the load line
     - 3.5
     - 2.5
     - the M8 straps of each net cross every lane M7 strap every 6 um, so the line lies at most 3 um from a crossing on either side: 0.737 ohm per um x 3 um, two paths in parallel, at 2.27 mA
   * - via stacks M8 to M6
     - 1.0
     - 0.4
     - V7 arrays of 182 cuts and V6 arrays of 28 to 49 cuts, at 8.2 ohm a cut
   * - M6 to the pin strap
     - 0.5
     - 0.3
     - VSS runs 0.42 um along its M6 straps from the M7 strap to the pin strap, half the current on each side; VDD meets its pin strap under the M7 strap
   * - V5 and the M5 pin strap to the load node
     - 5.0
     - 3.8
     - V5 arrays of 16 cuts (12 on the line's VDD strap) at 11.8 ohm a cut; VSS runs 0.68 um of M5 from each neighbour to the node (3.86 ohm per um), VDD none
   * - total
     - 14.0
     - 9.4 (VSS), 7.7 (VDD)
     -

Trial IR-4 laid the top out on this grid and read 0.98 % (6.9 mV) on VDD and
1.15 % (8.1 mV) on VSS, under the estimate (run record Top IR drop). These
choices were weighed and left out:

- Denser bumps: the 40 um pitch is kept. Spreading each bump's feed over its
  pad gains more, because the drop grows with the logarithm of the contact's
  size.
- Wider M5 pin straps in the lane: they would shorten the last segment, but
  the lane would be rebuilt and signed off again, and the total is met
  without it.
- M7 over the lanes at 10 um: the line's straps would carry the current up
  to 5 um sideways on M6 (0.70 ohm per um), about 2 mV more.

Partition grids
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Pins
     - Measured current per rail
   * - lane
     - M1 and M2 followpins, vertical M5 straps 0.12 um wide (one VDD and one VSS every 5.4 um) over the rows and the macros, joined to the macros' M4 supply pins
     - every M5 strap
     - 72.6 mA
   * - scatter
     - M1 and M2 followpins, M5 straps as in the lane, horizontal M6 straps 0.288 um wide (a pair every 5.4 um)
     - every M6 strap
     - 8.3 mA

A partition is fed at all pins on its top layer, so the drop inside it is the
rail drop between straps. With a strap of each net every 5.4 um, no cell is
more than 2.7 um from one along its rails. The lane's cells drew 11.2 mW in
release 1.1 (Power estimate), about 2.6 uA per um2 of its 6,036 um2 of rows,
so a rail pair (M1 and M2 in parallel, about 28 ohm per um) carries about
0.7 uA per um and drops under 0.1 mV over 2.7 um (estimate). The partitions' 1.0 % is therefore met by a grid
whose top-layer straps cover the whole partition. The macros draw their power through their own
supply pins, so the M5 straps must cross every macro and connect to its pins.

Test
----

Every flop is an SDFH scan flop, except the flops below, which stay out of the
chains and keep sampling reset during shift. That way no port acts on scanned
state when shift ends with ``rst_n`` low. SDFH has only a QN output, so a chain
inverts its data at every flop.

.. list-table::
   :header-rows: 1

   * - Flops kept out of scan
     - Instance
     - Count
   * - reset synchronizer
     - ``u_reset_sync`` (``rpt_reset_sync``)
     - 2
   * - partition reset registers
     - ``u_reset_register`` (``rpt_reset_register``) in every partition and in the top
     - 6
   * - handshake registers
     - ``in_ready_q`` and ``in_ready_q_lane[3:0]`` (``rpt_hold``), ``wr_valid_q`` (``rpt_write_port``), ``rsp_valid_q`` (``rpt_response``)
     - 5, 4, 1

The four ``in_ready_q_lane`` copies stay out of scan with ``in_ready_q``,
because each lane loads its input registers on its own copy and would
otherwise take a beat from scanned state. The four ``hold_q`` copies are scan
flops. In all 18 flops stay out of the chains.

Scan chains
~~~~~~~~~~~

The chain counts are set in ``rpt_pkg`` and give 32 chains at the top's
``scan_in`` and ``scan_out`` ports. Each partition's chains are stitched by
placement after global placement, and the top connects them to its ports. No
chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains per instance
     - Longest chain (run)
     - Load time at 200 MHz
   * - lane
     - 4 (``LANE_SCAN_CHAINS``)
     - 1,475 (L4)
     - 7.4 us
   * - scatter
     - 8 (``SCATTER_SCAN_CHAINS``)
     - 812 (scatter-place-2)
     - 4.1 us
   * - top
     - 8 (``TOP_SCAN_CHAINS``)
     - 301 (T9)
     - 1.5 us

The lanes' chains are the longest and set the load time of about 7.4 us per
pattern.

The scan shift simulation (``tests/scan``, ``make scan``) runs a level's
placed or routed netlist with the kit's cell models and the macro models. It
shifts a different maximal-length sequence through every chain in ``shift``
with ``rst_n`` low, measures each chain's length from where the sequence
arrives and requires the stitched count, with the inversion of an odd or even
number of QN outputs. It then ends shift with ``rst_n`` low, switches to
``func`` and fails when a handshake output is high or unknown over the 16
edges of the minimum reset. It passes on the routed lane (four chains of
1,475) and scatter partition (eight chains of 812 or 805) and on the placed top
with both routed partitions (32 chains).

Coverage left out
~~~~~~~~~~~~~~~~~

The flops kept out of scan can be neither loaded nor unloaded by a chain. Their
own faults, and the faults that only they control, are left out of scan
coverage:

- the reset synchronizer and the partition reset registers, and the reset
  fan-out that only a functional reset can exercise
- the enables that the ``in_ready_q_lane`` copies drive into the lane input
  registers, the ``in_ready`` port behind ``in_ready_q``, the port valid paths
  behind ``wr_valid_q`` and the response handshake behind ``rsp_valid_q``

The data inputs of the handshake registers drive ports directly, so their
cones can still be observed at the pins after a capture. These are 18 flops of
about 32,000 and their cones hold a few hundred of the design's several
hundred thousand stuck-at faults, well under 0.1 % (estimate). No ATPG run is
part of this project, so the figure is not measured. The reset pin and the
handshake ports are covered by the functional testbench instead.

Clock gates use ``ICGx*_ASAP7_75t_R`` behind ``rpt_clock_gate``, with the test
enable driven by ``test_mode``, so every gated register shifts in ``shift``.

Spare cells
-----------

Every level carries spare groups on a square grid. A group holds an INV, a
NAND2, a NOR2, an AOI22, an AO22 with its own INV (the 2-to-1 mux, because the
kit has no mux cell) and one SDFH scan flop, about 3.1 um of row. The farthest
point from a square grid of pitch p is at the centre of a square, p / sqrt(2)
from its corners, so a reach of 30 um needs p of at most 42.4 um. The grid is
42 um or finer. The points of each axis are spaced L / ceil(L / 42) over the
level's extent L and offset half a space from its edges, so the corners of the
standard-cell area are covered as well as the middle.

The scatter partition also holds a group beside each write port's credit
registers, placed first at their centroid, because revision B rebuilds the
grant test from those registers. The nearest grid groups lay 13 to 37 um from
the grant gates, and a 1x spare with that much wire on each side costs 150 to
240 ps on a path with 78 to 120 ps in hand.

A grid point that falls on a macro, a halo or a pin channel moves to the
nearest row, and a point within 10 um of another group is dropped. Groups are
then added at any row point still farther than 30 um from every group. The
floorplan check measures the largest distance from any row point to the
nearest group, and a level passes only at 30 um or less.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Extent (um)
     - Grid of at most 42 um
     - Groups placed
     - Farthest row point
   * - lane
     - L4
     - 172.69 x 83.97 (81.54 since run E3)
     - 5 x 2
     - 10 per lane
     - 26.1 um
   * - scatter
     - ``make signoff`` at 13bd420
     - 79.92 x 133.92
     - 2 x 4, and one beside each write port
     - 11 (one grid point fell within 10 um of a write port's group)
     - within 30 um (placed layout check passing)
   * - top
     - T9
     - 297.11 x 403.92, own rows only (296.62 x 394.20 since run E6)
     - 8 x 10
     - 62
     - 27.7 um

The design then holds 113 groups, so 113 spare flops and 678 spare gates.
The top needs many groups
for its area because its rows are long, narrow channels between the
partitions.

Spares are created after global placement with their inputs tied by tie cells
of their own group, and the spare gates are set dont_touch. The spare flop is
not, because a dont_touch flop stops the clock tree builder.

The spare flop in revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision A the spare flop's clock pin is off the tree. Its CLK, D, SI and SE
pins are tied low by a TIELO cell, and QN is left open. With a constant clock
pin and a constant data pin it is neither a clocked endpoint nor a path
startpoint, so timing should see no unconstrained endpoint and no unclocked
register in its fan-out. Only a sign-off run on a layout with the spares in
confirms this. It is in no scan chain, and the scan check counts spare flops
apart from the chains. Revision B moves its CLK pin to the nearest existing
clock leaf net and splices SI and QN into the nearest chain, so no new clock
buffer is needed.

Cell flavours
-------------

SLVT cells are used only where a path needs them. They must stay at or under
28 % of the standard cells of every level (fill, decap and taps excluded), so
the whole design stays under the same limit. The project's own layout check
counts them on the final layout of each level, because the sign-off command
does not.

Verification
------------

The top-level testbench (``rpt_tb``) drives the block only through its pins and
compares everything it sees with the reference model (``rpt_model``), which is
written from the Interface specification alone. The model takes every accepted
beat in acceptance order and predicts every response word and every pair of the
scatter pass with its exact index. The bench never looks inside ``dut``. The
partitions are tested where they stand in the top's testbench. The counter
stage, the lane, the lane FIFO, the scatter partition and the top also have
unit benches in ``tb/unit/``.

Checks in every run
~~~~~~~~~~~~~~~~~~~

These checks run in every cycle of every run, whatever the stimulus:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Check
   * - Input stream
     - ``in_ready`` is 0 in the cycle after a configuration beat is accepted, and never unknown. Idle cycles carry random data, keep and ``in_cfg``.
   * - Write ports
     - Every pair leaves on port ``index[3:2]``, with its own pair data and the model's index, exactly once. A pair that the model does not expect, or one never written, fails. A beat has one or two pairs.
   * - Credits
     - A port sends a beat only while it holds a credit (two in revision B), counted from a pool of 12. The fabric returns one credit per port per cycle, by default in the cycle after the beat, and in some runs after 1 to 10 cycles.
   * - Responses
     - Words match the model in order, ``rsp_data`` holds while a word waits, and ``rsp_valid`` falls only after the word is taken (except in reset).
   * - Status
     - Every bit except ``IDLE`` is predicted, ``NEAR_WRAP`` as the model's revision gives it. A word with ``IDLE`` set fails if a pair of an earlier beat has not been written or its credit has not returned.
   * - Reset
     - From the 5th rising edge after ``rst_n`` falls to its release, ``in_ready``, ``wr_valid`` and ``rsp_valid`` are 0. They stay 0 until ``in_ready`` rises, which must happen within 8 cycles of the release. The fabric owes no credit at the release.
   * - Clock
     - The measured period is within 1% of ``+period_ns``.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after
200,000 cycles, and every wait in a run has its own limit.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Stimulus
     - Covers
   * - ``workload``
     - 512 beats of uniformly random keys through both passes, with prefixes mapped to buckets through three splitters each. Prints the three figures. The lone pair is timed from the edge that accepts it to the edge after which it is on the ``wr_`` pins.
     - Design review 3 (scatter rate), the 17-cycle budget
   * - ``tables``
     - Every prefix, splitter and counter entry of every slot written with its own random value and read in the next beat, staged splitters read before their group is written, a prefix sum over random 32-bit counts (wrapping), and beats of mixed records with random keep bits.
     - Table access, order within a beat
   * - ``same_bucket``
     - Runs of 24 beats with all eight pairs in one bucket, then beats alternating between two buckets. Counter reads directly behind the bursts with the response stream held, and in the scatter pass credits withheld port by port.
     - Counter bypass, design review 1
   * - ``formats``
     - Unsigned, signed and double keys, each ascending and descending: 0, all ones, -0.0, +0.0, both infinities, NaNs and neighbours, with splitters on, just above and just below each key. Prefix 0xFF uses splitter counts 0 to 5 with base 255 minus the count and zero in the unused splitters.
     - Key transform, design review 12, all-ones key without overflow
   * - ``holds`` (2 seeds)
     - Random per-slot tables, random keep bits and gaps, reads mixed in, credit delays up to 10 cycles, and stretches of up to 40 cycles of withheld credits and of ``rsp_ready`` low in both passes. Ends with a contention check on every port from each of the eight groups of four adjacent slots (slots 0 to 3, 1 to 4, and so on to 7 to 2): 48 full beats, one every second cycle, with the group sending every pair to the port and the other four slots one pair every fourth beat, in turn. Then two irregular loads of 48 beats that repeat every four beats and give port 3 17 pairs in every four beats. The bench counts a pair's wait from the edge that accepts its beat to the edge at which it samples the pair on the write-port pins, one cycle more than the Interface counts (a lone pair counts 12), and fails a count over 32 (on the RTL of f36eda4, 22 in every group load, 28 and 23 in the irregular loads).
     - Design review 1, the write ports' rotation (Interface, Write ports)
   * - ``back_to_back``
     - Counting in two formats, ``PREFIX_SUM``, reads and a counter write, and a scatter pass with ``SET_MODE`` every few beats, all without one idle beat. A counter read and a status read meet a held response stream. A status read directly behind the last scatter beat. A ``COUNTER_READ`` of slot 2 alone directly ahead of a ``STATUS_READ``, of a ``PREFIX_SUM`` and in the same beat as a ``STATUS_READ``, first with the response stream held and then with it random.
     - Design review 2, 4, 9 and 10
   * - ``errors``
     - Unknown opcodes, global opcodes in positions 1 to 7 (a ``PREFIX_SUM`` there must not sum), ``SET_MODE`` with format 3, empty beats, ``NOP`` records, clear-on-read, and an extra credit on each port followed by a check that every port, one at a time, still sends exactly 12 beats (11 in revision B) with its credits withheld. A ``STATUS_READ`` in position 0 with a bad record in each of positions 1 to 7 and a ``COUNTER_READ`` in another position, with and without clear, each between two status reads. The word must report ``BAD_RECORD``, and a clearing word must leave it clear. Prefix sums over counts written by ``COUNTER_WRITE``: 0x7FFF_FFFF in every third bucket of every slot, whose sums pass bit 31, and then a single count with bit 31 set in the engine's first read (slot 0, bucket 0), its last (slot 7, bucket 255) and a random slot and bucket. ``NEAR_WRAP`` must never read 1 in revision A. In revision B it must stay 0 for the counts below 0x8000_0000, read 1 after each count with bit 31 set, stay 1 across a second status read and in the clearing read that returns it, and read 0 after that read and after a reset.
     - Bad records, design review 5, ``NEAR_WRAP`` in both revisions (design review 16)
   * - ``resets`` (2 seeds)
     - Power-up from a random state, then a reset with the block idle (tables must keep their contents), in a counting pass with reads held, in a scatter pass with credits out and stray credits during reset, in a prefix sum, and with table writes in flight. Each reset holds ``rst_n`` low for exactly 16 rising edges and offers a status read from the release on, once offered only in the first cycle with ``in_ready`` high. After the scatter-pass reset, a port must send exactly 12 beats (11 in revision B) with its credits withheld.
     - Design review 5
   * - ``regroup``
     - Double keys with random tables, counted in full beats, then scattered in shuffled, sparse beats with gaps, every pair in its own slot.
     - Design review 11
   * - ``reserve`` (revision B only)
     - Each port in turn with its credits withheld and 64 pairs for it. It must stop after 11 beats with pairs still waiting and send nothing for 300 cycles, and then send exactly one beat for each of two credits returned one at a time. Then all four ports are held at one credit, the fabric makes a flush write into each port's free entry (which fails when a port has all 12 credits out), no port may send for 100 cycles, and the fabric returns every credit back to back. Every pair must leave, and the status must show ``IDLE`` with no ``CREDIT_ERROR``.
     - Revision B's credit reserve, design review 17

Not covered by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review 6 (handshake outputs after scan shift) belongs to the scan shift
simulation (Test, Scan chains). The bench only checks that the handshake
outputs are 0 in reset. The four-state reset simulation (``tests/fourstate``,
``make fourstate``) runs the ``back_to_back`` and ``resets`` runs on the RTL
with the macro models from unknown registers, with ``rst_n`` low for the 16
edges of the minimum reset, and fails when ``in_ready``, ``rsp_valid``,
``wr_valid``, ``wr_mask`` or ``scan_out`` is unknown at any edge from the
fifth edge of reset on. Design review 7, 8 and 13 are physical.

Withholding credits for longer than 10 cycles breaks the fabric's side of the
credit contract on purpose. The block must then only stop sending, and no reset
falls in those stretches.

Known weaknesses
~~~~~~~~~~~~~~~~

The mutant check at the top catches 29 of 30 mutants and 18 of 20 control
mutants (``make signoff`` W2 at 775a3bc and W6 at 8dc481a). The three survivors are weaknesses that
no test can remove:

- Mutant 92 (``rpt_arbiter.sv``, ``first != '0`` stuck at 1 in port 2's pointer
  update) is equivalent to the RTL. When ``first`` is 0, ``last`` is 0 too and
  the loop assigns nothing, so the pointer keeps its value either way. A miter
  of the arbiter against the mutant is proved by k-induction
  (``make miter-arbiter-92``, run M1), and a control mutant fails it.
- Mutant 12 (``rpt_lane.sv``, lane 1 slot 0's ``response_valid`` left out of
  ``slot_busy``) changes no word, no order and no count. Its only effect is
  that ``in_ready`` rises one cycle earlier after a ``STATUS_READ`` or
  ``PREFIX_SUM`` behind a read of slot 2, and the Interface specification
  fixes how long ``in_ready`` stays 0 after a global command only for a
  ``PREFIX_SUM`` of an idle block. The term is redundant for ordering.
- Mutant 104 (``rpt_prefix.sv``, the reset of ``count_stage`` left out) differs
  only after a reset shorter than two cycles, because the stage takes
  ``data_stage.valid``, which is reset, and the minimum reset of 16 edges rules
  that out (Revision B verification).

The scatter partition draws its own mutants. Its check (``signoff run
signoff/rpt_scatter.toml --only bench,mutants`` with the tests of f36eda4) catches 29 of 30
mutants and 18 of 20 control mutants, against 27 and 14 before the tests
below. The pool check of every port in ``errors`` catches mutant 13 (port 0's
credit sum), the contention groups of ``holds`` catch mutants 92, 100 and 102
(arbiter pointer updates), and its two irregular loads catch mutants 27 and
105, which stretch a wait to 33 cycles.
The three survivors change nothing that the Interface specification fixes:

- Mutant 4 ties the test enable of one entry clock gate in slot 0's window to
  0. It differs from the RTL only while ``test_mode`` is 1, which no
  functional run drives, and the RTL holds no scan chains. The scan shift
  simulation shows on the netlist that every gated register shifts.
- Mutant 109 also loads an arriving entry into position 3 of slot 5's window.
  Position 3 holds a live entry after the edge only when the entry arrives
  there anyway, because the lane sends only on one of the window's four
  credits. A miter of the window against the mutant, driven by a lane that
  spends only the credits it holds, is proved by PDR in SymbiYosys
  (``make miter-window-109``, run M1). The same miter fails when the lane ignores its
  credits. The miters and what they leave out are described beside them in
  ``tests/cases``.
- Mutant 103 keeps port 3's pointer on an even candidate, so a slot whose head
  was granted last keeps first place for one more cycle. The pointer still
  passes every requesting candidate before it comes back, so no slot is
  starved. Its longest wait was 31 cycles over the loads of ``holds``, the 350
  loads of four busy slots at port 3 and about 3,500 loads that repeat every
  four beats and offer a port at most 17 pairs in any four beats, most of them
  from a search for long waits (a probe outside the repository).

With the gated lanes the top's draw moved (the top's sign-off on run E8's
databases in the clone of W12, ``signoff run signoff/rpt.toml``, and again
in the release run W13 of release 1.2: 29 of 30 mutants and 17 of 20 in
control). Its survivors are 12 and 92 as above, 106
(``rpt_prefix.sv``, the condition ``if (rst)`` of the engine's stage held at
0), which is the reset of ``count_stage`` left out, described above as 104,
and a new 104: ``s2_kind.prefix_read`` held at 1 in lane 1 slot 0's prefix
clock enable. That mutant clocks the prefix table for every beat in S2 that
the hold lets advance, which changes only power, because the beat in S3
takes its entry at the same edge. The macro clock bench fails on it
(``tb/unit/rpt_macro_clock_faults.sh``).

The lane draws its own mutants, and with the gated clocks three of them
survive its check (run E3, ``signoff run signoff/rpt_lane.toml``, 28 of 30
and 18 of 20 caught; in the release run W13, 29 of 30 and 18 of 20, with
survivors 15, 101 and 106). Each changes only when a macro is clocked or what it
sees while its clock is stopped:

- Mutant 15 clocks slot 0's counter table read port at every edge. Under the
  hold the port then reads the held bucket again, as release 1.1 did, so no
  output changes and only power rises. The macro clock bench
  (``tb/unit/rpt_macro_clock_tb.sv``) fails on it as a power fault, as its
  fault script shows (``make unit``).
- Mutant 106 clocks slot 1's splitter table for every splitter write instead
  of the write of splitter 3. The extra edges read the table while the beat
  in the read stage is a splitter write, whose read data nothing uses. The
  macro clock bench fails on it in the same way.
- Mutant 101 drops ``!hold`` from slot 1's prefix table write enable. The
  write enable then rises under the hold, but the table's clock gate passes
  no edge while ``hold`` is 1, so the macro never sees it and the mutant is
  equivalent to the RTL. A miter of the lookup against the mutant proves it
  with ``test_mode`` at 0 (``make miter-lookup-101``, run M2), and fails with
  ``test_mode`` free, where the gate passes every edge.

The Interface specification states no bound on the wait of a pair at a
contended write port. A port sends at most 2 pairs a cycle, and the wait of a
pair depends on the whole load around it, so no bound has been shown for
every load. The ``holds`` loads keep the bench's own limit of 32 cycles in
its count, which is one cycle more than the Interface's (run I1; 22, 28 and
23 on the RTL), and mutants 27 and 105, which stretch a wait to 33 in that count, are
caught by one cycle only.

Seen to fail
~~~~~~~~~~~~

Each fault below was put into a copy of the RTL (tree ef1eb3a and the one before it) outside the
repository. Every test was run at seed 1 in Verilator, and the table gives the runs that failed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Injected fault
     - Runs that failed
   * - Splitter compare ``<`` instead of ``<=``
     - workload, formats
   * - Splitters beyond ``count`` compared
     - workload, same_bucket, formats, holds, back_to_back, resets, regroup
   * - Counter bypass removed
     - all but tables
   * - Credit counter reset to 11
     - all but tables
   * - No ``in_ready`` bubble after a configuration beat
     - all nine tests
   * - Prefix-sum end reported at bucket 0xF0
     - all nine tests
   * - ``IDLE`` always set
     - workload, formats, holds, errors, resets, regroup
   * - ``in_ready`` set by reset
     - all nine tests

RTL freeze
----------

The RTL of revision A is frozen at commit fbeac75, the split of the prefix-sum
running sum over two cycles. Both partitions were routed on that RTL (runs P5
and S4), and the top placed on it within the placement goal (+26.7 ps in run
T25), so no layout run called for another RTL change. A later change to
``rtl/`` must name in its commit the report, review finding or failing test
that calls for it. Revision B's RTL changes stand apart as patches in ``eco/``.

Release 1.2 changes the lane's RTL once, for power, on the evidence of
release 1.1's power instance table (run W8): the SRAM clock gates and the
lane FIFO's entry and output gates (commits e8defbf and 3b46bb1, Memories,
Macro clocks). No other unit changed, and the interface, the pipeline and
every cycle count stay as they were.

Revision B
----------

Revision A serves the current write fabric and revision B its next stepping.
Both ship. Revision B is two metal-only changes, each a script on the revision
A database that uses at most 30 spare gates, proved equivalent to the revision
B RTL. The revision B RTL is a patch in ``eco/``.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit and level
     - Logic
     - Spare cells (planned)
   * - Grant only while two or more credits remain, keeping one credit for the fabric's flush writes
     - ``rpt_write_port`` (its ``grant_open`` test) in the scatter partition
     - per port, the grant test counts the credit counter plus the credit returned in the same cycle, and passes at two instead of one
     - 4 per port (NOR2, INV, NAND2, AO22), 16 in all
   * - Sticky ``NEAR_WRAP`` status bit, set when ``rpt_prefix`` reads a count with bit 31 set
     - ``rpt_prefix`` and ``rpt_response`` in the top
     - the set term alone: a valid count read with bit 31 set in either of its two counts. Revision A's netlist already holds ``near_wrap_sticky`` with its clear on a clearing ``STATUS_READ``, its hold term and status bit 1
     - about 3 gates, no flop

Revision A grants while the counter plus the returned credit is at least one.
Revision B needs counter bits 3 to 1 ORed (NOR2 and the INV of bit 1 into a
NAND2), and that term ORed with bit 0 and the returned credit in an AO22 whose
first pair is tied together. The change sits on the crossbar's grant path, so
its spare gates are taken from the groups nearest each write port. The
second change needs no flop, because synthesis keeps ``near_wrap_sticky`` in
revision A (every register is kept), on an ungated leaf of the top's tree and
in a scan chain, with its set input tied to 0. In revision A the status bit
reads 0. With the slow fabric, revision B lowers the scatter rate at
the lane FIFO depth of 6 from 6.67 to 6.18 pairs per cycle (Scatter throughput).

Layers through M1 stay identical and no cell moves. Every spare input is tied
on M2 or above, and every net of revision B is routed on M2 or above, so the
changes touch V1 and the layers above it only. Revision B has its own sign-off
configuration with the same limits, a ``[frozen]`` table that holds the base
layers and the placement of revision A, and its own targets. The hand-off is
complete when both revisions sign off and a layer XOR of revision B against
revision A is empty through M1.

Revision B verification
~~~~~~~~~~~~~~~~~~~~~~~

Revision B's RTL, reference model and testbench are revision A's files with
three patches applied: ``eco/revb/rtl.patch``, ``eco/revb/model.patch`` and
``eco/revb/bench.patch``. ``make revb-src`` copies ``rtl/``, ``sim/``,
``model/`` and ``tb/`` to ``build/revb/src`` and patches the copy, and it does
so again only when the content of those files or patches changes. The design
files ``designs/rpt_revb.json`` and ``designs/rpt_scatter_revb.json`` name the
copy, so revision A's files still build revision A. ``make signoff-ci-revb``
runs the bench of both revision B configurations and the coverage and mutants
of the top.

The model patch gives the model revision B's behaviour. Every count with bit 31
set that a ``PREFIX_SUM`` reads sets ``NEAR_WRAP``, and every port keeps one
credit back (``MODEL_RESERVE``). A prefix sum over a count that the model does
not know fails as bad stimulus in revision B, because the bit would then be
unknown. The bench patch makes every credit check follow the reserve. A beat
sent with one credit left fails, and the pool checks of ``errors`` and
``resets`` expect 11 beats. It also adds the ``reserve`` run as the twelfth run.
The ``NEAR_WRAP`` part of ``errors`` belongs to revision A's testbench and takes
its expectation from the model, so in revision A the same run checks that the
bit is never set.

The figures below come from ``signoff run signoff/rpt_revb.toml --only
lock,design,bench,coverage,mutants -j 2`` on the sources of this section, and
revision A's from the sign-off checks of commit 6660175. The ``workload`` run returns
every credit in the cycle after its beat, so a revision B port never falls
below two credits and the figures equal revision A's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Revision A
     - Revision B
   * - ``count_pairs_per_cycle``
     - 8.0 or more
     - 8.000
     - 8.000
   * - ``scatter_pairs_per_cycle``
     - 5.0 or more
     - 6.533
     - 6.533
   * - ``idle_latency_cycles``
     - 17 or fewer
     - 11
     - 11
   * - Line and branch coverage
     - 90 %
     - 100 % and 100 %
     - 100 % (472 lines) and 100 % (194 branches)
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

Mutants 12 and 92 survive as in revision A (Known weaknesses). The third
survivor, mutant 104, removes the reset of ``count_stage.valid`` in
``rpt_prefix``, which the ``NEAR_WRAP`` set term reads in revision B. The stage
takes ``data_stage.valid``, which is reset, so it is 0 from the second cycle of
any reset. ``near_wrap_sticky`` is held in reset in the same cycles, so the
mutant differs only after a reset shorter than two cycles, which the minimum
reset of 16 edges rules out.

Each check of revision B was seen to fail once. The benches and faults below
were run in Verilator on copies outside the repository, each run at the seed of
its first entry in the design file, and the table gives the runs that failed
with the messages that show the cause.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Bench and RTL
     - Runs that failed
     - Messages
   * - Revision A's bench on revision B's RTL
     - tables, formats, errors, resets
     - ``near wrap, first read: NEAR_WRAP 1, expected 0``, ``resets: port 1 sent 11 beats on a full pool of 12``
   * - Revision B's bench on revision A's RTL
     - tables, formats, holds, errors, resets, reserve
     - ``port 0 sent a beat with 1 of 12 credits left``, ``reserve: port 0 sent 12 beats with its credits withheld, expected 11``
   * - Revision B's ``reserve`` run from the flush on, on revision A's RTL
     - reserve
     - ``port 0 left no buffer slot for the fabric's flush write``
   * - Revision B, ``GRANT_CREDITS`` of 3
     - errors, resets, reserve
     - ``reserve: port 0 sent 10 beats with its credits withheld, expected 11``
   * - Revision B, flag set by the running sum
     - formats, errors
     - ``near wrap, counts below 2^31: NEAR_WRAP 1, expected 0``
   * - Revision B, flag set by bit 30
     - errors
     - ``near wrap, counts below 2^31: NEAR_WRAP 1, expected 0``
   * - Revision B, flag not held
     - tables, formats, errors
     - ``near wrap, first read: NEAR_WRAP 0, expected 1``
   * - Revision B, flag cleared by every status read
     - formats, errors
     - ``near wrap, second status read: NEAR_WRAP 0, expected 1``
   * - Revision B, clearing read keeps the flag
     - errors
     - ``near wrap, after the clear: NEAR_WRAP 1, expected 0``
   * - Revision B, reset keeps the flag
     - errors
     - ``near wrap, after reset: NEAR_WRAP 1, expected 0``

The gate-level simulation, the four-state reset simulation, the scan shift
simulation and the unit benches have not been run on revision B.
