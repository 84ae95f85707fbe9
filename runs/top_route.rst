Top clock tree and route
========================

The top reached GDS in run T30: routed with no router or antenna violations,
setup +9.3 ps at the slow corner and hold +10.4 ps at the fast corner in the
flow's own extraction, and a clock tree of 478.0 to 557.0 ps with 79.0 ps of
skew across all levels. It read the lane's hand-off views of cda7edb and the
scatter partition's of c6e39f8, in ``build/top2`` with
``PARTITION_VIEWS=views``. Runs T15 to T18 had stopped at global route, and
runs T20 to T29 found and removed the causes one at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - Router violations
     - Own cell area
   * - T18
     - global route, failed
     - -270.2
     - -238,785
     - -6.1
     - 314 % after repair
     - not run
     - 5.7 % of rows
   * - T20 (trial views)
     - global route
     - -88.0
     - -689.5
     - -9.4
     - 17 tracks on 16 gcell edges, 122 % peak
     - not run
     - 5.0 % of rows, placed
   * - T26
     - detailed route, failed
     - -24.2 (global route)
     - -26.9
     - +10.8
     - 2 gcell edges
     - 2,203
     - not recorded
   * - T29
     - global route, failed
     - not run
     - not run
     - not run
     - 216 % after repair
     - not run
     - not recorded
   * - T30
     - GDS
     - +9.3
     - 0
     - +10.4
     - 1 gcell edge, 117 % peak
     - 0 (0 antenna)
     - 2,366 um2, 5.2 % of rows
   * - T31 (not kept)
     - GDS
     - +14.1
     - 0
     - +11.1 (flat -1.9)
     - as T30
     - 0
     - not recorded

Figures at the routed stages come from the flow's extraction. T20 was timed
on global routes before repair. The full records are in the run notes of
the top, runs T20 to T30.

Global route and the scatter partition's pins
---------------------------------------------

With the scatter partition's entry pins for lane 0 on its north edge and for
lane 3 on its south edge (commit 7a1ac5e), the global route of T20 finished
where T15 to T18 had stopped. The first routes were 202,683 tracks over, and
after 48 extra iterations 17 tracks on 16 gcell edges remained over the
derated capacity. The tightest area was 122 % at (192.7, 207.5) um, and 1.1 %
of the die stood above 100 %, at lane 1's east pins and the scatter
partition's clock pin.

The detailed route of T22 then stopped because 6,181 partition pins lay off
the routing tracks. The partitions stood on site multiples, which put lane
0's M4 pins 0.006 um off their tracks and the scatter partition's M5 pins
half a pitch off. The floorplan now places each partition with the macro
placer, which moves it by up to one track. The channels stay within
11.96 um.

In T26 the detailed route left 2,203 violations, 1,281 of them shorts, at the
scatter partition's north and south edges. Its M5 straps ran 0.023 um past
both edges, and its abstract covered M1 to M6 over the bounding box of all
shapes, so every entry pin of slots 0, 1, 6 and 7 was shut in by 0.023 um of
obstruction. Commit c6e39f8 keeps a row free along both edges, and the
scatter partition grew from 134.46 to 135.0 um.

The last cause was the router's repair against crosstalk. On the global
routes it buffered every net into or over a partition, 10,613 buffers on
9,208 nets in T29, which filled the channel beside lane 1:

.. code-block:: text

   1784 nets must cross the edge of the area from (188.1, 208.1) to
   (201.2, 235.4) um, but at these settings the router counts 1498 tracks

No limit asks for that repair, so the top turns it off (``noise_cures`` in
its settings). In T30 repair on the global routes added 110 buffers, and the
detailed route went from 2,216 violations to none in its first call.

Clock tree
----------

Earlier, each partition's clock pin hung on a buffer of its own, fed straight
from the clock multiplexer. The multiplexer's AO22x1 then drove 90.8 fF across
the die at a slew of 1,458 ps, and the tree measured 863.2 to 1,072.1 ps. Now
the partitions' clock pins stay on the tree as sinks. The tree builder
balances each one by the clock tree path of the partition's timing view,
which lands the pins ahead of the top's registers by the latency of the
partition's own tree.

On one placement, with the partitions measured by their views, the tree
builder's own timing mode cost 80 ps of insertion:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register, slow (ps)
     - Skew (ps)
   * - timing-driven
     - 628.2
     - 53.5
   * - built for balance alone
     - 546.7
     - 60.7

The tree is now built for balance alone. Wider buffers, larger clusters and
shorter buffer distances all gave later trees. Leaf clusters held within
30 um (T31) took the latest register to 514 ps, but after routing the lanes'
clock pins arrived 10 to 25 ps earlier than at the tree stage, as they do in
T30. Flat timing then read 82.7 ps of skew and hold -1.9 ps at the fast corner
from ``rsp_ready`` to ``u_response.read_pointer[0]``, so T31 was not kept. The clock multiplexer also
stands fixed beside ``clk`` now, since placement had moved it 28 um down the
edge.

The clock measure (``make clock-tree-rpt``) counts each partition's clock pin
as its earliest and latest register, by the min and max clock tree path in its
timing view. Flat timing across the routed hierarchy (``make flat-timing``
with the views' netlists and parasitics) measures every register and SRAM
clock pin directly, and the two agree within 9 ps.

.. list-table::
   :header-rows: 1

   * - T30, func mode
     - Slow corner (ps)
     - Skew (ps)
     - Fast corner (ps)
     - Skew (ps)
   * - clock measure, partitions by their views
     - 478.0 to 557.0
     - 79.0
     - 290.6 to 358.6
     - 68.1
   * - flat timing, 32,619 sinks
     - 482.2 to 557.0
     - 74.8
     - 296.0 to 367.3
     - 71.3

Both pass the limits of 590 ps and 100 ps. In the shift mode flat timing
measured 452.1 to 526.9 ps (skew 74.8 ps) at the slow corner and 278.1 to
349.4 ps (skew 71.3 ps) at the fast corner, and the clock measure 447.9 to
526.9 ps and 273.2 to 341.2 ps. Flat timing read setup +25.3 ps at the slow
corner and hold +1.2 ps at the fast corner in the func mode (``rsp_ready`` to
``u_response.rsp_data[43]``, where the flow's own timing on the views reads
+10.4 ps), and setup +785.6 ps and hold +2.2 ps in the shift mode.

Setup
-----

The placement's worst path of T19, ``rsp_ready`` to ``u_response.count``, is
logic depth. The port has 500 ps outside the block, and ten cells follow it,
all within 30 um of the pin. In T30 it stands at +19.2 ps. A change of the
response queue that lets ``rsp_ready`` select between two precomputed counts
would take it off the adder. The worst path of T30 is ``u_scatter`` to
``wr_data[340]`` at +9.3 ps. Hold repair had turned that
port's buffer into an HB1xp67 and put two more ahead of it, which now drive
the port at a slew of 231.6 ps. The port's hold slack is +105.4 ps, so those
cells no longer serve.

Not run or open
---------------

- ``make check-routed-rpt`` fails its scan-chain check on ``scan_in[0]``,
  whose net runs through two CKINVDCx20 repeaters that the check does not
  follow. Every other check passes.
- Sign-off of the top has not run on T30.
- The tree is balanced on estimated wires, and after routing the partitions'
  clock pins arrive 10 to 25 ps earlier than the tree stage reported. A
  repair of the tree on the routed wires has not been tried.
- Flat hold at the fast corner has 1.2 ps in hand, against 10 ps in the
  flow's own timing, whose hold repair keeps that margin on the partitions'
  views.
