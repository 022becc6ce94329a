============================================================
Run R41: Latency of the Groups After a Late Group
============================================================

.. ---------------------------------------------------------------------------
.. R41_latency_late_group.rst : late next event picked at the compaction
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The change was built on branch ``latency-m1`` from commit 61860e0 and was run
in simulation and in the flow's synthesis only. The checks below were run on
commit 4976476, and the comparison, the four-lane test and the bench again
on the later commits, which change only comments and documents.

.. code-block:: text

   tests/latency/run.sh
   tests/latency/run.sh --tie-first
   tests/latency/run.sh --tie-upper
   tests/latency/run.sh --equal
   tests/latency/run.sh --one-equal
   tests/latency/compare.sh --runs 3000
   tests/lanes4/run.sh
   signoff run signoff/mrg_engine.toml --only bench
   signoff run signoff/tolima_mrg.toml --only bench

The flops were counted in a generic synthesis (``read_slang``,
``synth -flatten -top mrg_engine``, ``stat``) at 61860e0 and 4976476. The
paths were compared as in run R39, in the netlist of ``make engine-synth`` at
both commits, timed by OpenSTA at SS with ideal clocks, the constraints' 30 ps
uncertainty and no wires. A probe bound into the compaction of the comparison
bench counted late groups, their picks, lane holds and the fill of the
outcome queue on seeds 1 to 1,000. The comparison bench was also built at
``LANES`` = 4 from scratch copies of both trees, with the default of
``LANES`` changed in the copies only.

2. Cause
========

At two lanes a group whose next event was not decided at its lookup waited
in the match's command register until the merge stage sent the event. The
lookup spacing was held during the wait, because the group's K beats began
only when it entered the permute. At full rate the port gives one row a
cycle, so every later group of the job took over the wait (design review,
section 4, item M1). With one equal pair at K = 4 the group before the pair
waited three cycles, and every key row read after it reached the port after
19 cycles instead of 16. At K = 1 the same wait cost every group of a stream
one cycle.

3. Change
=========

A late group now enters the permute in its own cycle. The last lane takes the
command of outcome 0 of the index bits ``next_b`` and ``eq_next``, and at
``LANES`` = 2 three more lanes take the operands of outcomes 1 to 3. When the
merge stage sends the next event, the match queues its outcome and last flag
for the compaction, which picks the last lane's result, produce bit and last
flag as the group arrives. The event comes at most K cycles after the lookup
and the group arrives five cycles after it, so at full rate the pick never
waits. When the following step waits for rows, a group can arrive first, and
it then holds the lanes and their sideband until the event comes. No other
group is in the lanes then, because the next lookup needs the same event for
its ``eq_prev``. That lookup now takes ``eq_prev`` from the token register in
the cycle the token arrives. The lookup still depends on registers only, and
the merge stage's compare stays out of it. At ``LANES`` = 4 the lookup waits
for the event as before, and the extra lanes are not built.

4. Results
==========

The latency test gave the following lines with ``--one-equal`` at 4976476.

.. code-block:: text

   LATENCY sustained_k3 14
   LATENCY sustained_k4 16
   RATE sustained_k4 4000 beats in 4000 cycles, 1.000
   8 passed, 0 failed

The sustained figures are given in the following table (latency test,
cycles, 61860e0 / 4976476). Every sustained run gives one row a cycle at
4976476. Before, the K = 1 stream had one empty cycle in every mode, and with
``--equal`` and ``--one-equal`` the streams at K = 2 to 4 had K - 1.

===  ========  ===============  ===============  ===========  ===============
K    Default   ``--tie-first``  ``--tie-upper``  ``--equal``  ``--one-equal``
===  ========  ===============  ===============  ===========  ===============
1    12 / 11   12 / 11          12 / 11          12 / 11      12 / 11
2    12 / 12   15 / 14          15 / 14          13 / 12      13 / 12
3    14 / 14   15 / 14          19 / 17          16 / 14      16 / 14
4    16 / 16   17 / 16          23 / 20          19 / 16      19 / 16
===  ========  ===============  ===============  ===========  ===============

The idle figures are 9, 10, 11 and 12 cycles at K = 1 to 4 in every mode at
4976476. Before, they were the same in the default mode and with
``--equal`` and ``--one-equal``, and 9, 11, 12 and 13 with ``--tie-first``
and 9, 11, 13 and 15 with ``--tie-upper``. The idle stream at K = 1 gives 4
beats in 4 cycles (before 5), and with ``--equal`` at K = 2 to 4 it no longer
has empty cycles.

The comparison gave ``3000 passed, 0 failed`` against commit 905f7e1 on
seeds 1 to 3,000, and its copy at ``LANES`` = 4 gave the same beats as
905f7e1 on seeds 1 to 1,000. The four-lane test gave ``LANES4 PASS`` (56
jobs, 1,900 beats). The bench passed at both levels (15 of 15 and 16 of 16
items) with ``bench_port_latency_cycles=13 bench_cycles=20973``, against 13
and 20974 in run R39. On seeds 1 to 1,000, 214,677 late groups reached the
compaction. In 134,013 of them the outcome was not 0, and in 83,534 the
picked result differed from the last lane's own. The lanes were held in
16,740 cycles, 177 of them with the output stalled, and the outcome queue
reached its four entries without overflow.

The generic synthesis counts 8,609 flops and 110 clock gates, against 7,798
and 110 at 61860e0 (811 flops more). The flow's synthesis counts 8,621
against 7,770, of which the three lanes take 618, the permute's late operands
and sideband 200, the compaction's queue and sideband 30 and the match 3. Its
cell area grows from 10,330 to 11,577 um2 (12.1 %), mostly the three FP32
adders.

The paths are compared in the following table (slack in ps in the
synthesized netlist, worst endpoint of each family).

==========================================  ========  ========
Path family                                 61860e0   4976476
==========================================  ========  ========
Design, worst endpoint (key buffer write)   +37.3     +31.9
Window reservation count                    +176.3    +130.3
Write stage registers                       +79.0     +73.6
Carry bank, last-field register             +196.8    +196.8
Carry bank rows                             +180.5    +179.7
Emitted row register                        +196.8    +196.8
Next event registers                        +195.5    +195.6
Match command register                      +416.0    +390.5
Match run state                             +419.4    +388.3
Compaction output register                  +344.9    +353.9
Compaction row head                         +350.2    +340.2
Outcome queue                               \-        +421.1
Lanes, every lane                           +268.7    +268.7
==========================================  ========  ========

5. Failed or Unchecked
======================

- Keys that tie in every field but the last still miss 16 cycles, at 17 and
  20 at K = 3 and 4. The head row is then read one step early.
- No layout was made, and the cell area grows by 12 %. The stall-to-write
  path, the worst in the estimate and in the signed-off partition, loses
  5.4 ps, because the stall register now also drives the enables of 618 more
  lane flops. A trial copy of the skid valid bit for the lanes gave +37.5 ps,
  but synthesis merged the copy into the original, and it was not kept. The
  window's reservation count loses 46 ps through the compaction's row retire,
  which now passes the lane hold and the late produce pick.
- The partition's outline was derived at a utilization of 52 %
  (specification section 8.2). With 1,247 um2 more cells and 851 more scan
  flops it would start at about 59 %, and the scan chain lengths of section
  7.3 change. Neither was derived again.
- The lane hold is reached only in the comparison bench's jobs with source
  gaps. Coverage, mutants and the other sign-off items were not run.
- The latency test builds only the default ``LANES``, so the latency at
  ``LANES`` = 4 was not measured (design review, section 4, item M3).
- The reset and scan tests need layout netlists and were not run.
- With 12 key row FIFO rows, a scratch build kept one row a cycle in every
  key mode of the latency test. The FIFO keeps 14, and its two spare rows
  (116 flops in run R39) were not removed.
- CI, the own checks and the pending list do not run ``--equal`` and
  ``--one-equal``, and were not changed. The README and the integration
  notes still give the release's figures.
