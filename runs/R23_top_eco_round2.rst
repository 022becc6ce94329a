==========================================================
R23: Second top ECO round, stopped in its detailed route
==========================================================

.. ---------------------------------------------------------------------------
.. R23_top_eco_round2.rst : second ECO round on run R22's routed top
.. ---------------------------------------------------------------------------

1. Run
======

Run R23 is a second round of ``flow/common/eco.tcl`` (commit 08f0908) on
run R22's routed top (``r18eco/6_final.odb``), in the variant ``r18eco2`` on
eight threads, with run R22's settings and two changes of commit 08f0908:
the constraints are read after the extraction, and the 16 ``scan_out``
buffers are moved beside their drivers, the partitions' west pins. The nets
of R22's two router faults lost their wires, and the route was set to end
at its 30th pass (``DETAILED_ROUTE_END_ITERATION=30``), since R22's router
held its last faults from the 35th pass to the 60th. Finish, GDS, sign-off's timing,
routing, drop and lvs groups and the own checks were to follow; none ran,
since the route was stopped (below).

2. Round
========

.. code-block:: text

   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow 2.5/30.2, fast 200.8/2.1, typical 161.0/17.7
   [INFO FLW-1103] port_buffers: 16 port buffers moved to their drivers
   [INFO FLW-1007] eco: 0 clock drivers upsized, 0 leaves split, register clock slew 48.9 -> 48.9 ps at typical (limit 50 ps)
   [INFO FLW-1010] eco: repair_design, 7 added, 1 resized, ...
   [INFO FLW-1011] eco: repair_timing -setup, 0 added, 2 resized, ... -> slow 13.5/30.2, fast 200.8/2.1, typical 161.0/17.7
   [INFO FLW-1012] eco: repair_timing -hold, 8 added, 0 resized, ... -> slow 13.5/30.2, fast 200.8/10.1, typical 161.0/24.7
   [INFO FLW-1031] eco: 2 nets named in 5_eco_drc.rpt, wires of 1 removed
   [INFO DRT-0199]   Number of violations = 1257.   (first pass)
   [INFO DRT-0199]   Number of violations = 285.
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 17.    (fourth pass)

With the constraints read after the extraction, the round's first figures
(setup +2.5 ps at SS, hold +2.1 ps at FF) equal sign-off's on R22 to
0.1 ps.

3. Stop
=======

The fifth pass reached 30 % with 17 violations 55 s in and then wrote
nothing for 28 minutes, on one thread (the other seven idle), where run
R22's passes from the fifth on took about a minute each. With the session's
end near, the round was stopped; it wrote no database. The stuck worker's
place was not found, since the router names no tile while it works.

4. Reading
==========

The round's repair itself behaved: moved buffers, 7 repair buffers for the
long ``scan_out`` wires, 8 hold buffers, setup +13.5 ps at SS and hold
+10.1 ps at FF in its own session, which now reads as sign-off does. The
round is to be made again, on R22's database or, with the grid of run R21,
on R21's routed top once it is routed.
