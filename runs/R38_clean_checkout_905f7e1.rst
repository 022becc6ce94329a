==============================================================
Run R38: Make Signoff From a Clean Checkout of Release 1.0
==============================================================

.. ---------------------------------------------------------------------------
.. R38_clean_checkout_905f7e1.rst : clean rebuild of commit 905f7e1
.. ---------------------------------------------------------------------------

1. What Was Run
===============

Commit 905f7e1 (release 1.0) was cloned into an empty folder with an empty
build folder, and ``make signoff`` was run there. It rebuilt both levels from
the RTL to GDS, ECOs included, gathered the hand-off views, ran sign-off on
each level and then the project's own checks. The run took 178 minutes on
the machine's 15 cores, part of it beside run R40. The clone had no lock
beside it, so sign-off's ``lock`` check had nothing to compare.

2. Results
==========

Every stage completed. The flow figures are given in the following table.

=====================================  ==========================  ==========================
Stage                                  ``mrg_engine``              ``tolima_mrg``
=====================================  ==========================  ==========================
Detailed route                         0 faults, 4 passes, 22 min  1 fault, 64 passes, 32 min
ECO, setup/hold at SS and FF (ps)      -21.6/2.0 to +12.3/+7.4     +20.0/+5.1 to +19.8/+11.0
ECO route                              2 attempts (DRT-1231)       1 attempt, 0 faults
=====================================  ==========================  ==========================

Sign-off gave these verdicts.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 545 s
         fail registers: 1838 of 7413 registers' next states differ from the RTL: k_minus_1, b_first, job_start, lower_open, operation[0] and 1833 more
         fail macros: 80 of 600 macro inputs differ from the RTL: u_b_values.u_sram_low.u_macro/addr_in[0], ...
   SIGNOFF FAIL mrg_engine (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL tolima_mrg (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The top's only failure is ``levels``, which follows from the partition's.
Every other check of both levels passed: partition setup +12.3 ps at SS and
hold +7.8 ps at FF, top setup +19.8 ps and hold +11.1 ps, top IR drop
1.46 %. The own checks gave 14 passed, 0 failed and the listed latency miss
(26 and 36 cycles at K = 3 and 4), with flat insertion 428.6 ps, skew
78.5 ps, flat setup +13.6 ps at SS and hold +8.8 ps at FF.

3. The RTL Comparison
=====================

The synthesized netlist of this run is the same as that of run R33 apart
from its source paths, and sign-off's ``equiv`` check proved all 7,351
registers of the final netlist equal to it. Run R37 compared R33's final
netlist with the same RTL and passed, with 342 points resting on random
runs, ``k_minus_1`` among them. Here ``k_minus_1`` is reported as differing,
and 1,837 registers that it feeds are left without a partner. A second run
of the check alone gave the same result, so it is not a matter of load. The
register's next state reads ``busy``, which synthesis merges with status
bit 0 and which the configuration lists as retimed, so its comparison rests
on a register without a partner. Why the two layouts of one synthesized
netlist are judged differently was not found. The partition of run R40,
built from the latency change, passed the same check in 112 s.

4. Outcome
==========

Release 1.0's databases (runs R33 and R35) came from one build folder kept
across commits, and this run shows that the checkout rebuilds them with
timing, routing and the own checks met, but not with SIGNOFF PASS on the
partition. The design's next release is taken from run R40. Keeping
``busy`` as a register of its own name in synthesis would let the check
match it directly, and has not been tried.
