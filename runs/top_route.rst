Top clock tree and route
========================

Run T15 took the top of commit 2802975 through the clock tree and into global
route on the partitions' routed hand-off views (lane of 21:41, setup +25.3 ps;
scatter partition of 21:19), with ``PARTITION_VIEWS=views`` in
``build/top-flow/hv``. It stopped at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Own cell area
   * - placement
     - -115.9
     - -1,181.6
     - +36.8 (slow)
     - not run
     - 2,354 um2
   * - clock tree
     - -395.0
     - -121,964
     - +9.8 (fast)
     - not run
     - 2,588 um2, 4,259 hold buffers
   * - global route
     - not run
     - not run
     - not run
     - 1,053 tracks on 770 gcell edges after 18 of 100 extra iterations
     - as the clock tree

Clock tree
----------

The tree builder reported a latency of 481.9 to 505.1 ps and a skew of
23.2 ps. The top's own tree has 10 levels for 2,414 sinks. Each partition's clock pin
hangs on one BUFx24 at the root, and the partitions' own trees add 229 to
260 ps (lane) and about 200 to 228 ps (scatter partition). The partitions'
flops therefore arrive about 200 ps before the top's, over the 100 ps skew
allowed across the levels. The clock tree stage's worst setup path runs from
``rsp_ready`` to ``u_response.taken[5]``, and its cause was not traced. The
clock report
printed "no clock arrivals found" at both corners and judged nothing, so the
cross-level figures above come from the partitions' own reports. The fix is
to balance the partitions' taps against their measured latency, or to cut the
top's tree to the 3 or 4 levels that 2,414 sinks need. Neither has been made.

Global route
------------

Global route stopped with 3 % of the die asking for more tracks than detailed
routing can fill, up to 380 % near (200.6, 256.5) um. Of the 17,584 congested gcell edges in the congestion report, 3,929 lie in
x 180 to 220 um, y 220 to 300 um. That is the channel between lane 1 and the
upper half of the scatter partition, and the scatter partition's north-west
corner. The scatter partition's 1,280 entry pins span its 134 um height, while
the lanes' output pins span 16 to 388 um. Lane 0's bus (pins at y 340 to
388 um) must fall about 100 um to the slot 0 and 1 pins (y 236 to 269 um)
through the same 12 um channel as lane 1's bus and the lanes' nets to the
north-east region.

Run T16 repeated the global route on the same clock tree with M6 and M7 at a
10 % capacity adjustment, on a copy of the route script outside the
repository. The overflow fell to 2 tracks on 2 gcell edges, but the router
still stopped, with 240 % near (200.6, 253.1) um, and 1,132
congested gcells lie in x 180 to 200 um, y 240 to 260 um. Layer settings alone
do not close it. A scatter outline whose entry pins face the lanes' pins, for
example a taller and narrower one, or entry pins that follow the lanes' pin
heights, is needed, and neither has been tried.

T18, on partitions rebuilt from their rules
-------------------------------------------

Run T18 rebuilt both partitions to their hand-off views with the rules of
a6fdfb9 (lane +25.2 ps and +10.1 ps, scatter partition +0.1 ps and +10.1 ps)
and took the top of 3de6e51 on them as far as global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - placement
     - -25.4 (``u_prefix.port_stage[9]`` to ``scan_out[25]``)
     - -39.1
     - +47.6 (slow)
     - not run
   * - clock tree
     - -324.3 (``in_cfg`` to ``u_hold.in_ready_q_lane[0]``)
     - -92,548
     - +10.0 (fast)
     - not run
   * - global route
     - -270.2
     - -238,785
     - -6.1 (fast)
     - 1,143 tracks on 937 gcell edges, then 314 % near (200.6, 257.6) um after repair

The tree builder reported 455.6 to 509.7 ps with a skew of 54.1 ps, and the
clock tree measure, which now reads the top's layout, found 865.7 to
1,076.7 ps with a skew of 211.0 ps over the top's 2,419 sinks at the slow
corner (400.3 to 482.1 ps, 81.8 ps at the fast corner), against 590 ps and
100 ps, so it failed. The partitions' own trees (214 to 237 ps and 195 to
228 ps) are not balanced against it. After the tree, the input ports miss by
-324.3 ps, because their budgets count from a clock that now arrives late.
The congestion beside the scatter partition is the same as in T15.

Not run: detailed route, extraction and sign-off of the top.
