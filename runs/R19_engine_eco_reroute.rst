==========================================================
R19: Partition ECO with every net routed again
==========================================================

.. ---------------------------------------------------------------------------
.. R19_engine_eco_reroute.rst : timing ECO on run R13's routed partition
.. ---------------------------------------------------------------------------

1. Run
======

Run R15's ECO on run R13's routed partition repaired its hold misses but
its incremental route stopped three times on shift-enable pins without
access point (DRT-1231). Run R19 is the same round (``flow/common/eco.tcl``
of commit f7646a1, against sign-off's own SS, FF and TT extraction, hold
margin 8 ps, seven threads) with ``ECO_REROUTE_ALL=1``: every signal net's
wires are removed ahead of the route, so that the router plans pin access
for all nets at once, as in the flow's own route. It then went through
finish, GDS and the three timing views (one corner a session) as variant
``eco``, and sign-off ran on it with ``-D variant=eco``.

2. Results
==========

The round's own lines follow.

.. code-block:: text

   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow -2.3/12.0, fast 88.4/4.9, typical 55.8/8.9
   [INFO FLW-1011] eco: repair_timing -setup, 0 added, 1 resized, ... -> slow 1.3/12.0, fast 88.8/4.4, typical 57.9/8.9
   [INFO FLW-1012] eco: repair_timing -hold, 15 added, 0 resized, ... -> slow 1.3/12.0, fast 88.8/8.0, typical 57.9/12.3
   [INFO FLW-1016] eco: window 1, 17 new or resized cells legalized, 47901 held in place
   [INFO FLW-1014] eco: 0 HB1xp67_ASAP7_75t_L ahead of hold endpoints, 0 still short of 8 ps
   [INFO FLW-1027] eco: wires of 48100 nets removed, every net is routed from its guides
   [INFO FLW-1021] eco: detailed route in 1 attempts, 0 violations, 0 antenna nets
   [INFO FLW-1022] eco: worst setup/hold slow -2.3/12.0, fast 88.4/4.9, typical 55.8/8.9 -> slow 0.2/12.5, fast 88.1/5.8, typical 56.5/9.8 after extraction
   [INFO FLW-1023] eco: round done in 10387 s

The repair was the same as run R15's: one resized cell for setup and 15
hold buffers. With every wire removed, the router planned pin access for
all nets without a DRT-1231 stop and ended with no violation. The round
took 2 h 53 min on seven threads, beside the top's detailed route on eight.
Its figures after extraction are the flow's own (slow, fast and typical
with the flow's RC), taken before sign-off.

Sign-off ran twice on the ECO's database (``-D variant=eco``, seven
threads). The first whole run passed every check but one: the pending row
for the partition's slack stood although nothing failed under it, which
the tool counts as a failure. The row was removed and the whole run made
again. Sign-off's slack figures, the same in both runs, follow.

=========  ============  ============  ===============================================
Corner     Setup (ps)    Hold (ps)     Worst hold end
=========  ============  ============  ===============================================
SS         +11.3         +4.3          b_wr_data[126] into its write-stage register
TT         +66.2         +5.8          b_wr_data[126] into its write-stage register
FF         +96.4         +1.5          b_wr_data[110] into its write-stage register
=========  ============  ============  ===============================================

The partition's LEF written from the ECO's database is the same file, byte
for byte, as run R13's, so the top built against run R13's views takes the
ECO's GDS and views without a change to its own layout. Its clock window
moved from 346.6-416.3 ps to 346.1-416.6 ps at SS.

3. Reading
==========

Hold at FF passes with 1.5 ps to spare on the write ports' input
registers, the paths whose port budget counts from the mean clock arrival.
The route from guides costs as much as the flow's own detailed route, so
``make engine-eco`` now takes ``ECO_REROUTE_ALL=1``, and ``make signoff``
signs off and hands off the ECO's partition.
