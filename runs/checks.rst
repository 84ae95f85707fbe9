Checks of the targets
=====================

Two of the project's own checks judged less than the README's targets claim.
CI's layout check of the lane runs at global placement, where its
utilization item only printed its figure, so a lane sized for 45% instead of
the plan's 54% passed ``make ci``. Flat timing failed only on negative slack,
although the targets give it as slack of 0 or more with at least 5 ps of
hold. Commit a23ea17 restores a verdict in both, and each check was seen to
fail once on a bad input.

Utilization at global placement
-------------------------------

A globally placed lane has none of the repairs that its rows are sized for,
so the item holds it to the plan's 54% over the flow's repair allowance of
1.12, that is 48.2%, within the check's 3 points. Run C1 ran ``make ci-flow
utilization-selftest`` on the tree of a23ea17 before its commit:

.. code-block:: text

   check_layout: PASS utilization: 49.2% at global placement against 48.2% (54% over a repair allowance of 1.12) within 3 points (2764 of 5617 um2)
   check_layout: FAIL utilization: 41.1% at global placement against 48.2% (54% over a repair allowance of 1.12) within 3 points (2767 of 6736 um2)

The first line is the lane as CI places it, the second the same netlist
sized by a copy of the flow set to 45%. The self-test is a CI part, so every
CI run repeats both lines.

Hold across the levels
----------------------

Run F1 rebuilt every level at commit ba53bc2 in a fresh clone with an empty
build folder, to the ``final.odb`` of W13 at every level (sha256
5b7b6dda27fdffe9, 89ff29d1cd8fa2e8 and dbac281e131a3c2e, as the spare maps in
``eco/spares`` give them), and ran ``make flat-timing flat-hold-selftest`` and ``make
flat-timing-revb``:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Setup, slow corner
     - Hold, fast corner
   * - func, revision A
     - +19.2 ps
     - +12.3 ps
   * - shift, revision A
     - +809.6 ps
     - +12.3 ps
   * - func, revision B
     - +18.2 ps
     - +12.3 ps
   * - shift, revision B
     - +809.6 ps
     - +12.3 ps

Every verdict passed with the bar, and the figures are W13's. The self-test
timed revision A again with the hold uncertainty of ``clk`` raised from 8 ps
to 17.8 ps, which leaves 2.5 ps, and the run failed on the bar alone:

.. code-block:: text

   FLAT TIMING PASS: hold 12.3 ps in func at the fast corner (bar 5.0 ps)
   FLAT TIMING FAIL: hold 2.5 ps in func at the fast corner; hold slack 2.5 ps under the bar of 5.0 ps

Before a23ea17 the same run would have printed a pass. The self-test is a
part of ``make signoff``. F1 ran no sign-off command, because no layout
changed.
