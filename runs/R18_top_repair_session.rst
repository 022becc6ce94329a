==========================================================
R18: Top repair after the tree in a session of its own
==========================================================

.. ---------------------------------------------------------------------------
.. R18_top_repair_session.rst : top from R17's synthesis to GDS
.. ---------------------------------------------------------------------------

1. Run
======

Run R18 takes the top from run R17's synthesis (against run R13's routed
partition views) through a new floorplan with the 0.544 um M7 pair of commit
7c26a50, placement, the tree, global and detailed routing to GDS, in a
variant of its own (``r18``) on eight threads, beside the partition's ECO
(run R19) on seven. Its flow is that of commit c22a7b5: the timing repair
after the tree runs in a session of its own (``flow/common/cts_repair.tcl``)
on the tree stage's database, and no longer in the tree stage's session.
The run's copy of that script differed from the commit in its report lines
only: FLW-0948 and FLW-0949 gave the first path group's worst slack, where
the commit gives the worst over the groups.

2. Probes of the Tree Stage
===========================

Runs R16 and R17 had found that the tree stage's repair reported its 20 ps
hold margin met, while its database read -17.3 ps and -12.4 ps at FF when
loaded in a new session. Before run R18, the tree stage was run again on
R17's placement in a scratch variant with probes (worst hold of the ``clk``
group at each corner, and the count of FF ends under 0 ps) at three points
of its session, and the databases it wrote were loaded in new sessions that
read the project SDC again as the stage does. R18's placement came out the
same as R17's (the trunk's and the repair's figures are equal to the ps),
since the new M7 pair lies over the partitions only. The probes read as
follows.

==========================================  ===========  ===========  =========
Point                                        SS (ps)      FF (ps)      FF ends
==========================================  ===========  ===========  =========
tree session, before repair                  -80.8        -55.3        1,374
tree session, after repair (5,752 buffers)   +33.0        +20.0        0
tree session, after detailed placement       +31.1        +17.4        0
new session on that database                 +28.6        -12.4        147
new session on the tree, before repair       -91.1        -72.7        1,754
same, after repair (3,734 buffers)           +29.2        +20.0        0
same, after detailed placement               +28.6        +15.4        0
new session on that database                 +28.6        +15.4        0
==========================================  ===========  ===========  =========

The tree stage's session reads hold at FF about 17 ps better than any new
session on the same database, already before its repair, and its repair
then stops short of what later stages and sign-off read. A repair in a new
session holds when its database is loaded once more, with fewer buffers.
Which state of the tree session differs (the tree made by the tool, the
trunk and balance buffers made in the database by the project's scripts,
or the constraints read twice) was not found. The flow's answer is the
separate repair stage; the tree stage keeps the trunk, the balance and the
clock slew steps.

3. Results to Global Route
==========================

The stages' own lines follow.

.. code-block:: text

   repair after the tree (cts_repair.tcl)
   [INFO FLW-0948] cts_repair: worst setup/hold before repair: slow 139.9/-91.1, fast 431.6/-72.7
       final |       0 |      19 |        4 |      0 |     1 |    +0.0% |   43.955 |    -1018.0 |        0.0 |      0 | out_valid
   [INFO RSZ-0046] Found 5666 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3734 hold buffers.
   [INFO FLW-0949] cts_repair: worst setup/hold after placement: slow 139.3/28.6, fast 431.2/15.4

   global route and its repair
   Total          2759895        456726           16.55%             0 /  0 /  0
       final |       5 |      28 |        1 |      0 |     1 |    -0.0% |   25.515 |    -1056.9 |        0.0 |      0 | u_input_2/b_slot_data\[95\]$_DFF_P_/D
   [INFO RSZ-0046] Found 301 endpoints with hold violations.
       final |       0 |     323 |            0 |    +0.0% |  20.004 |   0.000 | u_dispatch/gen_slot[0].gen_word[7].word_q[22]$_DFF_P_/SI

The setup figures of lines FLW-0948 and FLW-0949 are those of the first
path group only (section 1). A new session on the global-route database with
global-route parasitics read the following.

=========================  ============  ============
Corner                     Setup (ps)    Hold (ps)
=========================  ============  ============
SS                         +3.9          +42.0
FF                         +222.5        +16.5
=========================  ============  ============

The worst setup ends are the west input stage's ready registers, from the
input ports (``b_in_sample`` into ``u_input_2/b_in_ready``, +3.9 ps), whose
budget counts from the mean clock arrival. Run R16's sign-off miss into the
dispatcher's job clock gate reads +108.9 ps here: partition 0's
``status[0]`` launches at 884 ps and the gate's clock pin, behind the trunk's
nine delay stages, takes its edge at 1,348.7 ps.

4. Detailed Route, GDS and Sign-off of Timing
=============================================

The detailed route took 3 h 43 min on eight threads (beside the partition's
ECO route on seven), through its 64 passes (it skipped the last three), and ended with two faults of
the router's own count, both at partition edges on M6 (a short between
``out_data[997]`` and partition 3 at its east edge, x = 290.68 um, and a
spacing fault between ``cfg_data[16]`` and partition 1 at its west edge,
x = 28.46 um). A third (``out_data[133]`` at partition 0's east edge) and
three faults at south ports under M7 supply straps (``scan_out[6]``,
``scan_out[7]``, ``ring_out_data[7]``) had stood past the 20th pass; the
port faults are gone by the 30th and the third edge fault by the 60th.
Each net at an east-edge fault runs from the partition's M4 output pin,
which ends at the partition's edge, straight to its port on the top's east
edge, 4.5 um away. The finish stage wrote the database, extraction and
netlist, and the GDS takes the ECO's partition GDS (run R19), whose LEF is
the same file as the one the top was built against.

Sign-off then ran on the routed top with ``--only timing`` (``-D
variant=r18 -D engine=eco``, eight threads); the lines are in
``runs/reports/R18_signoff_timing.txt``. A whole run did not fit in the
session.

=====================================  ==============  =====================
Figure                                 Run R16         Run R18
=====================================  ==============  =====================
setup at SS, worst (ends)              -32.2 ps (4)    -0.5 ps (1)
hold at FF, worst (ends)               -20.9 ps (364)  -0.7 ps (1)
slew at SS over 320 ps                 4 pins, 357.3   4 pins, 374.8
ports without a buffer                 0               16 (``scan_out``)
register clock slew at TT (60 ps)      pass            123.2 ps on 4 pins
router's faults at the end             1               2
flat insertion, skew (own check)       672.4, 122.6    672.9, 110.7
flat setup at SS (own check)           -49.8 ps        -2.9 ps
=====================================  ==============  =====================

The last setup end is inside the dispatcher (``read_address[1]`` into
``response_data[4]``); the last hold end is the port ``out_ready`` into
partition 1's ``out_ready``, whose budget counts from the mean clock
arrival. The register clock slew misses are 4 registers of
``u_dispatch/job`` behind the job clock gate: the tree stage's slew step
left two drivers over its 50 ps at SS (143.0 ps) since it only climbs the
buffer list and the gate is no buffer. The 16 ``scan_out`` ports come straight from the partitions' chain ends.
The placer's port buffering inserted 542 output buffers here against 558 in
run R16's placement, 16 fewer; the likely cause, not yet tested, is the
func SDC's constant on the partitions' ``scan_out`` pins (commit f53736e,
after run R16), which leaves those port nets constant for the resizer.

The project's own checks ran on R18's top and R19's partition
(``ENGINE_VARIANT=eco TOP_VARIANT=r18 scripts/own_checks.sh``): 7 passed,
0 failed, 5 listed misses (the strips' starting utilization, flat clock
insertion and skew, flat setup at SS, flat hold at FF, and sustained
latency); the gate-level scan shift (both phases) and four-state reset
tests pass on both netlists. A first run of them was garbled by an edit of
the script while it ran, and was stopped and made again.

5. Reading
==========

The repair in a session of its own brings the top's timing from tens of
ps short to under 1 ps short on one end each, with fewer hold buffers. What
remains needs no new run from synthesis: the two router faults, the four
clock slew pins, the four slew pins, the 16 port buffers and the two sub-ps
ends are local, and the next step is a scripted ECO on this routed
database, or a route from its global route with the port and edge fixes.
The south-port fix (commit 34ad3fd) did not take part in this run.
