Top IR drop
===========

The top's sign-off in ``make signoff`` at f97dc95 failed only its ir check,
apart from the levels check that ran too early:

.. code-block:: text

   fail drop/VDD: 4.5347 % (at most 2), 31.7 mV at g_lane[3].u_lane (104.438, 38.782)
   fail drop/VSS: 4.318 % (at most 2), 30.2 mV at g_lane[3].u_lane (104.444, 38.807)

The design draws 211.4 mW at the typical corner, 50.8 mW in each lane, against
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

The feed points matter little, and the M6 pairs at the lanes' centre lines
matter most, in proportion to how far each strap lies from the line. Neither
trial meets the top's 2 %, and neither is in the flow. The grid must be
derived again for the measured 211 mW with the lanes fed at their centre
lines, and the top laid out and signed off again on it.
