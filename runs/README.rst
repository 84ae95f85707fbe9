Runs
====

This page lists the layout and verification runs that decided something about
the design, failed ones included. Each group of runs has a short record beside
this page with the report lines, the diagnosis, the fix that followed and the
figures before and after.

Every figure comes from the run's own summary files
(``build/LEVEL/STAGE/*.summary*``), its sign-off report or the commit message
that landed its result. A cell reads "not recorded" where the run kept no such
figure, and "not run" where the run stopped before that stage. Runs up to S2,
P5 and T19 are from 2026-12-25, W8 to W13, G1 to G4, E1 to E9, M2, I1, C1 and F1 from 2026-12-27, and the
others from 2026-12-26. Times are UTC.

Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold slack at the
fast corner, both with the SDC's derates. At placement the clocks are ideal
and the parasitics are estimated, and hold there is only a placement estimate.
After routing the figures come from extracted parasitics. Utilization is the
standard-cell area over the row area, as the Specification defines it.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 9 7 13 8 8 7 13 8 14 13

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area or utilization
     - Time, commit
   * - lane-place-1
     - lane
     - placement
     - -102
     - not recorded
     - not recorded
     - not run
     - not run
     - 53.4 % (185.4 x 67.2 um)
     - 18:57, 32d6355
   * - lane-place-2
     - lane
     - placement
     - -55.6
     - not recorded
     - not recorded
     - not run
     - not run
     - 54.9 % (185.38 x 67.23 um)
     - RTL 7837ccd, constraints 5a898af
   * - scatter-place-1
     - scatter
     - placement
     - -14.4
     - not recorded
     - not recorded
     - not run
     - not run
     - 50.1 % (78.95 x 132.03 um)
     - 18:58, 0ea91c6
   * - scatter-place-2
     - scatter
     - placement
     - -14.9
     - not recorded
     - not recorded
     - not run
     - not run
     - 51.3 %
     - RTL 7837ccd, constraints 5a898af
   * - scatter-place-3
     - scatter
     - placement
     - +42.7
     - 0
     - +12.3
     - not run
     - not run
     - 51.1 % (80.46 x 134.46 um)
     - 21:06, d71e8cb
   * - top-place-1
     - top
     - placement
     - -86
     - not recorded
     - not recorded
     - not run
     - not run
     - 286.36 x 372.33 um
     - 19:17, cfa21c6
   * - top-place-2
     - top
     - placement
     - -57.7
     - not recorded
     - not recorded
     - not run
     - not run
     - 7.3 % of the top's rows
     - RTL 7837ccd, constraints 5a898af
   * - top-place-3
     - top
     - placement
     - +16.7
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL with one hold register per lane, commit not recorded
   * - top-place-4
     - top
     - placement
     - -38.8
     - -97.8
     - -6.2
     - not run
     - not run
     - 8.2 % of the top's rows
     - 21:04, commit not recorded
   * - top-place-5
     - top
     - placement
     - -249
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - working tree before d71e8cb
   * - top-place-6
     - top
     - placement
     - -83.4
     - -519.3
     - +29.3
     - not run
     - not run
     - 9.4 % of the top's rows (297.16 x 387.72 um)
     - 21:09, d71e8cb
   * - T1
     - top
     - placement
     - -475.4
     - -238,345
     - +37.6
     - not run
     - not run
     - 7.1 % of the top's rows
     - RTL 80d2156, constraints a987240
   * - T2
     - top
     - placement
     - -317.9
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T3
     - top
     - placement
     - -173.5
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T4
     - top
     - placement
     - -192.2
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T5
     - top
     - placement
     - -187.5
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T6
     - top
     - placement
     - -128.3
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T7
     - top
     - placement
     - -260.1
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T8
     - top
     - placement
     - -254.1
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T9
     - top
     - placement
     - -41.7
     - -138.3
     - +46.8
     - not run
     - not run
     - 5.1 % of the top's rows (297.11 x 403.92 um)
     - 21:48, c0c8c0f
   * - T11
     - top
     - placement
     - -72.6
     - -698.9
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T13
     - top
     - placement
     - -67.3
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - RTL 80d2156, constraints a987240
   * - T14
     - top
     - placement
     - -20.1
     - -49.7
     - +44.9
     - not run
     - not run
     - not recorded
     - 2802975
   * - T15
     - top
     - global route, failed
     - -395.0 (clock tree)
     - -121,964 (clock tree)
     - +9.8 (clock tree)
     - 1,053 tracks on 770 gcell edges, 380 % peak
     - not run
     - 2,588 um2 of own cells
     - 2802975, routed partition views
   * - T16
     - top
     - global route, failed
     - not recorded
     - not recorded
     - not recorded
     - 2 tracks on 2 gcell edges, 240 % peak
     - not run
     - as T15
     - trial outside the repository
   * - T17
     - top
     - placement
     - +29.4
     - 0
     - +46.7
     - not run
     - not run
     - 4.9 % of the top's rows (2,240 of 45,842 um2)
     - 3de6e51
   * - T18
     - top
     - global route, failed
     - -270.2 (global route)
     - -238,785 (global route)
     - -6.1 (global route)
     - 1,143 tracks on 937 gcell edges, 314 % peak after repair
     - not run
     - 5.7 % of the top's rows after the tree
     - partitions rebuilt with the rules of a6fdfb9
   * - T19
     - top
     - placement
     - -11.2
     - -30.0
     - +49.8
     - not run
     - not run
     - not recorded
     - 23:45, e0849b0 (running sum split, fbeac75)
   * - R1
     - lane
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - placement of 20:24
   * - R2
     - lane
     - clock tree
     - not recorded
     - not recorded
     - -47
     - not run
     - not run
     - not recorded
     - placement of 20:24
   * - R3
     - lane
     - clock tree
     - -96.7
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - placement of 20:24
   * - R3b
     - lane
     - clock tree
     - +9.7
     - not recorded
     - +10.0
     - not run
     - not run
     - 59.4 %
     - 20:37, e7912bd
   * - R4
     - lane
     - clock tree
     - +2.6
     - 0
     - +10.0
     - not run
     - not run
     - 57.6 %
     - 20:38, placement of 20:24
   * - R5
     - lane
     - global route, failed
     - not recorded
     - not recorded
     - not recorded
     - 828 nets across 685 tracks
     - not run
     - 54.5 % placed, 57.6 % with the tree (185.38 x 71.55 um)
     - 20:37, placement of 20:24
   * - R6
     - scatter
     - finished, extracted
     - -86.3
     - -87,088
     - +6.6
     - none
     - 0
     - 57.2 %
     - 41bf79a, placement of 19:42
   * - R7
     - lane
     - detailed route, stopped
     - not recorded
     - not recorded
     - not recorded
     - none (140 % peak)
     - 2,921
     - 46.4 % (193.32 x 77.76 um)
     - trial outside the repository
   * - R8-2
     - lane
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - none
     - 23
     - 193.32 x 77.76 um
     - trial outside the repository
   * - R8-3
     - lane
     - global route, failed
     - not run
     - not run
     - not run
     - at (109.4, 49.0) after repair
     - not run
     - 193.32 x 77.76 um
     - trial outside the repository
   * - R8-4
     - lane
     - detailed route, extracted
     - -80.4
     - -822.6
     - +9.5
     - none
     - 0
     - 193.32 x 81.54 um
     - trial outside the repository
   * - R8-5
     - lane
     - detailed route, extracted
     - -4.2
     - -8.1
     - +10.0
     - none
     - 0
     - 46.1 % (193.32 x 81.54 um)
     - 21:05, trial outside the repository
   * - R9
     - scatter
     - sign-off of R6
     - -84.1
     - 3,126 endpoints, -77,310 in all
     - passed, figure not recorded
     - none
     - passed
     - as R6
     - 20:46 to 21:12, layout of R6
   * - R10
     - scatter
     - detailed route
     - -6.0
     - -18.7
     - +5.3
     - none
     - 0
     - 57.2 %
     - cts of 409ea2b
   * - R11
     - scatter
     - finished, extracted
     - -21.1
     - -44.9
     - +4.7
     - none
     - 0
     - 57.6 %
     - 21:17, cts of 409ea2b, placement of 19:42
   * - S1
     - scatter
     - finished, extracted
     - -11.6
     - -73.1
     - +4.2
     - none
     - 0
     - 54.8 %
     - flow of 48bcaba
   * - S-trial
     - scatter
     - finished, extracted
     - -4.2
     - -5.8
     - +10.1
     - none
     - 0
     - 55.7 %
     - trial before c79c6f6
   * - S2
     - scatter
     - finished, extracted
     - +0.1
     - 0
     - +10.1
     - 1,460 tracks over derated capacity, none short
     - 0
     - 55.7 % (6,018 of 10,811 um2)
     - 22:31, c79c6f6
   * - S3
     - scatter
     - global route, failed
     - +43.5 at placement
     - 0 at placement
     - not run
     - 63 % of the die over capacity, 149 % peak
     - not run
     - 51.9 % placed
     - 00:04, 7a1ac5e
   * - S4
     - scatter
     - finished, extracted
     - +29.3
     - 0
     - +10.2
     - 1 track, 117 % peak
     - 0
     - 54.6 % (5,904 of 10,811 um2)
     - 00:19, e160e49
   * - T20
     - top
     - global route (trial scatter views)
     - -88.0 (global route, before repair)
     - -689.5
     - -9.4
     - 17 tracks on 16 gcell edges, 122 % peak
     - not run
     - 5.0 % of rows, placed
     - 00:15, 7a1ac5e
   * - T26
     - top
     - detailed route, failed
     - -24.2 (global route)
     - -26.9
     - +10.8
     - 2 gcell edges
     - 2,203
     - not recorded
     - 00:35, 9538771, scatter views of 00:20
   * - T29
     - top
     - global route, failed
     - not run
     - not run
     - not run
     - 216 % after repair
     - not run
     - not recorded
     - 01:10, scatter views of c6e39f8
   * - T30
     - top
     - finished, extracted, GDS
     - +9.3
     - 0
     - +10.4
     - 1 gcell edge, 117 % peak
     - 0
     - 2,366 um2, 5.2 % of rows
     - 01:20, f0baf3d, build/top2
   * - T32
     - top
     - finished, extracted, GDS
     - +40.5
     - 0
     - +16.1
     - 6 tracks on 5 gcell edges, 1 edge short of tracks
     - 0
     - 2,226 um2, 4.9 % of rows
     - 05:33, grid of ee708e3 on the scatter views of f97dc95, trial IR-4
   * - T33
     - top
     - finished, extracted, GDS
     - +9.7
     - 0
     - +16.2
     - 3 tracks on 2 gcell edges, 2 edges short of tracks
     - 0
     - 2,242 um2, 4.9 % of rows
     - 06:00, ee708e3 on the scatter views of f3a3f25
   * - P1
     - lane
     - finished, extracted
     - +6.4
     - 0
     - +7.6
     - none
     - 0
     - 58.7 %
     - flow of 19a8b30
   * - P2
     - lane
     - finished, extracted
     - +25.3
     - not recorded
     - +8.4
     - none
     - not recorded
     - not recorded
     - 48bcaba
   * - P3
     - lane
     - sign-off
     - +25.3 (+28.5 at sign-off)
     - 0
     - +10.2 (+8.8 at sign-off)
     - 348 tracks over derated capacity
     - 0
     - 58.1 %
     - 21:43, e17c103, flow of d52dd78
   * - P4, P5
     - lane
     - finished, extracted
     - +25.2
     - 0
     - +10.1
     - 348 tracks over derated capacity, none short
     - 0
     - 58.1 % (3,505 of 6,037 um2)
     - 22:24, a6fdfb9 and cda7edb
   * - P5 sign-off
     - lane
     - sign-off, SIGNOFF PASS
     - +25.7
     - 0
     - +8.5
     - none
     - passed
     - 3,478 um2 of cells
     - 22:25, checkout 3de6e51, layout of cda7edb
   * - L1
     - lane
     - global route, failed
     - not run
     - not run
     - not run
     - 898 nets across 734 tracks
     - not run
     - 54.0 % placed (187.70 x 73.71 um)
     - netlist before 584b24c
   * - L2
     - lane
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - none (145 % peak)
     - 1,108
     - 53.9 % placed (172.69 x 79.92 um)
     - RTL 584b24c
   * - L3
     - lane
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - none (121 % peak)
     - 126
     - 56.6 % placed (172.69 x 82.89 um)
     - RTL 584b24c
   * - L4
     - lane
     - detailed route
     - -31.6
     - -3,312
     - +7.3
     - none (122 % peak)
     - 0
     - 54.9 % placed, 59.3 % routed (172.69 x 83.97 um)
     - c987ca4, RTL 584b24c
   * - L4b
     - lane
     - detailed route
     - +3.0
     - 0
     - +7.6
     - none (122 % peak)
     - 0
     - 54.5 % placed, 58.7 % routed (172.69 x 83.97 um)
     - 21:21, 6cb07ef

The utilization of a routed or clock-tree run counts the tree, hold and repair
buffers, so it is higher than the same layout's placed figure. DRC is the
router's violation count after filling, except in the sign-off rows, where it is the
sign-off DRC item. Overflow is the global router's count of tracks over the
derated capacity; "none" means that no gcell edge was short of real tracks.

Verification runs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 20 16

   * - Run
     - Scope
     - Mutants caught
     - Control mutants caught
     - Survivors
     - Time, tree
   * - mutants-1
     - ``signoff run --only lock,design,bench,coverage,mutants`` at the top, 4 cores
     - 29 of 30
     - 18 of 20
     - 12, 92, 96
     - 19:48 and 19:57, f8e114c
   * - mutants-2
     - the same, after the contention check of the ``holds`` run
     - 29 of 30
     - 19 of 20
     - 12, 92
     - 20:22, 0e2eccd

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
   * - Placement runs
     - lane-place-1 and 2, scatter-place-1 to 3, top-place-1 to 6, T1 to T17
   * - Top clock tree and route
     - T15, T16, T18, T20 to T30
   * - Lane clock tree
     - R1 to R4
   * - Lane floorplan
     - R5, R7, R8-2 to R8-5, L1 to L4b
   * - Scatter partition route and sign-off
     - R6, R9, R10, R11, S1, S-trial, S2, S3, S4
   * - Lane route and sign-off
     - P1 to P5
   * - Mutant runs
     - mutants-1 and mutants-2, miters M1 and M2
   * - Top IR drop
     - IR-1 to IR-4, T32 and T33
   * - Closure of revision A
     - W2 to W6, B1, W7, W8, W13
   * - Spare pins on M2
     - V1 to V6, G1 to G4
   * - Power recovery
     - E1 to E9, W9 to W13
   * - Interface probes
     - I1
   * - Checks of the targets
     - C1, F1

The sign-off command's own report of each signed-off level is kept in
``runs/signoff/``, and ``runs/signoff.csv`` holds the figures of the last
recorded sign-off run of each level, against which every later run is
checked. ``runs/patches/`` holds the change that a diagnostic run made to
the flow and that the flow itself does not carry (runs G1 to G4).
