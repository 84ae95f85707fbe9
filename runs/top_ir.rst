Top IR drop
===========

The top's sign-off in ``make signoff`` at f97dc95 failed only its ir check,
apart from the levels check that ran too early:

.. code-block:: text

   fail drop/VDD: 4.5347 % (at most 2), 31.7 mV at g_lane[3].u_lane (104.438, 38.782)
   fail drop/VSS: 4.318 % (at most 2), 30.2 mV at g_lane[3].u_lane (104.444, 38.807)

The design draws 211.4 mW at the typical corner over the whole workload run, 50.8 mW in each lane, against
the 150 mW that sized the top's grid (205.6 mW in that run, which counted the
scatter partition at 0 mW because its own run had not ended). The top's own cells see at most 9.1 mV
(1.3 %) on VDD and 9.6 mV (1.4 %) on VSS, so the drop is in the way into the
lanes. The check's current file (``ir/VDD.current.csv``) shows where. Lane
3's 73.8 mA enters through 744 M5-M6 vias, and all 72.6 mA of its load leaves
the grid at nodes on its M5 pin straps at y = 58.2 um, the lane's centre line.
The nearest M6 pairs cross the straps at 53.0 and 63.0 um, so the current runs
up to 4.8 um along 0.12 um M5 straps (3.86 ohm/um at the check's 0.463 ohm per
square). The worst strap carries 1.24 mA there, about 23 mV of the 31.7 mV.

Two trials used the same check alone (``signoff run --only ir``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - IR-1
     - none (``make signoff`` at f97dc95)
     - 4.53 %
     - 4.32 %
   * - IR-2
     - each bump fed at five points over 16 um of its M9 strap, same layout
     - 4.34 %
     - 3.94 %
   * - IR-3
     - an M6 pair on each lane's centre line (VDD centred 0.77 um below it,
       VSS 0.23 um above it), top laid out again: setup +14.3 ps, hold
       +10.9 ps, 0 router violations
     - 3.28 %
     - 2.38 %

The feed points matter little while the lanes' straps carry the current to
their centre lines, and the M6 pairs at the lanes' centre lines matter most,
in proportion to how far each strap lies from the line. Neither trial met the
top's 2 %.

The grid for the measured power
-------------------------------

The grid was then derived again for the measured 211 mW (Specification, Power
grid and bumps), with three changes made together:

- Each lane is fed on its load line: a VDD strap of M6 0.416 um wide centred
  on the line, a VSS strap 0.544 um wide on each side of it, and an M7 pair
  over every pin pair of the lane, so that the current comes down from M8
  through via stacks to the line. These straps belong to a grid of each lane
  instance, so the top's own M6 and M7 pairs stop at the lane's halo.
- M8 and M9 carry 2.0 um straps 1.0 um apart, VDD and VSS alternating, the
  densest that the rules allow (67 % of each layer, which no signal uses).
- Each bump is fed over its 16 um pad: a feed point every 2 um along every
  M9 strap of its net under the pad, 640 points a net.

The floorplan first drew no VSS strap beside the line's VDD strap, with no
message, while the two stood 0.072 um or 0.136 um apart; at 0.2 um both are
drawn. Their via arrays to M5 need the room, so the VSS straps stand 0.68 um
from the line.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - IR-4 (layout T32)
     - the grid above, laid out on the scatter partition's views of f97dc95 with every level's power from ``make signoff`` at f97dc95 (211 mW)
     - 0.98 % (6.9 mV)
     - 1.15 % (8.1 mV)

``signoff run signoff/rpt.toml --only ir`` (1,249 s) passed both items and
failed only on the pending row, which no longer had anything under it:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1249 s
           fail pending/drop/*: nothing fails under the pending row rpt:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD at the 640 points of power.sources; VSS at the 640 points of power.sources

The specification's estimate was 7.7 mV (VDD) and 9.4 mV (VSS). T32 routed
with 0 router violations at +40.5 ps setup and +16.1 ps hold, and its global
route ended at 6 tracks on 5 gcell edges over the derated capacity with 1 edge
short of real tracks, against 14 tracks on 13 gcell edges with 2 edges short
in T30's route log. With the scatter partition of commit f3a3f25 (T33) it
ended at 3 tracks on 2 gcell edges with 2 edges short, +9.7 ps and +16.2 ps.
A drop run on T33 counted no power for the partitions (2.1 mW for the design),
because their sign-off reports did not match its views, so it is not a figure.

Flat timing on T32 read +10.0 ps of hold at the fast corner and +25.3 ps of
setup at the slow corner, and on T33 +7.2 ps and +21.3 ps. The top's hold
margin of 16 ps (commit 3c22b35) took the top's input paths from the +1.2 ps
of ``make signoff`` at f97dc95 to over +10 ps.
