=======================
Run R37: Release 1.0
=======================

.. ---------------------------------------------------------------------------
.. R37_release_1_0.rst : release sign-off and hand-off of version 1.0
.. ---------------------------------------------------------------------------

1. What Was Run
===============

Release 1.0 takes the databases of run R33 (partition) and run R35 (top),
built by ``make`` from commit 3226885 in one build folder. The following
commands were run on them at commit ab637ba, whose flow and RTL are those of
3226885.

.. code-block:: text

   make handoff
   make memory-map
   signoff run signoff/mrg_engine.toml -D variant=eco --release
   signoff run signoff/tolima_mrg.toml -D variant=eco -D engine=eco --release
   ENGINE_VARIANT=eco TOP_VARIANT=eco TOP_PLACE_VARIANT=base scripts/own_checks.sh

``make signoff`` from a clean checkout, which rebuilds both levels from the
RTL and takes some hours, was not run for this release. The build folder's
stages were rerun by ``make`` whenever their inputs' content changed.

2. Results
==========

The release runs gave the following lines.

.. code-block:: text

   SIGNOFF PASS mrg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tolima_mrg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks gave 14 passed, 0 failed and one listed miss, the
sustained latency at K = 3 and 4 (26 and 36 cycles against 16), which stands
in ``signoff/pending``. The excerpts are in ``runs/reports/R37_own_checks.txt``
and ``runs/reports/R37_release_signoff.txt``.

``make handoff`` gathered 24 views in ``build/handoff/`` and wrote its
manifest at commit cde67e1 (flow unchanged since 3226885). The three
extraction corners of each level are the same file, since sign-off uses one
set of RC rules for the slow and the fast corner.

3. Open
=======

- Sustained latency at K = 3 and 4 (run R36).
- One ``make signoff`` from a clean checkout, which would confirm these
  figures without the build folder's history.
