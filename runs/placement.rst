Placement runs
==============

The goal at placement is a worst setup slack of -47 ps or better at every
level, with ideal clocks and estimated parasitics at the slow corner. The first
placements of all three levels missed it on paths that start or end at a
partition port, and the fixes went into the RTL, the port budgets and the top's
floorplan rather than into placement settings.

Lane
----

Run lane-place-1 (commit 32d6355, RTL of 2581630, constraints of bc1d813)
placed the lane at 185.4 x 67.2 um and 53.4 % and missed by -91 to -102 ps.
Register to register the lane was at -7 ps. Every path worse than -40 ps
started at an input port that had 615 ps outside, which left 287 ps inside:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``hold`` to ``g_slot[*].u_fifo.full_soon``
     - -92
   * - ``out_credit`` to ``full_soon``
     - -70
   * - ``hold`` to the SRAM address pins (held-address select)
     - -41 to -51
   * - ``table_write``, ``table_enable`` to the counter table's ``wdata_in``
     - -36
   * - ``s6_payload`` to ``s7_bucket`` (register to register)
     - -7

``hold`` fanned out to every held stage of both slots, to the three tables'
address selects and into the lane FIFO's occupancy adders ahead of
``full_soon``. The prefix-sum engine's table port reached the macro pins
through two multiplexer levels after the pin. The fixes were:

- ``full_soon`` is evaluated for each value of ``hold`` and ``out_credit``
  from registered state, and those inputs select last (9df94d1, 065dae6,
  df80260).
- The top drives each lane's ``hold`` from its own register beside the pin,
  and the lane's ``hold`` input has 150 ps outside instead of 615 ps (6033817,
  5a898af).
- The counter table port is registered at the lane's input (cba0352).
- Each table's held read address has a register of its own, so ``hold`` only
  selects at the macro pins (51220e2).

Run lane-place-2 (RTL of 7837ccd, constraints of 5a898af) had the 150 ps
``hold`` budget but none of the RTL changes, and reached -55.6 ps on
``out_credit`` to ``full_soon`` at 54.9 % (2,808 of 5,118 um2 of rows). The
lane was next placed with all of them in run L4b (Lane floorplan), at +45.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Worst path
   * - lane-place-1
     - -102
     - ``hold`` to ``full_soon``
   * - lane-place-2
     - -55.6
     - ``out_credit`` to ``full_soon``
   * - L4b, placement (6cb07ef)
     - +45.9
     - met

Scatter partition
-----------------

Runs scatter-place-1 (commit 0ea91c6, RTL of bf8ddb8, -14.4 ps at 50.1 %) and
scatter-place-2 (RTL of 7837ccd, -14.9 ps at 51.3 %) missed on the same path,
``in_valid[s]`` to the window entry enables. ``in_valid`` fans out to the
160-bit entry load of every window position, and the port had 615 ps outside.
The miss was small, so it was left for repair after the clock tree, which did
not close it (run R6 in Scatter partition route and sign-off).

Run scatter-place-3 (commit d71e8cb, ``build/flow/test``) buffered every port
at placement and sized the outline with the buffers' area, 80.46 x 134.46 um.
With the lane-to-scatter budget of 3378a10 (615 ps inside the scatter
partition) it met at +42.7 ps, TNS 0, at 51.1 % (5,524 of 10,819 um2).

Top
---

Run top-place-1 (commit cfa21c6) was the first with the die of
286.36 x 372.33 um. Without a region for the prefix-sum engine and the
response queue, the response queue's read multiplexer spread along the lanes'
east edges and missed by 1.27 ns. With the 54.8 um region beside lane 0 the
run reached -86 ps, from the single hold register to lane 3. Run top-place-2
(RTL of 7837ccd, constraints of 5a898af) reached -57.7 ps on the same path,
and the prefix-sum engine's ``first_count`` to ``running`` sum at -43 ps. With
a hold register per lane (6033817), run top-place-3 met at +16.7 ps. Its commit
was not recorded.

Run top-place-4 (main build tree, 21:04, commit not recorded) placed the top
at 8.2 % of its rows and reached -38.8 ps (TNS -97.8 ps):

.. code-block:: text

   Startpoint: u_response.g_entry[0].data_q[252]$_SDFF_PP0_
   Endpoint: scan_out[29] (output port clocked by clk)
                                -38.8   slack (VIOLATED)
   Startpoint: u_hold.hold_q[1]$_SDFF_PP0_
   Endpoint: g_lane[1].u_lane (rising edge-triggered flip-flop clocked by clk)
                                -36.8   slack (VIOLATED)

The ``scan_out[29]`` path runs from a chain's last flop in the response
queue through about twenty repeaters to the south edge. No fix is recorded
for it.

Run top-place-5 buffered every port with a 5 um core inset. No row fitted
beside the pins, so the port buffers went to the channels and
``in_data[515]`` reached lane 2 at -249 ps. Commit d71e8cb widened the inset
to 16 um, which holds a band of rows along each edge. Run top-place-6
(``build/flow/test``, lane outline of 172.69 x 79.92 um from a trial, die
297.16 x 387.72 um) then reached -83.4 ps, TNS -519.3 ps:

.. code-block:: text

   Startpoint: u_hold.in_ready_q$_SDFF_PP0_
   Endpoint: g_lane[3].u_lane (rising edge-triggered flip-flop clocked by clk)
                                -83.4   slack (VIOLATED)
   Startpoint: u_hold.in_ready_q$_SDFF_PP0_
   Endpoint: in_ready (output port clocked by clk)
                                -79.5   slack (VIOLATED)
   Startpoint: in_data[768] (input port clocked by clk)
   Endpoint: g_lane[3].u_lane (rising edge-triggered flip-flop clocked by clk)
                                -71.9   slack (VIOLATED)

One ``in_ready_q`` drove the west-edge port and all four lanes' ``in_ready``
pins over 356 um. The ``in_data`` bits that carry record opcodes also fed the
command decoder's flops, so their port buffers drove a tree to ``u_command``
besides the lane pin. The fixes were an ``in_ready`` register per lane
(``in_ready_q_lane[3:0]``, 2be55fc) and record headers registered in the lanes
(``record_valid``, ``record_opcode``, ``record_argument``, 584b24c), so that no
``in_data`` net runs to the command decoder.

T1 to T9, the top with the new lane
-----------------------------------

Runs T1 to T9 placed the top on the RTL of 80d2156 (the ``in_ready`` copies,
the record headers in the lanes and the lane FIFO's head select) with the
constraints of a987240 and the lane of 172.69 x 83.97 um, changing one thing
at a time (``build/top-flow``, 8 threads, the partitions' placed views).

Run T1 put the hold and ``in_ready`` registers in small regions of their own
and missed by -475.4 ps (TNS -238,345 ps), from ``g_lane[0]``'s
``out_entry[145]`` to ``u_scatter``'s ``in_entry[145]``. Those nets ran 950 ps
through 22 repeaters, placed from (191, 336) to the west inset and back. There
were three causes. The scatter partition's entry pins run from slot 0 at its
south end and the lanes from slot 0 at the north, so every bus crossed the
12 um channel for 100 um or more. That channel had no rows (8 um between the
halos, under the 14 um row minimum), so legalization moved repeaters by up to
213 um. The scatter partition's view now asks 281 ps behind ``in_entry``
(127 ps before a987240), which took the slack that had hidden the first two.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Worst path
   * - T1
     - registers in nine small regions
     - -475.4
     - lane 0 to the scatter partition's ``in_entry``
   * - T2
     - regions removed, except the one for the prefix-sum engine and response queue
     - -317.9
     - lane 0 record header to ``u_command`` to the ``in_ready`` copies
   * - T3
     - registers fixed at their pins, ``u_command`` and ``u_hold`` in one region, scatter partition mirrored (MX)
     - -173.5
     - ``in_cfg`` to an ``in_ready`` copy
   * - T4
     - rows down to 7 um, so the channel beside the scatter partition gets rows
     - -192.2
     - scatter partition to ``wr_data`` (port buffers legalized into the west channel)
   * - T5
     - port buffers start on their pins (largest move 214 to 40 um)
     - -187.5
     - ``rsp_data``, lane 3 to ``u_response``
   * - T6
     - the prefix-sum and response region in the north-east corner, output inverters fixed with their registers
     - -128.3
     - lane 0 record header to ``stop`` to the ``in_ready`` copies
   * - T7
     - only true port buffers moved (2,446 instead of 7,354 cells)
     - -260.1
     - the same
   * - T8
     - ``in_ready`` copies beside the ``in_ready`` port, at the west end of the middle channel
     - -254.1
     - the same, with ``u_hold``'s gates placed in the east inset
   * - T9
     - ``u_hold``'s gates and ``u_command`` in one region at the east end of the middle channel
     - -41.7
     - ``hold_q[1]`` to ``g_lane[1]``'s ``hold``

Run T9 (commit c0c8c0f) meets the goal at placement: -41.7 ps, TNS -138.3 ps,
hold +46.8 ps, on a die of 297.11 x 403.92 um with 2,354 um2 of the top's own
cells in 45,842 um2 of rows (5.1 %). Its remaining misses:

.. code-block:: text

   u_hold.hold_q[1] -> g_lane[1]/hold                      -41.7  (the lane needs 571 ps behind the pin)
   u_response.g_entry[0].data_q[375] -> scan_out[29]       -29.9  (scan port budget of 100 ps)
   u_prefix.running[7] -> running[29..31]                  -22.2  (32-bit running sum)
   in_cfg -> u_hold.in_ready_q                              -10.4

The ``in_ready`` copies drive the lanes from beside the ``in_ready`` port, not
from beside each lane's pin. Their next state comes from the command decoder
through ``stop``, and a lane spends only 220 ps behind its ``in_ready`` pin, so
the copies sit where ``stop`` arrives. Copies beside the lanes' own pins missed
by up to 260 ps on ``stop``.

The layout check passes on T9 except for one rule that was added after it
(faed412): the channel between lanes 1 and 2 is 12.15 um, against at most
12 um. The aspect rule passes at 1:1.36.

T11 to T14, channels and the second repair
------------------------------------------

Run T11 steps the lanes by whole rows, which brings the channel between lanes
1 and 2 from 12.15 to 11.88 um (11.93 um at most to the scatter partition). It
reached -72.6 ps (TNS -698.9 ps) on ``rsp_ready`` to ``u_response.count[2]``,
because ``rsp_ready``'s port buffer was legalized 45 um out of the north-east
region. In T13 a port buffer whose pin lies on a region joins that region's
group (66 buffers), and the worst path became the prefix-sum engine's running
sum at -67.3 ps. T14 (commit 2802975) repairs setup a second time after
legalization and reaches -20.1 ps, TNS -49.7 ps, hold +44.9 ps. The layout
check passes, with channels of 11.93 um at most and an aspect of 1:1.36. The
lane (+47.5 ps) and the scatter partition (+42.8 ps) place as before with the
second repair. The results do not depend on the thread count (4 and 8 threads
gave -72.6 ps in T11).

Run T17 (commit 3de6e51) fixed each lane's ``in_ready`` copy beside the
lane's own ``in_ready`` pin again, with T14's other changes kept. With the
control region and the second repair in place, the copies no longer miss on
``stop``, and the top placed at +29.4 ps (TNS 0, hold +46.7 ps), worst path
``u_prefix.running[15]`` to ``running[31]``.

The worst path of T14 is ``u_prefix.running[7]`` to ``running[29]``, 24 cells
of full adders and a carry chain, about 1,000 ps of logic against 915 ps. With
the routed partition views the same netlist placed at -115.9 ps on that path
(T15 in Top clock tree and route), so placement moves it by about 100 ps and
layout does not close it. The fix is in the RTL (the sum split over two
cycles), which has not been made yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Worst path
   * - top-place-1
     - -86
     - hold register to lane 3
   * - top-place-2
     - -57.7
     - hold register to lane 3
   * - top-place-3
     - +16.7
     - met
   * - top-place-5
     - -249
     - ``in_data[515]`` to lane 2
   * - top-place-6
     - -83.4
     - ``in_ready_q`` to lane 3
   * - T1
     - -475.4
     - lane 0 to the scatter partition's ``in_entry``
   * - T9
     - -41.7
     - ``hold_q[1]`` to lane 1
   * - T14
     - -20.1
     - ``u_prefix.running[7]`` to ``running[29]``
   * - T17
     - +29.4
     - ``u_prefix.running[15]`` to ``running[31]``

Not checked
-----------

Placement slack uses ideal clocks, so these runs say nothing of the skew
between the top's hold and ``in_ready`` copies and the lane registers that
they feed. The top's runs read the partitions' placed timing views, not the
routed ones. The top's first clock tree and route are in Top clock tree and
route.
