==========================================================
R08: Partition clock tree, scan chains and the first repair
==========================================================

.. ---------------------------------------------------------------------------
.. R08_engine_clock_tree.rst : stock tree, skew and hold on the stitched partition
.. ---------------------------------------------------------------------------

1. Run
======

The partition was placed with its scan chains stitched by location and taken
through the clock tree step with the tree builder's stock balancing
(commit 810c5b5 without the scan-out gate). The run was stopped in hold repair,
and the tree was then rebuilt in scratch sessions on a copy of the placed
database to find the cause.

2. Results
==========

The tool's own lines follow.

.. code-block:: text

   [INFO FLW-0939] scan_stitch: chain 0   domain clk        length  1837
   [INFO FLW-0939] scan_stitch: chain 1   domain clk        length  1838
   [INFO FLW-0939] scan_stitch: chain 2   domain clk        length  1838
   [INFO FLW-0939] scan_stitch: chain 3   domain clk        length  1838
       final |       1 |      91 |       10 |      0 |     3 |    +0.0% |  -37.702 |    -1121.8 |      -45.5 |      2 | scan_out[0]
   [INFO RSZ-0046] Found 8245 endpoints with hold violations.
   [INFO FLW-0971] clock_balance: round 1, 884 drivers, sinks from 332.5 to 441.0 ps

Setup after the tree failed on ``scan_out[0]`` in functional mode, where the
chain's last register drives the port and its functional loads together. Hold
failed at 8,245 endpoints, most of them shift inputs fed straight from the
previous register, with a repair margin of 20 ps. The clock reached the
registers between 332.5 and 441.0 ps at SS (late arrivals): the clock gates'
branches have two buffer levels below each gate and the free branch has delay
buffers at its root, and the builder's estimate of the gated branches left
them about 110 ps apart.

3. Fixes
========

- The chain's end reaches ``scan_out`` through an AND gate opened by
  ``scan_en``, so functional mode has no path from the last register to the
  port.
- The hold repair margin is 8 ps, the margin that flat timing needs over a
  partition alone, on top of the constraints' 8 ps of hold uncertainty.
- After the tree, each early leaf (a leaf buffer or a clock gate with its own
  registers) gets BUFx4 stages ahead of it until the spread is within 40 ps
  (clock_balance.tcl). In a scratch session this took the spread from 108 to
  52 ps at SS for 1,454 buffers, with the latest arrival unchanged. A first
  version raised its target after each round and overshot to 503 ps; the
  target is now the latest arrival before insertion.

4. Before and After
===================

The figures below are at SS with placement parasitics.

==============================  ===========  ==========
Figure                          Stock tree   Balanced
==============================  ===========  ==========
Register clock arrival (ps)     332 to 441   392 to 444
Balance buffers                 0            1,454
==============================  ===========  ==========
