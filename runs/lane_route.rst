Lane route and sign-off
=======================

Runs P1 to P5 took the lane of the revised floorplan (172.69 x 83.97 um)
from synthesis to its hand-off views in the main build tree, with 4 threads,
side by side with the scatter partition. Each took about 5 minutes.

P1, port buffers turned into delay cells
----------------------------------------

Right after the clock tree's repairs setup was at -64.4 ps:

.. code-block:: text

   in_data[130] -> input38 (HB1xp67, 122.7 ps) -> s1_kind

Each repair call was repeated on the same placement to find the cause. Setup
repair turned 256 port buffers into HB1xp67 delay cells, because the HB cells
were freed for the whole stage. The hold repair of the shift mode, which ran
last, spent functional setup that it does not see (setup from 0.0 to -60.3 ps
in the same probe). Commit 48bcaba orders the repairs: shift-mode hold first,
then functional setup with the HB cells barred, then functional hold with
them freed, both at the clock tree and on the global routes, and reports the
shift mode too. The clock-tree and route stages had also called a hook that
does not exist (``pre_place``), so the hook that keeps the reset gates never
ran there. They now call ``pre_repair``. P1 itself finished at setup +6.4 ps,
hold +7.6 ps, 0 router violations and 0 antenna violations.

P2 and P3, hold on extracted wires
----------------------------------

After 48bcaba the lane met setup by +13.2 ps after the tree and +25.3 ps
after extraction (P2), but hold fell from +10.0 to +8.4 ps in extraction,
short of the 10 ps kept for the top's flat timing. The cause is the one found
on the scatter partition (Scatter partition route and sign-off): the
global-route estimate prices the ungated clock trunk slower than extraction
does. A repair of setup, hold and limits on the extracted wires after detailed
routing (5e6a368, d52dd78) brought hold to +10.2 ps and also mended 61 slew and
3 capacitance misses of the routed lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Router DRC
     - Utilization
   * - P1 (flow of 19a8b30)
     - +6.4
     - +7.6
     - 0
     - 58.7 %
   * - P2 (48bcaba)
     - +25.3
     - +8.4
     - not recorded
     - not recorded
   * - P3 (flow of d52dd78)
     - +25.3
     - +10.2
     - 0
     - 58.1 %

P3 (the tree of e17c103) had an insertion of 229.3 to 259.9 ps and a skew of
30.5 ps at the slow corner, and a global-route overflow of 348 tracks over the
derated capacity, with no gcell edge short of real tracks.

Sign-off of P3
--------------

The whole sign-off of P3 (``signoff run signoff/rpt_lane.toml -j 4``, 21:43,
681 s) passed 27 checks and failed only the record of figures, which had no
row for the lane yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 146 s
   PASS  drc          3 of 3 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 681 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpt_lane: run once with --record, and commit it
   figures: ... setup_slack_ns=0.028477 hold_slack_ns=0.008833 ...
   SIGNOFF FAIL rpt_lane (not signed off): 27 passed; failed: record

Sign-off gives setup +28.5 ps and hold +8.8 ps, with 26,634 timed endpoints
and a power of 50.9 mW from the testbench's activity over the whole workload run. A second run with
``--record`` writes the lane's row into ``runs/signoff.csv``, which the record
check compares every later run with.

P4, P5 and the passing sign-off
-------------------------------

P4 (a6fdfb9) and P5 (cda7edb) added the scan flops' sizing of c79c6f6 and gave
the same figures: setup +25.2 ps, TNS 0, hold +10.1 ps in both modes, 0 router
and antenna violations, 58.1 % (3,505 of 6,037 um2), an insertion of 214.4 to
237.3 ps and a skew of 22.9 ps at the slow corner, in about 8 minutes from
synthesis to hand-off. P4's clock reports came out empty, because the clock
tree measure, changed to run in OpenROAD, read no arrivals in the layout tool.
Commit cda7edb fixes that, and P5 repeats P4 with the reports.

The sign-off of P5 with ``--record`` (checkout of 3de6e51, 22:25, about
11 minutes on 4 cores) gives SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  drc          3 of 3 items passed, 640 s
   figures: ... cell_area_um2=3478.4 ... power_mw=50.799 ... setup_slack_ns=0.025749 hold_slack_ns=0.008467 ...
   SIGNOFF PASS rpt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - P3 (21:43)
     - FAIL, record only
     - +28.5
     - +8.8
     - 50.9
   * - P5 (22:25)
     - PASS
     - +25.7
     - +8.5
     - 50.8

The sign-off's hold of +8.5 ps is below the flow's +10.1 ps. The timing of the
SRAM paths, the power and the IR drop rest on the macros' typical-only views
and are estimates. DRC ran on 36 of the lane's 162 windows, and 12,426 markers
in 10 rules that stock blocks also break were not judged. The full report is
kept in ``runs/signoff/``.
