==========================================
Tolima-MRG Merge Engine: Specification
==========================================

.. ---------------------------------------------------------------------------
.. spec.rst : Tolima-MRG specification, floorplan and clocking
.. ---------------------------------------------------------------------------

1. Overview
===========

Tolima-MRG merges two sorted key-value arrays (side A and side B) into one
sorted result stream. A pattern table decides, for every element of the merged
stream, whether a result is produced and which operands it takes, so the same
hardware performs union, intersection, difference, sort, inner join, left join
and range match. Each result is the key of the element and a 32-bit value
computed by a lane operation from an A operand and a B operand.

The block contains four identical merge engines, each hardened as the
partition ``mrg_engine`` (instances ``u_engine_0`` to ``u_engine_3``), and the
top ``tolima_mrg``. The top takes both input streams on the west edge, splits
long jobs into four key ranges, starts the engines and presents their results
on the east edge. Configuration and status use a byte-wide ring on the south
edge.

The design is built in ASAP7. The core clock ``clk`` runs at 1.1 GHz (period
909 ps) and the ring clock ``ring_clk`` at 100 MHz. Every timing target applies
at the SS corner (0.63 V, 100 C), and hold applies at FF as well.

2. Data Format
==============

2.1 Elements and keys
---------------------

An element is 64 bits. Bits 63:32 hold one 32-bit key field and bits 31:0 hold
the 32-bit value. A key has K fields, with K from 1 to 4 (32 to 128 bits). Keys
compare as unsigned integers, field 0 first (field 0 is the most significant).

A record with K > 1 is carried field-sliced. Four records form a group. The
group is sent as K rows of four elements, row f carrying field f of each
record, and each record's value is repeated in every row. Within a row, slot i
holds record i of the group. A group with fewer than four records (the last
group of a side) uses the low slots of every row.

2.2 Ordering of equal keys
--------------------------

Each pattern has a tie order. With tie order A-first, an A element is placed
before a B element of equal key. With tie order B-first, the B element comes
first. Elements of one side keep their input order. The merged stream is
therefore the stable merge of A and B under the order (key, side rank).

2.3 Input streams
-----------------

Each west beat carries eight element slots. Slots 2p and 2p+1 belong to engine
p. A side's stream for one engine and one job is a sequence of rows, each row
sent as row halves: a beat carries element i of the row in slot 2p and element
i+1 in slot 2p+1, so a full row takes two beats. Per-element valid bits mark the
slots in use, and the per-engine patterns ``11`` and ``01`` (slot 2p only) are
the only ones that carry data.

A beat with ``x_in_last[p]`` set ends its row. Every row of a side's last group
ends with such a beat, so a job stream at K fields ends with K last beats. Only
the last group may hold fewer than four records, and each of its rows then
holds the same number of records, sent as one beat for one or two records and
two beats for three. A side with no elements for the job sends one beat with
``x_in_last[p]`` set and both valid bits clear, whatever K is.

Engine p's slots of side x are taken at a rising edge of ``clk`` where
``x_in_valid`` and ``x_in_ready[p]`` are both high. The source presents a beat
and holds engine p's slots unchanged until they are taken. A side's stream for
a job ends with its K-th last beat, or with the single last beat of an empty
side. ``x_in_ready[p]`` then stays low until the next job starts on engine p,
so the slots of the next job wait at the port until that job has started.

2.4 Output stream
-----------------

Engine p owns output elements 4p to 4p+3 of the east port. Results leave in the
same field-sliced form as the inputs. Each output beat of engine p carries up
to ``LANES`` results in the low element positions, packed, with per-element
valid. With ``LANES`` = 2 elements 4p+2 and 4p+3 are never valid.
A merged group is the ``LANES`` records of one merge step. For K > 1 the
results of one merged group leave as K consecutive beats with the
same valid mask, beat f carrying key field f of each result and the result
value in every beat. ``out_last[p]`` is set on the last beat of engine p's job.
When the last group of a job gives no result, the engine sends one beat with no
valid element and ``out_last[p]`` set. A step without a record, such as a
flush of an empty carry, is no group.

3. Merge Function
=================

3.1 Event stream
----------------

The engine merges its A and B inputs into an event stream in the order of
section 2.2. Each event has a key, a source (A or B) and a value, the values of
each side being taken in order. For every event the engine forms a window of
three events (previous, current, next) and computes the table index below.
The previous event of the first event and the next event of the last event do
not exist, and their equalities are 0.

The pattern table index has six bits, listed in the following table.

========  ============  =====================================================
Bit       Name          Meaning
========  ============  =====================================================
5         ``cur_b``     Current event is from B
4         ``next_b``    Next event is from B (0 when there is no next event)
3         ``eq_prev``   Current key equals the previous event's key
2         ``eq_next``   Current key equals the next event's key
1         ``run_a``     An A event precedes the current one in its equal-key run
0         ``run_b``     A B event precedes the current one in its equal-key run
========  ============  =====================================================

The equal-key run of an event is the maximal sequence of consecutive events
with its key. ``run_a`` and ``run_b`` are 0 when ``eq_prev`` is 0.

3.2 Commands
------------

Each table entry is four bits: bits 1:0 give the command for the A operand
stream and bits 3:2 the command for the B operand stream. The commands are
given in the following table.

=====  ==================  ================================================
Code   Command             Operand pushed
=====  ==================  ================================================
0      ``NoPush``          None
1      ``PushCurrent``     The current event's value if the event is from
                           this side, else the side's default operand
2      ``PushMostRecent``  The value of the latest event of this side before
                           the current event in this job, else the default
3      ``PushDefault``     The side's default operand
=====  ==================  ================================================

A result is produced for the current event when neither command is
``NoPush``. Its key is the current event's key and its value is the lane
operation applied to the two operands. An entry with exactly one ``NoPush``
produces no result.

3.3 Pattern contents
--------------------

The project's tables are generated from the rules below by the model
(``model/patterns.py``). Each rule gives the commands as (A, B) and applies to
the first line that matches. Every index not named produces no result. The
tables for union and intersection assume unique keys within each side. Inner
join is many-to-one: each B element pairs with the last A element of equal
key. Left join pairs each A element with the last B element of equal key.

.. table:: Pattern rules

   ============  ==========  ===================================================
   Pattern       Tie order   Rules (current side: condition gives commands)
   ============  ==========  ===================================================
   union         A-first     A: ``eq_next`` and ``next_b`` gives none.
                             A: otherwise (Current, Default).
                             B: ``run_a`` gives (MostRecent, Current).
                             B: otherwise (Default, Current).
   intersection  A-first     B: ``run_a`` and not ``run_b`` gives
                             (MostRecent, Current).
   inner join    A-first     B: ``run_a`` gives (MostRecent, Current).
   left join     B-first     A: ``run_b`` gives (Current, MostRecent).
                             A: otherwise (Current, Default).
   difference    B-first     A: not ``run_b`` gives (Current, Default).
   sort          A-first     A: (Current, Default). B: (Default, Current).
   range match   A-first     B: (MostRecent, Current).
   ============  ==========  ===================================================

Range match takes side A as the sorted start keys of ranges. Each B element
takes the value of the latest A element whose key is at or below its own, or
the default A operand when there is none.

3.4 Lane operations
-------------------

The lane operation is chosen per job. Its codes are given in the following
table. Codes 5 to 7 act as code 0.

=====  ==========  =========================================================
Code   Name        Result
=====  ==========  =========================================================
0      ``ADD``     a + b, two's complement, modulo 2^32
1      ``MIN``     Minimum of a and b as signed 32-bit integers
2      ``MAX``     Maximum of a and b as signed 32-bit integers
3      ``SELECT``  a when the A command was ``PushCurrent`` or
                   ``PushMostRecent``, else b
4      ``FADD``    IEEE-754 binary32 sum of a and b (section 3.5)
=====  ==========  =========================================================

3.5 Floating-point add
----------------------

``FADD`` rounds to nearest, ties to even. A subnormal operand is read as a
zero of the same sign. The exact sum is rounded to a 24-bit significand with
an unbounded exponent. A rounded magnitude below 2^-126 returns a zero with
the sign of the exact sum, and a rounded magnitude of 2^128 or more returns
an infinity of that sign. An exact sum of zero returns +0, except that the sum
of two negative zeros is -0. A NaN operand, or the sum of two infinities of
opposite sign, returns the quiet NaN 0x7FC00000. Infinity plus a finite value
returns that infinity.

3.6 Range bounds
----------------

Each engine job has a lower bound ``lo`` and an upper bound ``hi``, each a key
of K fields with an open flag. A result with key k is delivered when
``lo_open`` is set or k >= lo, and ``hi_open`` is set or k < hi. Other results
are dropped. A single-engine job has both bounds open. In a split job, engine
0's lower bound and engine 3's upper bound are open.

4. Jobs
=======

4.1 Job descriptor
------------------

Persistent settings (pattern slots and default operands) are written over the
ring and hold between jobs. A job is described by two registers. A write to
``JOB1`` enqueues the pair into a four-entry job queue. The fields are given
in the following table.

========  ========  ========================================================
Register  Bits      Field
========  ========  ========================================================
JOB0      0         Mode: 1 for a split job, 0 for a single-engine job
JOB0      2:1       Engine of a single-engine job
JOB0      4:3       Pattern slot
JOB0      7:5       Lane operation (section 3.4)
JOB0      9:8       K - 1
JOB1      7:0       Number of A samples minus 1 (split jobs)
JOB1      15:8      Number of B samples minus 1 (split jobs)
JOB1      19:16     log2 of the A sample stride (split jobs)
JOB1      23:20     log2 of the B sample stride (split jobs)
========  ========  ========================================================

A write to ``JOB1`` while the queue holds four jobs drops the job and sets the
sticky ``queue_overflow`` status bit.

The dispatcher starts the job at the head of the queue as soon as its engines
are idle. A single-engine job needs only its engine. A split job needs all four
engines and starts its sample phase at once. Jobs start in queue order. A job
takes the settings that hold when it starts, so a later write to a setting
affects only later jobs.

4.2 Split job
-------------

A split job runs in three phases.

1. The source sends nA sample keys of side A and nB sample keys of side B,
   one key per beat in slots 0 to K-1 (slot f holding field f in its key half),
   flagged by ``a_in_sample`` or ``b_in_sample``. Sample i of a side is the key
   of element i x stride of that side's array. Samples are written to the
   sample tables at one key per beat. The sample counters start at 0 after
   reset and after each split search, and saturate at 256. A split job's
   samples are sent once the previous split job's ``split_done`` is set. The
   search reads the first nA and nB samples stored, and samples that arrive
   before it ends are cleared with the counters.
2. When both counts are reached, the splitter computes three splitter keys
   s1, s2 and s3 (section 4.3) and the region of each engine and side
   (section 4.4). It then sets ``split_done`` and starts the four engines with
   their bounds.
3. The source reads the regions over the ring and sends each region in its
   engine's slots.

4.3 Splitter keys
-----------------

The weights are wA = 2^sA and wB = 2^sB, where sA and sB are the stride
fields. For a key x, let c(x) = wA x |{i : A[i] <= x}| + wB x |{j : B[j] <= x}|
over the stored samples, and let W = wA x nA + wB x nB. For j = 1 to 3 the
target is T_j = floor(j x W / 4), and s_j is the smallest key among the
samples of both tables with c(s_j) >= T_j. Engine p covers keys in
[s_p, s_{p+1}), with s_0 taken as open and s_4 as open.

4.4 Regions
-----------

The region of engine p on side X (samples X[0] to X[n-1], stride w) is given
by two sample indices and a flag.

- ``first``: for p = 0, 0. Otherwise the index of the last sample with key
  below s_p, or 0 when there is none.
- ``last``: the index of the first sample with key at or above s_{p+1}, with
  ``to_end`` clear. For p = 3, or when no sample is at or above s_{p+1},
  ``last`` is n - 1 and ``to_end`` is set.

The source sends the elements with indices first x w to last x w, or to the end
of the array when ``to_end`` is set. Neighbouring regions overlap by at most
one stride. Every element with a key inside the engine's range lies in its
region, and so does the last A element below the range, which range match
needs.

4.5 Single-engine job
---------------------

A single-engine job starts its engine with both bounds open. Four single-engine
jobs can run at once, one per engine. An engine's data never arrives before its
job has started. The ready bits of engine p rise when the dispatcher starts a
job on it, after the engine's registers, K among them, have been written. Each
side's bit falls again once that side's stream has ended (section 2.3), so the
engine's write stage always knows the K of the rows it receives. A split job
starts its four engines after the search, so their ready bits rise together
then. Sample beats need no ready bit and are not held back.

5. Merge Engine Architecture
============================

5.1 Pipeline
------------

The engine is a pipeline from its four stream buffers to its output port. Its
units are listed below in data-flow order.

======================  =====================================================
Unit                    Function
======================  =====================================================
``mrg_write_stage``     Assembles row halves into rows, writes key and value
                        rows, returns a credit for each freed key row, and
                        holds the write FIFO
``mrg_stream_buffer``   A keys, A values, B keys, B values. 256 rows of 128
                        bits each, in two ``mrg_sram_256x64`` at one address,
                        used as a circular FIFO
``mrg_window``          Chooses the side to load, issues key and value reads,
                        holds the prefetched vector and the taken tail per side
``mrg_bitonic``         Rank-selected carry with two-bit comparator states,
                        the emitted group and each step's next event
``mrg_match``           Three-event window, run state and pattern lookup
``mrg_permute``         Value windows, most recent values and operand pairs
``mrg_lane``            INT32 add, minimum, maximum and select, and FP32 add
``mrg_compact``         Range bounds, packing, output skid register and
                        ``last``
======================  =====================================================

5.2 Window rule
---------------

A vector is ``LANES`` records of one side over K rows. With ``LANES`` = 4 it is
a whole group of the buffer. With ``LANES`` = 2 it is the low or the high half
of the group's rows, and the window keeps the high half of each key row it has
read until that half is taken, so every row is read once. The window keeps, for each side, the tail key
(the largest record) of the vector most recently taken into the merge. Each
step loads the next vector of the side whose tail is smaller in the order of
section 2.2. A side not yet loaded in the job counts as smaller than any key,
side A first. A side whose stream has ended counts as larger than any key.
When both sides have ended, one flush step merges the carry with an empty
vector.

The emitted group of a step is never larger than any element not yet loaded,
so the merged stream is exact. This is the standard vector merge argument: the
side with the smaller tail is the only side whose next vector can hold an
element smaller than the carry's largest.

The window reads each key row one cycle before the pass that takes it. The
tail comparison runs one field a cycle, and field f of the taken side is
compared in the cycle after pass f. The first row of a side's next vector is
read in the last pass of the step before that side is taken, once the
comparison, counting the field compared in that cycle, has decided which side
is next. Fields 0 to K - 2 can decide it in that pass. When they tie, and at
K = 1, the row is read as soon as the side's prefetch register is free, at
most one step early.

5.3 Carry and bitonic network
-----------------------------

The carry holds the ``LANES`` largest records seen so far, sorted. Each step
compares every carry record with every loaded record (sixteen comparisons at
``LANES`` = 4, four at 2). The ranks of all the records follow from these
comparisons, since each input is sorted, and the upper ``LANES`` become the new
carry in one comparator level. The lower ``LANES`` form the emitted group. At
``LANES`` = 2 these are ranks 0 and 1 of the same selection, and the emitted
row is registered with the carry. At ``LANES`` = 4 the old carry and the loaded
vector are registered and a bitonic merge network sorts them feed-forward in
three stages of four compare-and-swap elements, whose lower four outputs form
the emitted group.

For K > 1 each comparison runs one field per pass, field 0 first. Each
comparator keeps a two-bit state (tie, less, greater). A tie defers to the next
field and a decided state holds for the rest of the group. Routing field f with
the state after pass f is exact, because records that are still tied after
pass f have equal fields 0 to f. After the last field a remaining tie is
decided by the tie order.

Invalid slots of a partial vector carry a class that sorts above every key,
and the initial carry holds empty records that sort below every key and are
never delivered.

5.4 Latency
-----------

Latency is counted from the read of a key row to the first result at the
output port that carries a key from that row, without contention. Contention
is a wait imposed from outside the engine's schedule: ``out_ready`` low (which
stalls the pipeline through the skid register), a forced write taking a
buffer's port (section 5.5), or rows that the source has not yet written. A
record that waits for smaller keys of the other side waits on the data order
and is not counted either. Every other wait is part of the schedule and
counts, on an idle engine and at full rate alike. The depth on an idle engine
at K = 1 and ``LANES`` = 2 is given in the following table.

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
0      Key and value read issued
1      Read data taken into the loaded row register
2      Carry update and emitted row registered
3      Pattern lookup
4      Permute, operand pairs registered
5      Lane stage 1
6      Lane stage 2
7      Lane stage 3
8      Bounds and packing
9      Output register
=====  ===========================================================

Every lane operation takes three lane stages, so the keys and the results of
one group stay aligned whatever the operation. At ``LANES`` = 4 the network
adds two cycles between the carry update and the lookup.

At K > 1 a group takes K passes in the window and the carry, and the lookup
waits for the last pass. Reading both sides' first groups together at the
start of a job keeps the first side from waiting for the second side's passes.

The lookup also needs the next event of the group's last record. This is the
first record of the next step, and its equality with the group's last record
is accumulated field by field in that step's passes. The merge stage sends it
in the first pass that decides it, which is the first pass in which the head
comparison of the carry and the loaded vector is no longer tied and the
record can no longer equal the group's last record. Only the last lane's index
bits ``next_b`` and ``eq_next`` depend on it, and the last flag of a group
whose following step is a flush without a record. At ``LANES`` = 2 the lookup
does not wait. It registers the last lane's entries for all four values of the
two index bits, and the group waits in the command register until the next
event arrives and picks one.

In steady running the worst row is the first row of a vector whose records
wait in the carry for the other side's next vector. The following table gives
its cycles at ``LANES`` = 2 on evenly interleaved keys that differ in field 0.

====================================================  ======  ======  ======  ======
Event                                                 K=1     K=2     K=3     K=4
====================================================  ======  ======  ======  ======
Key row read                                          0       0       0       0
Passes of the row's vector                            2       1-2     1-3     1-4
Passes of the other side's next vector                3       3-4     4-6     5-8
Last pass in the carry stage, emitted row registered  4       5       7       9
Pattern lookup                                        6       6       8       10
Permute and pick of the next event                    7       7       9       11
Lane stages                                           8-10    8-10    10-12   12-14
Bounds and packing                                    11      11      13      15
First result at the port                              12      12      14      16
====================================================  ======  ======  ======  ======

At K > 1 this is 2K + 8 cycles. At K = 1 no field decides the side before the
last pass, so the row is read one step early, and since groups then reach the
match every cycle, each waits one cycle in its pending register once a group
has waited for its next event. Keys that first differ in a later field add
cycles in two places. When fields 0 to K - 2 of the two tails tie, the head
row is read one step early (K cycles), and when the next event is decided in
pass d of its step, the group waits d cycles for it.

The requirement is 16 cycles at most. The latency test measures it on an idle
engine and on a sustained stream of evenly interleaved keys at every K, with
the output port always ready. Its option ``--tie-first`` makes field 0 the
same in every key and ``--tie-upper`` every field but the last. With
``--equal`` each B record has the key of the A record of the same index, and
with ``--one-equal`` only B record 10 does. The sustained results at
``LANES`` = 2 are given in the following table (latency test, commit
c353741). Idle latency is 9, 10, 11 and 12 cycles at K = 1 to 4 on the
default keys. In every sustained run the port gives one row a cycle, apart
from one empty cycle in the 1,001 cycles of the K = 1 stream and up to three
with the equal keys.

===  =========  ============  ============  =========  =============
K    Sustained  --tie-first   --tie-upper   --equal    --one-equal
===  =========  ============  ============  =========  =============
1    12         12            12            12         12
2    12         15            15            13         13
3    14         15            19 (miss)     16         16
4    16         17 (miss)     23 (miss)     19 (miss)  19 (miss)
===  =========  ============  ============  =========  =============

An equal pair across a step decides the next event only in the last pass.
The group before it then waits in the command register, and since the
lookup spacing is held meanwhile while groups keep arriving every K cycles,
every later group of a full-rate job waits as long (3 cycles at K = 4). Keys
that tie in their upper fields or across the two sides therefore stay above
the limit at K = 3 and 4, and are listed as open.

At ``LANES`` = 4 sustained latency is 13, 14, 17 and 21 cycles at K = 1 to 4,
and at K = 4 keys that tie in all but the last field or are equal across the
sides run at 0.80 rows a cycle, so the limit and the full rate are met at
``LANES`` = 2 only.

5.5 Flow control
----------------

The write stage returns one credit pulse on ``x_wr_credit`` for every key row
that the window has read for the last time. The top keeps one credit counter
per engine and side, starting at 256 rows, next to the west port. The single
beat of an empty side counts as one key row and returns one credit. A key row and
a value row are written in cycles when the window does not read that buffer.
A row that closes while the port is busy waits in a register of two rows per
side, because the window reads the K rows of a vector in consecutive cycles
while a source at full rate closes a row every other cycle. When a row closes
while two still wait, the older one takes the port and the window waits that
cycle. A short last group, whose rows are one beat each, can still force such
a write, which counts as contention. The write stage tells the window that it
has a row to write, and the window counts the row as written in any cycle in
which it leaves the port free.

The compaction keeps the key rows of emitted groups in a FIFO of 14 rows
until their beats leave. The window reserves one row of it for each pass it
takes and takes a pass only while a row is free. At ``LANES`` = 2 twelve rows
keep the full rate on keys that differ in field 0, and the other two keep it
when the next event waits for the last field.

The output stage has a two-entry skid register. When it holds two beats, the
registered stall stops every pipeline stage from the window's step onwards. A
read already issued is still captured by the window's prefetch register, so no
read data is lost. A group that waits for its next event in the match's
command register holds no stage but its own, and the lookups after it wait.

6. Top Architecture
===================

6.1 Units
---------

The top's units are listed in the following table.

======================  =====================================================
Unit                    Function
======================  =====================================================
``mrg_input`` (x4)      Registers engine p's slots of both west ports and keeps
                        the credit counters that drive its ready bits
``mrg_sample_table``    Sample table of one side, 256 keys of up to 128 bits in
(x2)                    two ``mrg_sram_256x64``
``mrg_splitter``        Splitter keys and regions of section 4
``mrg_dispatch``        Core register file, job queue, engine configuration and
                        start, job status
``mrg_ring_node``       Ring node and ring registers in the ``ring_clk`` domain
``mrg_config_cdc``      Handshakes that move register accesses between the
                        clock domains
``mrg_output``          ``out_valid`` as the OR of the engines' valids and
                        ``out_ready`` to all four engines
``mrg_reset_sync``      Reset synchronizers of both domains
======================  =====================================================

6.2 Shortest full-rate job
--------------------------

A job descriptor is two ring frames, 14 ``ring_clk`` cycles or 154 ``clk``
cycles. Starting an engine takes its register writes (20 ``clk`` cycles) and
the drain of its pipeline (10 cycles) after the previous job. A single-engine
job at K = 1 runs at 90 % of the engine's rate or more when it keeps the engine
busy for nine times that gap, which is 270 cycles or 1,080 elements, and the
ring keeps up with one such job per 154 cycles. Four single-engine jobs in
parallel need one descriptor for each, so each must last at least 616 cycles
(2,464 elements) for the ring to keep all four engines busy. Since a side's
ready bit rises only when its job starts, the gap also holds the source's
response to ready and the west path into the buffers, so these job lengths
are lower bounds.

7. Clocks, Resets and Test
==========================

7.1 Clocks
----------

``clk`` (909 ps) and ``ring_clk`` (10 ns) are asynchronous. Register accesses
cross from ``ring_clk`` to ``clk`` as held data (operation, address and data)
qualified by a toggle that is synchronized in two stages, and read data crosses
back the same way. No other signal crosses except the resets. The timing of
each crossing is bounded by a maximum delay of one ``clk`` period between the
launching and capturing registers, so held data settles before the
synchronized toggle can enable its capture.

7.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are synchronized in their own domains and used as
synchronous resets, because the kit's scan flops have no asynchronous reset.
Each reset is also synchronized into the other domain. While either reset is
active, a receiver loads its last-seen toggle from the synchronized toggle, so
no transfer is created or replayed, and a sender never changes its toggle or
held data under a reset that the receiver cannot see.

A core reset alone clears the engines, buffers, settings, job queue and
splitter, and holds ``out_valid`` low until it ends. The settings must be
written again after it. Every ``*_in_ready`` bit falls within three ``clk``
cycles after ``rst_n`` falls and stays low until the first job starts on its
engine, so the core takes no slot while it is in reset. Ring frames aimed at
core registers during a core reset are dropped and flagged in ring status. A
ring reset alone clears the ring node and returns ring registers to their
defaults. It leaves the core registers untouched, so the pattern slots, tie
orders, default operands, the job queue and a running job are kept, and a
queued job starts with the settings written before the ring reset. The outcome
of each case is listed in the interface specification, section Meeting
Requests.

7.3 Scan
--------

Scan is full. Every flop is swapped to ``SDFHx1`` after synthesis and stitched
by location, with separate chains per clock domain and per partition. Once
the partition's clock tree is built, each of its chains is reordered to run
through its flops leaf by leaf, keeping its flops and its last flop, so that
few shift paths cross from one clock leaf to another. A
partition has four chains and its scan pins on its west edge. The top has two
``clk`` chains and one ``ring_clk`` chain, so the block has 19 chains. In the
``shift`` mode both clocks run at 100 MHz. The clock gates in
``mrg_clock_gate`` take ``scan_en`` on their test enable.

Each chain ends at its ``scan_out`` bit through an AND gate with ``scan_en``,
so functional mode has no path from a chain's last register to the port.
Because ``SDFHx1`` has only an inverting output, a chain of odd length
inverts. The chains and their lengths are given in the following table, as
the flow stitched them in run R40 (scan_chains.rpt of each level).

=============  =================  ========  ==========================
Chains         Scan ports         Domain    Length
=============  =================  ========  ==========================
Partition 0-3  ``scan_in[4p+i]``  ``clk``   1,942 for chains 0 and 2,
               ``scan_out[4p+i]``           1,943 for chains 1 and 3
Top            bits 16 and 17     ``clk``   1,983 each
Top            bit 18             ring_clk  371
=============  =================  ========  ==========================

8. Floorplan
============

8.1 Block
---------

The block is a rectangle of aspect 1.2 (height to width). The four partitions
stack from south to north, ``u_engine_0`` at the south, each with its data
flowing west to east. A west strip holds the west ports' registers at each
engine's height, the sample memories, the splitter, the dispatcher, the ring
node and the clock entry. An east strip holds only the port buffers, the
``out_valid`` OR and the ``out_ready`` fan-out, so it needs no clock. Plain
channels between partitions carry power and halos only and are at most 12 um
wide. The partitions route on M1 to M6, the top on M1 to M7, and M8 and M9
carry the top's power mesh.

8.2 Partition outline
---------------------

The outline is derived from the synthesis at ``LANES`` = 2: 35,103 cells with
4,654.4 um2 of cells, 535.9 um2 more once the 7,351 flops become ``SDFHx1``,
about 110 um2 of repair buffers at the floorplan, and 5,617.9 um2 of memories.
At the starting utilization of 52 % the core needs 20,785 um2. The height
follows from the block's aspect. With four partitions of die height H and
strips about 33.5 um wide in all, the block's height 4H plus three channels
must be 1.2 times its width 20,785 / (H - 2.16) + 2.16 + 33.5 um, with channels
of at most 12 um. The height of 82.08 um, a multiple of the row height and of
the M4 and M6 track pitches (4.32 um), meets this with channels of about 8.4 um.
The core is then 296 rows tall and 4,816 sites wide, and the die is
262.224 x 82.08 um.

The outline was fixed with the RTL freeze, and its die (21,523 um2) is at
the 21,530 um2 cap that the specification gives the partition. The latency
change of run R39 synthesizes to 34,884 cells with 7,770 flops, and fills
53.0 % of the same core at the floorplan (5,398.5 um2 of cells), which is
above the 52 % start and is listed as open.

8.3 Memory row
--------------

The eight memories of a partition (16.72 x 42 um each, every pin on the west
edge on M4) form one row along the south edge in four mirrored pairs. The west
memory of each pair is mirrored, so the pins of a pair face a shared channel of
6.986 um between them. From west to east the pairs are A keys, B keys, A
values and B values, so the key memories lie under the window and merge logic
and the value memories under the permute. Pairs stand back to back, since a
gap narrower than the grid pitch leaves rails that the grid cannot reach. Each
memory has a keep-out of 3.6 um at its sides and 1.08 um at its ends, and a soft
blockage keeps cells out of the pin channels.

8.4 Pins
--------

The partition's inputs, the credit and status outputs and its scan pins are on
the west edge, above the memory row on M4 and M6, grouped by bus. The output
port and ``out_ready`` are on the east edge. At the top, every west and east
port lies at the height of the partition pin that it feeds, and the clocks,
resets, ring and scan ports are on the south edge, with ``clk`` below the west
strip.

8.5 Clock and power budgets
---------------------------

The insertion delay cap of 595 ps from the block's clock pin to every flop and
memory clock pin is shared as 230 ps for the top's trunk up the west strip and
300 ps inside a partition, leaving 65 ps of margin. The skew limit of 100 ps
is shared as 50 ps for the spread inside a partition, 10 ps between the
trunk's four partition pins and 20 ps for placing the top's own registers
within the partitions' window, leaving 20 ps for extraction and corner
differences between the levels. The static IR-drop limit of 3 % per rail is
shared as 1 % inside a partition and 2 % in the top, because the drops of
the two levels add. Each active memory is counted at 4 mW.

In the frozen RTL about 84 % of a partition's flops sat behind one of its
108 clock gates, 22 of which gated 128 registers or more, and the latency
change of run R39 brings the gates to 110. A gate at the root of its own
subtree puts its registers a gate and two tree levels below the free ones,
and the tree builder then delays the free branch to match. Each gate is
therefore copied once for every cluster of at most 16 nearby registers,
each copy drives its cluster directly, and the gated nets are left out of
the tree. A gated register then sits one gate below a leaf of the tree, as
a free register sits one buffer below its leaf. The tree and its balance
stages use SLVT buffers.

The hold margin of the flow's repair is 12 ps at every corner. It covers the
difference between the flow's parasitics and sign-off's extraction at FF,
which left hold up to 8 ps short at sign-off with an 8 ps margin (run R11),
and the difference between flat timing and a level timed alone through the
partition's views, 3.2 ps at FF (run R22, flat -1.1 ps against sign-off's
+2.1 ps).

8.6 Partition port budgets
--------------------------

The partition registers every port, so each of its ports lies on one path
that starts and ends at a register or at a port of the block. A port's delay
is the part of that path outside the partition, estimated at the slow corner
from the first outline with 50 ps for skew, and the partition keeps the rest of
the 879 ps left after the setup uncertainty. The budgets are listed in the
following table. The timing constraints' notes give each estimate's terms.

======================================  ==========  ===========
Ports                                   Delay (ps)  Inside (ps)
======================================  ==========  ===========
``a_wr_*``, ``b_wr_*`` (inputs)         220         659
``rst_n``, ``cfg_*``                    430         449
``out_ready``                           570         309
``scan_en``, ``scan_in``                680         199
``a_wr_credit``, ``b_wr_credit``        310         569
``status``                              470         409
``out_data``, ``out_elem_valid``, last  550         329
``out_valid``                           690         189
``scan_out``                            770         109
======================================  ==========  ===========
