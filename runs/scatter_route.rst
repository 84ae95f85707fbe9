Scatter partition route and sign-off
====================================

The scatter partition was the first level taken to GDS and through the whole
sign-off. Its one timing problem, the window's enable fan-out behind
``in_valid``, was closed by moving the lane-to-scatter budget, not by the
router.

R6, first route
---------------

Run R6 (commit 41bf79a, placement of 19:42, 8 threads) built the tree with an
insertion of 207.3 to 223.3 ps and a skew of 16.1 ps. Global route had no
overflow, with 57 % of the die over what detailed routing fills (132 % peak),
and detailed route ended with 0 violations in 147 s. After extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
   * - Setup WNS, slow (ps)
     - -86.3
   * - TNS (ps)
     - -87,088
   * - Hold WNS, fast (ps)
     - +6.6
   * - Insertion, skew (ps)
     - 218.5 to 242.2, 23.7
   * - Utilization
     - 57.2 %

The failing paths run from ``in_valid[s]`` (615 ps outside) to the window
entry registers and their clock gates. At placement, with ideal clocks, the
same path was at -14.9 ps. With the tree, the gates' clock pins are 150 to 200
ps earlier than the registers', and the capture register 42 ps earlier than
the mean arrival that the port delay counts from. The logic from ``in_valid``
to the 160-bit entry load alone is about 350 ps, more than the 300 ps left
inside the partition, so no layout setting closes it.

R9, first sign-off
------------------

Run R9 was the whole sign-off on R6's layout (``signoff run
signoff/rpt_scatter.toml -j 4``, 20:46 to 21:12). Two items failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 390 s
           fail port_buffers: 210 ports meet logic with no buffer or pad between:
           in_entry[1002], in_entry[1033], in_entry[1038], in_entry[1039], in_entry[103] and 205 more
   FAIL  slack        29 of 30 items passed, 390 s
           fail setup/func/SS: -0.084116 ns (at least 0), in_valid[2] to
           g_slot[2].u_window.g_position[1].entry[80]$_DFF_P_/D; 3126 of 13015 endpoints miss,
           by 77.31 ns in all

Lock, size, placement, structure, design, LVS, crossings, equivalence, grid,
RTL, parasitics, corners, coverage, bench, power, routing, IR, DRC, gate-level
simulation and mutants passed. The run's log ends after the mutants item, with
no verdict line and no ``report.json``, so the items after it were not
recorded. The mutants item passed with eight survivors of its own draw (4, 27,
92, 100, 102, 103, 105 and 109), which are not explained (Mutant runs).

Two fixes followed. The clock-tree stage buffered every port with BUFx2
(409ea2b), which placement now does instead (d71e8cb). The lane-to-scatter
budget was split by the side that has logic (3378a10): the lane's output
register drives its pin directly, so the launching side kept 150 ps and the
scatter partition's inputs got 615 ps inside (input delay 300 ps).

R10 and R11, ports buffered
---------------------------

Run R10 used the clock-tree stage of 409ea2b, whose port buffers were HB1 delay
cells by accident (Lane floorplan, R8-4). It routed with 0 violations, at
-6.0 ps, TNS -18.7 ps and hold +5.3 ps. The port buffers move the ``in_valid``
fan-out off the port, where repair can size it. Run R11 repeated it with BUFx2
port buffers on 4 threads. Detailed route started at 117,157 violations and
ended at 0 after about 12 minutes. The GDS was written with 151 cells filled
and none empty, and the hand-off views went to ``build/rpt_scatter/views``.

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffers
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Router DRC
     - Utilization
   * - R6
     - none
     - -86.3
     - -87,088
     - +6.6
     - 0
     - 57.2 %
   * - R10
     - HB1, figures at route
     - -6.0
     - -18.7
     - +5.3
     - 0
     - 57.2 %
   * - R11
     - BUFx2
     - -21.1
     - -44.9
     - +4.7
     - 0
     - 57.6 %

R11 no longer misses on ``in_valid``. Its ten worst paths in the final
report end at ``wr_data`` outputs, which have 615 ps outside:

.. code-block:: text

   Startpoint: g_port[3].u_write_port.wr_data[244]$_DFF_P_
   Endpoint: wr_data[1012] (output port clocked by clk)
        1   39.7  179.3   53.5  367.8 ^ _48657_/Y (INVx3_ASAP7_75t_L)
        1    4.3   86.8  165.1  532.9 ^ output8062/Y (HB1xp67_ASAP7_75t_L)
                                -21.1   slack (VIOLATED)

The buffer in front of that pin is an HB1xp67 delay cell, which costs 165 ps,
although the run buffered its ports with BUFx2. How the delay cell got there
was not traced.

R11's tree had an insertion of 196.0 to 213.8 ps and a skew of 17.8 ps, and
201.7 to 227.5 ps and 25.8 ps after extraction. Its hold slack of +4.7 ps is
under the 10 ps margin that repair aims for. The margin is met at global
route (+11.5 ps) and lost in extraction. The global-route estimate with the
kit's wire values priced the clock trunk nets about 15 ps slower than
extraction (``clknet_leaf_2_clk`` to ``clkbuf_2_2_0_clk``: 29.5 ps estimated,
22.6 ps extracted), so ungated launch registers arrive earlier than repair
assumed. One gated clock net (``clknet_0__06502_``) was also routed 7 fF
longer than its global route.

S1, S-trial and S2, repair on extracted wires
---------------------------------------------

The fix is a repair of setup, hold and limits on extracted wires after
detailed routing, with the changes routed again. Scan flops were also left
free for repair to size after the scan swap, because the synthesis bar on
scan flops had kept layout repair from SDFHx2 to SDFHx4 (c79c6f6). On the lane
the post-route repair moved hold from +8.4 to +10.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
   * - S1
     - x1 scan flops only, no post-route repair
     - -11.6
     - -73.1
     - +4.2
   * - S-trial
     - both, trial
     - -4.2
     - -5.8
     - +10.1
   * - S2
     - both, the flow of c79c6f6
     - +0.1
     - 0
     - +10.1

In S-trial, 811 of the 6,494 flops are upsized. The worst path is
``g_port[0]``'s ``index_high_q[2]`` to ``wr_index[6]``: the SDFHx2's QN takes
108 ps and an INVx1 driving 14.2 fF another 106 ps before the port buffer,
because the write port registers stand far from their east-edge pins. Both
runs end with 0 router violations, at 54.8 % (S1) and 55.7 % (S-trial) after
routing, and S-trial's hold is +10.1 ps in both modes.

Run S2 repeated the flow of c79c6f6 from synthesis in the main build tree, in
about 35 minutes. Global route and its repair left -76.7 ps (TNS -1,111 ps) on
the write port registers to the ``wr_data`` pins. Detailed route took 25
iterations and 27 minutes (117 violations at iteration 22, 0 at the end).
Extracted right after routing, setup was -224.8 ps (TNS -456 ps), and the
repair on extracted wires took three rounds (-224.8, -64.9, +1.2 ps). The
finished layout meets setup by +0.1 ps with hold +10.1 ps in both modes, 0
router and antenna violations, 55.7 % (6,018 of 10,811 um2), an insertion of
195.4 to 228.2 ps and a skew of 32.8 ps at the slow corner. Its hand-off views
were written at 22:31.

Its ten worst paths all run from write port registers to ``wr_data`` and
``wr_index`` pins. The register's QN drives 15 to 45 fF of wire to the output
inverter and port buffer at the east edge:

.. code-block:: text

   g_port[0].u_write_port.wr_data[27]: QN 129.5 ps into 23 fF,
   INVx3 87.9 ps into 15.1 fF, port buffer 60.7 ps

The output budget leaves 300 ps after the mean clock arrival, and these
registers are clocked 5 to 40 ps after the mean. A placement region for the
write ports along the east edge, beside their pins, would give the margin
back, and has not been tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Router DRC
     - Utilization
   * - R11
     - -21.1
     - -44.9
     - +4.7
     - 0
     - 57.6 %
   * - S1
     - -11.6
     - -73.1
     - +4.2
     - 0
     - 54.8 %
   * - S-trial
     - -4.2
     - -5.8
     - +10.1
     - 0
     - 55.7 %
   * - S2
     - +0.1
     - 0
     - +10.1
     - 0
     - 55.7 %

Budget of the lane-to-scatter transfer
--------------------------------------

Synthesis of both partitions then estimated the lane's output register, its
port buffer and the wire to the pin at about 255 ps, which missed the
launching side's 150 ps by 101 to 105 ps. Commit a987240 gives the launching
side 250 ps (output delay 665 ps) and the receiving side 515 ps (input delay
400 ps), still above the 350 ps of the window's enable logic.

Not run: a whole sign-off on a layout after R6. The scatter partition's
margin of +0.1 ps leaves nothing for the difference between the flow's
timing and sign-off's.

S3 and S4, entry pins on three edges
------------------------------------

The top's global route stopped in the 12 um channel beside the scatter
partition (Top clock tree and route, T15 and T18), because every lane's bus
had to reach entry pins that spanned only the partition's 134 um west edge.
Commit 7a1ac5e moves lane 0's slots (entry bits 0 to 319 with their valid and
credit pins) to the north edge and lane 3's (bits 960 to 1,279) to the south
edge, and the top places the partition upright. The north and south pins are
not kept in bit order, because a pin group must sit on one layer without a
gap and the M5 straps cut those edges every 5.4 um (PPL-0093 with the group).

Run S3 (00:04 UTC on 2026-12-26, commit 7a1ac5e) placed the partition at
+43.5 ps but failed global route:

.. code-block:: text

   [WARNING GRT-9012] 63% of the die asks for more than detailed routing can
   fill, up to 149% near (75.2, 65.0) um ...
   [ERROR GRT-0232] Routing congestion too high.

The placement log showed why this layout had routed at all before. The
placer was run with ``-skip_io``, which in this tool also turns off the
timing and routability aims: the run reported no timing-driven area
(GPL-1013, +0.00 %) and no routing estimate. Every level had been placed for
wire length alone. Run S4 (commit e160e49) places the scatter partition with
``-routability_driven`` and without ``-skip_io``. The pins stay where the
floorplan put them (their DEF coordinates are unchanged), the placer now
inflates cells where the routing estimate is high, and timing-driven
placement sizes cells as it goes. The lane and the top keep ``-skip_io``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
     - S4
   * - Setup WNS at placement (ps)
     - +42.7
     - +43.5
     - +46.1
   * - Utilization at placement
     - 51.4 %
     - 51.9 %
     - 50.2 %
   * - Die over detailed-route capacity, peak
     - 57 %, 132 %
     - 63 %, 149 %, failed
     - 10.2 %, 117 %
   * - Setup WNS, finished (ps)
     - +0.1
     - not run
     - +29.3
   * - Hold WNS, fast, finished (ps)
     - +10.1
     - not run
     - +10.2
   * - Router violations
     - 0
     - not run
     - 0
   * - Insertion, skew, slow (ps)
     - 195.4 to 228.2, 32.8
     - not run
     - 195.1 to 226.3, 31.2
   * - Utilization, finished
     - 55.7 %
     - not run
     - 54.6 % (5,904 of 10,811 um2)

S4 also builds the tree with ``-max_sink_slew 50`` and leaf clusters within
30 um, for the clock pin slew that S2 failed at sign-off. Its layout passes
``make check-routed-rpt_scatter`` (pins on their planned edges, no signal
wire under M2, 8 chains of 805 to 812 flops, spares within 26.2 um).

