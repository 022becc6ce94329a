=====================================================
Run R35: Top From the Checkout, Routed and Signed Off
=====================================================

.. ---------------------------------------------------------------------------
.. R35_top_checkout_signoff.rst : dispatcher fix, top route, ECO and sign-off
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The top was built from the checkout against the partition of run R33
(``make top-eco``, which runs synthesis to the GDS of the base variant and
then the timing ECO), signed off with ``signoff run signoff/tolima_mrg.toml
-D variant=eco -D engine=eco --record``, and checked flat with
``scripts/check_clock_tree.tcl`` and ``scripts/flat_sta.sh`` on both
netlists and their extractions. Threads: 8 for synthesis to global route, 10
and 14 for the route, 7 for the ECO. The partition's sign-off was run again
on the same checkout (``SIGNOFF PASS``), since the top's ``levels`` check
read its last report as older than the RTL.

2. Dispatcher
=============

The step decode of commit fc6cddd made the top overflow at global route (run
R33), while the mux form before it routed (run R34's trial). Flat timing of
that trial at SS met every ``cfg_data`` end and missed only the register
read path, from ``read_address`` through the 32-word pattern mux to
``response_data`` (-23.9 ps, 6 ends, an ``AO21x1`` driving a long wire at
214 ps of slew). Commit 4297704 restores the mux form and gives reads one
more cycle. The pattern words are selected into a register of their own,
apart from the other registers, and the two are joined a cycle later. The
configuration crossing waits for ``response_valid``, and the ring allows
far more than the one extra ``clk`` cycle. Bench 16 of 16, coverage 97.81 %
of lines and 96.75 % of branches, mutants 93.3 % (control 85 %).

3. Route and ECO
================

Global route had no overflow at 15.74 % of the resources, against 23.34 %
and 38,011 overflow with the step decode. Its repair left setup at +18.3 ps
at SS (margin 25 ps).

The first route ended after 49 passes with 3 faults, all shorts of top nets
with the partitions' obstruction on M6 at their edges, which the ECO cleared
by routing those 3 nets again. The sign-off run on that first ECO found 24
deck markers on the trunk (M6.W.3 and M7.W.3: an even multiple of the
minimum width is forbidden), so the trunk rule now takes three times the
minimum width (commit 3226885), and the top was rebuilt from the tree stage.
That route ended with no fault after 7 passes (10,623, 1,527, 1,191, 38, 3,
3, 0) in 1,181 s.

Flat timing on the first ECO missed two port paths, setup from
``a_in_valid`` to ``u_input_3/a_in_ready`` by 16.5 ps at SS and hold to the
port ``a_in_ready[0]`` by 2.6 ps at FF. The port budgets take the register
nearest the mean clock arrival. Flat timing averages over all 33,442
registers (395.8 ps at SS, 282.3 ps at FF), while the top's session sees only
the top's own 3,974, which the trunk balances earlier than the partitions'
(362.1 and 221.1 ps). The ECO therefore keeps margins of its own at the core
ports (commit ff91d44), 50 ps of setup from the inputs, met by upsizing, and
70 ps of hold at the outputs, met by delay cells. The round's figures are
given in the following table (flow's own extraction, the port margins in the ECO's session).

=====================================  ===================  ===================================
Step                                   Cells                Worst setup SS / hold FF (ps)
=====================================  ===================  ===================================
Loaded (flow's extraction)             \-                   +30.1 / +6.4
Clock slew, repair_design              1 + 13 added,        +30.1 / -0.3 (estimates on edited
                                       11 resized           nets)
repair_timing setup and hold           4 added              +30.1 / +10.3
Delay cells at hold endpoints          3 added              +30.1 / +10.3
Port margins                           3 upsized, 16 added  +33.6 / +10.3
Route (124 nets), extracted            0 faults             +26.9 / +10.0
=====================================  ===================  ===================================

The round took 1,029 s.

4. Results
==========

Sign-off's whole run on the ECO's database gave the following lines.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        36 of 36 items passed, 62 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 331 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tolima_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are setup +26.9 ps at SS, hold +10.0 ps at FF, 3,878.6 um2 of
the top's own cells, 256,100 um of wire and 316.6 mW with the partitions'
own runs. The whole run is in ``runs/reports/R35_signoff.txt``. The first
ECO's run had failed only on the trunk's 24 deck markers, on the pending
rows that it no longer needed, and on the partition's report, which was
older than the checkout's RTL.

The project's own checks on the same database:

.. code-block:: text

   PASS clk insertion: 433.4 ps at u_engine_2/u_write_stage/stream[1].half_keys[32]$_DFF_P_/CLK, limit 595.0 ps
   PASS clk skew: 76.9 ps over 33442 sinks (356.5 to 433.4 ps), limit 100.0 ps
   PASS ring_clk skew: 8.0 ps over 371 sinks (124.8 to 132.9 ps), limit 100.0 ps
   PASS setup func slow: WNS 2.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func slow: WNS 30.7 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup shift slow: WNS 402.1 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup func fast: WNS 205.7 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func fast: WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift fast: WNS 9.2 ps, TNS 0.0 ps, 0 failing endpoints

``scripts/own_checks.sh`` on the same databases then passed every check but
the listed latency miss, once the scan shift and reset tests had models of
the partition's larger and SLVT clock gates (they could not build before).

The ECO's stamp names ``flow/common/eco.tcl``, so its change for the port
margins made ``make top-eco`` run the partition's ECO again as well. Its
database came out byte for byte the same, and only the GDS's dates changed,
so the partition's sign-off was run again on it and passed.

The before-and-after figures are given in the following table.

==============================  ==========================  ==========================
Figure                          Runs R21 and R22            Run R35
==============================  ==========================  ==========================
Global route overflow           0 (16.13 %)                 0 (15.74 %)
Route faults, passes            2 after 35 passes (R21)     0 after 7 passes
Flat insertion, skew            669.5 ps, 107.8 ps          433.4 ps, 76.9 ps
Flat setup SS, hold FF          +1.6 ps, -1.1 ps            +2.9 ps, +7.8 ps
ECO                             every net routed again      124 nets routed, 1,029 s
==============================  ==========================  ==========================

The picture ``runs/pictures/tolima_mrg_routed_r35.png`` is the ECO's routed
top.

5. Open
=======

- The top's registers arrive 30 to 60 ps before the partitions', so the
  ports need the ECO's own margins. Balancing the top's side later at the
  tree stage would remove them, but the trunk's allowance for routing
  (``CLOCK_TRUNK_TOP_EXTRA``) varied by 30 ps or more between runs R34 and
  R35.
- Sustained latency at K = 3 and 4 (run R36).
