==========================================================
R13: Partition with balanced branches, clock slew and hold margin
==========================================================

.. ---------------------------------------------------------------------------
.. R13_engine_hold_margin.rst : partition rebuilt to GDS with the tree fixes
.. ---------------------------------------------------------------------------

1. Run
======

The partition was rebuilt from synthesis to GDS (``make engine-abstract``,
which builds the routed database and its three views) on the frozen RTL of
commit 9ec2d59, on eight threads. Three changes to the flow of run R11 came
from that run's sign-off (commit 7def761).

- ``clock_balance.tcl`` counts each delay stage once down a branch, since
  run R11's latest registers sat below branches delayed twice.
- After the tree, ``cts_post.tcl`` moves the driver of any register clock
  pin over 50 ps of slew at SS (placement parasitics) up the tree's buffer
  list, to BUFx24 at most, in up to four rounds.
- The stitcher's ``scan_out`` port buffers carry a dont_touch mark, so that
  global placement keeps them.

The first attempt kept run R11's 8 ps hold margin raised to 20 ps. Its tree
repair fixed all but a few shift inputs and then added buffers to them
without gain, until it stopped at its cap of 15,344 buffers (RSZ-0060), which
ended the stage after 95 minutes. The margin is now 12 ps (commit 12ec55c),
and a repair that reaches its cap keeps its buffers and reports the worst
hold ends in place of ending the stage (commit 67c055f; the run below did not
reach the cap, so that change did not come into play).

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   clock tree, balance, clock slew and repair (hold margin 12 ps)
   [INFO FLW-0973] clock_balance: clk, sinks from 401.6 to 456.3 ps
   [INFO FLW-0974] clock_balance: 529 buffers in all
   [INFO FLW-0944] cts_post: register clock slew 79.0 ps at SS, 10 pins' drivers over 50 ps
   [INFO FLW-0944] cts_post: register clock slew 67.0 ps at SS, 2 pins' drivers over 50 ps
   [INFO FLW-0945] cts_post: 15 clock drivers upsized
   [INFO RSZ-0046] Found 6386 endpoints with hold violations.
       final |       0 |   10476 |            0 |    +6.8% |   8.218 |   0.000 | u_window/prefetch[1].tail_field[1].tail_value[29]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 10476 hold buffers.

   global route and repair
   Total          2181374        491892           22.55%             0 /  0 /  0
       final |       0 |      30 |       11 |      2 |     6 |    +0.0% |    0.448 |    -1135.0 |        0.0 |      0 | u_write_stage/stream\[0\].half_keys\[15\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 635 hold buffers.

   detailed route (134 minutes on eight threads, with the top's route beside it)
   violations after each pass: 14842, 1974, 1600, 45, 3, 3, 0

The views written from the database after the tree (for the top's trials in
run R14, one corner a session) give the partition's register clock arrival
as 390.3 to 488.8 ps at SS, with placement parasitics.

.. figure:: pictures/mrg_engine_grt_r13.png

   Partition at global route, run R13.

3. Reading
==========

- The register clock slew, taken at SS with placement parasitics, came down
  from 79.0 to 67.0 ps; after four rounds two pins were still over 50 ps,
  whose drivers had reached the top of the buffer list. Sign-off's limit is
  60 ps at TT, which run R11 met at 67.6 ps at TT on one pin only after
  routing; whether the routed tree meets it is not yet measured.
- The tree's hold repair needed 10,476 buffers at the 12 ps margin (8,236
  at 8 ps in run R11), and its worst hold end was left at 8.2 ps; global
  route added 635 more and left 10.5 ps. Setup holds at +0.448 ps with global
  route parasitics. Of the 19 worst ends named in the repair's log, 18
  are shift inputs fed straight from the previous register of the chain. The worst of
  them in the first attempt, ``u_write_stage/stream[0].waiting_values[72]``,
  is clocked through the write stage's clock gate, and its shift input comes
  from register ``u_write_stage/_8502_`` (read in the placed database).
  Whether chains that cross between gated and free branches cause most of
  the repair was not read; it is the likely cause.
- The arrival spread in the tree views is 98.5 ps, against 103.4 ps in run
  R11's routed views, and is most of the flat skew budget of 100 ps.
  Stitching each chain within a clock branch where it can, and balancing
  after the slew upsizing rather than before it, are the next changes that
  this run points to; neither is made yet.

Cell area at global route is 12,080 um2 over 47,911 instances, taps, fill
and decaps left out (11,878 um2 in run R11).

4. Finish and Sign-off
======================

The routed database was finished, streamed to GDS and written as three
timing views (one corner a session) in the next session, from the same
database, with no stage run again. The slow view gives the partition's
register clock arrival as 346.6 to 416.3 ps at SS on the extracted routed
tree.

``signoff run signoff/mrg_engine.toml --record`` then ran every check on it
(about 16 minutes). The results that changed from run R11 are given in the
following table.

=============  ==========================  ==========================
Check          Run R11                     Run R13
=============  ==========================  ==========================
setup          +5.7 ps at SS               +6.6 ps at SS
hold           -5.7 ps at SS, -8.0 ps      +3.4 ps at SS and TT,
               at FF                       -1.3 ps at FF (4 ends)
clock slew     67.6 ps at TT (limit 60)    52.7 ps at TT
port skew      71.1 ps at SS (limit 45.5)  32.1 ps at SS
port buffers   scan_out[0] to [3] missing  every port buffered
ir             0.52 %                      0.52 %
=============  ==========================  ==========================

.. code-block:: text

   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row mrg_engine:clocks: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mrg_engine:electrical: remove the row
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.00131 ns (at least 0), a_wr_data[74] to u_write_stage/stream[0].in_data[74]$_DFF_P_/D;
                4 of 15400 endpoints miss, by 0.003748 ns in all
   SIGNOFF FAIL mrg_engine (not signed off): 25 passed; failed: clocks, electrical; open: slack

The clocks and electrical checks failed only on their pending rows, which
had nothing left to cover, and the rows were removed. Every other check
passed (drc, lvs, routing, ir, equivalence, bench, coverage and the rest).
The four hold misses at FF (-1.3, -1.2, -1.2 and -0.1 ps) are the input
registers of A's write data bits 74, 81 and 88 and B's bit 112, each fed
from its port through the flow's hold buffer and input buffer. They are run R15's ECO.
