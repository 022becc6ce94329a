==========================================================
R06: Mutants at both levels
==========================================================

.. ---------------------------------------------------------------------------
.. R06_mutants.rst : mutant runs, survivors and the cases added
.. ---------------------------------------------------------------------------

1. Runs
=======

``signoff run signoff/NAME.toml --only mutants`` ran on both levels. The first
runs found 24 of 30 caught at the partition (80 %, against 85 %). Cases were
then added to the generator: random pattern tables and B-first slots,
neighbours that differ only before the last field at K = 2 to 4 under stalls,
FADD pairs on every lane with cancellation near the top exponent, and split
jobs at K = 3 and 4 whose bounds are decided in fields 2 and 3 (commit
ef84a00). The counts below are from commit f6e7ad7.

2. Results
==========

The counts are given in the following table.

===========  ===============  ====================
Level        All (bar 85 %)   Control (bar 70 %)
===========  ===============  ====================
mrg_engine   28 of 30         14 of 20
tolima_mrg   27 of 30         15 of 20, 1 set aside
===========  ===============  ====================

3. Survivors
============

The survivors of these runs are listed in the following table, with the
reading of each that was made by hand. The tool proved none of them
equivalent, and each stays a survivor until a case reaches it.

=======================================  ==========================================
Survivor                                 Reading
=======================================  ==========================================
Value FIFO first load and capture        The fixed row is always reloaded before it
(``mrg_permute.sv`` 125 to 129)          is read, or the capture must meet the pop
                                         that empties the side, which no case hits
Match pending flag (``mrg_match.sv``     Needs a pending lookup in the cycle a new
141), accumulate during a stall (103)    group arrives; a stalled update repeats the
                                         same AND on a held row
Window direct slots and job activity     The direct-slot register keeps a start value
(``mrg_window.sv`` 329, 617), compare    that matches every case at this seed; a full
field (194), take with an empty run      tie decided late was not reached
(459)
Compactor side flag during a stall       Not analysed
(``mrg_compact.sv`` 180)
Write-stage run entries                  Needs about eight job streams queued on one
(``mrg_write_stage.sv`` 238)             side
Ring response timer                      Only the time-out path differs, which needs
(``mrg_ring_node.sv`` 236)               a core reset in the middle of a ring read
Engine 0 bound write                     A lower-bound word of engine 0, whose lower
(``mrg_engine.sv`` 80)                   bound is always open in a split job
Input settle value                       Ready rises one cycle earlier after reset,
(``mrg_input.sv`` 136)                   which the bench does not check
=======================================  ==========================================

4. Later run on the frozen RTL
==============================

The mutant check ran again at both levels on the RTL frozen at commit
9ec2d59, with the bench of twelve runs (the most that sign-off takes), in
the session of commit 9c328e8. No file was changed by it.

===========  ===============  ====================  ==========
Level        All (bar 85 %)   Control (bar 70 %)    Run time
===========  ===============  ====================  ==========
mrg_engine   28 of 30         14 of 20              601 s
tolima_mrg   28 of 30         16 of 20, 1 set aside 1,145 s
===========  ===============  ====================  ==========

The partition's control count stands exactly at its bar. Its survivors are
in ``mrg_window.sv`` (329, 617), ``mrg_permute.sv`` (125, 126, 129),
``mrg_match.sv`` (141) and ``mrg_compact.sv`` (180); the compare field (194)
and the take with an empty run (459) of the window no longer survive. The
top's survivors, with the readings made by hand in this run (none proved
equivalent):

=======================================  ==========================================
Survivor                                 Reading
=======================================  ==========================================
Ring response timer                      Needs a testbench command that resets a
(``mrg_ring_node.sv`` 236)               core in the middle of a ring read
Engine 0 bound write                     Engine 0's lower bound is always open in a
(``mrg_engine.sv`` 80)                   split job, so the word is never read
Write-stage run entries                  Not reachable by reading: the west port
(``mrg_write_stage.sv`` 238)             holds ready after a stream's end, so the
                                         run entries never fill (the reading in
                                         section 3 predates that rule)
Input sample beat                        Needs valid or last bits set on a sample
(``mrg_input.sv`` 103)                   beat, which the generator never drives
Match accumulate during a stall          No effect found by reading: a stalled
(``mrg_match.sv`` 103)                   update repeats the same AND on a held row
=======================================  ==========================================

A survivor that no case of the specification's interface can reach is not
answered by a test; the generator change that the sample-beat survivor needs
(valid bits on a sample beat) is open.
