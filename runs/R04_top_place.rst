==========================================================
R04: Top placement, stand-in and real partition
==========================================================

.. ---------------------------------------------------------------------------
.. R04_top_place.rst : top placed with the partition as an abstract
.. ---------------------------------------------------------------------------

1. Runs
=======

The top was first placed against a stand-in partition view of the planned
size (246.24 x 77.76 um, pins in the partition's bands, a rough scalar
Liberty), with the top RTL of commit 67b1fd2. It was then placed against the
abstract of run R03 (``make engine-abstract``: LEF and one Liberty per corner,
each written in its own session with an ideal clock and no input driver),
with the top RTL of commit fea725e (unchanged since) and the flow of commit
f5c969e.

2. Results
==========

The tool's own lines of the two runs follow.

.. code-block:: text

   stand-in partition
   worst slack max -32.4
   tns max -185.0
   u_core_reset_sync/u_sync/sync_out$_DFF_P_/QN (tolima_mrg) out_valid (output)   -32.4

   partition of run R03
   [INFO FLW-0963] outline: top area 5840.8 um2, partition 246.834 x 82.080 um
   [INFO FLW-0964] outline: west strip 29.430, east strip 3.996, channel 2.970 um
   [INFO FLW-0965] outline: die 281.340 x 338.310 um, aspect 1.202, strip utilization 51.8 %
   worst slack max 28.8
   tns max 0.0
   Total          2002228        337389           16.85%             0 /  0 /  0

The last line is the global route's congestion report over M1 to M7 with no
overflow on any layer, so the west strip routes (review finding R7). Its map is
``runs/pictures/tolima_mrg_west_congestion.png``. The east strip holds only
port buffers, the ``out_valid`` OR and a few gates, with no register (R8).

3. Diagnosis and Fix
====================

With the stand-in, the worst path ran from the core reset synchronizer in the
west strip to ``out_valid`` on the east edge, through the reset mask of the
east port: about 250 um of wire with no place for a buffer. The mask was
removed (commit fea725e), since the engines clear their own output registers,
and ``out_valid`` now falls within five cycles of ``rst_n``. With the real
partition the top meets setup at the slow corner after placement, with 28.8 ps
to spare on a path from the configuration crossing into the dispatcher's read
data.

The first trial with the LANES = 4 partition (326.9 um wide) stopped at the
floorplan, because four such partitions need 37.8 um channels for a block of
aspect 1.2. The partition outline is now derived from the block's aspect
(specification, Floorplan), which gives channels of 2.97 um.

4. Before and After
===================

The table compares the two placements.

==========================  ==============  ==============
Figure                      Stand-in        R03 partition
==========================  ==============  ==============
Die (um)                    280.8 x 337.2   281.3 x 338.3
Channels (um)               8.4             2.97
Strip utilization           51.9 %          51.9 %
Worst setup slack (ps)      -32.4           +28.8
Global route overflow       0               0
==========================  ==============  ==============

The top's timing rests on the partition's pre-layout abstract and an ideal
clock, so it is an estimate until the partition is routed. Not checked: hold,
the clock trunk, routing.
