==========================================================
R16: Top against the routed partition, to GDS and sign-off
==========================================================

.. ---------------------------------------------------------------------------
.. R16_top_routed_views.rst : the top routed against run R13's routed views
.. ---------------------------------------------------------------------------

1. Run
======

The top was taken from its clock tree to GDS against the views of run R13's
routed partition, on eight threads, with the flow of commit 1f0732b on the
frozen RTL, and ``signoff run --record`` then ran every check on it. Its
synthesis, floorplan and placement were those of run R14, made against the
placed partition's views and not run again, because the partition's pins had
not changed. The partition's obstructions had, and ``make`` would have
synthesised the top again (the macros check below). Two changes to the flow
of run R14 came from this run.

- The trunk balance went on past the crossing when no stage landed within
  its 10 ps tolerance (lead 12.1 ps, then -14.0 ps) and ran to its cap of 40
  stages, which put the top's registers at 1,409 ps against the partitions'
  634 ps; the tree's hold repair then reached its buffer cap. The balance now
  stops at the crossing and keeps the last stage only if it narrows the gap
  (commit 1f0732b). The run was started again from the tree.
- After the tree, the top's func mode read -66.7 ps on ``scan_out[15]``: the
  partition's views carry the shift arcs to ``scan_out``, so func timed the
  partitions' last chain registers to the top's ports as live paths. Each
  chain ends in an AND with ``scan_en``, and the top's func SDC now holds the
  partitions' ``scan_out`` pins at 0, backed by a functional phase in the
  scan shift test (commit f53736e). The layout ran with the SDC before this
  change, and sign-off with the SDC after it.

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   clock tree, trunk and repair
   [INFO FLW-0953] clock_trunk: partition pins 264.3 to 264.3 ps, partition registers about 645.7 ps, top registers 348.2 to 394.5 ps
   [INFO FLW-0956] clock_trunk: stage 9, lead of the top side 38.1 -> 12.1 ps
   [INFO FLW-0956] clock_trunk: stage 10, lead of the top side 12.1 -> -14.0 ps
   [INFO FLW-0954] clock_trunk: 9 delay stages on the top side, partition registers about 623.1 ps, top registers 587.9 to 634.2 ps
   [INFO FLW-0944] cts_post: register clock slew 49.6 ps at SS, 0 pins' drivers over 50 ps
   [INFO RSZ-0046] Found 4979 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5883 hold buffers.

   global route and repair
   Total          3018441        439468           14.56%             0 /  0 /  0
       final |       1 |       3 |        0 |      0 |     0 |    -0.0% |  -42.321 |     -994.8 |      -42.3 |      1 | scan_out[15]
   [INFO RSZ-0032] Inserted 100 hold buffers.

   detailed route (143 minutes on eight threads, 64 passes)
   violations after each pass: 10319, 1735, 1278, 58, 13, 11, 11, 4 (15 passes), 1 (41 passes)

The top's cell area is 92,710 um2 over 28,241 instances, the partitions and
memories counted and taps, fill and decaps left out. The routed picture
follows.

.. figure:: pictures/tolima_mrg_routed_r16.png

   Top after detailed routing, run R16.

3. Sign-off
===========

The checks that do not pass are given in the following table, with run
R12's result beside them. Every other check passes: lock, placement, grid,
size, structure, design, parasitics, corners, equiv, coverage, bench, rtl,
power, gatesim, exceptions, sdc, lvs and mutants.

=============  ============================  ===================================
Check          Run R12                       Run R16
=============  ============================  ===================================
slack          setup -71.3 ps (dispatcher);  setup -32.2 ps at SS, 4 ends
               hold -9.9 ps at FF            (status[0] of partition 2 into the
                                             job clock gate's enable); hold
                                             -20.9 ps at FF, 364 ends, -2.2 ps
                                             at TT, 3 ends (top input
                                             registers into the partitions'
                                             write ports)
electrical     slew 462 ps on 49 pins,       slew 357.3 ps on 4 pins (limit
               3 port buffers missing        320); every port buffered
clocks         132.1 ps of clock slew        pass (row to be removed)
ir             7.82 % VDD, 7.53 % VSS        pass, 1.05 % VDD, 1.55 % VSS
constrained    536 outputs with no arc       pass (row to be removed)
routing        pass                          1 short on M6, out_data[991] on
                                             partition 3's pin edge
macros         pass                          the layout's partition LEF is
                                             the placed partition's
crossings      pass                          the static entry for the
                                             partitions' scan_out matched
                                             nothing once the SDC held it at 0
drc            pass (216 of 1,080 windows)   M7.W.2, 4 markers at x = 159 to
                                             160 um (216 of 1,080 windows)
levels         R11 not a pass                R13 not a pass
=============  ============================  ===================================

The run's summary line and the drc lines follow. The checks ir, clocks and
constrained failed only on pending rows that had nothing left to cover.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3564 s
           fail rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm' at (159.06, 222.01) in tolima_mrg,
                (160.19, 222.54) in tolima_mrg, (159.06, 130.74) in tolima_mrg and 1 more; stock blocks have none
   SIGNOFF FAIL tolima_mrg (not signed off): 19 passed; failed: crossings, macros, routing, ir, drc, clocks,
                constrained; open: slack, electrical, levels

The crossings entry was mended in the sign-off configuration after this
run (commit f7646a1); a crossings-only run on the same database then
passed.

4. Reading
==========

Hold at FF. The top's registers are balanced against the partitions'
registers at SS, through nine BUFx4 delay stages at the clock port on the
top's side and a trunk of long BUFx12f stages to the partitions' pins. The
two sides scale differently between corners: at FF the trunk reaches the
partitions' pins at 199.8 ps (264.3 ps at SS) and the top's input registers
at 313.6 ps (about 610 ps at SS). The top's registers are then early
against the partitions' capture registers, and the short paths from the
input registers into the write ports miss hold. The flow's own extraction
of the routed top reads the same -20.9 ps at FF (TNS -2,516 ps). Probes in
sessions of their own (one corner or both, placement parasitics) then read
the stage databases again.

===============================  ==========================================
Database and session             Worst hold, all endpoints
===============================  ==========================================
tree stage's repair, own log     +20.0 ps (its margin)
4_cts.odb, FF alone              -17.3 ps (TNS -3,331 ps)
4_cts.odb, both corners          -11.7 ps with the stage's written SDC,
                                 -17.7 ps with the project's SDC
4_cts.odb, a new repair at 20    +20.0 ps (1,419 more buffers), +18.4 ps
ps, then detailed placement      after the placement
5_1_grt.odb, FF alone            -18.5 ps (TNS -3,165 ps)
===============================  ==========================================

So the database that the tree stage wrote does not have the hold slack
that its repair reported, while a repair on the reloaded database holds
through detailed placement. The tree stage edits the tree through the
database (clock_balance.tcl and clock_trunk.tcl create buffers and nets
with odb calls) before its repair; that the timer in that session missed
part of those edits is the likely cause, not yet shown. The global-route
stage, a new session, repaired only 98 endpoints with global-route
parasitics, so its estimate of the same paths differs as well.

Setup at SS. The one setup path group left runs from partition 2's
``status[0]`` (628.8 ps from its clock pin, with 34.6 fF of top wire) into
the enable of the dispatcher's job clock gate, which is clocked near the
root of the top's tree at 388 ps.

Routing. The one short lies where ``out_data[991]`` reaches partition 3's
pin ``out_data[223]`` among pins on every M6 track of the partition's east
edge. The router held it through 41 passes.

DRC. The pair of 1.0 um M7 straps that the top's grid sets over the
partitions' supply pin midline (commit 9c9ca39) breaks M7's maximum width of
0.64 um. The deck drew 216 of the die's 1,080 windows and found 4 markers on
the pair; the pair runs the height of the block, so every window on it
would. Straps of 0.64 um or less, more of them, are the fix.

Clock tree. The project's flat check gives 672.4 ps of insertion against
595 ps and 122.6 ps of skew against 100 ps over the 33,376 clk sinks at SS
(701.2 ps and 108.1 ps in run R12).

5. Project checks
=================

``scripts/own_checks.sh`` ran once on both final databases (run R13's
partition, this run's top) and gave 8 passed, 0 failed and 4 listed misses.
Its results are given in the following table.

=================  ======================================================
Check              Result
=================  ======================================================
SLVT share         11.3 % partition, 6.8 % top, within 25 %
utilization        partition 52.50 % and strips 51.51 % at the start
channels           pass, every channel 8.35 um or less
clock tree         672.4 ps insertion and 122.6 ps skew at SS (miss)
flat timing, SS    setup -49.8 ps in func (16 ends), hold -0.9 ps (miss)
flat timing, FF    hold -34.1 ps in func and shift (571 ends) (miss)
scan shift         19 chains pass, shift and functional phases
four-state reset   pass
latency            26 and 36 cycles at K = 3 and 4 (miss)
withdrawn memory   none found
=================  ======================================================

6. Not done
===========

The top was not synthesised again against the routed partition's LEF,
which the macros check asks for, and no ECO ran on it.
