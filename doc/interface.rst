Interface
=========

Cameron-RPT sorts 16-byte pairs (a 64-bit key and a 64-bit row ID) into 256
buckets in two passes over the same data. In the counting pass it counts the
pairs of every bucket. A prefix-sum command then turns the counts into base
indices, and in the scatter pass every pair leaves on one of four write ports
with its position in the output array. The pairs of each bucket land
contiguously, and the buckets follow each other in bucket order.

This page gives everything that is seen at the ports: the input stream and its
configuration records, the write ports and their credits, the response stream,
the status word and reset. All signals are sampled on the rising edge of
``clk``. A bit or field that is not described is written as 0 and reads as 0.

Revisions A and B of the block have the same ports. Revision B keeps one
credit of every write port back for the fabric and sets the status bit
``NEAR_WRAP`` (Credits, Status word). Everything else is the same in both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Functional clock, 1.06 GHz (period 943 ps)
   * - ``test_clk``
     - in
     - 1
     - Scan shift clock, 200 MHz, selected when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation; 1 selects ``test_clk`` and the scan mode
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - Scan chain ends (see the plan)
   * - ``in_valid``
     - in
     - 1
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - The block takes the offered beat
   * - ``in_cfg``
     - in
     - 1
     - The beat carries configuration records, not pairs
   * - ``in_keep``
     - in
     - 8
     - Bit k marks position k of the beat as present
   * - ``in_data``
     - in
     - 1024
     - Eight positions of 128 bits; position k is ``in_data[128k+127:128k]``
   * - ``wr_valid``
     - out
     - 4
     - Bit p: write port p presents a port beat
   * - ``wr_mask``
     - out
     - 8
     - Bit 2p+j: pair j of port p's beat is present
   * - ``wr_data``
     - out
     - 1024
     - Pair 2p+j at ``wr_data[128(2p+j)+127:128(2p+j)]``
   * - ``wr_index``
     - out
     - 256
     - Output index of pair 2p+j at ``wr_index[32(2p+j)+31:32(2p+j)]``
   * - ``wr_credit``
     - in
     - 4
     - Bit p high for one cycle returns one credit to port p
   * - ``rsp_valid``
     - out
     - 1
     - A response word is offered
   * - ``rsp_ready``
     - in
     - 1
     - The host takes the offered word
   * - ``rsp_data``
     - out
     - 64
     - Response word

Input stream
------------

A beat is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` comes from a register and does not depend
on ``in_valid`` in the same cycle. While ``in_valid`` is 1 and ``in_ready`` is
0 the host must hold the beat unchanged. ``in_valid`` may fall only after the
beat is accepted, or while ``rst_n`` is low.

A data beat (``in_cfg`` = 0) carries up to eight pairs. Position k holds a pair
when ``in_keep[k]`` is 1, with the key in bits 63:0 and the row ID in bits
127:64 of the position. Positions whose keep bit is 0 are ignored, and a beat
with no keep bit set has no effect.

The position of a pair in the beat is its slot. Each slot has its own counter
table, so a pair must enter in the same slot in both passes. The beats of the
second pass may be grouped differently and may have gaps, as long as every pair
keeps its slot. A pair that changes slot between the passes gets an index that
belongs to another pair.

A configuration beat (``in_cfg`` = 1) carries up to eight records, one in each
position whose keep bit is 1. When a configuration beat is accepted, ``in_ready``
is 0 in the following cycle, so no beat is accepted directly behind a
configuration beat.

Beats act in the order in which they are accepted. A record acts on its slot's
tables after every earlier beat has passed the same table and before any later
beat reaches it. A pair therefore sees every table write of an earlier beat,
and a read returns the value that every earlier beat has left.

Configuration records
---------------------

Bits 63:0 of a record are its header and bits 127:64 its data word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Header bits
     - Field
     - Use
   * - 3:0
     - ``opcode``
     - Operation, below
   * - 15:8
     - ``address``
     - Table address
   * - 23:16
     - ``argument``
     - Arguments of the global commands

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Opcode
     - Name
     - Action
   * - 0x0
     - ``NOP``
     - None
   * - 0x1
     - ``PREFIX_WRITE``
     - Writes the data word to the slot's prefix entry ``address``
   * - 0x2
     - ``PREFIX_READ``
     - Returns the slot's prefix entry ``address``
   * - 0x3
     - ``SPLITTER_WRITE``
     - Writes the data word as splitter ``address[1:0]`` of group ``address[7:2]`` (see below)
   * - 0x4
     - ``SPLITTER_READ``
     - Returns splitter ``address[1:0]`` of group ``address[7:2]``
   * - 0x5
     - ``COUNTER_WRITE``
     - Writes data bits 31:0 to the slot's counter of bucket ``address``
   * - 0x6
     - ``COUNTER_READ``
     - Returns the slot's counter of bucket ``address`` in bits 31:0, with bits 63:32 zero
   * - 0x8
     - ``SET_MODE``
     - Position 0 only. Sets the pass and key format from ``argument``
   * - 0x9
     - ``PREFIX_SUM``
     - Position 0 only. Turns the counts of all slots into base indices
   * - 0xA
     - ``STATUS_READ``
     - Position 0 only. Returns the status word; ``argument[0]`` = 1 then clears its sticky bits

A record with any other opcode, or a global opcode (0x8 to 0xA) in positions 1 to
7, is a bad record. It has no effect except to set the sticky ``BAD_RECORD``
status bit.

Every slot has its own prefix, splitter and counter tables, and a record acts
on the tables of the slot in which it stands. To give every slot the same
prefix and splitter tables, write the same record in all eight positions.

A group's four splitters share one table word, and the table is written a word
at a time. Each slot therefore keeps a staging register for splitters 0 to 2.
A ``SPLITTER_WRITE`` of splitter 0, 1 or 2 only loads the staging register. A
``SPLITTER_WRITE`` of splitter 3 writes the whole group: splitter 3 from its
data word and splitters 0 to 2 from the staging register. Write a group's
splitters 0, 1 and 2 before its splitter 3. The staging register is not reset.

The ``SET_MODE`` argument:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Argument bits
     - Field
     - Values
   * - 0
     - ``pass``
     - 0 counting pass, 1 scatter pass
   * - 2:1
     - ``format``
     - 0 unsigned, 1 signed (two's complement), 2 IEEE 754 double; 3 makes the record a bad record, which changes neither pass, format nor order
   * - 3
     - ``descending``
     - 1 sorts in descending order

The new pass and format apply to every beat accepted after the ``SET_MODE``
beat. Beats accepted before it finish with the values that they entered with.
After reset the block is in the counting pass, unsigned, ascending.

Keys and buckets
----------------

A key k is first turned into an order-preserving 64-bit value t, so that an
unsigned comparison of t values sorts the keys as the format asks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Format
     - Transformed key t
   * - unsigned
     - k
   * - signed
     - k with bit 63 inverted
   * - double
     - all bits of k inverted if bit 63 of k is 1, else k with bit 63 inverted
   * - descending
     - the ascending t of the format, with all bits inverted

In the double format, -0.0 sorts just below +0.0. Positive NaNs sort after
+infinity in the order of their bit patterns, and negative NaNs before
-infinity in the reverse order of theirs.

Bits 63:56 of t address the slot's prefix table. The 64-bit prefix entry holds:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Entry bits
     - Field
     - Use
   * - 7:0
     - ``base``
     - First bucket of the prefix
   * - 13:8
     - ``group``
     - Splitter group
   * - 18:16
     - ``count``
     - Number of valid splitters in the group, 0 to 4; 5 to 7 count as 4

The other entry bits are stored and read back, and have no effect. The bucket of
the pair is ``base`` plus the number of the group's first ``count`` splitters
that are at or below t, modulo 256. Splitters are compared with t as unsigned
64-bit numbers, so they are written as transformed keys. Splitters beyond
``count`` are never compared, so their contents do not matter. The host must
keep ``base + count`` at or below 255 for every entry.

Counters and indices
--------------------

Every slot s has 256 counters ``C[s][b]`` of 32 bits. In both passes, a pair of
slot s whose bucket is b takes the value of ``C[s][b]`` as its index and
increments the counter, modulo 2 to the 32nd. In the counting pass the pair is
then dropped. In the scatter pass it leaves on a write port with that index.
Pairs of one slot that meet on one bucket in consecutive beats, or with beats
held between them, take consecutive values in the order of their beats. Pairs
of different slots never share a counter.

``PREFIX_SUM`` waits until every earlier beat has passed the counters, and then
replaces every counter with the sum of all counters that come before it in
bucket-major, slot-minor order:

.. code-block:: text

   C'[s][b] = sum of C[s'][b'] over (b' < b) or (b' = b and s' < s)

The sum is modulo 2 to the 32nd. After a counting pass that started from zeroed
counters, each ``C'[s][b]`` is the first output index of the pairs of slot s in
bucket b, so the scatter pass writes the N pairs to indices 0 to N-1, bucket by
bucket, and within a bucket slot by slot in beat order. The counters are not
reset, so the host writes them to zero with ``COUNTER_WRITE`` before a counting
pass. ``in_ready`` stays 0 from the ``PREFIX_SUM`` beat until the engine has
written its last base, that is 1,034 cycles when the block is idle. Records
in positions 1 to 7 of the ``PREFIX_SUM`` beat act before the engine starts.

Write ports
-----------

Each pair of the scatter pass leaves on port p equal to bits 3:2 of its index,
so each port takes whole 64-byte lines of the output array. A port beat has
``wr_valid[p]`` = 1 and one or two pairs, marked by ``wr_mask[2p]`` and
``wr_mask[2p+1]``. A port beat is taken by the fabric in the cycle it is
presented; there is no ready signal. A port beat always carries at least one
pair.

A pair that enters alone, with every port holding credits and no hold, is on
the write-port pins after the 12th rising edge counting the edge that accepts
its beat as the first, so the fabric sees it 11 cycles after that edge. When ``wr_valid[p]`` is 0 the port's mask,
data and index bits have no meaning.

Pairs leave in no fixed order, across ports and within a port, because every
pair carries its index. Every pair of the scatter pass leaves exactly once.

A port takes the pairs that wait for it in rotation over the slots and sends
at most 2 pairs a cycle. The wait of a pair whose port is contended has no
stated bound, because it depends on the whole load.

Credits
-------

Every port has a pool of 12 credits, and each port beat spends one. The fabric
returns each credit by a one-cycle pulse on ``wr_credit[p]`` and at most one
credit per port in a cycle. The two revisions differ in how many credits a port
must hold to send a beat:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Port behaviour
     - Revision A
     - Revision B
   * - Sends a beat while it holds
     - 1 or more credits
     - 2 or more credits
   * - Credits out at most
     - 12
     - 11
   * - Beats sent from a full pool while the fabric withholds every credit
     - 12
     - 11

Revision B keeps the last credit of every port for the fabric's flush writes.
The port never spends it, so the fabric always has one free entry per port for
a flush write of its own, and the fabric returns no credit for that write. A
revision B port that holds one credit and has pairs to send waits until a
credit returns, and then sends one beat and holds one credit again.

The fabric must return every credit within 10 cycles of the beat that spent it.
A pool of 12 then covers the round trip, so a port with a full pool can send a
beat in every cycle in revision A. In revision B the same port sends at most 11
beats in any 12 cycles when the credits come back after 10 cycles, and a beat
in every cycle when each credit comes back in the cycle after its beat.

A port's credit counter resets to the pool. Credits that arrive while the block
is in reset are dropped. A credit that arrives when the counter already holds
the full pool is dropped and sets the port's sticky ``CREDIT_ERROR`` status bit.
A credit returned in the same cycle as a beat is sent is counted, so the
counter stays level.

Responses
---------

``rsp_valid``, ``rsp_ready`` and ``rsp_data`` form a valid/ready stream. A word
is taken at a rising edge where both valid and ready are 1. While
``rsp_valid`` is 1 and the word has not been taken, ``rsp_data`` holds steady.

Every read record (``PREFIX_READ``, ``SPLITTER_READ``, ``COUNTER_READ``,
``STATUS_READ``) returns exactly one 64-bit word. Words leave in the order of
their beats. Within one beat, table reads leave in position order, and a
``STATUS_READ`` word follows every table read of its own beat. When the host
holds ``rsp_ready`` low, the block stops taking beats rather than drop a word.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``BAD_RECORD``
     - Sticky. A bad record was received
   * - 1
     - ``NEAR_WRAP``
     - Revision A: always 0. Revision B: sticky, a count that ``PREFIX_SUM`` read had bit 31 set
   * - 2
     - ``IDLE``
     - No pair is inside the block and every port holds its full pool of credits
   * - 7:4
     - ``CREDIT_ERROR``
     - Sticky, one bit per port. A credit arrived on a full pool
   * - 8
     - ``PASS``
     - Pass of the latest ``SET_MODE``
   * - 10:9
     - ``FORMAT``
     - Key format of the latest ``SET_MODE``
   * - 11
     - ``DESCENDING``
     - Order of the latest ``SET_MODE``

The word is formed when the ``STATUS_READ`` beat has passed the counters, after
every earlier beat and after the records of its own beat, so it reports a bad
record in positions 1 to 7 of that beat. ``CREDIT_ERROR`` and ``IDLE`` take in
every ``wr_credit`` pulse sampled before the edge that accepts the
``STATUS_READ`` beat. At that time pairs of earlier scatter beats can still be
on their way to the write ports, so the end of a scatter pass is the first
status word with ``IDLE`` set. Poll the status until it is set before you reset
the block or use the output array. With ``argument[0]`` = 1, the sticky bits
that the word reports are cleared, and a bit set in the same cycle stays set.

In revision B, ``NEAR_WRAP`` warns that a counter nears wrap. It is set when
``PREFIX_SUM`` reads a count with bit 31 set (0x8000_0000 or more) in any slot
and bucket. Only the counts that the engine reads set it. A running sum or a
base index with bit 31 set does not, nor does a counter that pairs or
``COUNTER_WRITE`` raise that far until a ``PREFIX_SUM`` reads it. A second
``PREFIX_SUM`` with no new counts reads the bases of the first, so it sets the
bit when one of them has bit 31 set. ``in_ready`` stays 0 until the engine has
written its last base, so the status word of every later beat reports the bit.
It stays set across status reads until a ``STATUS_READ`` with ``argument[0]`` =
1 returns it, or until reset. Revision A never sets it, so a host that runs on
both revisions can take it only as a warning.

Reset
-----

``rst_n`` is asynchronous at the pin and passes a two-stage synchronizer on
``clk``. Hold it low for at least 16 rising edges of ``clk`` with ``clk``
running and ``test_mode`` at 0. That covers the synchronizer, the reset
registers of the partitions and the fabric's return of every credit that is
still out when the block stops sending.

From the fifth rising edge of ``clk`` after ``rst_n`` falls at the latest, and
until its partitions have left reset, ``in_ready``, ``wr_valid`` and
``rsp_valid`` are 0, ``wr_credit`` and
``rsp_ready`` are ignored, and no beat is accepted after that edge.
``in_ready`` rises within 8 cycles after ``rst_n`` rises, and a beat offered
in that cycle is accepted.

Reset returns the pass and key format to their defaults, empties every
pipeline, FIFO, window and port register and the response queue, clears the
sticky status bits and sets every credit counter to the pool. Pairs and reads
still inside the block are lost. The tables and counters keep their contents.
Each table keeps the writes and counts of the beats that had passed it before
the reset, and of no later beat. A prefix sum that the reset cuts short leaves
every counter at its count or its base.

The fabric is not reset with the block. Beats that the block sent before
reset still return their credits, and these are the credits that arrive while
the block is in reset.
