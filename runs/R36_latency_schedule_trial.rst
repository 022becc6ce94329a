==========================================================
Run R36: Sustained Latency at K = 3 and 4, Schedule Trials
==========================================================

.. ---------------------------------------------------------------------------
.. R36_latency_schedule_trial.rst : trial schedule changes for latency
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The sustained latency test misses 16 cycles at K = 3 and 4 (26 and 36
cycles). Every row of the latency test's sustained streams was traced
through the RTL of commit 07db6fb, and two schedule changes were tried in
simulation on a branch of that commit. The changed RTL, the specification
text that went with it and the review of the changed plan are kept as
``runs/patches/R36_latency_schedule.patch``, which applies to commit
07db6fb. No layout was made from them, and the checkout does not carry
them.

2. Cause
========

The worst row in steady running is the first row of an A vector. The
specification's section on latency now gives its waits per K. In short, the
row is read one step before its vector is taken (K cycles), the vector's
records wait in the carry for the other side's next vector (K cycles, 3 at
K = 4), and at K = 3 and 4 the window waits for free rows of the compaction's
key row FIFO, which reserves K rows at each step's start and frees them only
at the output beats (6 and 12 cycles). The same FIFO limits the latency
test's sustained streams to 0.750 and 0.571 elements per lane and cycle at
K = 3 and 4. The bench workload, at K = 1, runs at 1.000.

3. Trials
=========

Trial 1 reads the first row of a side's next vector only in the last pass
before that side is taken, reserves key rows pass by pass, and gives the
write stage two waiting rows per side (``mrg_window``, ``mrg_write_stage``).
Trial 2 lets the lookup go ahead without the next step's last pass: the last
lane's four table entries are registered and the next event picks one at the
permute (``mrg_match``, ``mrg_bitonic``, ``mrg_engine``). The latency test
gave the following figures.

=============  ==============  ==================  =========================
RTL            Idle, K = 1-4   Sustained, K = 1-4  Stream rate, K = 1-4
=============  ==============  ==================  =========================
07db6fb        11, 12, 14, 16  13, 16, 26, 36      1.000, 1.000, 0.750, 0.571
Trial 1        11, 12, 14, 16  13, 16, 18, 26      1.000, 1.000, 0.900, 0.727
Trial 2        11, 12, 13, 15  13, 16, 23, 34      1.000, 1.000, 0.818, 0.615
Both           11, 12, 13, 15  13, 16, 16, 23      1.000, 1.000, 1.000, 0.800
=============  ==============  ==================  =========================

With both, the bench's twelve runs, ``tests/lanes4/run.sh`` and 32 runs
comparing the output beats with those of commit 07db6fb (random pattern
tables, duplicate keys, K = 1 to 4, source gaps and output stalls) passed.

4. Review
=========

The changed plan was reviewed by working seven cases through it (sustained
K = 3 and 4, one side ending, output stalls with both waiting rows full, a
forced write when a read is due, duplicate keys across a step, a job of
another K at a boundary). All gave correct results, but the review found the
claim for K = 3 too strong. The registered tail compare has settled one
field fewer than the text says, so with keys that tie in their upper field
the first row is read a step early and K = 3 takes 19 cycles (27 at K = 4
when keys differ only in their last field). At K = 4 the 12-row FIFO still
holds the window two cycles in ten (0.8 elements per lane and cycle); 14
rows gave 19 cycles at full rate in a copy of the RTL. The depth of the
present pipeline at K = 4 is 2K + 10 = 18 cycles, so K = 4 cannot reach 16
without removing cycles from the network and lookup stages.

5. Outcome
==========

The trials were not taken into the design. They leave K = 3 at 19 cycles on
keys that tie in their upper field and K = 4 at 23, they add about 535
registers and two clock gates (about one point of the partition's 52 %
utilization) under the RTL freeze, and their paths were not timed. K = 3
and 4 stay listed in ``signoff/pending`` with the figures of commit 07db6fb.
A third attempt would start from the trials with a 14-row FIFO and the
tail compare taken one cycle earlier, and needs a partition rebuild.
