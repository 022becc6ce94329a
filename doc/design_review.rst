==========================================
Tolima-MRG Merge Engine: Design Review
==========================================

.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and their covers
.. ---------------------------------------------------------------------------

1. Findings
===========

The findings below come from concrete cases worked through the architecture
against the requirements before design work. They are listed in the following
table with the case that fails, the severity, the fix now in the
specification, and the test or run that covers the fix. A cover marked open
is not yet in place.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With one ready bit per side, a split job on interleaved ranges (A dense
       in engine 0's range, B dense in engine 1's) stops all engines once one
       engine's B buffer and another's A buffer are full. A skewed split stops
       the same way.
     - High
     - Engine p owns slots 2p and 2p+1 of every beat, with a ready bit per
       engine and side.
     - Bench run ``split`` (both distributions).
   * - R2
     - A four-row write FIFO reused every 6 to 8 cycles across the registered
       boundary sustains 0.56 to 0.71 beats a cycle.
     - High
     - Credits count free buffer rows and live in the top. The write FIFO only
       covers read and write collisions.
     - Bench run ``workload``: ``elements_per_lane_cycle`` 1.000 at
       ``LANES`` = 2. Run R09: on the routed partition the write ports meet
       their setup budgets, and miss hold by up to 13.8 ps. Run R11: they
       miss hold by 5.7 ps at SS on 7 endpoints (open, in signoff/pending),
       and in flat timing with the top (run R12) by 10.3 ps at FF.
   * - R3
     - Comparing the tails of the waiting vectors emits B = 4..7 before
       A = 1..3 for A = [1,2,3,100][101..104], B = [4..7][8..11].
     - High
     - The window compares the tails of the vectors last taken into the merge.
     - Bench run ``patterns`` and the model check (this case and random
       merges).
   * - R4
     - A 32-entry three-event table cannot tell inner join A = {3}, B = {5,5}
       from A = {5}, B = {5,5} at the second B5.
     - High
     - The table index adds the run state, and each pattern sets its tie order.
     - Bench run ``patterns`` (join, left join and difference with
       duplicates).
   * - R5
     - A core reset alone with the crossing toggle at 1 replays the held frame.
       A ring reset during a job writes default data into the core.
     - High
     - Each reset is synchronized into the other domain, receivers realign
       their toggles under either reset, and core frames during a core reset
       are dropped and flagged.
     - Bench runs ``core_reset`` and ``ring_reset``.
   * - R6
     - Waiting for the next group adds K cycles, so K = 4 reaches 19 cycles.
       Sustained waits reach 18 cycles.
     - High
     - The next event and the equalities are computed one step ahead in the
       merge stage, the K = 1 depth is 11 cycles and reads are issued no
       earlier than needed.
     - Latency test: 11, 12, 14 and 16 cycles at K = 1 to 4 idle and 13 on
       the K = 1 sustained stream, at ``LANES`` = 2. Sustained latency at
       K = 3 and 4 is open (item S3). Run R09: the routed partition misses
       setup by 9.1 ps at SS on the carry bank's load. Run R11: the routed
       partition meets setup at SS (+5.7 ps), so the depth holds at the
       clock inside the partition.
   * - R7
     - A broadcast of every beat to every engine puts 1,052 wires through the
       middle of the west strip, beside the sample memories.
     - High
     - The static slot mapping brings each engine's inputs in at its own
       height.
     - Runs R04 and R07: global route of the placed top with no overflow on
       any layer, and the west strip's congestion map in runs/pictures.
       Run R10: after the clock tree, trunk and hold repair the global route
       overflows in the west strip between 160 and 180 um. Run R12: with M5
       to M7 less reserved the global route has no overflow after the tree,
       and the detailed route ends with no violation.
   * - R8
     - East-strip registers need clock, reset and scan that no layer can bring,
       and partition scan pins faced the channels.
     - High
     - The east strip has no registers, and partition scan pins are on the
       west edge.
     - Runs R04 and R07: no clocked cell in the east strip, partition scan
       pins on the west edge, and every pin reached by the global route.
       Run R10: the top's tree has no sink in the east strip and the
       partition chains enter on the west edge. Run R12: the routed top
       passes sign-off's routing check, with every pin reached.
   * - R9
     - A carry loop through three compare-and-swap stages takes 1,072 ps in
       LVT.
     - Medium
     - The carry loop has one comparator level with rank selection.
     - Run R05: the carry loop's bank load is the partition's worst path at
       SS after placement, with +33.9 ps (+33.4 ps in run R07). Run R09: on
       the routed and extracted partition the same load misses by 9.1 ps
       at SS. Run R11: the routed partition meets setup at SS (+5.7 ps).
   * - R10
     - A half-open range cannot include the key 0xFFFFFFFF.
     - Medium
     - Each bound has an open flag. Partial rows are tracked by count.
     - Bench runs ``patterns``, ``kfields`` and ``split`` (keys 0 and all
       ones at every K).
   * - R11
     - Two sample keys a beat exceed the table's write rate.
     - Medium
     - One sample key a beat.
     - Bench run ``split`` (256 samples a side at full beat rate).
   * - R12
     - Per-job descriptions over the ring keep short jobs' engines idle half
       the time.
     - Medium
     - Persistent settings and a two-frame descriptor in a four-entry queue.
     - Bench run ``patterns`` (back-to-back jobs).
   * - R13
     - With ``LANES`` = 2 only the lane ALUs shrank.
     - Medium
     - ``LANES`` scales every unit from the merge onwards.
     - ``LANES`` = 2 is the built design (all bench runs, runs R03 to R07).
       ``LANES`` = 4 was synthesized and placed in run R01. Since the bench
       cannot override the parameter, ``tests/lanes4/run.sh`` runs the
       engine at ``LANES`` = 4 on the model's cases outside sign-off.
   * - R14
     - The kit's memory model ORs writes into the old word.
     - Medium
     - The project's own simulations use a corrected model with the kit's
       ports.
     - Memory model test (tests/memory_model), which fails on the kit's
       model and passes on the corrected one.

2. Second Review
================

A second reading of the plan against the requirements gave the cases in the
following table. Each has a directed bench run or test, run on the design as
it stood, and a fix where the run failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 26 34

   * - Item
     - Case
     - Outcome
     - Cover
   * - S1
     - At K > 1 a last group of one or two records could not be told from
       beats that carry data for other engines only.
     - Already handled. A row of a short last group is one beat with
       ``x_in_last[p]`` set, and an empty side is one such beat with both
       valid bits clear.
     - Bench run ``last_groups`` (K = 2 and 3, record counts leaving one or
       two records, other engines' beats inside the group, empty sides).
       Passed before and after the west-port change.
   * - S2
     - The west port took engine slots on valid alone, so a source holding a
       beat under low ready had it taken several times, or lost in a core
       reset.
     - Fixed. Engine p's slots are taken only when valid and
       ``x_in_ready[p]`` are both high.
     - Bench run ``held_beats``, whose source holds every row half until it
       is taken. It failed on the previous port (a held beat taken twice)
       and passes now.
   * - S3
     - At K = 3 and 4, sustained latency exceeds 16 cycles, because a
       vector waits in the window for the earlier groups' passes.
     - Open. Measured 26 and 36 cycles at K = 3 and 4, 13 and 16 at
       K = 1 and 2. Listed in signoff/pending.
     - Latency test, sustained runs at every K.
   * - S4
     - Data for the next job could reach the write stage while it still held
       the running job's K.
     - Fixed. After a side's stream ends, ``x_in_ready[p]`` stays low until
       the engine's next job starts.
     - Bench run ``job_boundary`` (K = 1 then 2 and the reverse, released
       together, early side ends, empty sides, and the streams of eleven
       short jobs of other K released during a long job on the same
       engine). The last part fails on the RTL before commit 9ec2d59, where
       those streams overflow the write stage's eight runs of last rows,
       and passes now.
   * - S5
     - The east payload could change while ``out_valid`` is high and
       ``out_ready`` low.
     - Already handled. An engine starts a beat only while the port is idle
       or moving.
     - Bench run ``port_hold`` and the bench's check of every east bit while
       stalled, which was seen to fail on a stall broken on purpose.
   * - S6
     - A ring reset alone left the settings of queued jobs undefined.
     - Already handled, and now stated. Settings and the queue are core
       registers that a ring reset does not change.
     - Bench run ``ring_reset`` (a queued job on a written pattern slot
       across a ring reset).

3. Latency Change Review
========================

The change on top of commit 07db6fb reads the first row of a side's next
vector in the last pass before that side is taken, reserves key rows pass by
pass, holds two waiting rows per side in the write stage, and lets the lookup
go ahead with the last lane's four table entries while the next step's first
record is still due (commits b1f5423 and 55e4e12, specification sections 5.2,
5.4 and 5.5 in commit 824afe8). The cases below were worked by hand through
the changed specification and then run on the RTL of commit 55e4e12. The
runs were the latency test, copies of it with other keys, stream lengths and
output stalls, the bench runs ``kfields``, ``last_groups``, ``job_boundary``,
``held_beats`` and ``port_hold`` with counters on the new paths, and
``tests/lanes4/run.sh``. All of them produced correct results. The latency
test gives 11, 12, 13 and 15 cycles idle and 13, 16, 16 and 23 cycles
sustained at K = 1 to 4, as section 5.4 states.

3.1 Findings
------------

The findings are listed in the following table in the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - In the last pass the registered tail compare has settled field 0 only
       at K = 3 and fields 0 and 1 at K = 4, one field fewer than section
       5.2 states. Sorted keys often share their upper field. When the tails
       tie in field 0 at K = 3, the first row of an A vector is read in the
       last pass of A's stored half and waits through B's three passes, so
       it reaches the port after 19 cycles instead of 16. With keys that
       differ only in the last field, K = 4 reaches 27 cycles.
     - High
     - Section 5.4 gives the sustained figure for tails that tie before the
       last field, and K = 3 stays open beside K = 4. The latency entry of
       signoff/pending, which still gives 26 and 36 cycles, takes the new
       figures. Section 5.2 states the condition as the RTL has it, or the
       compare takes each tail field from the prefetched row a cycle
       earlier to match the text. Neither removes the wait for tails that
       differ only in the last field.
     - Open. The latency test's keys differ in every field. A copy of the
       test with field 0 equal in every key measures 19 cycles at K = 3.
   * - L2
     - At K = 4 the key row FIFO of 12 rows holds the window for two cycles
       in every ten on the sustained stream (4,000 beats in 4,997 cycles),
       which is 0.8 elements per lane and cycle on evenly interleaved
       inputs. Section 5.4 counts this wait in the latency but states no
       rate, and the workload run is at K = 1 only.
     - Medium
     - The FIFO holds 14 rows, with which a copy of the RTL gives 4,000
       beats in 4,000 cycles and 19 cycles of latency at K = 4 (13 rows give
       4,498 cycles and 21). Otherwise the rate at K = 4 is listed as a
       miss.
     - Open. No run measures the rate at K > 1.
   * - L3
     - Section 5.5 bases the second waiting row on a source that closes a
       row every other cycle. The rows of a last group of one or two
       records are one beat each and close in consecutive cycles. On a
       K = 3 stream of B alone (A empty) whose last group holds one record,
       the third such row closes while two wait, the forced write holds the
       window's start for a cycle, and the latency reaches 17 cycles.
     - Low
     - No RTL change. Section 5.5 states that a short last group can still
       force a write, which section 5.4 counts as contention.
     - Bench runs ``kfields``, ``last_groups`` and ``job_boundary`` reach
       forced writes that delay a read at K = 3 and 4, and pass.
   * - L4
     - Section 5.4 names ``next_b`` and ``eq_next`` as the only bits that
       wait for the next step's first record. When the final step has no
       record, the group before it also takes its last flag from that
       record, and the RTL picks the flag at the permute with the command.
       No run reaches this pick, because the final step's first pass
       normally reaches the carry before the group reaches the lookup.
     - Low
     - Section 5.4 names the last flag with the two index bits. A directed
       case with both sides ending in one-record vectors and the final step
       held back two or more cycles is added, or the pick is shown to be
       unreachable and taken out.
     - Open. Neither the bench runs nor the latency test and its copies
       reach it.
   * - L5
     - Section 5.4 now counts a vector held in the carry while the other
       side's vectors pass as a wait of the schedule, without a bound on
       their number. Both first groups are read at the start of a job.
       When nine A records precede B's first key, B's first row waits for
       A's steps and reaches the port after 17 cycles at K = 1 and 25 at
       K = 3. Steady running on the same streams stays at 13 and 16 cycles.
     - Medium
     - Section 5.4 decides whether a record that waits for smaller keys of
       the other side waits on the data order or on the schedule. The
       latency is then either stated for streams that interleave from their
       first record, or that wait is left out of the count.
     - Open. The latency test's streams interleave from the first record.
   * - L6
     - The change adds about 535 flops to the partition (a second row of
       256 key and value bits per side, and 21 bits in the lookup) and two
       clock gates, counted in a generic elaboration of commits 07db6fb and
       55e4e12. As ``SDFHx1`` the flops alone take about 195 um2, about one
       point of utilization above the 52 % of the present outline. The
       outline of section 8.2, the chain lengths of section 7.3 and the
       gate count of section 8.5 come from the frozen RTL, and the partition
       signed off in run R33 no longer matches it.
     - Medium
     - The partition is synthesized again, sections 7.3, 8.2 and 8.5 are
       derived from that synthesis, and the partition's flow is run again
       before the change lands under the RTL freeze.
     - Open.

3.2 Cases Found Clean
---------------------

At K = 3 on the interleaved stream with tails that differ in field 0, the
first row of an A vector is read in the last pass of B's stored half (cycle
0). A takes cycles 1 to 3 and B cycles 4 to 6, B's last row is emitted in
cycle 10 as the next step's last pass reaches the carry, the late lookup is
made in cycle 10 and the first beat leaves in cycle 16. The latency test
measures 16 cycles. At K = 4 the same count gives 19 cycles, and the
measured 23 includes the FIFO waits of item L2. The change raises the
sustained rate on the latency test's streams from 0.75 to 1.0 at K = 3 and
from 0.57 to 0.80 at K = 4.

A side that ends in a partial vector leaves the other side as the only one
to take, and that side's first rows are then read in the last pass of each
step. Streams with either side 50 groups shorter, last groups of one to
three records and an empty side gave correct results at 16 cycles at K = 3,
apart from the forced write of item L3. At the end of the stream the final
step's first pass gives the token in time, so no late pick is needed there.

An output stall holds a late group and its token, since ``token_valid`` and
the token registers change only with an advance, and the waiting rows drain
while the window does not read. Stalls of nine cycles at 81 places in a
K = 4 stream, 8 of them with two rows waiting, gave correct results. Bench
run ``kfields`` reaches a stall with two rows waiting at K = 4 in one cycle
only, so this case has no directed test. A forced write in the cycle of a
read due just in time moves the read and the start one cycle later, which
section 5.4 counts as contention. Bench runs ``kfields``, ``last_groups``
and ``job_boundary`` reach it.

With equal keys across a step boundary at K = 3, the four entries of the
last lane are formed with its ``eq_prev`` and run bits, the pick takes
``next_b`` and ``eq_next`` from the token, and the next group's ``eq_prev``
is loaded from the token when the pick is made. Bench runs ``kfields``,
``last_groups`` and ``job_boundary`` make such picks with ``eq_next`` set
and pass. At a job boundary no waiting row is left, because the flush
follows the last read of both sides, the count of reserved rows returns to
zero as the last group leaves, and the token FIFO is cleared at the start.
Bench run ``job_boundary``, with 26 changes of K on engines 0 and 2, passes.
``tests/lanes4/run.sh`` passes at ``LANES`` = 4.

4. Third Latency Change Review
==============================

The third latency change builds on run R36's trials (section 3). The window
reads a side's head row once the tail compare, counting the field compared in
that cycle, has settled in the last pass. The key row FIFO holds 14 rows, and
the merge stage sends a step's next event in the first pass that decides it.
At ``LANES`` = 2 the emitted pair comes from ranks 0 and 1 of the carry stage
without the bitonic network, and a group whose next event is late waits for
it in the match's command register (specification sections 5.2 to 5.5,
commits 905f7e1 to e06c179). The cases below were worked by hand through the
changed specification and then run on the RTL of commit e06c179.

The runs were the latency test in its three key modes and in the two modes
added with this review, the two builds of
``tests/latency/compare.sh`` on seeds 1 to 3,000, a copy of the comparison
bench at ``LANES`` = 4 against commit 905f7e1 on seeds 1 to 1,000, and
``tests/lanes4/run.sh``. A copy of the latency test was also run with other
keys, tie orders, side lengths, output stalls, source and ready rates, a
reset during a wait and back-to-back jobs. It checks every result against a
stable merge in the pattern's tie order and counts events on the new paths.
Every run produced correct results, and the comparisons found no beat that
differs.
Item L6 stays open. No layout was made, and the change's own timing of the
unplaced netlist shows the last-field bank path losing about 78 ps, while the
partition signed off in run R33 with 2.9 ps of setup slack.

4.1 Findings
------------

The findings are listed in the following table in the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - On the latency test's sustained stream at K = 4, only B record 10 is
       given the key of A record 10. The head compare of the carry and the
       loaded vector then ties in every field at that step, so the group
       before it waits three cycles for its next event. Section 5.4 charges
       these cycles to that group alone. In the RTL the lookup spacing is
       held while the late group waits, and groups keep arriving every K
       cycles, so every later group waits three cycles in the pending
       register until the job ends. The 1,976 key rows read after the pair reach the port
       after 15 or 19 cycles instead of 12 or 16. K = 3 gives 16 cycles in
       the same case. Section 5.4 states such a carried wait for K = 1 only.
     - High
     - RTL change. The cycles that a late group waits must not carry to the
       groups behind it, for example by letting the group enter the permute
       with the four entries of its last lane and picking one where that
       lane's command is first used, so that the lookup keeps its phase. Until then, section 5.4 states that one late
       next event adds up to K - 1 cycles to every later group of a
       full-rate job, and the pending list keeps K = 4 open for keys that
       differ in field 0.
     - Latency test ``--one-equal`` (added): 12, 13, 16 and 19 cycles at
       K = 1 to 4, failing at K = 4. CI and the own checks run it under the
       pending key ``latency_one_equal``. Run R41 tried the fix in
       simulation (16 cycles at K = 4, 811 more flops) and was not taken
       in, so the item stays open.
   * - M2
     - Keys that are equal on both sides are the matches that intersection
       and join look for. When the heads of the carry and the loaded vector
       are equal, the side of the step's first record follows from the tie
       order in the last pass, so the next event is sent in pass K - 1. With
       every B record equal to the A record of the same index, the latency
       test gives 12, 13, 16 and 19 cycles at K = 1 to 4. With runs of three
       equal keys that span both sides and A first, the copy of the test
       gives 19 and 23 cycles at K = 3 and 4, as ``--tie-upper`` does.
       Section 5.4 and the pending list give the open misses for keys tied
       in their upper fields only.
     - High
     - No RTL change beyond M1. The table of section 5.4 gains a column for
       equal keys, and the pending entries name equal keys on both sides.
       CI and the own checks run ``--equal`` and ``--one-equal`` under
       pending keys. The wait of the group before an equal pair stays open
       with the tied-key misses.
     - Latency test ``--equal`` (added), failing at K = 4 with 19 cycles.
       CI and the own checks run it under the pending key
       ``latency_equal``.
   * - M3
     - Section 5.4 states that the network adds two cycles at ``LANES`` = 4,
       which would give 14, 14, 16 and 18 cycles sustained at K = 1 to 4.
       The copy of the latency test at ``LANES`` = 4 measures 13, 14, 17 and
       21 (905f7e1: 13, 18, 29 and 40). The lookup still waits for the next
       event at four lanes. When every key field but the last ties, K = 4
       gives 29 cycles and 1,200 beats in 1,496 cycles (0.80 a cycle), and
       the window waits 296 cycles for free rows of the 14-row key row
       FIFO.
     - Low
     - No RTL change, since ``LANES`` = 2 is the built design. Section 5.4
       gives the four-lane figures as measured and states that the limit
       and the full rate are met at two lanes only.
     - Open. The latency test builds the engine at its default ``LANES``
       only. ``tests/lanes4/run.sh`` covers function at four lanes.

4.2 Cases Found Clean
---------------------

On the latency test's keys, which differ in field 0, the worst row at K = 4
is read in cycle 0, its vector passes in cycles 1 to 4 and the other side's
next vector in cycles 5 to 8. The last pass reaches the carry stage in cycle
9, the lookup is made in cycle 10 and the first beat leaves in cycle 16, as
the table of section 5.4 gives. The test measures 14 and 16 cycles at K = 3
and 4 at one row a cycle. With field 0 tied, field 1 settles the side in the
last pass, so the head row is not read early, and the next event is sent in
pass 1. Section 5.4's rule then gives 15 and 17 cycles, and with only the last
field differing it gives 19 and 23. The test measures these figures, which
are the misses already listed, at one row a cycle in all three modes.

With B ending 100 groups before A, K = 1 to 4 give 12, 12, 14 and 16 cycles
at full rate. An empty side gives 13, 12, 14 and 16 cycles. At K = 1 a stream
with one empty side gives 0.67 beats a cycle, as it does at 905f7e1. Last
groups of one to three records and sides of one record also gave correct
results.

Output stalls of 3 to 9 cycles every 7 to 37 cycles at every K, on keys
differing in field 0, tied in all but the last field and equal on both
sides, gave correct results. A side held both waiting rows for up to 54
stalled cycles of one run, and late groups held their next event across
stalls. Random source and ready rates reached forced writes in cycles in
which the window had an empty prefetch register and a row to read (up to 24
in a run), with correct results. Section 5.4 counts these waits as
contention.

Equal keys across step boundaries were run with equal records on both
sides, runs of three equal keys across the sides, equal pairs within a side
that cross a group boundary, and every key equal. Each key set was run with
A first and with B first at ``LANES`` = 2 and 4, and every result came in
the order of a stable merge in that tie order. A job whose sides both end
in one-record vectors leaves no record for the flush, so the group before
it takes its last flag from the late pick of item L4. This is reached in
every such job (1 and 1 records, 401 and 401 records at K = 2 to 4), and the
last beat is correct.

Settings written while the engine is busy are dropped, busy ends only after
the final group has left the compaction, and the final group never waits
late. No group can therefore wait in the command register at a job start.
Twelve pairs of back-to-back jobs with every change of K, whose second
streams follow the first without a gap and whose registers are written as
soon as the engine reads idle, gave correct results, and the match held no
group, token or pending candidate at any job start. Asserting ``rst_n``
while a late group waited at K = 2 to 4 cleared the command register, the
pending register and the token. A following job at K = 1 or 4, written from
the first cycle after the reset, gave correct results.

At ``LANES`` = 2, ranks 0 and 1 of the carry stage are the two smallest of
the four records. Records still tied in a pass have equal fields up to that
pass, and the tie order (A first or B first) is applied in the last pass as
it is for the carry, so the emitted pair keeps the tie order that the network
gave. The comparison of every output beat with commit 905f7e1 found no
difference on 3,000 seeds at two lanes and 1,000 seeds at four lanes, over
random tables, operations, ties and duplicates. ``tests/lanes4/run.sh``
passes.
