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
partition 1, at the two faults that the stage was for. RESULT_LINE

3. Reading
==========

The stage met what runs R24, R25 and R27 met on run R21: the gated clock
roots, loaded with the wires that the router itself drew, read as faults
against the rails, here on a database whose own route had ended with 2
faults. The fault is therefore in how the router takes those wires back,
not in run R21's layout. The stage now routes the nets with a non-default
rule again as well (``FIX_REROUTE_NDR``, on unless set to 0), as the ECO
does; that version has not run. Run R27 showed that with the roots routed
again and every other wire held, the west strip still leaves the router
little room (177 faults after eleven passes), so the stage may need the
whole west strip's nets, or every net, routed again.
