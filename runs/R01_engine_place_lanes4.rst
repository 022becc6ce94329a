==========================================================
R01: Partition placement at LANES = 4
==========================================================

.. ---------------------------------------------------------------------------
.. R01_engine_place_lanes4.rst : first placed partition, LANES = 4
.. ---------------------------------------------------------------------------

1. Run
======

The first full-size partition was taken through ORFS synthesis, floorplan,
global placement, setup repair and detailed placement with the project's
hooks, at the slow corner with both corners loaded for repair. The RTL was the
working tree of 23:58 on 2026-12-19 at ``LANES`` = 4, which differs from commit
d7d98f3 only in the engine's row framing and handshake edits made during the
run. The flow scripts were then uncommitted; they are those of commit 57307d0
with the outline of 326.916 x 77.76 um.

2. Results
==========

The tool's own lines follow.

.. code-block:: text

   Chip area for top module '\mrg_engine': 12652.560700
       54095 1.27E+04 cells
   worst slack max -208.7
   tns max -364938.6
   Design area 13329 um^2 54% utilization.
   [INFO GPL-0041] Total routing overflow: 70.3640

The outline at 52 % was 326.916 x 77.76 um. The ten worst endpoints all start
at ``u_write_stage/stream[1].run_head[1]`` and end at ``u_window/unread`` or
``u_write_stage/stream[0].write_pointer``, through 36 cells: the write stage's
run record, the window's job-end sum and compare, its read decision, the
write-port grant and back into both counters.

3. Diagnosis and Decisions
==========================

The engine came to 54,095 cells, about twice the 26,000 of the
specification's plan, and its 326.9 um width gave a block of aspect 0.90 with
5 um channels, or channels of 37.8 um at aspect 1.2. Both follow from the
size. ``LANES`` = 2 synthesizes to 33,936 cells in the same flow and is
nearest the plan, so ``LANES`` became 2 (run R03). The partition height is now
derived from the block's aspect rather than fixed at 78 um.

The failing path is logic depth, not wire: setup repair took it only from
-262 to -209 ps. It needs registered job-end state in the window and a shorter
port grant, an RTL change.

4. Before and After
===================

The table compares this run with the plan.

==========================  ==============  ==============
Figure                      Plan            R01
==========================  ==============  ==============
Partition cells             26,000          54,095
Partition outline (um)      242 x 78        326.9 x 77.8
Worst setup slack (ps)      -45 or better   -208.7
==========================  ==============  ==============

Not checked in this run: hold, clock tree, routing.
