Integration notes
=================

Cameron-RPT is delivered as one hard block (``rpt``) with its four lanes and
its scatter partition already placed inside it. You place it with its long
edges west and east, next to the read fabric on the west side. The write
fabric is across the die to the east. The block is 296.62 x 394.20 um (release 1.2). It routes signals on M2 to M7 and carries its supply
straps on M8 and M9 over the whole die. What the ports do is given in the Interface specification, and the sizes
and budgets behind them in the Specification.

Hand-off views
--------------

``make handoff`` builds the block's views for both revisions from the finished
databases into ``build/handoff/revA/`` and ``build/handoff/revB/``: the merged
GDS, the abstract LEF, Liberty at the slow, typical and fast corners, the
netlists and SPEF of the top and its partitions, the DEF, the SDC of each
mode, the scan chains and the spare maps. The Hand-off views guide lists every
file with its checksum and states the corners and assumptions behind it. For
floorplanning before the top is finished, ``make views-place-LEVEL`` writes a
level's LEF and Liberty from its placed database into
``build/LEVEL/views_place/``, with estimated wires.

Timing figures that rest on the SRAM macros are estimates, because the macros'
Liberty is typical only.

Port budgets
------------

Every port is registered inside the block, so its budget is the time that the
block leaves to the logic and wiring outside it. The budgets count from the
mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside the block, inputs and outputs
   * - ``in_valid``, ``in_ready``, ``in_cfg``, ``in_keep``, ``in_data``
     - west
     - 380 ps
   * - ``wr_valid``, ``wr_mask``, ``wr_data``, ``wr_index``, ``wr_credit``
     - east
     - 470 ps
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - north
     - 500 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - shift mode only, at 200 MHz

Clocks
------

``clk`` runs at 1.06 GHz (943 ps) and ``test_clk`` at 200 MHz for scan shift.
Both enter on the west edge at mid-height and meet in a mux at the clock root,
which ``test_mode`` selects. The block's insertion delay is at most 590 ps and
its skew at most 100 ps to every flop and SRAM clock pin, which matches the
fabrics' trees. Balance the chip's tree to the block's measured insertion, which
the Liberty view carries.

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. In shift mode
both are 1, and the 32 chains run from ``scan_in`` to ``scan_out``. A chain
inverts its data at every scan flop.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Hold it low for at least
16 rising edges of ``clk``, with ``clk`` running and ``test_mode`` at 0.
``in_ready`` rises within 8 cycles after ``rst_n`` rises. The fabric is not
reset with the block and must keep returning the credits of beats sent before
the reset. The block drops those credits while it is in reset.

Credit contract
---------------

Each write port starts with a pool of 12 credits and spends one per port beat.
The fabric returns each credit by a one-cycle pulse on ``wr_credit[p]``, at most
one per port and cycle, within 10 cycles of the beat that spent it. A credit
on a full pool is dropped and sets the port's ``CREDIT_ERROR`` status bit.
There is no ready signal on a write port, so the fabric must take every beat
in the cycle it is presented.

Power
-----

The block has one supply, VDD at 0.7 V nominal, with VSS. It is fed from a
square bump array of 40 um pitch on M9, VDD and VSS alternating as a
checkerboard and centred on the die, at least 15 um inside its edge. On the
die of 296.62 x 394.20 um that is 70 bumps (35 VDD, 35 VSS) from
(28.24, 17.04) um, and ``build/rpt/floorplan/power_sources.toml`` lists their
feed points. The grid is sized for 150 mW at the typical corner (estimate), so
each bump carries at most about 6 mA. The static IR drop inside the block is at most 3 % of the supply
from the bumps to every cell.

Revision B
----------

Revision B has the same outline, pins, pin shapes and supply straps as revision
A, and layers through M1 are identical, so it drops into the same place with no
change to the chip. Two things differ at the ports:

- A write port sends only while it holds two or more credits, so at most 11 of
  its 12 credits are ever out. This keeps one credit for the fabric's flush
  writes.
- Status bit 1 (``NEAR_WRAP``) is sticky and set when the prefix-sum engine
  reads a count with bit 31 set. In revision A it reads 0.

Use the Liberty and netlist of the revision you build with, because the grant
path inside the scatter partition changes.
