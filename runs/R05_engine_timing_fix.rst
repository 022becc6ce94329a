==========================================================
R05: Partition placement after the job-end registers
==========================================================

.. ---------------------------------------------------------------------------
.. R05_engine_timing_fix.rst : placed partition meets setup at SS
.. ---------------------------------------------------------------------------

1. Run
======

The partition was synthesized afresh and placed with the RTL of commit
f6e7ad7 (registered job-end state between the write stage and the window) and
the outline of 259.578 x 82.08 um. An earlier attempt placed the previous
netlist, because a touched database looked newer than the edited RTL. It was
stopped, and the flow's stages now depend on content stamps.

2. Results
==========

The tool's own lines follow.

.. code-block:: text

       35103 1.03E+04 cells
   Chip area for top module '\mrg_engine': 10272.331960
   worst slack max 33.9
   tns max 0.0
   Design area 10889 um^2 53% utilization.
   u_window/loaded_pass[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_bitonic/carry_bank[3].bank_row[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   33.9

No endpoint fails at the slow corner. The worst path is now the carry loop's
bank load from the window's pass counter, with 33.9 ps to spare (review finding
R9). The floorplan check measured 53.0 % at the floorplan, just over the 52 %
target's one-point band, because the RTL change and the floorplan's repair
buffers added area after the outline was sized. The outline was sized again
from this synthesis for run R06.

3. Before and After
===================

The table compares this run with run R03.

==========================  ==============  ==============
Figure                      R03             R05
==========================  ==============  ==============
Synthesized cells           33,936          35,103
Worst setup slack (ps)      -193.8          +33.9
Total negative slack (ps)   -117,642.8      0.0
Failing endpoints           765             0
Placed area (um2)           10,829          10,889
==========================  ==============  ==============

Not checked: hold, clock tree, routing.
