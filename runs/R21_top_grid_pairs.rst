==========================================================
R21: Top with three M7 pairs over each partition, routed
==========================================================

.. ---------------------------------------------------------------------------
.. R21_top_grid_pairs.rst : top from R17's synthesis with the new grid, routed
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
estimate) and global route. Detailed routing did not start in that session:
at run R18's 3 h 43 min on eight threads it could not end before the
session closed. A later session routed the global-route database in detail
(``do-5_2_route`` to ``do-5_route``, then ``do-finish``) on fourteen threads
from commit 39c13f0, whose route and finish stages are those of a9470f9;
the earlier stages ran on eight threads, as ``config.mk`` gives.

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

- Detailed route, fourteen threads: 1 h 44.6 min (6,274 s), peak memory
  15.0 GB. The first pass left 10,987 violations, the third 50 and the
  seventh 2: two shorts on M6 where ``out_data[154]`` and ``out_data[997]``
  end at partition 0's and partition 3's east pins (x = 290.677 to
  290.736 um), which the router held to its 34th pass and cleared at its
  35th. It ended with 0 violations, 255,831 um of wire.
- Finish (against the partition's views in ``base``): the flow's
  static analysis at SS, with its own power of 40.7 mW, read 2.17 % on VDD
  and 2.02 % on VSS; these are the flow's figures, not sign-off's.
- Sign-off's ``ir`` check alone on the finished database (``signoff run
  signoff/tolima_mrg.toml -D variant=r21 -D engine=base --only ir``, with
  its own power of 318 mW): VDD 1.04 % (6.55 mV) and VSS 1.48 % (9.30 mV),
  both under 2 %. The run's verdict is FAIL only because the pending row
  ``tolima_mrg:ir`` then has nothing failing under it.

3. Sign-off
===========

GDS (``do-gds``, with the partition's base GDS) and sign-off's whole run on
the routed database, against the partition's base views, as R21 was built:
``signoff run signoff/tolima_mrg.toml -D variant=r21 -D engine=base -j 11``
(not recorded in ``runs/signoff.csv``, since the ECO round was to follow).

- Passed: placement, grid, size, design, structure, parasitics, corners,
  crossings, equiv, macros, bench, coverage, rtl, gatesim, power,
  exceptions, constrained, sdc, mutants, lvs and ``drc`` (the deck, 1,960 s
  into the run): the three M7 pairs pass M7's rules. The run took 33 min.
- ``levels``: fails because the partition's base views come from a run
  that does not pass sign-off (the signed-off partition is the ECO of run
  R19); ``record``: this run's setup slack and wire length differ from the
  figures that run R22 recorded.
- ``ir``: VDD 1.04 % and VSS 1.48 %, under 2 %; ``routing``: no fault. Both
  fail only on their pending rows, which had nothing left under them and
  are removed.
- ``slack``: setup -52.2 ps at SS in func, 14 of 10,116 endpoints, -417.6
  ps in all, worst ``u_dispatch/step[1]`` to ``u_dispatch/cfg_data[29]``
  through four placement buffers and a hold buffer of the global-route
  repair; hold +3.3 ps at FF (+22.6 ps at SS), shift mode +193.3 ps.
- ``clocks``: register clock slew 96.8 ps at TT against 60 ps on 6 pins
  behind the job clock gate (``u_dispatch/job[12]``), as on run R18 before
  its ECO.
- ``electrical``: 17 pins over 320 ps at SS in both modes, the outputs of 8
  ``scan_out`` buffers (455.0 ps at ``port_buffer_5/Y``) and 9 dispatcher
  and placement-buffer outputs (321.2 to 353.3 ps); TT and FF pass.

The own checks on R21 (``ENGINE_VARIANT=base TOP_VARIANT=r21
TOP_PLACE_VARIANT=r21 scripts/own_checks.sh``): flat setup -52.2 ps at SS
(18 endpoints), flat hold +3.3 ps at FF, insertion 665.4 ps and skew 110.4
ps over the 33,376 clk sinks, starting utilization of the strips 51.50 %
with 16 cells outside them (the ``scan_out`` buffers beside the partitions'
pins).

4. Reading
==========

The grid change costs the partitions' columns of M7 about 4 um of signal
tracks each and no overflow, and the route closes without fault. The three
pairs bring sign-off's drop on VSS from run R22's 2.46 % to 1.48 % and pass
the deck. The ECO round on this database (run R24) found 67 slew misses on the
extraction and mended them in its own session, without logging which nets
they were; that round was stopped in its route.
