Interface probes
================

Run I1 measured on the RTL the figures that the Interface specification
gives, or had given, for the write ports, the prefix sum and the status
word. It ran at commit 65f25a3 on 2026-12-27, as a probe outside the
repository: a copy of the top-level testbench with probe loads added, in the
four-state simulator, on revision A's RTL and on revision B's (the write
ports' grant on two credits). Each load is one seed, and every run ended
with the bench passing, so every pair left once with its index.

Every load of the write ports starts from the identity prefix table in every
slot (base = prefix, no splitters) in the scatter pass, with the counters
written so that the probe knows each pair's port, and with every credit
returned in the cycle after its beat unless stated. A wait is counted as the
Interface counts it, from the edge that accepts the beat to the edge after
which the pair is on the pins (11 for a lone pair).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Revision A
     - Revision B
   * - One beat with a pair for port 2 in slot j2 and one for port 3 in slot j3, drained, then 48 beats at every second edge, by k: two beats of 8 pairs for port 2, one of 7 for port 3 and 1 for port 2 (in slot 4, 1, 3, 7, 4, 3, 2, 2, 2, 4, 2, 7), one of 8 for port 3
     - 33 cycles for (j2, j3) = (0, 3), (0, 5), (3, 6), (3, 7), (4, 1), (4, 2), (4, 3), (4, 4), (4, 5), (5, 1); 32 or less for the other 54 pairs
     - the same
   * - 9 random 48-beat loads, at most 16 pairs for a port over any four beats at every second edge
     - 16 cycles at most
     - the same
   * - 9 random 48-beat loads, at most 17 pairs for a port over any four beats
     - 26 cycles at most
     - the same
   * - 300 beats at every second edge, four pairs of every beat for port 0 (in four fixed slots, in four random slots, or as whole beats that alternate between ports 0 and 1)
     - 12, 12 and 14 cycles, ``in_ready`` never low
     - the same
   * - Six slots send every pair to port 1, a seventh slot one pair to port 1 in every fifth beat, and the eighth a pair of the same beat to port 2, 200 beats, credits back after 1 or 10 cycles
     - the seventh slot's pair at most 5 cycles after the eighth's
     - 5 and 4 cycles

For the prefix sum, 256 counter writes were drained, the status polled until
``IDLE`` and 30 idle cycles passed. ``in_ready`` was then 0 for 1,034 cycles
after the edge that accepted the ``PREFIX_SUM`` beat, and a ``STATUS_READ``
offered behind it was accepted at the 1,035th edge, in both revisions.

For the status word, one credit was sampled at an offset d from the edge
that accepts a ``STATUS_READ`` beat, d from -8 to +8, on an idle block. An
extra credit on a full pool showed in ``CREDIT_ERROR``, and the last credit
of a scatter beat set ``IDLE``, for d = -8 to -1 and not for d = 0 to +8; the
next status word showed both every time.

The 33-cycle load and the 300-beat loads decided the Interface's write
ports: no bound on the wait of a contended pair is stated, because 32 cycles
failed on a load within 17 pairs over 8 edges, and the backlog of long loads
that had been stated (39 cycles after 300 beats) did not appear. The prefix
sum's 1,034 cycles and the credit sampled before the accepting edge went
into the Interface as measured. The rotation figure (5 cycles) shows no
starvation on this load but is no bound, so the Interface gives none.

The probe also found that the ``holds`` run's contention check counts a
pair's wait one cycle longer than the Interface does (a lone pair counts 12
there), against the bench's limit of 32. The Specification (Verification)
gives that count. Not measured: the status word behind busy lanes, more than
one seed per load, and rotation runs longer than 200 beats.
