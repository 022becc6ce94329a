==========================================================
R21: Top with three M7 pairs over each partition, to global route
==========================================================

.. ---------------------------------------------------------------------------
.. R21_top_grid_pairs.rst : top from R17's synthesis with the new grid
.. ---------------------------------------------------------------------------

1. Run
======

Sign-off on run R22 read 2.46 % of drop on VSS at partition 3's pin
midpoint, against 2 %. Each partition then took its current through one
0.544 um pair of M7 straps; run R16's 1.0 um pair read 1.55 % but broke
M7's width limit of 0.64 um. Run R21 puts three 0.544 um pairs side by side,
0.128 um apart, the middle one where the single pair stood
(``flow/tolima_mrg/pdn.tcl``), and takes the top from run R17's synthesis
through the flow of commit a9470f9 (commit 08f0908 with that grid), in the
variant ``r21``
on six threads: floorplan (with ``pins_clear.tcl``), placement with the
``scan_out`` buffers beside the partitions' pins, the tree, its repair in a
session of its own (now reading the constraints after the placement
estimate) and global route. Detailed routing did not start: at run R18's
3 h 43 min it could not end before this session closed.

2. Results
==========

- Floorplan: over partition 0 the M7 straps stand at x = 157.672 to
  161.576 um, VSS and VDD by turns (run R18: 159.016 to 160.232 um). The
  south ports moved off their layers' straps as in run R20 (9 of 61).
- The repair after the tree read setup/hold -54.6/-86.4 ps at SS and
  170.8/-68.6 ps at FF before repair, and 24.5/36.7 and 171.5/15.7 ps after
  it, with placement parasitics.
- Global route: no overflow, 16.13 % of the resources used; its repair
  mended 11 setup ends and 86 hold ends (125 buffers); the incremental
  route after it took 33 s. The stage took 14.7 min; run R20's stall did
  not come again.
- A new session on the global-route database, with the global-route
  estimate read before the constraints, read setup +25.4 ps at SS and hold
  +14.0 ps at FF, no end under 0 at either corner. Five ``scan_out``
  buffers break the slew limit at their outputs (377.2 ps at worst against
  320 ps): each ``BUFx2_ASAP7_75t_L`` beside a partition's west pin drives
  the wire to the south edge, up to about 330 um, and the global-route
  repair left them.

3. Reading
==========

The grid change costs the partitions' columns of M7 about 4 um of signal
tracks each and no overflow. Whether the three pairs pass the deck's M7
rules and bring the drop under 2 % is judged only at sign-off, after
detailed routing. The five slew misses at the ``scan_out`` buffers go to the
ECO after routing, or to a stronger buffer in the flow.
