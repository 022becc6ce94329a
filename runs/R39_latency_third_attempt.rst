============================================================
Run R39: Sustained Latency at K = 3 and 4, Third Attempt
============================================================

.. ---------------------------------------------------------------------------
.. R39_latency_third_attempt.rst : latency schedule and depth at K = 3 and 4
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The change was built on branch ``latency-attempt3`` from commit 905f7e1,
starting from the RTL of run R36's two trials, and was run in simulation
only. Each RTL step is a commit of its own. The following checks were run on
the last RTL commit, f49941b.

.. code-block:: text

   tests/latency/run.sh
   tests/latency/run.sh --tie-first
   tests/latency/run.sh --tie-upper
   tests/latency/compare.sh
   tests/lanes4/run.sh
   signoff run signoff/mrg_engine.toml --only lock,design,bench,coverage
   signoff run signoff/tolima_mrg.toml --only lock,design,bench,coverage
   signoff run signoff/mrg_engine.toml --only mutants

The latency test gained two key modes. ``--tie-first`` makes field 0 the same
in every key at K > 1, and ``--tie-upper`` every field but the last. It now
checks every result's whole key and prints the stream rate of each run.
``tests/latency/compare.sh`` builds the engine of commit 905f7e1 beside the
checkout and compares every output beat on 32 seeds of random jobs (three
jobs a seed at K = 1 to 4, narrow key fields with ties and duplicates, random
tables, operations, defaults and bounds, empty and short sides, source gaps
and output stalls). The flops were counted in a generic synthesis
(``read_slang``, ``synth -flatten``, ``stat``), and the paths were compared in
the flow's synthesized netlist of each commit, timed by OpenSTA at SS with
ideal clocks, the constraints' 30 ps uncertainty and no wires.

2. Cause
========

With both trials of run R36, K = 3 reached 16 cycles on the latency test's
keys but 19 when the keys tie in field 0, because the registered tail compare
had settled one field fewer than the head read needs. K = 4 reached 23
cycles at 0.8 rows a cycle, because the 12-row key row FIFO held the window.
Beyond those, the worst row's depth was 2K + 10 cycles, and at K = 4 the
group also waited one cycle for the next step's last pass, which holds the
next event of its last record.

3. Change
=========

The head read now takes the tail compare of the field compared in the same
cycle, so fields 0 to K - 2 decide the next side in the last pass. Once the
side is settled the side decision already picks it, so each of the decision's
two outcomes opens only its own side's head read, and the compare adds only
an OR to the reads. The key row FIFO holds 14 rows. Twelve keep the full rate
on the test's keys, but give 27 cycles at 0.801 rows a cycle at K = 4 when
the keys differ only in their last field.

The merge stage sends a step's next event in the first pass that decides it,
which is the first pass in which the head compare is no longer tied and the
record can no longer equal the last one emitted. At two lanes the emitted
pair is ranks 0 and 1 of the carry stage's selection, registered with the
carry, and the bitonic network is kept for four lanes only. The two changes
remove three cycles at K = 4. The match no longer waits for the next event at
two lanes. A late group waits for it in the command register, with the
lookup spacing held, so the lookup depends on registers only.

Two paths were shortened after the netlist was timed. The window forms the
written row from its own reads and the write stage's wanted row, so its row
counters no longer wait for the write stage's port logic. A variant that
registered both candidates of rank 0 and picked after the register gained
18 ps on the carry bank path, within the estimate's spread, for 33 flops, and
was not kept.

4. Results
==========

The latency test gave the following lines at f49941b.

.. code-block:: text

   LATENCY idle_k4 12
   LATENCY sustained_k3 14
   LATENCY sustained_k4 16
   RATE sustained_k4 4000 beats in 4000 cycles, 1.000
   8 passed, 0 failed

The other checks gave 32 passed, 0 failed (compare, and 100 of 100 on 100
seeds), ``LANES4 PASS``, and lock, design, bench and coverage passed at both
levels (bench figures ``bench_port_latency_cycles=13 bench_cycles=20974``,
against 15 and 20977 in run R33). The mutants check passed (``PASS mutants 2
of 2 items passed``) with eight survivors noted, as many as at 905f7e1. Two of
them are new and in the logic of run R36's trials, the head read's
``~pass_last`` term, which changes only when a row is read, and the
pass-by-pass reservation of key rows, which the 14-row FIFO never reaches in
the bench. A probe in the comparison bench counted 5 late groups that took
their last flag from a flush without a record, the pick of review item L4.

The before and after figures are given in the following table (latency test,
cycles, and rows a cycle on the sustained stream).

===  ===============  ===============  ==================  ==================  ===============
K    Idle             Sustained        ``--tie-first``     ``--tie-upper``     Rate
     905f7e1 / now    905f7e1 / now    905f7e1 / now       905f7e1 / now       905f7e1 / now
===  ===============  ===============  ==================  ==================  ===============
1    11 / 9           13 / 12          13 / 12             13 / 12             0.999 / 0.999
2    12 / 10          16 / 12          16 / 15             16 / 15             1.000 / 1.000
3    14 / 11          26 / 14          26 / 15             26 / 19             0.751 / 1.000
4    16 / 12          36 / 16          36 / 17             36 / 23             0.572 / 1.000
===  ===============  ===============  ==================  ==================  ===============

The steps are given in the following table at K = 3 and 4 (sustained
cycles, and the rate at K = 4).

=======  ============================  =========  =============  =============  =====
Commit   Step                          Plain      Tie field 0    Tie upper      Rate
=======  ============================  =========  =============  =============  =====
905f7e1  Release RTL                   26, 36     26, 36         26, 36         0.572
cc9f0c9  Run R36's trials              16, 23     19, 23         19, 27         0.800
f9cb6be  14-row key row FIFO           16, 19     19, 19         19, 23         1.000
d90d4d4  Head compare one cycle ahead  16, 19     16, 19         19, 23         1.000
6f7cd05  Next event in its pass        16, 18     16, 18         19, 23         1.000
03d80b9  Emitted pair from the ranks   14, 16     15, 17         19, 23         1.000
=======  ============================  =========  =============  =============  =====

Commits 2364b37 (late group in the command register) and f49941b (written
row in the window) leave every figure unchanged.

The paths are compared in the following table (slack in ps in the
synthesized netlist, worst endpoint of each family).

===============================  ========  =======
Path family                      905f7e1   f49941b
===============================  ========  =======
Design, worst endpoint           -32.8     +37.3
Window row counters              -32.8     +231.9
Key buffer write enable          +14.2     +37.3
Write stage registers            +96.7     +79.0
Carry bank, last-field register  +274.6    +196.8
Carry bank rows                  +158.9    +180.5
Emitted row register             +486.0    +196.8
Next event registers             +261.2    +195.5
Match command register           +343.5    +415.4
===============================  ========  =======

The generic synthesis counts 7,798 flops and 110 clock gates, against 7,402
and 108 at 905f7e1 (396 flops more). Run R36's trials add 507 flops and two
gates, the two extra FIFO rows 116 and two gates, and the emitted pair
removes 244 flops and two gates of the network.

5. Failed or Unchecked
======================

- Keys that tie in their upper fields still miss 16 cycles, at 17 with field
  0 tied at K = 4 and at 19 and 23 when only the last field differs at
  K = 3 and 4. The head read is then one step early and the next event
  waits for its deciding pass (specification section 5.4).
- With nine A records ahead of B's first key, B's first row takes 17, 20, 26
  and 32 cycles at K = 1 to 4 (905f7e1: 20, 22, 33 and 52). Section 5.4 now
  counts this as a wait on the data order (review item L5).
- No layout was made. The timing above is a synthesized netlist without
  wires or sizing, and its spread between two syntheses of the same unit was
  about 25 ps. The last-field bank path, of the signed-off worst family,
  loses about 80 ps in it, since the carry stage now also feeds the emitted
  row and the next event. The partition must be synthesized and run through the flow,
  and sections 6.2 (pipeline drain), 7.3, 8.2 and 8.5 derived again, before
  the change lands under the RTL freeze.
- The latency test's default mode now passes, and its row left the pending
  list. The tied-key modes, and the ``--equal`` and ``--one-equal`` modes of
  the review in section 4 of the design review, run in CI and the own
  checks under pending keys of their own.
