==========================================================
R14: Top against the partition's tree views, with the new grid
==========================================================

.. ---------------------------------------------------------------------------
.. R14_top_tree_views.rst : the top's trials and route against tree views
.. ---------------------------------------------------------------------------

1. Run
======

The top was synthesised, floorplanned and placed against the views of run
R13's placed partition, then taken through its clock tree and global route
twice against the views of run R13's partition after its tree
(``ENGINE_VIEW_STAGE=cts``, written one corner a session), on four threads
each, with the flow of commit 4520e82 on the frozen RTL. The run with the
committed hold margin of 20 ps was then routed in detail on six threads. The
changes to the flow of run R12 are these.

- The top's grid is denser on M8 and M9 and adds an M7 pair over the
  partitions' pin midpoints (commit 9c9ca39). On the floorplan database this
  took the static drop with the partitions' power from 7.82 % to 1.03 % on
  VDD and 1.54 % on VSS.
- Repair at the top keeps 25 ps of slew and setup margin and 20 ps of hold
  margin, and holds register clock slew to 50 ps at SS (commit 9c9ca39).
- The partition's views carry the shift arcs and mark constant outputs
  (commit 9c328e8), which takes the early run's unconstrained outputs away.
- Register leaves whose sinks span over 50 um are cut at the median and a
  copy of the driver takes the second half (commit 4520e82); run R12's
  dispatcher leaf spanned 132 um and met 132.1 ps of clock slew at TT.

The sign-off's guide to closing notes that views written after the tree
carry about 40 ps more clock latency than the routed partition's, and that a
top balanced to them missed hold at the end. This run is therefore a trial
of the top's flow. The top for hand-off is to be built again against the
routed partition's views (``make top-final``).

2. Results
==========

The tool's own lines follow, by stage, for the run with the committed hold
margin of 20 ps, and the repair lines of the run with 12 ps beside it.

.. code-block:: text

   placement against the placed partition's views
   [INFO FLW-0985] pins: 2167 ports placed on the west, east and south edges
   [INFO FLW-0974] macros: channel 0 blocked, 8.352 um wide
   [INFO GPL-0101]    Iter: 866, overflow: 0.195, keep resizer changes at: 1, HPWL: 202658992

   clock tree, leaves, trunk and repair
   [INFO FLW-0973] clock_balance: clk, sinks from 341.4 to 385.3 ps
   [INFO FLW-0973] clock_balance: ring_clk, sinks from 150.3 to 162.0 ps
   [INFO FLW-0955] clock_trunk: 6 leaves split to span at most 50 um
   [INFO FLW-0953] clock_trunk: partition pins 264.8 to 264.8 ps, partition registers about 704.3 ps, top registers 348.2 to 394.5 ps
   [INFO FLW-0954] clock_trunk: 12 delay stages on the top side, partition registers about 682.9 ps, top registers 667.2 to 713.5 ps
   [INFO FLW-0944] cts_post: register clock slew 49.6 ps at SS, 0 pins' drivers over 50 ps
   [INFO FLW-0945] cts_post: 10 clock drivers upsized
       final |       0 |      34 |        6 |      0 |     1 |    +0.0% |  -89.008 |    -1043.4 |     -116.9 |      3 | scan_out[15]
   [INFO RSZ-0046] Found 4962 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5978 hold buffers.
   (12 ps margin: Found 2049 endpoints with hold violations, Inserted 3300 hold buffers)

   global route and repair
   [INFO GRT-0102] Start extra iteration 4/30
   Total          3018441        439707           14.57%             0 /  0 /  0
       final |       0 |      14 |        3 |      0 |     0 |    +0.0% |  -15.735 |    -1077.4 |      -15.7 |      1 | scan_out[15]
   [INFO RSZ-0032] Inserted 223 hold buffers.
   (12 ps margin: no overflow, 89 hold buffers, setup -28.230 ps at scan_out[15])

   detailed route (six threads, stopped at the end of the session)
   violations after each pass: 10272, 1719, 1177, 42, 10, 10

Area at global route is 92,731 um2 over 28,468 instances, the partitions and
memories included, taps, fill and decaps left out (92,435 um2 in run R12).

.. figure:: pictures/tolima_mrg_grt_r14.png

   Top at global route, run R14: the west strip, the four partitions under the denser M8 and M9 grid, and the east strip.

3. Reading
==========

- Global route has no overflow with either margin, after four extra
  iterations as in run R12.
- The dispatcher's setup miss of run R12 (-71.3 ps after routing, with the
  repair's estimate at +0.015 ps) is not in the repair's worst list here: the
  one endpoint short at global route is the output ``scan_out[15]``
  (-15.7 ps), fed from partition 3's ``scan_out`` through its tree-stage
  view, whose clock latency runs about 40 ps over a routed partition's.
  Whether the 25 ps slew and setup margins removed the dispatcher's miss is
  for the routed top's sign-off to say.
- The six split leaves and the slew upsizing left no register clock pin
  over 50 ps at SS with placement parasitics (run R12: 132.1 ps at TT on one
  leaf of the dispatcher after routing).
- Against these views the hold repair needed 5,978 buffers at 20 ps and
  3,300 at 12 ps (67 at 8 ps against the routed views in run R12). Part of
  the count comes from the 40 ps of extra latency, so the margin is not
  decided on this run; it stays at 20 ps, which covers run R12's sign-off
  miss of 9.9 ps at FF over the flow's 8 ps.
- The flat insertion stays over its cap: the top's registers and the
  partitions' registers are clocked at about 667 to 713 ps at SS with
  placement parasitics, against 595 ps. The trunk takes 265 ps to the
  partitions' pins and the partition 390 to 489 ps inside (run R13). The cap
  cannot be met by balancing; the partition's own latency has to come down.

4. Not done
===========

Detailed routing was in its seventh pass, with 10 violations left, when the
session ended. The top has
no new GDS or sign-off run in this record, and the figures of run R12 stand
in the pending list. The top for hand-off is to be built against the routed
partition's views once run R13's partition is routed.
