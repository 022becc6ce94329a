==========================================================
R07: Both levels placed on the final outline
==========================================================

.. ---------------------------------------------------------------------------
.. R07_both_levels_placed.rst : partition and top placed, setup at SS
.. ---------------------------------------------------------------------------

1. Run
======

The partition was placed again from its floorplan on the outline of
262.224 x 82.08 um (commit 4cb31fb, RTL of f6e7ad7), its abstract views were
written (``make engine-abstract``), and the top was synthesized against them
and placed (``make top-place``).

2. Results
==========

The tool's own lines follow.

.. code-block:: text

   mrg_engine
   PASS utilization: 52.5 % at floorplan (cells 5293 um2, macros 5618 um2, area 20784 um2), target 52 % within 1 point
   worst slack max 33.4
   tns max 0.0
   Design area 10885 um^2 52% utilization.
   [INFO GPL-1005] Routability final weighted congestion: 1.1399

   tolima_mrg
   [INFO FLW-0964] outline: west strip 27.864, east strip 3.996, channel 8.370 um
   [INFO FLW-0965] outline: die 295.164 x 354.510 um, aspect 1.201, strip utilization 51.9 %
   worst slack max -7.4
   tns max -12.3
   Total          2709980        346949           12.80%             0 /  0 /  0

The partition has no failing endpoint at the slow corner; its worst path is the
engine's registered ``out_valid`` to its port budget. The top's worst paths run
from the configuration crossing's address register to the dispatcher's read
data (-7.4 ps on an SI pin, -4.7 ps on a D pin, three endpoints in all), within
the 45 ps of the placement goal. The top's global route has no overflow on any
layer.

3. Notes
========

The partition's routability estimate after global placement (weighted
congestion 1.14) leaves little room, and detailed routing has not been tried.
The top's timing rests on the partition's pre-layout abstract with an ideal
clock, so it is an estimate. The dispatcher's register read is the next RTL
change if routing moves it further: the read mux can take its address from a
register one cycle earlier.

4. Before and After
===================

The table compares these runs with runs R05 and R04.

==========================  ==============  ==============
Figure                      R05 / R04       R07
==========================  ==============  ==============
Partition outline (um)      259.6 x 82.1    262.2 x 82.1
Utilization at floorplan    53.0 %          52.5 %
Partition worst slack (ps)  +33.9           +33.4
Top die (um)                281.3 x 338.3   295.2 x 354.5
Top channels (um)           2.97            8.37
Top worst slack (ps)        +28.8           -7.4
Top global route overflow   0               0
==========================  ==============  ==============

Not checked: hold, clock trees, detailed routing.
