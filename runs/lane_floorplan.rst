Lane floorplan
==============

The first lane floorplan could not be routed at 54 %. These runs found why,
and led to the floorplan of commit c987ca4 (172.69 x 83.97 um), which routes
with no detailed-route violation.

R5, global route fails
----------------------

Run R5 took the lane of the clock-tree runs (185.38 x 71.55 um, 54.5 % placed,
57.6 % with the tree) into global route. The router counted 1,036 nets that
must cross the edge of the splitter channel from (74.1, 0.0) to
(99.2, 41.0) um against 852 tracks, and stopped with congestion.

With a smaller capacity adjustment on M3 and M5 that cut passed, and the next
one failed: 828 nets must cross x = 99.2 um from y = 0 to 71.5 um against 685
tracks. The lane has no horizontal layer above M4 and the macros block M1 to
M4, so every net from the prefix and splitter half to the counter and FIFO half
runs on M2 or M4 in the 24.7 um of rows above the 46.8 um macros. No routing
setting gives the 820 or so tracks needed, so the lane had to grow taller.

R7 and R8, trials at lower utilization
--------------------------------------

The trials ran on a copy of the floorplan scripts outside the repository, with
the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane (um)
     - Global route
     - Detailed route
   * - R7
     - 44 %, channels at 75 % track use
     - 193.32 x 77.76
     - passes, 140 % peak
     - stopped at 2,921 violations, nearly all at the splitter channel's mouth (x 75 to 105 um, y 45 to 55 um)
   * - R8-2
     - as R7, rows cut 8 um over the mouth
     - 193.32 x 77.76
     - passes
     - 50, then 23 after a second call (x 105 to 110 um)
   * - R8-3
     - as R8-2, cut 10 um and 4 um wider
     - 193.32 x 77.76
     - overflow after repair at (109.4, 49.0)
     - not run
   * - R8-4
     - 40 %, rows cut 8 um over the mouth
     - 193.32 x 81.54
     - passes
     - 0 in 31 s, setup -80.4 ps, hold +9.5 ps
   * - R8-5
     - as R8-4, ports buffered by BUFx2
     - 193.32 x 81.54
     - passes
     - 0, setup -4.2 ps, TNS -8.1 ps, hold +10.0 ps

R7 showed that the 1,040 nets of both splitters, rising out of one channel
into full rows, were the second limit. R8-4 routed, but at 40 % instead of
the specification's 54 %, and its worst path showed the port buffer problem:

.. code-block:: text

   in_data[3] -> input1963 (HB1xp67, 83.9 ps) -> hold7369 (HB1xp67, 91.7 ps) -> s1_kind[3]

Port buffering had taken the smallest free buffer, an HB1 delay cell, once
the HB cells were freed for hold repair. Ports are now buffered with BUFx2
first (409ea2b, 6570a08), which R8-5 confirms.

L1 to L4, the revised floorplan
-------------------------------

The revised floorplan keeps 54 % and instead removes the crowded mouth and
adds height where the crossing nets need it. Each slot's prefix table faces its
own splitter table and the counter tables face each other, so no channel takes
both splitters. The rows over each channel mouth are cut, and the macros are
nudged until no M5 track lands on or just behind their pins. The derivation is
in Specification, Floorplan, Lane. The runs used the flow of commit c987ca4
with 8 threads; L1 used the netlist before 584b24c (5,886 scan flops) and L2
to L4 the netlist of 584b24c (5,900).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Lane (um)
     - Placed, with tree
     - Global route
     - Detailed route
   * - L1
     - paired macro row, 15 um east strip
     - 187.70 x 73.71
     - 54.0 %, 57.7 %
     - fails: 898 nets across x = 107.7 um against 734 tracks, 156 % at (103.7, 47.9)
     - not run
   * - L2
     - paired macro row, no east strip
     - 172.69 x 79.92
     - 53.9 %, 57.9 %
     - passes, 145 % at (103.7, 47.9)
     - 1,108: 759 along splitter 1's pin edge, 327 along counter 0's pin edge
   * - L3
     - L2 with the mouths cut
     - 172.69 x 82.89
     - 56.6 %, 58.9 %
     - passes, 121 % at (107.2, 49.0)
     - 126, all along counter 0's pin edge (x = 151.02 um)
   * - L4
     - L3 with the macros aligned to the tracks
     - 172.69 x 83.97
     - 54.9 %, 57.7 %
     - passes, no gcell edge short of tracks, 122 % at (107.2, 49.0)
     - 0 (432, 52, 6, 1, 17, 0 over the iterations)

L1 fixed the lane's height: 898 nets cross its worst cut, and at 70 % of 43.1
tracks per um they need 29.8 um of rows above the macro row. The violations
of L2 and L3 along counter 0 were M4 landings of M5 vias on the macro pins,
pushed into the ends of the macro's M4 supply rails 24 nm behind the pins.
L4 aligns every macro so that no M5 track lands there.

At the end of L4 the routed lane had setup -31.6 ps (TNS -3,312 ps) from the
lane FIFO's output registers to the ``out_entry`` pins, hold +7.3 ps, an
insertion of 223.7 to 248.4 ps and a skew of 24.7 ps. ``make check-rpt_lane``
passed on its placement (54.9 %, four chains of 1,475 flops, ten spare groups
within 26.1 um of every row point). L4 was repeated from commit c987ca4 with
the same figures.

Run L4b repeated L4 on commit 6cb07ef, with the lane FIFO's head select, the
lane-to-scatter budget of a987240 and port buffering at placement, and a new
synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - L4 (c987ca4)
     - L4b (6cb07ef)
   * - Placed, tree, routed utilization
     - 54.9 %, 57.7 %, 59.3 %
     - 54.5 %, 57.0 %, 58.7 %
   * - Global route peak
     - 122 % at (107.2, 49.0)
     - 122 % at (107.2, 49.0)
   * - Detailed-route violations
     - 0
     - 0
   * - Setup WNS, slow (ps)
     - -31.6
     - +3.0
   * - Hold WNS, fast (ps)
     - +7.3
     - +7.6
   * - Insertion, skew at the slow corner (ps)
     - 223.7 to 248.4, 24.7
     - 234.1 to 264.5, 30.4

Global route of L4 still counts 419 tracks over the derated capacity on 384
gcell edges (464 on 442 in L4b), none of them short of real tracks.

The lane column of the top grows from 322.2 um to 4 x 83.97 + 3 x 12 =
371.88 um. The finished lane and its sign-off on this floorplan are in Lane
route and sign-off, and the top with the new outline in Placement runs (T1 to
T17).
