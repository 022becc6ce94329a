==========================================
Tolima-MRG Merge Engine: Integration
==========================================

.. ---------------------------------------------------------------------------
.. integration.rst : block datasheet for chip integration
.. ---------------------------------------------------------------------------

1. Block
========

Tolima-MRG is the sorted key-value merge engine of the accelerator. The top
``tolima_mrg`` takes two sorted input streams on its west edge, presents the
merged results on its east edge and is configured over a byte-wide ring on its
south edge. It holds four hardened partitions ``mrg_engine`` (``u_engine_0``
to ``u_engine_3``) and 36 ``fakeram_256x64`` memories, of which 32 sit in the
partitions and 4 in the top. Each partition places 38,683 cells and 8 memories
(run R42), and the top places 28,874 cells, 4 memories and the four
partitions (run R43), which gives 183,606 placed cells for the block. The
block is built in ASAP7 for a core clock of 1.1 GHz. Figures are at the SS
corner (0.63 V, 100 C) unless another corner is named. The block's function,
ports and registers are given in Tolima-MRG Merge Engine: Specification and
Tolima-MRG Merge Engine: Interface.

These notes describe the layout whose views ``make handoff`` gathers at
commit ed867e4 (section 8): the partition from the timing ECO of run R42,
and the top from the second timing round of run R43, both at the RTL of
commit f8b5eb0. Each level passes sign-off (SIGNOFF PASS) on that database,
the top with the partition's views, and the project's flat clock and timing
checks pass on both netlists with their extractions (run R43). The block is
not signed off: the items of section 9 stay open, and the top's patch stage
and second timing round have not yet run in one ``make signoff`` from a
clean checkout. Every layout, clock, timing and power figure below belongs
to the run named beside it. Where a figure of an earlier run still holds
for this layout, as for the pins and the supply mesh, both runs are named.

The memories have a typical timing view only, which the constraints derate by
10 % at every corner, and their power comes from the same model. The top is
timed at sign-off through the partition's abstract views. Figures that rest on
either are marked as estimates.

2. Outline and Pins
===================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower-left corner of the die.
Its outline is given in the following table (run R43, die area as sign-off
read it). The top's floorplan sizes its strips from the synthesized area, so
the die of runs R42 and R43 is 0.054 um wider than that of runs R35 and
R40.

========================  ============================================
Figure                    Value
========================  ============================================
Die                       295.326 x 354.510 um, from (0, 0)
Die area                  104,696 um2 (limit 104,700 um2)
Core                      (0.540, 0.540) to (294.786, 353.970) um
Aspect, height to width   1.200
Signal routing            M2 to M7
Supply pins               VDD and VSS on M9
========================  ============================================

The partitions stack from south to north, each 262.224 x 82.08 um and
unrotated. A west strip holds the west port registers, the sample memories,
the splitter, the dispatcher, the ring node and the clock entry. An east
strip holds only the port buffers, the ``out_valid`` OR and the
``out_ready`` fan-out, and has no clocked cell. The partition origins are
given in the following table (run R43).

==============  ===================  ===========
Instance        Origin (um)          Orientation
==============  ===================  ===========
``u_engine_0``  (28.566, 0.576)      R0
``u_engine_1``  (28.566, 91.008)     R0
``u_engine_2``  (28.566, 181.440)    R0
``u_engine_3``  (28.566, 271.872)    R0
==============  ===================  ===========

The places of the 36 memories are given in Tolima-MRG Merge Engine: Memory
Map, section Placement.

2.2 Pins
--------

Every signal port is a pin 0.3 um deep at the die edge, 0.024 um wide on M4
and M5 and 0.032 um wide on M6 and M7. The pins follow the top's pin order,
which was taken from run R21, and the pin checks of runs R35, R40 and R43 find
all 2,167 signal ports on their edges and layers within 0.002 um. Their edges
and layers are given in the following table (run R35, and the same in run
R43).

======  ===================================  ========================  =====
Edge    Ports                                Layers (pins)             Count
======  ===================================  ========================  =====
West    ``a_in_*``, ``b_in_*``               M4 (395), M6 (665)        1,060
East    ``out_*``                            M4 (792), M6 (254)        1,046
South   ``clk``, ``rst_n``, ``ring_*``,      M5 (31), M7 (30)          61
        ``scan_*``
======  ===================================  ========================  =====

The west and east ports of engine p lie at the height of the partition pins
that they feed. Their spans along the edge are given in the following table
(run R35, and the same in run R43). The ports shared by all engines sit near
the middle of the block. ``a_in_valid``, ``b_in_valid``, ``a_in_sample`` and
``b_in_sample`` are on M6 at y = 189.056 to 189.472 um on the west edge, and
``out_valid`` and ``out_ready`` are on M4 at y = 177.264 to 177.384 um on the
east edge.

======  ========================  ========================
Engine  West ports, y (um)        East ports, y (um)
======  ========================  ========================
0       64.800 to 81.624          1.584 to 88.096
1       155.264 to 188.960        92.016 to 172.248
2       245.696 to 269.664        182.448 to 269.880
3       336.144 to 352.968        272.928 to 354.408
======  ========================  ========================

The south ports lie under the west strip. Their spans along the edge are given
in the following table (run R35, and the same in run R43).

=====================================  ====================  ===========
Ports                                  x (um)                Layers
=====================================  ====================  ===========
``ring_clk``                           1.536 to 1.560        M5
``ring_rst_n``                         2.160 to 2.184        M5
``ring_in_valid``, ``ring_in_data``    2.784 to 7.848        M5, M7
``ring_out_valid``, ``ring_out_data``  8.448 to 13.728       M5, M7
``clk``                                14.912 to 14.944      M7
``rst_n``                              15.504 to 15.528      M5
``scan_en``                            15.808 to 15.840      M7
``scan_in``                            16.128 to 21.672      M5, M7
``scan_out``                           21.952 to 27.528      M5, M7
=====================================  ====================  ===========

The partition's pins are held to the partition's pin order in the same way,
and the pin checks of runs R35, R40 and R43 find all 580 of them in place.

2.3 Partition Views
-------------------

The partition's abstract of run R42, which the top was built against, is
262.224 x 82.08 um. Its 580 signal pins are drawn 0.3 um long on the west and
east edges, 422 on M4 and 158 on M6. Its supply pins are 15 VDD and 15 VSS
straps on M6. An obstruction covers M1 to M6 over the whole partition, with
a notch beside each signal pin that leaves 0.072 um of clearance, as drawn
since run R33. The top reaches the supply pins with M7 straps.

3. Clocks
=========

3.1 Clock Pins
--------------

The block has two clocks, which are asynchronous to each other. Both are
defined with a 50 % duty cycle. They are listed in the following table
(sinks from run R43).

============  ============  ===============  ==========  ======
Clock         Pin           Functional mode  Shift mode  Sinks
============  ============  ===============  ==========  ======
``clk``       South, M7     909 ps           10 ns       35,118
``ring_clk``  South, M5     10 ns            10 ns       371
============  ============  ===============  ==========  ======

Register accesses cross between the clocks as held words qualified by a toggle
that passes a two-stage synchronizer. No other signal crosses except the
resets.

3.2 Core Clock Insertion
------------------------

Insertion delay is measured flat from the ``clk`` pin to every flop and memory
clock pin of both levels. The port budgets of section 5 count from the mean
clock arrival at the top's registers. The figures of run R43 are given in the
following table. The sink arrivals and the skew come from the flat clock check
on both netlists with their extractions. The mean arrival, the spread of the
port registers and the register clock slew come from the top's sign-off,
which times the partitions through their views. The trunk was read without
derates on the top's hand-off netlist and SS extraction, with the partition's
SS view, in OpenSTA.

==========================================  ==========  ===================
Figure at SS                                Limit       Run R43
==========================================  ==========  ===================
Earliest to latest sink                     595 ps      340.6 to 432.9 ps
Skew                                        100 ps      92.3 ps
Top's registers, earliest to latest         \-          340.6 to 411.9 ps
Partitions' registers, earliest to latest   \-          380.4 to 432.9 ps
Mean arrival at the top's registers         \-          365.8 ps
Same at TT                                  \-          277.4 ps
Same at FF                                  \-          226.7 ps
Port registers, furthest from that mean     45.5 ps     20.4 ps
Trunk, pin to the partitions' clock pins    230 ps      193.9 to 198.8 ps
                                            (share)
Register clock slew at TT                   60 ps       46.9 ps
==========================================  ==========  ===================

For balancing with the scratchpad banks, the block's port registers are
clocked within a window of 345.4 to 386.2 ps after the ``clk`` pin at SS,
which is the mean arrival with their spread on either side (run R43). Inside
the partition the registers and memories are clocked 195.7 to 245.0 ps after
its clock pin (run R42), against a share of 300 ps (Tolima-MRG Merge Engine:
Specification, section 8.5).

The partition's tree copies each clock gate per cluster of at most 16
registers, so that gated and free registers sit at the same depth.
The trunk clocks the top's registers earlier than the partitions' registers,
as the table shows. Section 5.2 gives the margins that the top's
ECO keeps at the core ports for this difference.

3.3 Ring Clock
--------------

``ring_clk`` reaches its 371 sinks 125.3 to 134.9 ps after its pin at SS, with
9.6 ps of skew (run R43). The limits are those
of the core clock.

4. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes a two-stage synchronizer in every clock domain that it clears and acts
there as a synchronous reset, since the kit's scan flops have no asynchronous
reset. The chip's reset controller must hold each reset low for the minimum
width that the interface's port table gives (Tolima-MRG Merge Engine:
Interface, section Top-Level Ports), because a shorter pulse can be missed by
the synchronizer of the other domain. The effect of each reset asserted alone
is given in the following table (Tolima-MRG Merge Engine: Specification,
section 7.2, and Tolima-MRG Merge Engine: Interface, section Meeting
Requests).

==============  ==============================  ==============================
Reset           Clears                          Keeps
==============  ==============================  ==============================
``rst_n``       Engines, stream buffers,        Ring node and ring registers
                pattern slots and other
                settings, job queue and
                splitter. ``out_valid`` is
                held low. Ring frames aimed
                at core registers are
                dropped and flag
                ``frame_dropped``, and a read
                request is answered with
                data 0
``ring_rst_n``  Ring node, and ring registers   Pattern slots, tie orders,
                to their defaults. Ring         default operands, the job
                frames are not taken            queue and a running job
==============  ==============================  ==============================

After ``rst_n`` falls, every ``a_in_ready`` and ``b_in_ready`` bit falls within
three ``clk`` cycles and ``out_valid`` within five. The ready bits stay low
after the reset until a job starts on their engine. The settings must be
written again after a core reset, and bit 1 of ring status reads the core
reset. A job queued across a ring reset starts with the settings written
before it. Accesses in the first cycle after either reset are taken normally.

Each reset is timed from its pin to the synchronizers' first stages as a
maximum delay, without a hold check. ``rst_n`` is bounded at 1,269 ps in
functional mode and 5,409 ps in shift mode, and ``ring_rst_n`` at 5,409 ps in
both.

5. Port Budgets
===============

5.1 Budgets
-----------

Port delays count from the mean clock arrival at the top's registers
(section 3.2). A core input may therefore reach its pin up to 360 ps after a
rising edge of ``clk`` at that mean, and the chip may take up to 450 ps from a
core output pin to its capturing register, counted to the next edge at that
mean. The budgets are given in the following table (Timing Constraints,
section Top Level).

============  ============  ========  ======  =======  ==================================
Group         Clock         func      shift   Minimum  Ports
                            (ps)      (ps)    (ps)
============  ============  ========  ======  =======  ==================================
Core inputs   ``clk``       360       4,500   0        ``rst_n``, the ``a_in_*`` and
                                                       ``b_in_*`` inputs, ``out_ready``,
                                                       ``scan_en``, ``scan_in[17:0]``
Core outputs  ``clk``       450       4,500   0        ``a_in_ready``, ``b_in_ready``,
                                                       ``out_valid``, ``out_data``,
                                                       ``out_elem_valid``, ``out_last``,
                                                       ``scan_out[17:0]``
Ring inputs   ``ring_clk``  4,500     4,500   0        ``ring_rst_n``, ``ring_in_valid``,
                                                       ``ring_in_data``, ``scan_in[18]``
Ring outputs  ``ring_clk``  4,500     4,500   0        ``ring_out_valid``,
                                                       ``ring_out_data``, ``scan_out[18]``
============  ============  ========  ======  =======  ==================================

The environment that the budgets assume is given in the following table.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Driver of every input    ``BUFx4_ASAP7_75t_L``
Load on every output     5 fF
Clock uncertainty        30 ps for setup and 8 ps for hold, both clocks
Derates                  5 % early and late on cells and nets, 10 % on
                         ``fakeram_256x64``
Clock crossings          909 ps maximum delay from the launching register,
                         clock latency ignored, no hold check
Constants                ``scan_en`` at 0 in functional mode and at 1 in shift
                         mode
=======================  ====================================================

The top's Liberty views are written without the input driver, so the chip's
own drivers are timed into the block's pins in its place.

5.2 Timing Against the Budgets
------------------------------

The slack of the block against these budgets is given in the following table.
Sign-off times the top through the partition's views, so its figures are
estimates. Flat timing reads both netlists with their parasitics.

==================================  ================
Figure                              Run R43
==================================  ================
Setup at SS, sign-off               +53.4 ps
Hold at FF, sign-off                +10.7 ps
Setup at SS, flat, functional mode  +7.9 ps
Hold at FF, flat, functional mode   +8.2 ps
Hold at FF, flat, shift mode        +9.2 ps
==================================  ================

Flat timing takes the reference of the port budgets from the mean clock
arrival over all registers of both levels, while the top's sessions take it
over the top's 3,974 registers, which the trunk clocks earlier (section 3.2),
so flat timing reads the core ports later than the top's sessions do. The
top's timing rounds therefore keep separate margins at the core ports, 50 ps
of setup from the inputs, met by upsizing, and 70 ps of hold at the outputs,
met by delay cells. In the second timing round of run R43 the top's session
read a mean of 364.8 ps at SS, 276.5 ps at TT and 225.9 ps at FF over the
top's registers before its route.

6. Power
========

6.1 Supply Pins and Mesh
------------------------

The block has one supply domain with the nets VDD and VSS. Their pins are
the M9 straps, and the mesh under them is given in the following table
(run R35, and the same in run R43).

=====  ===========  ==========================================================
Layer  Direction    Straps
=====  ===========  ==========================================================
M9     Vertical     27 VDD and 27 VSS pins, 1.6 um wide, 10.8 um pitch per
                    net, over the die's height. VSS centres at x = 4.54 um
                    and VDD centres at x = 7.74 um, then every 10.8 um
M8     Horizontal   65 VDD and 66 VSS straps, 1.6 um wide and 1.1 um apart,
                    5.4 um pitch per net, from x = 2.3 to 294.4 um. VSS
                    centres at y = 1.14 um and VDD centres at y = 3.84 um,
                    then every 5.4 um
M7     Vertical     0.544 um straps at 10.8 um pitch per net in the west
                    strip (x = 2.3 to 25.6 um) and one pair in the east
                    strip. Over each partition three VSS and VDD pairs,
                    0.128 um apart at x = 157.7 to 161.6 um, feed its M6
                    supply pins
=====  ===========  ==========================================================

6.2 Power by Mode
-----------------

Sign-off computes power at SS from the activity of the bench's sustained
workload, 20,974 cycles of ``clk`` at 909 ps with ``ring_clk`` at 10 ns, in
functional mode. The activity comes from a run without cell delays, so glitch
power is left out. The memories' power rests on their typical-only model and
on 4 mW for each active memory, so every figure here is an estimate. The
figures are given in the following table.

==================================  ==================  ==========================
Mode                                Block               Each partition
==================================  ==================  ==========================
Functional, sustained workload      316.3 mW (run R43)  70.2 mW (run R42)
Shift                               not measured        not measured
Idle, or held in reset              not measured        not measured
==================================  ==================  ==========================

The block's figure counts each partition with the 70.2 mW of the partition's
sign-off.

6.3 IR Drop
-----------

The static drop limit of 3 % per rail is shared as 1 % inside a partition and
2 % in the top, because the drops of the two levels add (Tolima-MRG Merge
Engine: Specification, section 8.5). The analysis holds the level's supply
pins ideal and draws each level's power of section 6.2, so its figures are
estimates. They are given in the following table.

==========  ======  ===================  ===================  ============
Level       Share   VDD                  VSS                  Run
==========  ======  ===================  ===================  ============
Partition   1 %     0.52 % (3.28 mV)     0.51 % (3.19 mV)     R42
Top         2 %     1.03 % (6.5 mV)      1.47 % (9.3 mV)      R43
==========  ======  ===================  ===================  ============

The drops of the two levels add to about 1.6 % on VDD and 2.0 % on VSS. The
top's worst drops lie on the M7 pairs that feed the partitions' supply pins,
at x = 159.7 um: on VDD over ``u_engine_1`` (y = 130.8 um), and on VSS over
``u_engine_3`` (y = 311.3 um).

7. Scan
=======

Scan is full. Every flop is an ``SDFHx1``, stitched by location into chains
per clock domain and per partition, 19 chains in all. Chain n shifts in at
``scan_in[n]`` and out at ``scan_out[n]``. The chains are given in the
following table (run R43).

=========  ==============================  ============  ===========================
Chains     Level                           Shift clock   Length (flops)
=========  ==============================  ============  ===========================
0 to 15    Partition p, chains 4p to 4p+3  ``clk``       1,942 for chains 4p and
                                                         4p+2, 1,943 for 4p+1 and
                                                         4p+3
16, 17     Top                             ``clk``       1,983 each
18         Top                             ``ring_clk``  371
=========  ==============================  ============  ===========================

``SDFHx1`` has only an inverting output, so a chain of odd length inverts.
Chains 4p+1 and 4p+3 of every partition and chains 16, 17 and 18 invert.
``scan_en`` high selects shift, in which both clocks run at 100 MHz, and
drives the test enable of every clock gate. The block has no other test-mode
input. Each chain reaches its ``scan_out`` bit through an AND gate with
``scan_en``, so every ``scan_out`` bit is 0 in functional mode. The scan shift
test flushes every chain of both levels and checks each ``scan_out`` bit at 0
with ``scan_en`` low. It passes on all 19 chains of the block and the 4 chains
of the partition (run R43).

The partition's chains are reordered leaf by leaf after its clock tree. Each
chain keeps its flops and its last flop, so ports and lengths stay as above.

8. Hand-Off Views
=================

``make handoff`` gathers the views of both levels in ``build/handoff/``, one
folder per level (``mrg_engine/`` and ``tolima_mrg/``). The files of each
level are given in the following table, with ``LEVEL`` for the level's name.

==========================  ======================================================
View                        Files
==========================  ======================================================
Layout                      ``LEVEL.gds``
Netlist                     ``LEVEL.v``
Abstract                    ``LEVEL.lef``
Liberty at SS, TT and FF    ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
                            ``LEVEL_fast.lib``
Sign-off's extraction       ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
Constraints of both modes   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
Pin order                   ``LEVEL_pin_order.csv``
==========================  ======================================================

The target ends by writing ``build/handoff/MANIFEST.txt``, which gives each
file's size, SHA-256 digest, run and commit, and it fails when a view is
missing or empty. The views come from the last timing ECO of each level: the
partition's from ``make engine-eco``, and the top's from its second timing
round (``make top-eco2``), which follows the first round, the route fix and
the patch stage. ``make signoff`` builds the hand-off first and then signs off
both levels.

The present views were gathered by ``make handoff`` at commit ed867e4, the
partition's from the timing ECO of run R42 and the top's from the second
timing round of run R43. They come from the databases that passed sign-off,
and the partition's abstract is the one that the top was built against.
Sign-off uses one set of RC rules for the slow and the fast corner, so the
three extraction files of each level are the same file.

9. Known Limits and Open Items
==============================

The open items, which stand in ``signoff/pending`` and keep the block from
being signed off (section 1), are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 26 14 20

   * - Item
     - Measured
     - Limit
     - Run
   * - Sustained latency, field 0 the same in every key, K = 4
     - 17 cycles
     - 16 cycles
     - latency test, R39
   * - Sustained latency, every field but the last the same, K = 3 and 4
     - 19 and 23 cycles
     - 16 cycles
     - latency test, R39
   * - Sustained latency, equal keys on both sides, K = 4
     - 19 cycles
     - 16 cycles
     - latency test, R39
   * - Sustained latency, one equal pair in the job, K = 4
     - 19 cycles
     - 16 cycles
     - latency test, R39
   * - Starting utilization of the partition
     - 53.05 %
     - 52 %
     - R42
   * - Top's cells inside the strips at global placement
     - 1 buffer outside
     - none outside
     - R42

On keys that differ in field 0 the latency test gives 9, 10, 11 and 12 cycles
idle and 12, 12, 14 and 16 cycles sustained at K = 1 to 4, at one row a cycle
(commit c353741). Keys that tie in their upper fields are read a step early
and wait for the pass that decides their next event, and one equal pair
delays every later group of a full-rate job. A change that picks the late
group's result at the compaction reached 16 cycles at K = 4 with equal keys
in simulation (run R41), for 811 more flops, and is not in the design. The
latency change added 419 flops to the partition, whose outline is fixed at
its size cap, so the partition starts at 53.05 % instead of 52 %. The
buffer outside the strips, ``place3658``, is moved into a strip by
legalization, so the final layout is not affected.

The top's registers are clocked earlier than the partitions' registers
(section 3.2), and the core ports rely on the margins that the top's ECO
keeps for this (section 5.2).

At ``LANES`` = 2, elements 4p+2 and 4p+3 of ``out_data`` and
``out_elem_valid`` never carry a result and read 0. A stretch of merged
records taken from one side only runs at half rate there, while the sustained
workload on interleaved keys runs at 1.000 element per lane per cycle (bench
workload, commit 7426ad4).
