Spare pins on M2
================

A metal-only change may add and remove wiring on M2 and above only, because
the frozen check of revision B covers V0 and M1 with the vias on them. Every
pin of every spare cell must therefore stand on a VIA12 of its own in
revision A (design review row 24). These runs brought revision A there at
every level and cut revision B again on it. They ran in a development build
on 2026-12-26 (times UTC), each on the commit named in its row.

Starting point
--------------

The spare pins item of the routed layout checks, run on the finished
databases of the release run W6, counted the pins without a via of their
own:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare pins
     - Without a via of their own
     - Which
   * - lane
     - 250
     - 70
     - every spare output (7 a group)
   * - scatter partition
     - 275
     - 77
     - every spare output
   * - top
     - 1,525
     - 427
     - every spare output

Every input had one: a VIA12 of the tie net's router on an M1 pin, or the
scan flop's own via and M2 on D, SI and SE, which the tie net's wire reaches
on M2. W6's revision B placed new VIA12s on 6 spare outputs in change 1 and
on 2 spare outputs and one flop input (``spare_51_flop/SE``, which the
router entered again on M1) in change 2.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Run
     - Commit
     - What changed
     - Outcome
   * - V1
     - f0a2f63
     - spare outputs on nets of their own, each with a VIA12 and a 72 nm M2
       stub drawn as special wiring at placement
     - the lane's router left 6 violations by two pins of slot 0's splitter
       table, where a via from M5 13 nm behind the pin edge put its M4 beside
       the end of the table's M4 supply strap; a second router call and
       rerouting of the net left the same 6
   * - V2
     - 7ed5be2
     - a V4 blockage along the SRAMs' pin edges
     - every level routed with 0 violations; global route: lane 230 tracks
       on 193 gcell edges (W6 348 on 312), scatter 1 on 1 (W6 1 on 1), top
       3 on 2, 1 short of real tracks (W6 8 on 7, 4 short); both revision B
       changes routed with 0 new VIA12s and the frozen check passed alone at
       both revision B levels (7 of 7 items); but the lane's sign-off
       routing check found 22 faults beside the stubs (5 end of line, 15
       end-of-line keep-out, 2 corner spacing), which the router does not
       count on a net with one pin
   * - V3
     - 916adc7
     - each spare output net holds a pin of the block on M2, the size of a
       40 nm stub, through routing, and the finishing stage turns it into
       wire; M5 kept off the 100 nm inside each SRAM's pin edge, since the
       router passed over the V4 blockage (a cut short on V4)
     - lane and scatter partition routed with 0 violations, and their
       sign-off routing and DRC checks pass (``--only routing,drc``); global
       route: lane 380 tracks on 344 gcell edges, none short (W6 348 on
       312), scatter 1 on 1; the top, placed on the new partitions' routed
       views, placed differently from W6: clock 490 to 596 ps, skew 105 ps
       (W6 437 to 507 ps), sign-off slack -6.5 ps (func, SS), flat timing
       -33.5 ps and -15.4 ps
   * - V4
     - 7b6381e
     - the top draws its stubs on the finished wiring (427, 8 of them
       beside wiring on a neighbouring track); revision B reroutes a net
       whose kept wire would crowd a leaving via
     - the top's clock still reached 492 to 619 ps (skew 127 ps), so the
       stub pins were not the cause; revision B of the scatter partition:
       0 new VIA12s, 0 violations, +22.8 ps, frozen 7 of 7
   * - V5
     - 11c3b35
     - the top's floorplan and placement read the partitions' placed views
     - top: clock 513 to 576 ps, skew 63 ps, flow +3.0 ps and +22.0 ps, ECO
       stage 0 changes, flat timing +22.5 ps (func, slow) and +8.3 ps (func,
       fast), sign-off slack 36 of 36 items; global route 12 tracks on 11
       gcell edges, 2 short of real tracks (W6 8 on 7, 4 short); spare pins
       0 of 1,525 without a via; revision B of the top: 2 spare gates,
       0 new VIA12s, 0 violations, +3.0 ps, frozen 7 of 7
   * - V6
     - 89468ed
     - the ECO stage checks slew, load and fanout with the test pins free;
       run on a copy of W7's finished databases
     - the top's ECO stage found the 9 slew misses of W7's scan enable tree
       and mended them with 1 buffer and 1 resized cell (setup +2.9 ps,
       hold +22.0 ps in the flow); the sign-off electrical check passed
       (13 of 13 items) where W7's had failed. A whole sign-off of that top
       passed 28 checks (setup +12.3 ps, hold +20.6 ps, routing, DRC and LVS
       among them) and failed two items alone: levels, which needs each
       partition's own run and the copy held none, and record, which
       compares with release 1.0's figures in ``runs/signoff.csv`` (cell
       area 2,159.4 um2 against 2,103.7, and power 2.24 mW over the whole workload run, counted without
       the partitions' runs)

The development build's revision B trials on V2 also fixed three faults of
the scripts: block pins on the scan flop's own M2 shorted the cell pins that
they stood on (35 violations), so the M1 of such pins is barred to vias
instead; port 3's grant took a spare 18 um away (-19.6 ps) after port 2 had
taken its group's NAND2, so each port's anchor group is now kept for it;
and at the top the router landed 9 nm beside a kept via, which left the
wire graph open (47 violations), so such a landing gets an M2 joint.

Global route against W6
-----------------------

Overflow is the global router's count of tracks over the derated capacity
at the end of the route stage's global route, and "short" counts the gcell
edges short of real tracks.

.. list-table::
   :header-rows: 1

   * - Level
     - W6
     - V5 (and V3 for the partitions)
     - W8, the release run of release 1.1
     - Router violations in W8
   * - lane
     - 348 tracks on 312 edges, none short
     - 380 tracks on 344 edges, none short
     - 380 tracks on 344 edges, none short
     - 0
   * - scatter partition
     - 1 track on 1 edge, none short
     - 1 track on 1 edge, none short
     - 1 track on 1 edge, none short
     - 0
   * - top
     - 8 tracks on 7 edges, 4 short
     - 12 tracks on 11 edges, 2 short
     - 12 tracks on 11 edges, 2 short
     - 0

The lane's and the top's overflow is higher than W6's, so the aim of no more
overflow than W6 is not met at those two levels. Every level routes with 0
violations, and there are fewer edges short of real tracks at the top and
none at the lane.

The lane's rise was taken apart on W8's clock tree database (the same
database, checksum for checksum, rebuilt in a development build), with the
route stage stopped after global route and either of the two additions left
out (runs G1 to G4, the route stage patched by
``runs/patches/global_route_diagnostic.patch``; ``GR_DIAG=1 make
route-rpt_lane`` with ``GR_NO_M5=1``, ``GR_NO_STUBS=1`` or both, on 4
threads):

.. list-table::
   :header-rows: 1

   * - Run
     - M5 kept off the SRAM pin edges (row 25)
     - Stub pins on the spare outputs (row 24)
     - Global route overflow
   * - G1
     - yes
     - yes
     - 380 tracks on 344 edges, none short (as W8)
   * - G2
     - no
     - yes
     - 366 tracks on 337 edges, none short
   * - G3
     - yes
     - no
     - 377 tracks on 337 edges, none short
   * - G4
     - no
     - no
     - 348 tracks on 312 edges, none short (as W6)

With neither addition the lane's global route is W6's to the track, so the
rise comes from the two additions together, about half from each. Both are
needed: the stub pins give every spare output its VIA12 in revision A, and
without the M5 keep-out the router left 6 violations at an SRAM's strap
ends (V1). The overflow lies on the horizontal layers just above the two
splitter tables' pin edges (x 100 to 115 um and 30 to 40 um, y 40 to
75 um, from W8's congestion report).

The check's fail case
---------------------

``make spare-pins-selftest`` takes the via off one spare output's stub in a
copy of the finished lane's DEF and runs the layout checks on it and on the
lane itself. On V3's lane the copy failed with ``spare pin spare_0_aoi/Y has
no via onto M2 of its own`` and ``FAIL spare-pins: 1 of 250``, and the lane
passed with 0 of 250.
