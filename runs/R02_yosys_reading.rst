==========================================================
R02: Bench on the RTL as synthesis reads it
==========================================================

.. ---------------------------------------------------------------------------
.. R02_yosys_reading.rst : simulation and synthesis disagreed on packing
.. ---------------------------------------------------------------------------

1. Run
======

``signoff run signoff/mrg_engine.toml --only mutants`` first runs every bench
run on the RTL as Yosys reads it, with no mutant. On commit d7d98f3 that pass
failed, although the same bench passed on the RTL under Verilator.

.. code-block:: text

   error run: with no mutant on, run test=patterns of tolima_mrg_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL engine 1 out_e1.hex line 1
   job 1 element 1: got 0000000000000000, expected 00000004a750e118

2. Diagnosis and Fix
====================

Every failing run lost output element 1 of every beat. The compactor packed
results with a part-select whose index was a variable advanced inside the
loop (``packed_data[64*position +: 64]``). Verilator evaluated it as intended.
Yosys's reading of it left element 1 at zero, so a synthesized engine would
have lost results. Each output slot now selects its lane by the lane's slot
number, with constant indices (commit e2b30ce).

3. Before and After
===================

The table gives the unmutated bench pass on the RTL as Yosys reads it.

=============  ==================  ==================
Run            d7d98f3             e2b30ce
=============  ==================  ==================
8 bench runs   8 failed            8 passed
=============  ==================  ==================

The mutant count of that run (24 of 30 caught, 80 % against 85 %) is
recorded in the run table.
