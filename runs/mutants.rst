Mutant runs
===========

The mutant runs check that the top-level testbench catches faults drawn into
the RTL. Both runs below are ``signoff run signoff/rpt.toml --only
lock,design,bench,coverage,mutants -j 4`` at the top, where every module of
the design stands.

mutants-1
---------

The run on tree f8e114c (19:57, 340 s for the mutants item) caught 29 of 30
mutants and 18 of 20 control mutants, with 100 % line and branch coverage.
The same draw at 19:48 gave the same survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 340 s
     note: survivor 12 (all): rtl/rpt_lane.sv:266: g_lane[1].u_lane.response_valid[0] stuck at 0
           in 'assign slot_busy[slot] = ...', in the logic of g_lane[1].u_lane.slot_busy
     note: survivor 92 (control): rtl/rpt_arbiter.sv:47: 'first != '0' stuck at 1, in the logic
           of u_scatter.g_arbiter[2].u_arbiter.pointer
     note: survivor 96 (control): rtl/rpt_arbiter.sv:50: bit 3 of the value after
           'pointer <= POINTER_BITS'(i + 1);' stuck at 1, in the logic of
           u_scatter.g_arbiter[3].u_arbiter.pointer

Mutant 96 holds port 3's rotating pointer in its upper half, so the port
favours some slots. No rule of the interface then bounded how long a slot may
wait, so no test could fail on it. Interface, Write ports was given the
rotation over the slots and a 32-cycle bound for a stated load, and the
``holds`` run checks a 32-cycle limit on every port and both halves of the slots.
On the RTL the longest wait is 22 cycles. With mutant 96 it is 63, and with
the pointer stuck at 0 (a copy of the arbiter outside the repository) 62.

mutants-2
---------

The run on tree 0e2eccd (20:22, 263 s) caught 29 of 30 mutants and 19 of 20
control mutants. Mutant 96 is caught by ``holds``. The two survivors are
explained below, and neither calls for a new test.

.. list-table::
   :header-rows: 1

   * - Run
     - Caught (all)
     - Caught (control)
     - Survivors
   * - mutants-1 (f8e114c)
     - 29 of 30
     - 18 of 20
     - 12, 92, 96
   * - mutants-2 (0e2eccd)
     - 29 of 30
     - 19 of 20
     - 12, 92

Mutant 92 is equivalent to the RTL. When ``first`` is 0, ``last`` is 0 too and
the loop assigns nothing, so the pointer keeps its value either way. A miter
of the arbiter against the mutated copy was proved by induction in Yosys
(``sat -tempinduct``, length 2), and the same proof fails on mutant 96.

Mutant 12 drops lane 1 slot 0's ``response_valid`` from ``slot_busy``. A read
word enters the response queue at the edge that ends the cycle in which
``response_valid`` is 1, and the registered busy lets a status push or a
prefix-sum start happen one cycle later at the earliest, so the order of words
and the counts that the engine reads do not change. The only effect is that
``in_ready`` rises one cycle earlier after a ``STATUS_READ`` or ``PREFIX_SUM``
behind a read of slot 2. A pin trace of ``back_to_back`` (seed 6) on the RTL
and on the mutant differs only in ``in_ready``, in 41 cycles. The interface
gives no bound on how long ``in_ready`` stays 0 after a global command, so no
test written from it can catch this mutant.

Partition draw
--------------

The scatter partition's whole sign-off (R9 in Scatter partition route and sign-off) drew its own
mutants and passed the item with eight survivors: 4 and 27 (all), and 92, 100,
102, 103, 105 and 109 (control). Those numbers belong to the partition's own
draw. The release run W6 (commit 8dc481a) drew the same mutants and left
those eight and mutant 13 (all), catching 27 of 30 and 14 of 20.

Commits 361981d, 8692de3 and f36eda4 add tests for them: the pool check of
every port in ``errors`` (13), the contention loads of ``holds`` from every
group of four adjacent slots (92, 100, 102), and two irregular loads under the
same 32-cycle wait limit (27, 105). ``signoff run signoff/rpt_scatter.toml
--only bench,mutants`` with the tests of f36eda4 then caught 29 of 30 and 18 of 20:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - W6, commit 8dc481a
     - 27 of 30
     - 14 of 20
     - 4, 13, 27, 92, 100, 102, 103, 105, 109
   * - after 8692de3
     - 28 of 30
     - 17 of 20
     - 4, 27, 103, 105, 109
   * - after f36eda4
     - 29 of 30
     - 18 of 20
     - 4, 103, 109

Why mutants 4, 103 and 109 change nothing that the Interface specification
fixes is given in the specification (Verification, Known weaknesses).

Miters
------

Run M1 ran ``make miters`` at commit 0a4600d (tests of ``tests/cases``, the
RTL frozen at fbeac75) on 2026-12-26, in 3 min 33 s:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make miter-arbiter-92``
     - PASS: mutant 92 equal to the arbiter by k-induction (smtbmc, z3), the
       control mutant refuted
   * - ``make miter-window-109``
     - PASS: mutant 109 equal to the window by PDR (abc) while the lane spends
       only its credits (160 s), refuted with the lane ignoring them (49 s),
       and the mutated load reached by the cover task

Run M2 ran ``make miters MITER_BUILD=...`` at commit da9423e, which adds the
lookup miter for mutant 101 of the lane's draw (the RTL as in release 1.2's
power work), on 2026-12-27, in 6 min 53 s:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make miter-arbiter-92``
     - PASS: induction 2 s, control refuted (1 s)
   * - ``make miter-window-109``
     - PASS: PDR 211 s, refuted with the lane ignoring its credits (56 s),
       mutated load reached (1 s)
   * - ``make miter-lookup-101``
     - PASS: mutant 101 equal to the lookup by PDR (abc) with ``test_mode`` at
       0 and both copies reading the same table data (136 s), refuted with
       ``test_mode`` free (3 s), and the differing write enables reached by the
       cover task (3 s)
