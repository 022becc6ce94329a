===============================================================
R25: Top timing ECO on run R21, the router's report per pass
===============================================================

.. ---------------------------------------------------------------------------
.. R25_top_r21_eco_report.rst : ECO round that placed the route's faults
.. ---------------------------------------------------------------------------

1. Run
======

Run R25 repeats run R24's round on run R21's routed top, in the variant
``r21eco2`` on seven threads, with ``flow/common/eco.tcl`` as committed in
34ea3dc less its rerouting of nets with a non-default rule: the router
writes its fault report after every pass (``ECO_DRC_REPORT_STEP=1``), and a
pin without access point (DRT-1231) unroutes the nets of the cells round
it. Its other settings are run R24's. The unedited nets keep their wires.
It was stopped in its third pass, once the report of its second had been
read (below).

2. Round
========

The edits came out as in run R24, step for step: setup -52.2 to +10.4 ps
at SS and hold +3.3 to +10.1 ps at FF in the round's own session, 104 new
or resized cells and one delay cell, 220 nets to route. The router read
2,735 faults after its first pass and 476 after its second, as in R24.

3. Reading
==========

The report after the second pass places the faults. 234 of the 476 name a
word clock net of the dispatcher (70 such nets), 195 of them against VSS or
VDD, as metal spacing on M1 and M2 (116 on M1 and 215 on M2 in all); 152
faults lie in one 20 um square of the west strip (x = 0 to 20 um, y = 40
to 60 um), among the word clock gates. The round had edited none of these
nets. They are the roots of the gated trees, which carry the tree's
non-default rule (105 nets in R21, 64 of them word clock roots), and in
R21's own route, which began from guides, none of its reports after the
fifth pass named a clock net. With their old wires loaded, the router
counts them as faults that it does not mend: run R24 kept about 424 from
its fifth pass to its 34th. The cause inside the router was not looked
into.

Run R26 routes every net again from its guides; commit 34ea3dc routes
the nets with a non-default rule again and keeps the others' wires (run
R27).
