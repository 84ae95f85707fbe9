Lane clock tree
===============

Runs R1 to R4 built the lane's clock tree on the placement of 20:24 (first
lane floorplan, 185.38 x 71.55 um, 54.5 % placed) with 8 threads. The lane
must keep its own insertion at or under 300 ps and its skew at or under 50 ps
(Specification, Clock tree).

R1, insertion over the partition's share
----------------------------------------

A tree of RVT buffers in clusters of 24 gave a latency of 312.6 to 327.4 ps,
over the 300 ps share. The tree had nine levels for 5,887 sinks.
The next runs used LVT buffers (BUFx8 to BUFx24) and clusters of 32.

R2, hold repair with the test pins free
---------------------------------------

Hold repair inserted 3,599 buffers, hit its cap and left hold at
-47 ps. With ``scan_en`` free at 943 ps, its 5,887 SE pins and every input port
counted as hold endpoints, although ``scan_en`` is a constant in both sign-off
modes. Hold is now repaired in the functional mode with the test pins held,
and again under the shift SDC, which times the scan paths that sign-off
times.

R3, SRAM clock pins on a register leaf
--------------------------------------

Setup failed at -96.7 ps at the counter table's ``wdata_in``. The leaf
``clknet_leaf_64_clk`` (BUFx8) took both register file clock pins and drove
69.6 fF with a slew of 123.7 ps. Each SRAM now has its own BUFx12f, fed from
the level above the nearest leaf, so its clock pin sits at the registers'
depth. The repeated run (R3b, committed as e7912bd) gave an insertion of 245.1
to 265.2 ps, a skew of 20.1 ps at the slow corner, setup +9.7 ps and hold
+10.0 ps, with 2,749 hold buffers.

R4, delay cells for hold repair
-------------------------------

The kit's HB delay cells were freed for hold repair. The hold buffers fell
from 2,890 to 1,814 and the utilization after the tree from 59.4 % to 57.6 %,
with setup +2.6 ps, hold +10.0 ps and a skew of 20.7 ps. The run records
2,890 hold buffers before the change, where R3b records 2,749, and which of
the two counts is right was not checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - R1
     - 312.6 to 327.4
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - R2
     - not recorded
     - not recorded
     - not recorded
     - -47
     - 3,599 (cap)
   * - R3
     - not recorded
     - not recorded
     - -96.7
     - not recorded
     - not recorded
   * - R3b
     - 245.1 to 265.2
     - 20.1
     - +9.7
     - +10.0
     - 2,749
   * - R4
     - not recorded
     - 20.7
     - +2.6
     - +10.0
     - 1,814

Freeing the HB cells had a side effect that showed only later. Port buffering
took the smallest free buffer, which was then an HB1 delay cell, and that cost
84 ps on every input path of a routing trial (R8-4 in Lane floorplan). Ports
are now buffered with BUFx2 before the delay cells are freed (6570a08).

The lane that these runs built was never routed (R5 in Lane floorplan), so
the tree's figures after extraction on the first floorplan are not known.
