Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review of the
specification added five cases. Every row below gives the failing case, its
severity, the fix that the specification now carries (or the reason for none)
and the test or run that covers it. Testbench runs are named by their
``+test`` value.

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
     - While the hold is up, each table's read address comes from a copy of the address of the beat in its read stage (Specification, Pipeline hold).
     - ``holds`` and ``same_bucket``, with every pair's index checked, the counter stage's unit bench (``tb/unit/rpt_counter_tb.sv``) and the lane unit bench (``tb/unit/rpt_lane_run.sh``), which fail with the held address removed from a table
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
     - Open. The scan shift simulation through every chain, ending with ``rst_n`` low, and the four-state reset simulation are added with the scan stitching of the layout flow.
   * - 7
     - Six macros in one row in a 165 x 68 um lane leave no room for the pin channels of their 1,400 pins on M4, and the cells are squeezed to about 81 % before the hold buffers on the SRAM inputs.
     - high
     - Macros in pairs facing each other across shared pin channels sized from their escaping nets, a lane of 185.38 x 67.23 um, utilization measured over the placeable rows, and an allowance for hold buffers (Specification, Floorplan).
     - The lane's placement run, at 54.9 % by the floorplan check's utilization. Global route with no overflow is open until the lane is routed.
   * - 8
     - A scatter outline of 55 x 110 um holds its window and port registers (about 2,400 um2) and crossbar (about 1,700 um2) at 67 %, not 50 %.
     - high
     - The outline is sized from the synthesized scan netlist at 50 %, 78.95 x 132.03 um (Specification, Floorplan).
     - The scatter partition's placement run, at 51.3 % by the floorplan check's utilization. Global route with no overflow is open until it is routed.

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
     - Open. The project's layout check of the routing layers on every level, and the layer XOR of revision B against revision A through M1, come with the layout and ECO work.
