==============================================================
R28: Route fix stage, first trial on run R22's routed top
==============================================================

.. ---------------------------------------------------------------------------
.. R28_top_route_fix_trial.rst : route_fix.tcl on the ECO'd top of run R22
.. ---------------------------------------------------------------------------

1. Run
======

Run R28 is the first run of ``flow/common/route_fix.tcl`` as committed in
c5343a5, on the routed database of run R22's ECO round
(``r18eco/5_route.odb``), whose route had left two faults on M6 at
partition 1's west edge (``cfg_data[16]`` and the net into the
``scan_out`` buffer of chain 15, x = 28.5 um, y = 152.9 to 153.1 um). It ran
in the variant ``r18ecofix`` on ten threads, against the ECO'd partition's
views, with the router's report after every pass. R22 was chosen because it
was the only routed top with faults left at hand; the stage is meant for
run R26's round, whose route had not ended. Finish and GDS were to follow.

2. Stage
========

.. code-block:: text

   [INFO FLW-1205] route_fix: 2 faults in 5_eco_drc.rpt
   [INFO FLW-1207] route_fix: 2 nets named, 319 cells within 3.0 um of a fault, wires of 138 nets removed

The router read 586 faults after its first pass and 224 after its second
(report ``5_fix_drc.rpt-1.rpt``): 119 of the 224 name a gated clock root
(``clknet_0_u_dispatch/...word_clock`` and others), 110 are against VSS or
VDD, 142 are metal spacing on M2 and 42 on M1, and 95 lie in one 20 um
square of the west strip (x = 0 to 20 um, y = 40 to 60 um), among the word
clock gates; 16 name the ``scan_out`` buffer's net of chain 15 and 10
partition 1, at the two faults that the stage was for. The faults after
each pass then went 197, 12 and 2 (from the fourth pass on); at its 32nd
pass, when this record was written (03:30), the two left were the two that
the stage was for, moved along the same edge:

.. code-block:: text

   Short          cfg_data[16] with u_engine_1,        M6, (28.512, 147.712) - (28.523, 147.744)
   Metal Spacing  port_buffer_15_net with u_engine_1,  M6, (28.459, 151.040) - (28.512, 151.072)

The stage ends with the session; it wrote no database.

3. Reading
==========

The kept wires of the gated clock roots read as faults on loading, as in
runs R24, R25 and R27 on run R21, but here the router cleared them by its
fourth pass; the stage now routes those nets again as well
(``FIX_REROUTE_NDR``, on unless set to 0), a version that has not run.
What stays is the pair of faults at partition 1's west edge. Both nets end
on partition pins, which the partition's LEF draws as small shapes
flush with its edges (422 on M4 of 0.084 by 0.024 um, such as
``cfg_data[16]`` at x = 0 to 0.084 um, y = 56.352 um in the partition, and
158 on M6 of 0.069 by 0.032 um), while its obstruction on M1 to M6 covers
the whole block from x = 0; both faults are M6 wire meeting the partition
at its edge. Run R26's last two faults lie at the
same kind of edge (partition 3's east pins on M6, and an M2 spacing at
partition 1's west edge). The stage does not change that geometry: it
needs an obstruction held back from the partition's edge at its pins, or
pins that reach beyond it, in the partition's abstract.
