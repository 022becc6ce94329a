==================================================================
Run R42: Make Signoff From a Clean Checkout With the Reset Fixes
==================================================================

.. ---------------------------------------------------------------------------
.. R42_clean_checkout_reset_fixes.rst : clean rebuild with the reset fixes
.. ---------------------------------------------------------------------------

1. What Was Run
===============

Two RTL faults at reset were mended on top of release 1.1 (commit 6179373),
and the top's ECO was given a setup margin on the paths from the
partitions' outputs, all in commit f8b5eb0.

- ``mrg_compact``: output slots at and above ``LANES`` are constant 0, so
  elements 4p+2 and 4p+3 of ``out_data`` read 0 from the end of reset in RTL
  too. Before, they were flops with no reset that loaded 0 on the first beat.
- ``mrg_config_cdc``: ``response_data_held`` has no reset and loads only on a
  response outside the core reset. Before, a core reset cleared it while the
  ring side, which had not yet seen the reset, could be capturing it.
- ``eco.tcl``: ``ECO_BLOCK_SETUP_MARGIN`` upsizes cells on the paths through
  the hard blocks' outputs that are short of the margin. The top takes 40 ps,
  from run R40's 28.2 ps between the top's session (+21.6 ps) and flat timing
  (-6.6 ps) on the worst such path, plus the 10 ps margin.

The top's static crossing entry now names only the constant result bits.
``make signoff`` was started in a clean clone of f8b5eb0 with an empty build
folder. The machine was new, and its detailed router ran about three times
slower a pass than run R40's. To save time the run was stopped when the
partition's ECO began, and the partition's ECO and the top's flow up to its
routed database were then run side by side, as ``make engine-views`` and
``make`` of the top's ``6_final.odb``. ``make handoff`` then built the rest,
and sign-off ran on each level in a folder of its own. Later commits up to
32dd099 change only checks, tests and documents, and the clone took them
before the own checks ran.

2. Partition
============

The partition's flow figures are given in the following table.

=====================================  ===================================
Stage                                  ``mrg_engine``
=====================================  ===================================
Synthesis                              34,907 cells, 7,770 registers
Detailed route                         0 faults after 7 passes, 67 min
ECO, setup/hold at SS and FF (ps)      -0.6/+15.0 and +99.8/-0.4 to
                                       +20.0/+26.6 and +99.7/+7.8
ECO route                              1 attempt, 0 faults, round 1,843 s
=====================================  ===================================

The netlist is not the one of release 1.1. A synthesis of commit 6179373 on
this machine gives 34,884 cells, so the changed head register took 23 more
cells through a different mapping, with the same 7,770 registers. Sign-off's
``equiv`` and ``rtl`` checks compare the new netlist with its own RTL.

Sign-off gave this verdict (``runs/reports/R42_engine_signoff.txt``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 2155 s
   PASS  mutants      2 of 2 items passed, 2448 s
   SIGNOFF PASS mrg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures against run R40 are given in the following table.

====================================  ==================  ==================
Figure                                R40                 R42
====================================  ==================  ==================
Setup at SS / hold at FF              +11.6 / +6.8 ps     +20.0 / +7.8 ps
Synthesized / placed cells            34,884 / 38,595     34,907 / 38,683
Starting utilization                  53.00 %             53.05 %
Power                                 70.3 mW             70.2 mW
IR drop                               0.52 %              0.52 % (3.28 mV)
Mutants, all / control                90 / 75 %           90 / 75 %
Coverage, lines / branches            99.8 / 99.7 %       99.8 / 99.7 %
====================================  ==================  ==================

3. Checks Written in This Run
=============================

``scripts/check_floorplan.tcl`` was run on the routed partition for the
first time. It failed ``scan_chains`` with 3,542 scan enables not on
``scan_en``, because the scan enable reaches those flops through 31 buffers
and the driver search stopped after 32 levels. The search now follows up to
1,000 buffers (commit 32dd099), and the check then gives 7 passed, 0 failed.
On the top's placed database it gives 8 passed, 0 failed.

4. Top
======

The top's flow figures are given in the following table.

=====================================  ===================================
Stage                                  ``tolima_mrg``
=====================================  ===================================
Detailed route                         3 faults after 64 passes, 81 min
ECO, setup/hold at SS and FF (ps)      +33.5/+37.7 and +211.9/-7.9 to
                                       +50.0/+33.8 and +216.2/+5.2
Setup margin at partition outputs      3 cells upsized, SS +33.5 to +50.7
ECO route                              1 attempt, 1 fault, round 2,501 s
Route fix of the ECO's fault           1 fault after 64 passes, 2,337 s
=====================================  ===================================

The flow's route left three faults at partition pins on M6: two shorts
(``out_data[134]`` at ``u_engine_0`` and ``out_data[978]`` at ``u_engine_3``)
and a spacing fault at a west pin of ``u_engine_1``. The ECO cleared two. The
short at ``u_engine_3`` remained. Both the ECO's route and the route fix
were down to one fault from their 23rd pass, and both ended with it at the
same place.

.. code-block:: text

   violation type: Short
           srcs: net:out_data[978] inst:u_engine_3
           bbox = (290.6770, 348.8000) - (290.7900, 348.8320) on Layer M6

``out_data[978]`` leaves the partition as ``out_data[210]``, whose pin is on
M4 at the partition's north-east corner (y = 79.296 um of 82.08 um). The
fault is an M6 shape that reaches 0.113 um into the partition's M6
obstruction at the east edge, beside that pin. The bit is one of the
constant-0 result bits of element 3. Run R40's top routed with no fault.
Why this route keeps the shape there was not looked into.

The top's sign-off gives setup +48.4 ps at SS and hold +7.4 ps at FF (run
R40: +21.6 and +9.8 ps), 28,849 placed cells, 316.3 mW and a static drop of
1.03 % on VDD (6.5 mV) and 1.47 % on VSS (9.3 mV). Its verdict is FAIL on
two checks (``runs/reports/R42_top_signoff.txt``).

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 119 s
         note: listed with a reason, and not verified: static/u_engine_*.out_data[128]
   FAIL  routing      5 of 6 items passed, 592 s
         fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_engine_3 and out_data[978] at 290.734 348.816 um
   PASS  drc          3 of 3 items passed, 2899 s
   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.048377, recorded as 0.02157 (within 0.0182)
   SIGNOFF FAIL tolima_mrg (not signed off): 28 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, faults

``record`` fails because the setup slack rose by more than the record's
tolerance. The record is renewed with ``--record`` once the short is gone,
and both rows stand in the pending list meanwhile. The static crossing
entry, which now names out_data bits 128 to 255 and out_elem_valid bits 2
and 3 of each engine, takes 520 crossings, which are 4 x 130 constant bits.
No other result bit is taken by it.

5. Own Checks
=============

The own checks ran at commit 32dd099 on the run's databases and gave
13 passed, 2 failed and 6 listed misses (``runs/reports/R42_own_checks.txt``).

- ``flat_timing_slow`` passed (setup +7.4 ps at SS, hold +28.9 ps) while it
  still stood in the pending list, which counts as a failure. The margin at
  the partitions' outputs moved the top's worst such path from +33.5 to
  +50.7 ps, and the flat miss of run R40 (-6.6 ps) is gone. The row is
  removed.
- ``clock_tree`` failed on flat skew: 102.5 ps over 35,118 sinks (340.4 to
  443.0 ps), against 100 ps. The earliest sinks are the dispatcher's job
  slot registers and the latest the splitter's row registers, both in the
  top. Run R40's skew was 81.1 ps. The item is now listed.
- ``floorplan_engine`` and ``floorplan_top`` passed (7 and 8 items).
- ``flat_timing_fast`` passed (hold +7.4 ps in func, +9.2 ps in shift), and
  so did the scan shift, the four-state reset test and the latency test.
- The listed misses are the four latency modes, the partition's starting
  utilization (53.05 %) and one buffer of the top's global placement outside
  the strips (``place3658``, strips at 51.91 %).

6. Outcome
==========

The partition at the new RTL passes sign-off. The top meets timing, flat
setup and flat hold, but keeps one short, and its flat clock skew is 2.5 ps
over. Both remain for a scripted ECO on the top's routed database: a reroute
of ``out_data[978]`` that keeps M6 away from the partition's edge, and a
delay at the clock of the dispatcher's slot registers. The top's sign-off
must then be run again to its verdict, with ``--record`` for the changed
figures, before a release.
