==========================================================
R22: Top timing ECO on run R18's routed database
==========================================================

.. ---------------------------------------------------------------------------
.. R22_top_eco.rst : first ECO round on the routed top, and its sign-off
.. ---------------------------------------------------------------------------

1. Run
======

Run R22 is one round of ``flow/common/eco.tcl`` (commit a9d9f6f) on run
R18's routed top (``r18/6_final.odb``), with the settings that ``make
top-eco`` gives it but started by hand, in the variant ``r18eco`` on eight
threads. It reads the flow's own extraction of
R18 into the slow, fast and typical corners, and times the top against the
ECO'd partition's views (run R19), whose GDS it merges. Its settings are
hold and setup margins of 10 ps, the ``scan_out`` ports buffered with
``BUFx2_ASAP7_75t_L``, a clock buffer list up to ``BUFx24_ASAP7_75t_L``,
and the two nets that R18's router faults named routed again. The route is
incremental. Finish, GDS and sign-off followed (``signoff run
signoff/tolima_mrg.toml -D variant=r18eco -D engine=eco -j 10 --record``).

2. Round
========

.. code-block:: text

   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow -19.0/39.2, fast 205.1/2.6, typical 124.2/23.9
   [INFO FLW-1028] eco: port buffers, 16 added, 0 resized, ...
   [INFO FLW-1007] eco: 0 clock drivers upsized, 2 leaves split, register clock slew 123.2 -> 48.8 ps at typical (limit 50 ps)
   [INFO FLW-1010] eco: repair_design, 43 added, 21 resized, ...
   [INFO FLW-1011] eco: repair_timing -setup, 0 added, 31 resized, ... -> slow 10.1/-6.9, fast 221.1/-16.1, typical 149.1/-11.9
   [INFO FLW-1012] eco: repair_timing -hold, 31 added, 0 resized, ... -> slow 10.1/39.2, fast 221.1/10.0, typical 149.1/25.5
   [INFO FLW-1031] eco: 2 nets named in 5_route_drc.rpt, wires of 2 removed
   [INFO FLW-1021] eco: detailed route in 1 attempts, 2 violations, 0 antenna nets
   [INFO FLW-1022] eco: worst setup/hold ... -> slow -14.8/38.6, fast 202.7/8.4, typical 125.0/24.7 after extraction
   [INFO FLW-1023] eco: round done in 7607 s

The split of the two leaves behind the job clock gate (one ``BUFx24``
driving seven registers over a long wire) brought the register clock slew
at TT from 123.2 to 48.8 ps. The router's first pass over the whole block
found 3,838 violations, 567 after the second and 6 from the seventh; 2 were
left from the 35th pass to the last (the 60th), at partition 1's west edge
on M6 (``cfg_data[16]`` and the net into the ``scan_out`` buffer of chain
15). The round took 2 h 7 min.

3. Sign-off
===========

Sign-off's whole run on the round's database (58 min on ten threads, the
deck 3,475 s of it) read setup +2.5 ps at SS (the reset synchroniser into a
key clock gate of the splitter) and hold +2.1 ps at FF (``out_ready`` into
partition 1), in both modes. The checks ``slack``, ``clocks``, ``macros``,
``drc`` and ``levels`` found nothing failing under their pending rows, which
the tool counts as a failure until the rows go: the 0.544 um M7 pair passes
the deck, and the top passes against the ECO'd partition. ``lvs``,
``mutants``, ``gatesim``, ``power`` and the rest passed. These missed:

- ``electrical``: slew at the inputs of the new ``scan_out`` buffers, up to
  821.5 ps at SS against 320 ps on 8 pins: the buffers stood at the south
  ports and took the wire from the partitions' west pins on their inputs.
- ``routing``: the router's 2 faults above.
- ``ir``: 2.46 % of drop on VSS (15.5 mV) at partition 3's pin midpoint,
  against 2 %: the single 0.544 um M7 pair over each partition, which
  replaced run R16's 1.0 um pair (1.55 %) to meet M7's width limit.

4. Reading
==========

The round's own figures disagree with sign-off's: its session read setup
-19.0 ps at SS before the round and -14.8 ps after, and sign-off +2.5 ps.
A probe that loaded the database and read the extraction before the
constraints read +2.5 ps and +2.0 ps, as sign-off does. The port budgets
take the register nearest the mean clock arrival when the constraints are
read (``at_mean_arrival``); read ahead of the extraction, as ``eco.tcl``
did, they took ``u_input_2/a_slot_data[106]``, whose arrival at FF (322.0 ps)
lies 30.8 ps before the mean that sign-off's FF session takes
(``u_dispatch/response_data[8]``, 352.8 ps). Commit 08f0908 reads the
constraints after the extraction in the ECO and after the placement
estimate in the tree's repair. The same order may explain the 17 ps by
which the tree stage's session read hold better than new sessions (run
R18's record); that was not probed.

The gated trees' net names hold a '/' (``clknet_2_0__leaf_u_dispatch/job_clock``).
The flow's extraction escapes it and OpenROAD annotates those nets, but
with sign-off's extraction, which leaves it bare, OpenROAD finds no
parasitics for 688 drivers of the top (a probe on sign-off's database of
run R18, against 328 unloaded ``clkload`` cells with the flow's own
extraction). The partition's ECO (``make engine-eco``) reads sign-off's
extraction, and the partition's extraction has 968 such names, so that
round timed its gated trees without their wires. It is listed as a
weakness; the partition's sign-off passes.

The buffers and the drop are mended in run R23 (the buffers moved beside
their drivers, a second round on this database) and in the flow (three M7
pairs, run R21).
