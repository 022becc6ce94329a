=================================================================
R27: Top timing ECO on run R21, clock roots routed again, stopped
=================================================================

.. ---------------------------------------------------------------------------
.. R27_top_r21_eco_ndr.rst : ECO round with the non-default-rule nets rerouted
.. ---------------------------------------------------------------------------

1. Run
======

Run R27 is the round of runs R24 and R25 on run R21's routed top with
``flow/common/eco.tcl`` of commit 34ea3dc, in the variant ``r21eco4`` on
seven threads, beside run R26. It keeps the wires of the nets that it has
not edited, except those of the 105 nets with a non-default rule (the
clock tree's roots), which it routes again from their guides
(``ECO_REROUTE_NDR``, on unless set to 0). The router writes its fault
report after every pass. It was stopped in its second attempt, 2 h 25 min
after it began, to leave run R26 the machine.

2. Round
========

.. code-block:: text

   [INFO FLW-1012] eco: repair_timing -hold, 24 added, 0 resized, ... -> slow 10.4/22.6, fast 194.2/10.1, typical 154.5/19.0
   [INFO FLW-1017] eco: window 2, 1 edited nets unrouted, 220 nets to route
   [INFO FLW-1034] eco: 105 nets with a non-default rule, wires of 105 removed
   [ERROR DRT-1231] Pin u_splitter/gen_key\[0\].key_q\[30\]$_DFF_P_/D does not have access point
   [INFO FLW-1019] eco: DRT-1231 on 1 pins, 287 more nets unrouted around them, route again

The edits equal runs R24's and R25's. Faults after each pass:

=========  =====================================================
Attempt    Faults after passes 1, 2, ...
=========  =====================================================
first      2,930, 259; stopped in the third pass by DRT-1231
second     3,657, 480, 328, 183, 178 (passes 5 to 10), 177 (11)
=========  =====================================================

The pin that stopped the first attempt is the one that stopped run R24's
first attempt, a splitter key register's D input; the retry unrouted the
nets of the cells within 2 um of it (287 nets).

3. Reading
==========

With the clock roots routed again, the second pass read 259 faults
against run R25's 476, and the second attempt did not stay at R24's 424;
but it came down slowly, to 177 after eleven passes. Its report after the
eleventh pass still names clock roots among the nets with most faults
(``clknet_0_u_sample_b/key_clock`` 13, a dispatcher entry clock 11, two
word clocks 10 and 9), with the splitter's repair nets
(``u_splitter/net11054`` 12) and partition 1's west pins (10); all 177
lie in the west strip (x < 40 um), in M2 to M5 spacing, shorts and
end-of-line faults. With the other nets' wires held, the roots' double
spacing has little room in the west strip. Run R26, which routes every net
again, had reached 4 faults after its fifth pass, so this round was
stopped.
