==============================================================
R26: Top timing ECO on run R21, every net routed again, stopped
==============================================================

.. ---------------------------------------------------------------------------
.. R26_top_r21_eco_reroute.rst : ECO round that routes every net from guides
.. ---------------------------------------------------------------------------

1. Run
======

Run R26 is the round of runs R24 and R25 on run R21's routed top, in the
variant ``r21eco3`` on seven threads, with ``flow/common/eco.tcl`` as in
run R25 (commit 34ea3dc less its rerouting of nets with a non-default
rule, which this setting covers) and ``ECO_REROUTE_ALL=1``: once the edits
are made, the wires of every signal net (30,692) are removed and the router
routes the whole top again from its guides, as the partition's signed-off
round did (run R19). The router writes its fault report after every pass.
Finish, GDS, sign-off and the own checks were to follow.

2. Round
========

The edits equal runs R24's, R25's and R27's: setup -52.2 to +10.4 ps at SS
and hold +3.3 to +10.1 ps at FF in the round's own session, clock slew
behind the job clock gate 96.8 to 46.4 ps at TT, 104 new or resized cells
and one delay cell at a partition pin.

The router's faults after its passes (numbered from 0, as the router
numbers them):

========  =======  =======================================================
Pass      Faults   Time
========  =======  =======================================================
0         11,223   route began 22:31
1         1,821    report at 23:17
2         1,444    23:43
3         67       23:57
4, 5      4        00:00, 00:02
15 to 57  2        00:12 to 01:34; pass 51 took 27 minutes
58, 59    2        pass 58 took 91 minutes (01:34 to 03:06), pass 59 2.5
60        \-       began 03:08; still running at 03:30, when this record
                   was written; it ends with the session
========  =======  =======================================================

R21's own route from scratch read 10,987, 1,720, 1,264 and 50 after its
first four passes, so this round followed it closely. The two faults that
stayed from the 15th pass are:

.. code-block:: text

   Short          out_data[997] with u_engine_3, M6, (290.677, 337.536) - (290.736, 337.568)
   Metal Spacing  net4162 with u_engine_1,       M2, (28.499, 153.576) - (28.512, 153.594)

3. Reading
==========

Routing every net again converges where keeping the wires did not (runs
R24 and R25, about 424 faults; run R27, 177 after eleven passes): four
faults after the fifth pass and two from the 15th, both where a wire meets
a partition's pins. The first is at partition 3's east edge, where R21's
own route also held an M6 short at a partition pin until its 35th pass;
the second is at partition 1's west edge, about 0.7 um from the two M6
faults that run R22's round left at the same edge (``cfg_data[16]`` and the
net into a ``scan_out`` buffer, y = 152.9 to 153.1 um). The router then
spent its last passes on these two: pass 51 took 27 minutes and pass 58
91 minutes, each on one thread, as run R23's fifth pass stalled for 28
minutes. The round's passes run to the router's 64th unless
``DETAILED_ROUTE_END_ITERATION`` is set, so the round had not written its
database when the session's work was landed; if it ends before the stop,
its database and the finish and GDS that follow it stay in the build folder
for the next session, unsigned.

A route that ends with such faults is now handed to a stage of its own
(``flow/common/route_fix.tcl``, run R28), which removes the wires round
each fault and routes again. Run R28 shows that the router's last faults
sit at the partitions' edge pins beside the partition's obstruction, which
covers the whole block on M1 to M6, so the fix stage alone may not clear
them either.
