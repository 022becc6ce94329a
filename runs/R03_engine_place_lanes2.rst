==========================================================
R03: Partition placement at LANES = 2
==========================================================

.. ---------------------------------------------------------------------------
.. R03_engine_place_lanes2.rst : placed partition at LANES = 2
.. ---------------------------------------------------------------------------

1. Run
======

The partition was synthesized and placed at ``LANES`` = 2 with the RTL of
commit 3fb5fca and the flow of commit f5c969e (outline 246.834 x 82.08 um, from
this run's synthesis at 52 %). The compactor of 3fb5fca still held the moving
part-select of run R02, which changes the synthesized function of the packing
but not the timing picture.

2. Results
==========

The tool's own lines follow.

.. code-block:: text

       33936 1.02E+04 cells
   Chip area for top module '\mrg_engine': 10166.583220
   worst slack max -193.8
   tns max -117642.8
   Design area 10829 um^2 55% utilization.
   [INFO GPL-1005] Routability final weighted congestion: 1.1258

All 1,530 failing endpoints at the slow corner (765 of them D pins, the rest
the SI pins of the same flops, which are tied to D until the chains are
stitched) have their worst path starting at the write stage's run record. The
path families are listed in the following table.

=========================================  =========  ==========
Start and end                              Endpoints  Worst (ps)
=========================================  =========  ==========
``u_write_stage`` to ``u_window``          411        -193.8
``u_write_stage`` to ``u_write_stage``     54         -177.6
``u_write_stage`` to the memories          80         -160.8
``u_write_stage`` to ``u_bitonic``         267        -109.4
=========================================  =========  ==========

3. Diagnosis
============

The run record's head feeds an adder and compare that find the job's last row,
then the window's read decision, the write port's grant and both row
counters, in one cycle. The memories' address and enables and the merge's
input registers hang off the same decision, so one path family fails
everywhere. The fix is in the RTL: the job-end row and the last-row flags are
precomputed and registered, so the read decision compares registered values.

4. Before and After
===================

The table compares this run with run R01.

==========================  ==============  ==============
Figure                      R01 (LANES 4)   R03 (LANES 2)
==========================  ==============  ==============
Synthesized cells           54,095          33,936
Outline (um)                326.9 x 77.8    246.8 x 82.1
Worst setup slack (ps)      -208.7          -193.8
Total negative slack (ps)   -364,938.6      -117,642.8
Placed area (um2)           13,329          10,829
==========================  ==============  ==============

Not checked in this run: hold, clock tree, routing.
