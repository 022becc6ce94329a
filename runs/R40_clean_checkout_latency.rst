==================================================================
Run R40: Make Signoff From a Clean Checkout With the Latency Change
==================================================================

.. ---------------------------------------------------------------------------
.. R40_clean_checkout_latency.rst : clean rebuild with the run R39 RTL
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The latency change of run R39 was taken into the design on top of commit
905f7e1, and ``make signoff`` was run from a clean clone with an empty build
folder, beside run R38. The first start, at commit e06c179, stopped after
eight minutes at the partition's global route.

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_3/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gate_3_y

Chain 3 of the new partition ends at ``u_permute/value_fifo[0]``, 170 um
east of its port, and its output gate was placed there, so the net from the
gate to the kept port buffer is long. The repair that buffers the scan
enable lifts the case analysis on ``scan_en``, sees that net as live, and
stops on the kept buffer. The port buffers are now freed for that repair
and kept again after it (commit 7233e9e), and the run was started again from
a clean clone of 7233e9e. Sign-off was then also run with ``--record`` and
``--release`` on each level in folders of their own, and the clone was given
the lock so that sign-off's ``lock`` check could compare it.

2. Results
==========

``make signoff`` ran for 227 minutes. Every stage completed, and the flow
figures are given in the following table.

=====================================  ==========================  ==========================
Stage                                  ``mrg_engine``              ``tolima_mrg``
=====================================  ==========================  ==========================
Detailed route                         0 faults, 4 passes, 26 min  0 faults, 8 passes, 20 min
ECO, setup/hold at SS and FF (ps)      +1.2/+2.7 to +11.6/+8.3     -4.0/-2.0 to +9.1/+13.0
ECO route                              2 attempts (DRT-1231),      3 attempts (DRT-1231),
                                       0 faults                    1,612 faults
Route fix of the ECO's faults          \-                          0 faults after 8 passes
=====================================  ==========================  ==========================

The top's ECO route stopped twice on pins without an access point
(``u_input_0/a_slot_data[89]`` SI, then ``u_input_1/a_slot_data[15]`` SE),
unrouted the nets around each and ended its third attempt with 1,612 faults
that did not fall in its last eight passes. The route fix stage removed the
wires of 22,383 nets around the faults and routed them again to no fault
(1,900 s). Why the third attempt stalled was not looked into.

Sign-off gave these verdicts.

.. code-block:: text

   SIGNOFF PASS mrg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
         fail bench_port_latency_cycles: 13, recorded as 15 (within 0.3)
   SIGNOFF FAIL tolima_mrg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top failed only the comparison with the committed record, whose port
latency came from the RTL before the change. ``signoff run --record`` on the
same databases gave SIGNOFF PASS on both levels and renewed
``runs/signoff.csv``, and ``signoff run --release`` then gave SIGNOFF PASS on both
levels (``runs/reports/R40_signoff.txt``).

The figures before and after the change are given in the following table
(R38 is the same flow on the RTL of 905f7e1).

====================================  ==================  ==================
Figure                                R38                 R40
====================================  ==================  ==================
Partition setup at SS / hold at FF    +12.3 / +7.8 ps     +11.6 / +6.8 ps
Top setup at SS / hold at FF          +19.8 / +11.1 ps    +21.6 / +9.8 ps
Flat setup at SS / hold at FF         +13.6 / +8.8 ps     -6.6 / +7.1 ps
Flat insertion / skew                 428.6 / 78.5 ps     437.8 / 81.1 ps
Placed cells, partition / top         38,978 / 28,867     38,595 / 28,828
Partition flops                       7,351               7,770
Partition starting utilization        52.5 %              53.0 %
Top IR drop, VDD / VSS                1.46 % (max)        1.85 % / 1.48 %
Sustained latency, K = 1 to 4         13, 16, 26, 36      12, 12, 14, 16
====================================  ==================  ==================

3. Own Checks
=============

The own checks of ``make signoff`` (commit 7233e9e) gave 12 passed, 3 failed
and 2 listed misses. Run again on the same databases at commit cc1a0b3, which
lists the new misses and runs the latency test's five key modes, they gave
12 passed, 0 failed and 7 listed misses.
The excerpts are in ``runs/reports/R40_own_checks.txt``. Three misses are new.

- The partition starts at 53.0 % of its core (5,398.5 um2 of cells and
  5,617.9 um2 of memories on 20,784.3 um2), against 52 %. The change adds
  419 flops, and the outline is held at its locked size.
- One repair buffer of the top's global placement (``place3747``) lies
  outside both strips, at the west edge of the east strip over
  ``u_engine_2``. Legalization moves it into the strip.
- Flat setup at SS misses by 6.6 ps at two copies of the job clock gate, on
  the path from ``u_engine_3/status[0]`` through the dispatcher. The top's
  sign-off times the partition through its views and reads +21.6 ps. The
  path leaves the partition 70 ps after its register's clock and is caught
  by a gate that the trunk clocks early (290.7 ps against 412.5 ps at the
  launching register), and the top's ECO keeps setup margins at the core
  ports only.

4. Outcome
==========

The checkout now carries the latency change. Both levels pass sign-off,
and the misses above stand in ``signoff/pending`` with the latency items. A
setup margin at the partitions' output pins in the top's ECO, like the
15 ps of hold margin there, would answer the flat miss. A 12-row key row
FIFO would take 116 flops out of the partition at the cost of the
``--tie-upper`` figures (run R41).
