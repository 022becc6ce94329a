==========================================================
R20: Top with cleared south ports and port buffers, stopped in global route
==========================================================

.. ---------------------------------------------------------------------------
.. R20_top_port_buffers_grt.rst : top from R17's synthesis, stopped run
.. ---------------------------------------------------------------------------

1. Run
======

Run R20 takes the top from run R17's synthesis (the netlist that run R18
was laid out from, copied into a variant of its own, ``r20``) through the
flow of commit a9d9f6f on six threads, beside run R22's ECO on eight. Two
changes stand against run R18's flow: the south ports are moved off the
supply straps of their own layer after the grid (``pins_clear.tcl``, commit
34ad3fd), and the ``scan_out`` ports get a buffer after global placement
(``place_port_buffers.tcl``), since ``buffer_ports`` leaves them out. Its
first placement stopped on a bracket fault in the new buffer script; the
script was mended and the run started again from the floorplan's database.

2. Results
==========

- The floorplan moved 9 south ports (``clk`` on M7 from x = 14.544 to
  14.928 um, the others by 0.06 to 0.45 um).
- Global placement buffered the 16 ``scan_out`` ports (FLW-1102).
- The repair after the tree, in its own session, read setup/hold
  -60.1/-101.6 ps at SS and 163.6/-83.4 ps at FF before repair, and
  29.7/38.1 and 164.1/14.5 ps after it, with placement parasitics.
- The first global route had no overflow (16.39 % of the resources used,
  four extra iterations, 47 s).
- The repair at global route mended 13 setup ends, but put 1 buffer on 335
  hold ends and stopped short of its 20 ps margin (RSZ-0064); run R18's
  same step inserted 323.
- The incremental route after that repair disabled the non-default rule of
  three clock roots to relieve congestion (GRT-0273) and had not ended
  after 70 minutes on one thread; run R18's took 45 s. The run was stopped.

3. Reading
==========

Why the incremental route stalled, and why the hold repair inserted almost
nothing, was not found. The placement and the tree match run R18's in
kind, and the two changes touch 25 ports and 16 cells. The scan_out
buffers of this run stood at the south ports, which later proved wrong for
slew (run R22), and were moved beside the partitions' pins in commit
08f0908. Run R21 takes the same flow with the grid change of its record and
shows whether the stall comes again.
