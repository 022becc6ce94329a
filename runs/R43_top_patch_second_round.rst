====================================================================
Run R43: Patch Stage and Second Timing Round on Run R42's Routed Top
====================================================================

.. ---------------------------------------------------------------------------
.. R43_top_patch_second_round.rst : the top's short and skew mended by ECO
.. ---------------------------------------------------------------------------

1. What Was Run
===============

Run R42's top kept one M6 short and missed flat clock skew by 2.5 ps. Both
were mended on R42's routed databases, in the build of that run's clean
clone, by two scripted stages after the top's route fix. The partition was
not touched, and no stage before the top's route fix was run again.

- The patch stage (``flow/tolima_mrg/patch.tcl``, commit c145150) reads the
  route fix's database and makes two changes by hand, each checked first
  against the layout that it was written for.
- The second timing round (variant ``eco2``, commit 68afee9, with the naming
  fix of commit ed867e4) runs ``flow/common/eco.tcl`` on the patched top with
  the first round's margins.

Each stage was started by hand with the command that its make rule gives,
since ``make`` would also have rerun both levels' first ECO rounds after the
change to ``eco.tcl`` (a change that acts only on names that an earlier
round took). The views, the hand-off and sign-off then ran through ``make``
and ``signoff``.

2. Clock Skew
=============

Flat timing with nominal arrivals (``scripts/check_clock_tree.tcl``) put the
top's registers at 340.4 to 443.0 ps and the partitions' at 380.5 to
432.5 ps. Only 48 top registers were later than 430 ps, all behind three
clock gates: the splitter's two row gates and one key gate of
``u_sample_b``. All three hang on the leaf ``clkbuf_leaf_7_clk``, a BUFx8
that drives ten clock gates over 39 fF of wire from x = 20.6 um, with
99 ps of slew at SS. The splitter's gates stand at the far end of that wire,
23 ps after the nearest gates on the same net.

A session of the top alone with its flow extraction, in which the leaf's
master was swapped, read these latest arrivals at SS (nominal).

==========================  =========================================
Leaf master                 Latest sinks on the leaf (ps)
==========================  =========================================
BUFx8 (as routed)           443.0
BUFx10                      about 432
BUFx12f                     421.0
==========================  =========================================

BUFx12f, the next buffer of the tree's own list (``CTS_BUF_LIST``), was
taken. In the same session the paths into those registers kept over 290 ps
of setup at SS, and the worst hold at FF from them fell from 20.6 to
11.5 ps.

3. Short at u_engine_3
======================

``out_data[978]`` leaves the partition pin ``out_data[210]`` (M4, x =
290.490 to 290.790 um, y = 351.168 um) on M5 at x = 290.892 um, climbs to M6
at y = 353.232 um, goes west onto M7 at x = 290.704 um over the partition,
and comes down to M6 at y = 348.816 um inside the partition's M6 cover,
which reaches the east edge at x = 290.790 um. The channel east of the
partition carries 117 result nets from the partition's east pins, 96 nm
apart, to the top's ports. The M7 tracks at x = 291.024 and 291.152 um held
no wire from y = 340 um to the die's top edge, and no supply strap crosses
there. The patch moves the M7 column and the two VIA67 to x = 291.024 um,
so both M6 ends start outside the partition, at x = 290.892 and 291.024 um.

4. Patch Stage
==============

The stage resized the leaf, which legalization moved 2.8 um east and one
row down, and wrote the new wire of ``out_data[978]``. It removed the wires
of the leaf's two nets and of the 13 nets with a non-default rule, as the
route fix does, and routed.

.. code-block:: text

   [INFO FLW-1306] patch: clkbuf_leaf_7_clk resized from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   [INFO FLW-1311] patch: out_data[978] moved from M7 column x = 290704 to x = 291024 (75 records)
   [INFO FLW-1313] patch: clkbuf_leaf_7_clk legalized at 23436 163890, wires of 2 nets removed
   [INFO FLW-1314] patch: 13 nets with a non-default rule, wires of 13 removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1318] patch: done in 1971 s

On the patched top, flat skew was 93.2 ps over 35,118 sinks (338.5 to
431.7 ps, the latest now in ``u_engine_0``), and sign-off's whole run
(``runs/reports/R43_patch_top_signoff.txt``) passed ``routing`` (6 of 6),
``drc``, ``lvs`` and ``ir``, with setup +51.2 ps at SS. Its ``slack`` check
failed on hold at FF, in both modes, and the verdict was SIGNOFF FAIL on
that check alone:

.. code-block:: text

   fail hold/func/FF: -0.002175 ns (at least 0), u_dispatch/gen_slot[1].gen_word[5].word_q[1]$_DFF_P_/QN
        to u_dispatch/gen_slot[1].gen_word[5].word_q[19]$_DFF_P_/SI; 2 of 10488 endpoints miss, by 0.00433 ns in all

Both misses are shift paths between the dispatcher's word registers whose
clocks come from different leaves: ``clkbuf_leaf_12_clk`` launches and
``clkbuf_leaf_13_clk`` captures. ``clkbuf_leaf_13_clk`` hangs on the same
BUFx16f as the resized leaf, whose larger input adds load there, and the
route gave the 13 clock roots new wires. The session with the swapped
master alone had read that design's worst hold at FF 1.3 ps lower (7.4 to
6.1 ps), so most of the 9.6 ps came from the new root wires. The flat own
check read the same two endpoints (-2.2 ps, ``flat_timing_fast``).

5. Second Timing Round
======================

The second round read the patched top and its flow extraction, and kept the
first round's margins (10 ps of setup and hold, 15 ps of hold at partition
pins, 50 and 70 ps at the core ports, 40 ps of setup from the partitions'
outputs). It read no earlier fault report, since the patched route has no
fault. Its first attempt stopped at its first delay cell, whose name
``eco_hold_0`` the first round had taken (``dbInst_create`` returned NULL).
Delay cells now take the next free name (commit ed867e4), and the round
was run again.

.. code-block:: text

   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow 51.2/33.4, fast 217.4/-2.2, typical 193.8/18.6
   [INFO FLW-1012] eco: repair_timing -hold, 19 added, 0 resized, ... -> slow 51.2/33.4, fast 217.4/10.3, typical 193.8/24.4
   [INFO FLW-1014] eco: 5 HB1xp67_ASAP7_75t_L ahead of hold endpoints, 0 still short of 10 ps (15 ps at block pins)
   [INFO FLW-1035] eco: ports, 0 cells upsized on input paths short of 50 ps, 1 delay cells ahead of outputs short of 70 ps of hold, 0 refused for setup
   [INFO FLW-1021] eco: detailed route in 1 attempts, 0 violations, 0 antenna nets
   [INFO FLW-1022] eco: ... -> slow 53.4/33.9, fast 216.8/10.6, typical 193.2/24.7 after extraction
   [INFO FLW-1023] eco: round done in 3009 s

The round added 25 cells, changed no other cell, and routed them with the
13 nets with a non-default rule in one attempt with no fault. The leaf
stayed a BUFx12f, and the wire of ``out_data[978]`` was not routed again.

6. Sign-Off and Own Checks
==========================

Sign-off's whole run on the second round's top (variant ``eco2``, with
``--record``) passed every check (``runs/reports/R43_top_signoff.txt``), and
renewed the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  lvs          7 of 7 items passed, 923 s
   PASS  mutants      2 of 2 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 3034 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tolima_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures through the run are given in the following table
(sign-off's whole runs, hold at FF).

====================================  ==============  ==============  ==============
Figure                                R42             R43 patch       R43 eco2
====================================  ==============  ==============  ==============
Setup at SS                           +48.4 ps        +51.2 ps        +53.4 ps
Hold at FF                            +7.4 ps         -2.2 ps         +10.7 ps
Router faults                         1               0               0
Placed cells                          28,849          28,849          28,874
Cell area (um2)                       3,882.7         3,883.3         3,885.1
Power                                 316.3 mW        316.3 mW        316.3 mW
IR drop, VDD / VSS                    1.03 / 1.47 %   1.03 / 1.47 %   1.03 / 1.47 %
====================================  ==============  ==============  ==============

The own checks ran on the second round's databases at commit ed867e4 and
gave 15 passed, 0 failed and 6 listed misses
(``runs/reports/R43_own_checks.txt``).

- ``clock_tree``: flat skew 92.3 ps over 35,118 sinks (340.6 to 432.9 ps),
  insertion 432.9 ps. The earliest sinks are still the dispatcher's slot
  registers, and the latest are now in ``u_engine_0``.
- ``flat_timing_slow``: setup +7.9 ps at SS. ``flat_timing_fast``: hold
  +8.2 ps at FF in func.
- ``floorplan_top`` and ``floorplan_engine`` passed, and so did the scan
  shift, reset, latency and withdrawn-memory checks.
- The listed misses are the four latency modes and the two starting
  utilization rows, as in run R42.

``make handoff`` gathered the hand-off from the partition's ECO and the
top's second round (``runs/reports/R43_handoff_manifest.txt``), and
``scripts/memory_map.py`` wrote the block's placement table of the memory
map from the second round's database. That table had not been written again
after run R42, whose partitions stand 0.054 um east of run R40's.

Two figures of the integration notes were read afterwards on this run's
final databases, at commit 0b19427. An OpenSTA session on the top's hand-off
netlist and SS extraction, with the partition's SS view, the functional
constraints and no derates, put the trunk's delay from the ``clk`` pin to the
partitions' clock pins at 193.9 to 198.8 ps. An OpenROAD session on the
second round's database found the supply straps on M7 to M9 as run R35 had
them, and the partitions' origins at x = 28.566 um.

7. Outcome
==========

Both levels of the RTL of commit f8b5eb0 pass sign-off (SIGNOFF PASS): the
partition in run R42's sign-off and the top in this run's. The block is not
signed off, since seven rows still stand in ``signoff/pending`` and the
stages below have not run through ``make`` from a clean checkout. The flat
clock skew and the top's short are mended, and the pending rows of both, and
of the top's record, are gone. No release run (``--release``) was made, and no clean
checkout has yet rebuilt the patch stage and the second round through
``make``. Those stages were started by hand in run R42's build, because the
change to ``eco.tcl`` would have made ``make`` rerun both levels' first ECO
rounds. The open items are the latency misses on tied keys, the
partition's starting utilization and the one global-placement buffer
outside the top's strips.
