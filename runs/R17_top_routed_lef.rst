==========================================================
R17: Top synthesised again against the routed partition
==========================================================

.. ---------------------------------------------------------------------------
.. R17_top_routed_lef.rst : top trial from synthesis to global route
.. ---------------------------------------------------------------------------

1. Run
======

The macros check of run R16 found that the top's layout used the placed
partition's LEF. The top was therefore built again from synthesis against
run R13's routed views (LEF, three timing views and clock latency), as
``make`` would, to global route, on eight threads, with the flow of commit
f7646a1 in a variant of its own (``r17``). Its grid is still the one with
the 1.0 um M7 pair, since commit 7c26a50 came later. It was judged at global
route and not routed further in this session.

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   clock tree, trunk and repair
   [INFO FLW-0955] clock_trunk: 0 leaves split to span at most 50 um
   [INFO FLW-0953] clock_trunk: partition pins 264.4 to 264.4 ps, partition registers about 645.9 ps, top registers 350.1 to 395.0 ps
   [INFO FLW-0954] clock_trunk: 9 delay stages on the top side, partition registers about 623.1 ps, top registers 589.8 to 634.7 ps
       final |       0 |      11 |        0 |      0 |     0 |    +0.0% |   34.066 |     -967.8 |        0.0 |      0 | u_splitter/gen_key\[2\].u_key_gate/u_icg/ENA
   [INFO RSZ-0046] Found 4798 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5752 hold buffers.

   global route and repair
   Total          2759830        449987           16.30%             0 /  0 /  0
       final |       0 |       8 |        0 |      0 |     0 |    +0.0% |   25.913 |    -1005.3 |        0.0 |      0 | u_input_1/a_wr_valid$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 452 endpoints with hold violations.
       final |       0 |      26 |            0 |    +0.1% |  -2.214 |  -2.214 | u_dispatch/gen_entry[3].entry_q[9]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The figures before and after the new synthesis are compared in the
following table (flow's figures at SS unless named).

=====================================  ===========  ===========
Figure                                 Run R16      Run R17
=====================================  ===========  ===========
setup after the tree                   -66.7 ps     +34.1 ps
setup after global route               -42.3 ps     +25.9 ps
global route overflow                  0 (14.56 %)  0 (16.30 %)
hold buffers, tree and global route    5,883 + 100  5,752 + 26
worst hold at FF, 4_cts.odb read       -17.3 ps     -12.4 ps
again alone (TNS)                      (-3,331 ps)  (-794 ps)
=====================================  ===========  ===========

3. Reading
==========

Setup now has margin at both stages. The flow's setup misses of run R16
were the partitions' ``scan_out`` arcs, which the func SDC now holds at 0.
Whether sign-off's -32.2 ps of run R16 into the dispatcher's job clock gate
comes back after routing is not known. The tree
stage's database again reads worse hold at FF in a new session than its
own repair reported, by less than in run R16, so the cause found there
remains open.

4. Trial of a Second Hold Repair
================================

A hold repair with placement parasitics at the start of the global-route
stage (in its pre-route hook, a new session on R17's tree database) found
1,164 ends under the 20 ps margin and mended them with 419 buffers (worst
+20.0 ps). Global routing then ended with 68 overflows, 53 of them on M5
(GRT-0116), against none in R17 without it, and the stage stopped. The hook
was not kept. Where the overflow lies, and whether the buffers or the
legalization after them caused it, was not read.

.. code-block:: text

   [INFO RSZ-0046] Found 1164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 419 hold buffers.
   Total          2759830        474009           17.18%             0 /  4 / 68
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
