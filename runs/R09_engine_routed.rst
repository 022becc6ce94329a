==========================================================
R09: Partition through clock tree, routing and GDS
==========================================================

.. ---------------------------------------------------------------------------
.. R09_engine_routed.rst : the partition from its stitched placement to GDS
.. ---------------------------------------------------------------------------

1. Run
======

The partition was taken from its stitched placement through the clock tree,
global and detailed routing, fill and GDS (``make engine-final``) on the RTL of
commit f6e7ad7, which the top's changes since leave untouched. Its clock tree
used the balance of commit 3b8596f's flow; the pre-route hook of that flow
removed the four tie cells left on the scan outputs and buffered ``scan_en``.
The first pre-route hook of this run also removed 581 dummy loads that the
tree builder had hung on clock nets, before that hook was narrowed to nets
that exist (commit of remove_dangling.tcl).

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   clock tree and repair
   [INFO FLW-0973] clock_balance: clk, sinks from 425.4 to 483.8 ps
   [INFO FLW-0974] clock_balance: 556 buffers in all
       final |       1 |      20 |        4 |      0 |     0 |    +0.0% |    2.408 |    -1133.4 |        0.0 |      0 | u_bitonic/carry_bank\[1\].u_bank_gate/u_icg/ENA
       final |       0 |    8875 |            0 |    +5.7% |  -3.348 |  -3.348 | u_write_stage/stream[0].half_keys[15]$_DFF_P_/SI

   global route and repair
   [INFO FLW-0992] buffer_scan_enable: scan_en drives 30 pins after buffering
   Total          2181580        488464           22.39%             0 /  0 /  0
       final |       0 |      19 |       11 |      1 |     1 |    +0.0% |    0.150 |    -1157.1 |        0.0 |      0 | u_window/prefetch\[1\].tail_field\[0\].tail_value\[14\]$_DFF_P_/SI
       final |       0 |     293 |            0 |    +0.2% |  -3.490 |  -3.490 | u_write_stage/stream[0].half_keys[15]$_DFF_P_/SI

   detailed route
   [INFO DRT-0199]   Number of violations = 15393.
   [INFO DRT-0199]   Number of violations = 1922.
   [INFO DRT-0199]   Number of violations = 1380.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

   final report (the flow's own drop analysis, sources on the top straps)
   Worstcase IR drop: 5.18e-02 V
   Percentage drop  : 8.23 %

   views from the routed database, SS, no driving cell
   [INFO FLW-0962] abstract: register clock arrival 369.0 to 428.2 ps at SS

Setup met after the tree (+2.4 ps) and after global routing (+0.15 ps) at SS
with placement and global-route parasitics. Hold repair left -3.5 ps against
its 8 ps margin, so every endpoint had at least 4.5 ps of slack at FF. The
hold repair added 8,875 buffers (5.7 % of the area) at the tree and 293 more
at global routing, most of them on shift inputs fed straight from the
previous register. Global routing had no overflow.

Detailed routing ended with no violation after six iterations, about 55
minutes on eight threads. On the routed and extracted database the
partition's clock reaches its registers and memories between 369.0 and
428.2 ps at SS, a spread of 59 ps, against the 300 ps of insertion that the
specification allots inside a partition. The estimate on the tree's database
with placement parasitics had been 417.9 to 532.0 ps. The flow's own drop
analysis shows one hot band, the row of cells just above the memories
between x = 100 and 170 um (runs/pictures/mrg_engine_ir_drop.png), where the
rows are fed along their rails from straps beyond the memories' halos.

3. Sign-off
===========

``signoff`` ran every check of the partition on this database and GDS (the
flow of commit 3b8596f, the configuration of this record's commit), in
groups with their own output folders (function and project, logic, layout
and decks, timing), and structure and rtl again once the constant outputs
and the merged registers were listed. The results follow, and signoff's own
lines are in runs/reports/R09_signoff.txt. record stays open until a whole
run writes runs/signoff.csv. Where a group shows a check as failed only
because its pending row had nothing left to cover, the row was removed.

=============  ==========================================================
Check          Result
=============  ==========================================================
lock, design   pass
bench          pass (12 runs)
coverage       pass
mutants        pass
gatesim        pass
size           pass
equiv          pass (scan_en held at 0, scan_out not compared)
rtl            pass (344 of 22,639 points rest on 20,000 random cycles)
structure      pass, with the 130 constant outputs of output elements 2
               and 3 listed
crossings      pass
placement      pass
macros, grid   pass
antenna        pass (the kit has no antenna rules)
lvs            pass (the kit has no LVS deck: metal and vias traced to
               the cells' pins)
corners        pass (one set of RC rules for both corners)
parasitics     pass
routing        pass
drc            pass (49 of 243 windows drawn; 17,587 markers in 15 rules
               that stock blocks break too are not judged)
power          pass, 70.4 mW
ir             fails: 5.40 % on VDD and 4.39 % on VSS against 1 %, worst
               at x = 105 um in the row above the memories
sdc            pass
constrained    pass
exceptions     pass
clocks         fails on clock slew: 94.6 ps against 60 ps at TT on 2 of
               7,351 register clock pins
electrical     fails on one item: scan_out[0] to [3] have no port buffer
slack          fails: setup -9.1 ps at SS (75 endpoints), hold -13.8 ps at
               SS, -10.3 ps at TT and -11.3 ps at FF (7 to 21 endpoints,
               all a_wr_data and b_wr_data into the write stage)
goals          pass
=============  ==========================================================

The hold misses run from the partition's input ports, whose minimum input
delay is 0, into the write stage's input register. The setup misses are on the carry bank's load from the
window's pass counter. Both are small enough for an ECO on the routed
database (delay cells on the eight inputs, resizing on the carry path), and
port buffers on ``scan_out`` belong in the stitcher.
