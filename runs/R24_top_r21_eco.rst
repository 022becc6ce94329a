==========================================================
R24: Top timing ECO on run R21's routed database, stopped
==========================================================

.. ---------------------------------------------------------------------------
.. R24_top_r21_eco.rst : ECO round on the routed top with three M7 pairs
.. ---------------------------------------------------------------------------

1. Run
======

Run R24 is one round of ``flow/common/eco.tcl`` (commit 661a9ed) on run
R21's routed top (``r21/6_final.odb``), in the variant ``r21eco`` on
fourteen threads, against the ECO'd partition's views (run R19). Its
settings are those of ``make top-eco`` at that commit: hold and setup
margins of 10 ps, 15 ps of hold margin at the partitions' pins
(``ECO_BLOCK_HOLD_MARGIN``, new in 661a9ed, because run R22's flat timing
read -1.1 ps at FF on paths that the top's session had met at 10 ps through
the partition's fast view), the ``scan_out`` ports buffered, the clock
buffer list up to ``BUFx24_ASAP7_75t_L``, and the nets of R21's router
faults (none) routed again. Finish, GDS, sign-off's whole run and the own
checks were to follow; none ran, since the round was stopped in its route
(below).

2. Round
========

.. code-block:: text

   [INFO FLW-1033] eco: 324 drivers without parasitics after the extraction is read
   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow -52.2/22.6, fast 194.2/3.3, typical 149.1/17.2
   [INFO FLW-1103] port_buffers: 1 port buffers moved to their drivers
   [INFO FLW-1007] eco: 2 clock drivers upsized, 4 leaves split, register clock slew 96.8 -> 46.4 ps at typical (limit 50 ps)
   [INFO RSZ-0034] Found 67 slew violations.
   [INFO FLW-1010] eco: repair_design, 35 added, 32 resized, ... -> slow -35.0/22.6, fast 194.2/2.1, typical 149.1/10.4
   [INFO FLW-1011] eco: repair_timing -setup, 0 added, 7 resized, ... -> slow 10.4/22.6, fast 194.2/2.1, typical 154.5/10.4
   [INFO FLW-1012] eco: repair_timing -hold, 24 added, 0 resized, ... -> slow 10.4/22.6, fast 194.2/10.1, typical 154.5/19.0
   [INFO FLW-1014] eco: 1 HB1xp67_ASAP7_75t_L ahead of hold endpoints, 0 still short of 10 ps (15 ps at block pins)
   [INFO FLW-1031] eco: 0 nets named in 5_route_drc.rpt, wires of 0 removed
   [ERROR DRT-1231] Pin u_splitter/gen_key\[0\].key_q\[30\]$_DFF_P_/D does not have access point
   [INFO FLW-1019] eco: DRT-1231 on 1 pins, 1 more nets unrouted, route again
   [ERROR DRT-1231] Pin u_dispatch/gen_entry\[3\].entry_q\[5\]$_DFF_P_/SE does not have access point
   [INFO FLW-1019] eco: DRT-1231 on 1 pins, 1 more nets unrouted, route again

R21 was routed against the partition's views in ``base``; against the
ECO'd partition's views the round read setup -52.2 ps at SS (into the
dispatcher's response registers) and hold +3.3 ps at FF. Its edits brought
them to +10.4 and +10.1 ps in its own session: 67 slew misses mended by
``repair_design`` (35 buffers, 32 cells resized), 7 cells resized for
setup, 24 hold buffers and one delay cell, and the clock slew behind the
job clock gate from 96.8 to 46.4 ps at TT (2 drivers upsized, 4 leaves
split).

3. Route
========

The route runs over every net from its guides, as in earlier rounds. Its
first attempt read 2,535 violations after the first pass and 476 after the
second, and stopped in the third pass, about 45 minutes in, on a pin without
access point (DRT-1231) of a net that the round had not edited. The
second attempt read 2,960, 898, 810, 452 and then 428 after the fifth
pass, and stayed at 424 to 428 from the fifth pass to the 34th (mostly
metal spacing on M1 and M2, 116 and 216 at the last count); in its 35th
pass, about 1.5 hours in, it stopped on another such pin (the scan enable of a
dispatcher register). The third attempt was stopped at 21:05, 2 h 29 min
after the round began, since it could not end with a sign-off run before
the session closed. No database was written.

4. Reading
==========

The round's edits do what they should in its own session: ``repair_design``
mends the 67 slew misses that it finds on the extraction (which nets they
were is not logged; sign-off's electrical check on R21 names those that
sign-off finds, run record R21), and the partition pins' 15 ps margin costs
one delay cell. The route does not converge: unlike run R22's round
(3,838 violations, then 567 and 6 by the seventh pass), about 424 stay from
the fifth pass on, and the pins without access point end an attempt after
up to 1.5 hours. Neither the cause of the plateau nor that of the missing
access points was found; the router wrote no report of the violations'
places before it was stopped. A probe that made the round's edits again
without routing (the same figures, step for step) places them: all 41 moved
or resized cells and 58 of the 64 new ones stand in the west strip (x < 30
um), 17 of the hold buffers in one cluster by the splitter (x = 12 to 21
um, y = 270 to 282 um); of the other 6 new cells, 4 hold buffers stand at
the south ports and 2 cells at the east edge.
Of the two pins, the dispatcher register's stands 3.5 um from a
``BUFx24_ASAP7_75t_L`` copy of a job-gate clock leaf and 3 um from two
resized dispatcher inverters; the splitter register's has no edited cell
within 10 um. Run R22's round also edited mostly in the west strip and
converged, so the place alone does not explain the plateau. The next round should write the router's
report every few passes (``-drc_report_iter_step``) and keep the wires of
nets that it has not edited, so that the route is incremental in fact.
