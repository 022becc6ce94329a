==========================================================
R10: Top clock tree, partition trunk and global route
==========================================================

.. ---------------------------------------------------------------------------
.. R10_top_clock_trunk.rst : the top's tree, trunk, hold repair and overflow
.. ---------------------------------------------------------------------------

1. Run
======

The top was synthesized, floorplanned and placed on the RTL of commit 9ec2d59
against the partition's placed views (``make top-place
ENGINE_VIEW_STAGE=place``). Its clock tree and global route then ran through
the flow's own steps (``do-cts``, ``do-5_1_grt``) against views of the
partition written from its clock-tree database with propagated clocks and
placement parasitics, so that the top could start before the partition was
routed. The views' clock window, 417.9 to 532.0 ps at SS, is an estimate.

2. Results
==========

The tool's own lines follow.

.. code-block:: text

   [INFO FLW-0939] scan_stitch: chain 16  domain clk        length  1950
   [INFO FLW-0939] scan_stitch: chain 17  domain clk        length  1950
   [INFO FLW-0939] scan_stitch: chain 18  domain ring_clk   length   371
   [INFO FLW-0973] clock_balance: clk, sinks from 342.1 to 387.7 ps
   [INFO FLW-0973] clock_balance: ring_clk, sinks from 149.1 to 180.4 ps
   [INFO FLW-0953] clock_trunk: partition pins 265.3 to 265.3 ps, partition registers about 740.3 ps, top registers 348.9 to 394.5 ps
   [INFO FLW-0954] clock_trunk: 13 delay stages on the top side, partition registers about 719.0 ps, top registers 694.4 to 739.9 ps
   [INFO RSZ-0046] Found 1616 endpoints with hold violations.
       final |       0 |    8063 |            0 |    +0.6% |   8.001 |   0.000 | u_splitter/region_q[3][14]$_SDFFCE_PN0P_/SI
   [INFO GRT-0102] Start extra iteration 22/30

The trunk reaches the four partition pins at the same time, 265 ps after the
clock port, through five BUFx12f stages up the west strip. With the
partition's registers about 450 ps behind their pin, the top's own tree
needed 13 BUFx4 delay stages at its root to meet them, so the flat insertion
delay is about 740 ps against the 595 ps target.

Global routing still overflowed after 22 extra iterations and was stopped.
Two causes were found. The scan chains of the 28 um wide west strip ran east
and west across bands 177 um tall, so most shift connections crossed the
band. The hold repair added 8,063 buffers, most of them on the west inputs,
whose minimum input delay is 0 and whose registers sit after the mean clock
arrival.

3. Fixes
========

- A band taller than it is wide is stitched north along its west half and
  back south along its east half (commit 8b62ae4).
- The top's repair may use the kit's delay cells (HB1xp67 to HB4xp67) for
  hold, which give the same delay with fewer cells.

The second attempt placed the top again with the new chains. Its tree and
trunk gave the same figures (partition registers about 719 ps, top registers
687.1 to 739.2 ps) and its repair added 8,449 buffers; global routing again
ran 30 extra iterations with overflow and was stopped.

The third attempt repaired hold with the delay cells and added 2,783 cells
in place of 8,449. Global routing still overflowed through two rounds of 30
extra iterations, the second with the clock nets' non-default rules dropped
(GRT-0273), and was stopped. The overflow markers after 25 iterations
(runs/reports/R10_top_congestion.txt) lie in the west strip between 160 and
180 um, where the channel between partitions 1 and 2 meets the boundary of
the two sample tables, and 112 of the 130 are vertical. The nets named there
are the west input buses of engines 1 and 2 and the sample tables' read
data. The hold cells were therefore not the main cause. Run R07's placement
routed without overflow before the tree, so the tree's buffers, the trunk
and the hold cells in that part of the strip take the last few tracks.

4. Open
=======

The top has no detailed route, so it has no GDS, final netlist or sign-off
beyond its early checks. The next changes, in order: a keep-out for the
tree's and repair's cells over the middle of the strip (a soft blockage
where the sample tables' pins and the engines' input buses meet), the west
strip 2 to 3 um wider, and the input registers clocked early enough to need
less hold delay.
