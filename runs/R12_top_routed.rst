==========================================================
R12: Top through routing and GDS, and its sign-off
==========================================================

.. ---------------------------------------------------------------------------
.. R12_top_routed.rst : the top from synthesis to GDS against routed views
.. ---------------------------------------------------------------------------

1. Run
======

The top was rebuilt from synthesis to GDS (``make top-route``, then its
finish and GDS steps) with the flow of commit e11d2ce on the frozen RTL,
against the views of run R11's routed partition
(``ENGINE_VIEW_STAGE=routed``), on eight threads. Its GDS merges the
partition's GDS of run R11. Run R10's global route had overflowed in the
middle of the west strip. The fix here gives M5 to M7 an adjustment of 0.10
in place of 0.25 in a pre-route hook (flow/tolima_mrg/fastroute.tcl). These
layers carry the strip's vertical buses and, over the sample memories, the
west pins' wires, and they reach no cell pin there. The floorplan's setting
of 0.25 is kept for placement.

A trial on the same flow against the partition's clock-tree views routed
globally without overflow after four extra iterations, and its detailed route
reached 1,022 violations after three passes before it was stopped in favour
of this run.

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   scan chains
   [INFO FLW-0939] scan_stitch: chain 16  domain clk        length  1950
   [INFO FLW-0939] scan_stitch: chain 17  domain clk        length  1950
   [INFO FLW-0939] scan_stitch: chain 18  domain ring_clk   length   371

   clock tree, trunk and repair
   [INFO FLW-0973] clock_balance: clk, sinks from 335.8 to 394.7 ps
   [INFO FLW-0953] clock_trunk: partition pins 264.6 to 264.6 ps, partition registers about 679.3 ps, top registers 342.5 to 401.5 ps
   [INFO FLW-0954] clock_trunk: 11 delay stages on the top side, partition registers about 657.8 ps, top registers 635.2 to 694.1 ps
   [INFO RSZ-0032] Inserted 67 hold buffers.

   global route and repair
   [INFO GRT-0102] Start extra iteration 4/30
   Total          2716141        438918           16.16%             0 /  0 /  0
       final |       0 |      23 |        0 |      0 |     0 |    +0.0% |    0.015 |    -1054.0 |        0.0 |      0 | u_engine_3/out_ready

   detailed route (56 minutes on eight threads)
   violations after each pass: 9426, 1278, 920, 29, 6, 6, 0

The placed strips keep 51.9 % utilization (west 58.5 %, east 5.4 %). With
the hold repair free to use the kit's delay cells, the tree's repair added 67
hold buffers, against 2,783 in run R10.

3. Sign-off
===========

``signoff`` ran every group of the top on this database and GDS, each with
its own output folder (function, logic, layout, decks and timing), and then
a whole run with ``--record``, which added the top's figures to
runs/signoff.csv. The results follow.

=============  ==========================================================
Check          Result
=============  ==========================================================
design, bench  pass (16 runs)
coverage       pass (97.8 % of lines, 96.6 % of branches)
gatesim        pass
size, equiv    pass
rtl            pass
structure      pass
crossings      pass, once the engines' constant outputs were listed as
               static and an unused shift-mode reset entry was removed
placement      pass
macros, grid   pass
routing        pass (251,842 um of signal wire, no violation)
antenna        pass (the kit has no antenna rules)
power          pass, 315.1 mW for the block in the whole run (34.7 mW
               for the top's own cells and memories in the layout group)
ir             fails in the whole run: 7.82 % on VDD and 7.53 % on VSS
               against 2 %, with each partition at its own 70.1 mW; the
               layout group, which knew no partition power, gave 1.76 %
lvs            pass
drc            pass (216 of 1,080 windows drawn; 113,183 markers in
               18 rules that stock blocks break too are not judged)
corners        pass
parasitics     pass
sdc            pass
exceptions     pass
slack          fails: setup -71.3 ps at SS in func (14 endpoints in
               u_dispatch); hold -9.9 ps at FF (3 endpoints, scan_in[1]
               into u_engine_0)
clocks         fails on clock slew: 132.1 ps against 60 ps at TT on one
               leaf of u_dispatch (13 pins)
electrical     fails: slew over 320 ps at SS on 49 pins in u_dispatch, and
               scan_out[16] to [18] without a port buffer
levels         fails: the partition's whole run (run R11) is not a pass
record         runs/signoff.csv written (16 figures of the top)
constrained    fails on 536 outputs that the partition's views leave
               without an arc (constant outputs, and the engines'
               scan_out in views written with func constraints)
=============  ==========================================================

The drop of the whole run lies inside partitions 1 and 2 at x = 160 um,
where the top's mesh reaches the partitions' M6 pins only through its M7
straps, fed from 14 pin shapes on M9. The partition alone, fed over all its
M6 pins, drops 0.52 % (run R11). More feed points on M9 and denser M7 and M8
straps over the partitions are the fix.

The setup misses all lie in the dispatcher, on nets whose extracted slew is
over the limit although the flow's repair at global routing had met setup
(+0.015 ps) with its estimates. The top's ECO (``make top-eco``) is written
but was not run, since the partition's ECO route did not converge (run R11).

4. Project checks
=================

scripts/own_checks.sh ran once on both final databases, while the pending
list still held the rows written before this run, so it printed SLVT share
and channels as passing checks that were still listed. The results follow.

=================  ======================================================
Check              Result
=================  ======================================================
SLVT share         7.5 % top, within 25 %
utilization        partition 52.5 % and strips 51.9 % at the start
channels           pass, every channel 8.35 um or less
clock tree         fails: insertion 701.2 ps against 595 ps, skew
                   108.1 ps against 100 ps over 33,376 clk sinks;
                   ring_clk 141.9 ps and 16.8 ps pass
flat timing, SS    fails: setup -71.3 ps in func (the same dispatcher
                   paths); hold +11.5 ps, and shift passes
flat timing, FF    fails: hold -10.3 ps in func and shift (30 endpoints,
                   the top's input registers into the partitions' write
                   stage); setup passes
scan shift         pass, every chain of both final netlists flushes
reset_x            pass
latency            listed miss (K = 3 and 4 sustained)
withdrawn memory   pass
=================  ======================================================

The latest flat sink is the partition register that its own tree delays
twice (run R11), so the flat insertion and skew follow the partition's
balance rather than the trunk.
