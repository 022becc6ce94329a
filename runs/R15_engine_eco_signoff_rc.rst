==========================================================
R15: Partition ECO against sign-off's extraction
==========================================================

.. ---------------------------------------------------------------------------
.. R15_engine_eco_signoff_rc.rst : timing ECO on run R13's routed partition
.. ---------------------------------------------------------------------------

1. Run
======

Run R13's routed partition missed hold at FF by 1.3 ps on four input
registers of the write ports, and passed every other check. A timing ECO
round (``flow/common/eco.tcl``, commit 8aa4054) ran on its final database,
on seven threads beside the top's detailed route. Two changes came with it.

- The round reads sign-off's own extraction (the parasitics check's SS, FF
  and TT files, ``ECO_SPEF_DIR``) in place of the flow's.
- The hold margin is 8 ps. A first try at 2 ps was stopped after its
  repair, which found nothing to mend: the session holds three corners, so
  the port budgets take a mean-arrival register other than the one of each
  of sign-off's one-corner sessions, and the port paths read +4.9 ps at FF
  there against -1.3 ps at sign-off.

2. Results
==========

The round's own lines follow.

.. code-block:: text

   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow -2.3/12.0, fast 88.4/4.9, typical 55.8/8.9
   [INFO FLW-1011] eco: repair_timing -setup, 0 added, 1 resized, ... -> slow 1.3/12.0, fast 88.8/4.4, typical 57.9/8.9
   [INFO FLW-1012] eco: repair_timing -hold, 15 added, 0 resized, ... -> slow 1.3/12.0, fast 88.8/8.0, typical 57.9/12.3
   [INFO FLW-1017] eco: window 2, 0 edited nets unrouted, 34 nets to route
   [ERROR DRT-1231] Pin u_permute/value_fifo\[1\].entry\[2\].row_values\[50\]$_DFF_P_/SE does not have access point
   [INFO FLW-1019] eco: DRT-1231 on 1 pins, 1 more nets unrouted, route again
   [ERROR DRT-1231] Pin u_bitonic/merge_carry_class\[0\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_permute/defaults\[0\].default_value\[11\]$_DFF_P_/SE does not have access point
   [INFO FLW-1019] eco: DRT-1231 on 2 pins, 2 more nets unrouted, route again
       (third attempt: 1,278 violations after the first pass, 1,209 after the second)
   [ERROR DRT-1231] Pin u_permute/value_fifo\[1\].entry\[2\].row_values\[81\]$_DFF_P_/SE does not have access point
   [ERROR FLW-1018] eco: detailed_route failed: DRT-1231

The repair itself was small: one resized cell for a setup end at SS that
the session read at -2.3 ps (sign-off reads it above +6 ps), and 15 hold
buffers. The route is the failure. Although only 34 nets had changed, the
router ran track assignment over every net (191,265 vertical wires, as
many as the partition's first route) and its passes took as long as a
full route. Each attempt stopped on a shift-enable pin without access
point, 8, 34 and 55 minutes in, on a net that the round had not edited.
The third attempt also left more than 1,200 violations after two passes.

3. Reading
==========

The router does not keep the routed partition's wires in this session, as
run R11 found, and each DRT-1231 restart costs a full first pass. An ECO on
this partition therefore costs a full detailed route, about two hours on
eight threads. ``ECO_REROUTE_ALL=1`` (commit f7646a1) removes every signal
wire ahead of the route, so that pin access is planned for all nets at once
as in the flow's own route; it has not been run.

4. Not done
===========

No ECO database, GDS or sign-off run came out of this run, so the
partition's sign-off figures stay those of run R13 (hold -1.3 ps at FF on
four ends).
