==========================================================
R11: Partition with the new grid, port buffers and ECO
==========================================================

.. ---------------------------------------------------------------------------
.. R11_engine_grid_eco.rst : partition rebuilt to GDS, then its timing ECO
.. ---------------------------------------------------------------------------

1. Run
======

The partition was rebuilt from synthesis to GDS (``make engine-final``) with
the flow of commit 4301269 on the frozen RTL of commit 9ec2d59, and then taken
through the timing ECO of commit 227a876 (``make engine-eco``). Three changes
to the flow of run R09 came from that run's sign-off.

- The memories' power grid has no halo (flow/mrg_engine/pdn.tcl). With the
  platform's grid, pdngen made no M2 to M5 vias within 2 um of a memory, so
  the rows just above the memories were fed along their rails.
- Each scan chain's gate drives its ``scan_out`` port through a BUFx2 placed
  by the stitcher.
- The routed database gets a scripted ECO round (flow/common/eco.tcl): clock
  drivers whose register clock pins exceed 50 ps of slew at TT are upsized,
  or split once the largest buffer is reached, then repair_design, setup and
  hold repair run, delay cells go ahead of any hold endpoint left short, and
  the edited nets are routed incrementally.

2. Results
==========

The tool's own lines follow, by stage.

.. code-block:: text

   clock tree and repair
   [INFO FLW-0973] clock_balance: clk, sinks from 420.0 to 529.6 ps
   [INFO FLW-0974] clock_balance: 355 buffers in all
       final |       1 |      18 |        4 |      0 |     1 |    +0.0% |    2.521 |    -1125.7 |        0.0 |      0 | u_bitonic/carry_bank\[0\].u_bank_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 8236 hold buffers.

   global route and repair
   Total          2181327        486230           22.29%             0 /  0 /  0
       final |       2 |      27 |       13 |      0 |     3 |    +0.0% |    0.238 |    -1155.9 |        0.0 |      0 | u_a_keys/u_sram_low/u_macro/we_in
   [INFO RSZ-0032] Inserted 537 hold buffers.

   detailed route (70 minutes on eight threads)
   [INFO DRT-0199]   Number of violations = 15407.
   [INFO DRT-0199]   Number of violations = 1846.
   [INFO DRT-0199]   Number of violations = 1319.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

   final report (the flow's own drop analysis, sources on the top straps)
   Percentage drop  : 0.43 %
   Percentage drop  : 0.51 %

   views from the routed database before the ECO, SS, no driving cell
   [INFO FLW-0962] abstract: register clock arrival 363.0 to 466.4 ps at SS

   ECO round
   [INFO FLW-1003] eco: 6_final.odb loaded, worst setup/hold slow 1.2/6.4, fast 92.9/-4.7, typical 59.1/2.1
   [INFO FLW-1007] eco: 3 clock drivers upsized, 1 leaves split, register clock slew 67.6 -> 49.4 ps at typical (limit 50 ps)
   [INFO FLW-1012] eco: repair_timing -hold, 335 added, 0 resized, worst setup/hold ... -> slow 1.2/10.1, fast 92.9/-4.7, typical 59.1/2.1
   [INFO FLW-1015] eco: hold endpoints, 2 added, 0 resized, worst setup/hold ... -> slow 1.2/10.1, fast 92.9/1.7, typical 59.1/10.5

Three ECO rounds ran on the routed database.

- The first made its delay cells with insert_buffer on a net that the hold
  repair had made in the same incremental window, and the router stopped
  (GRT-0013). The delay cells are now made in the database directly, in a
  second window.
- The second split the one leaf already on BUFx12f, repaired hold to the
  flow's 8 ps margin (335 buffers, 339 new or resized cells in all) and
  reached +1.7 ps at FF. Its detailed route gave 1,031, 680, 1,703 and 1,352
  violations in four passes, mostly M1 and M2 spacing, and was stopped.
- The third repaired to zero hold slack, the sign-off bar, and upsized clock
  leaves up to BUFx24 without splitting: 5 drivers upsized (clock slew 59.3 ps
  at TT), 2 hold buffers and 2 delay cells, 14 nets to route. Its first pass
  still ended with 660 violations of the same kinds, although only 14 nets
  had changed, and it was stopped.

Sign-off's own routing check passes on the database that the ECO read, so
the violations arise in the ECO session itself and not from the edits. A
probe that loaded the same database and ran detailed_route with no edit at
all started from track assignment over every net (184,420 vertical wires)
and had 232 violations at half of its first pass, when it was stopped. The
router in that session routes the whole partition again from its guides
rather than the edited nets alone. Until that is found the signed-off partition is the
flow's own database, and make engine-eco stays out of make signoff.

The partition met setup before the ECO (+1.2 ps at SS on the flow's own
extraction). The one hold endpoint that the flow's repair could not mend at
FF (-4.7 ps) is the first register of chain 1, fed from ``scan_in[1]``,
whose minimum input delay is 0. Two HB1xp67 delay cells ahead of its shift
input gave +1.7 ps. The first attempt made them with insert_buffer, which
stopped the incremental router (GRT-0013, a net made by the hold repair in
the same window), so the delay cells are now made in the database directly,
in a second incremental window.

The flow's own drop analysis fell from 8.23 % (run R09) to 0.43 % on VDD, and
the band above the memories is gone (runs/pictures/mrg_engine_ir_drop_r11.png).
On the database before the ECO, sign-off's ir check gave 0.52 % (3.29 mV) at
70.1 mW, of which the memories take 57.4 mW.

3. Clock tree
=============

The routed clock window of 363.0 to 466.4 ps is wider than run R09's
(369.0 to 428.2 ps). Reading the clock paths of the routed database at SS
showed three things.

- The tree builder treats the 108 clock gates as macro sinks. It puts five
  delay buffers (about 150 ps) ahead of the register tree's root and five
  more ahead of the gates' leaves, to balance the gates' own subtrees.
- A trial without that insertion delay (``-no_insertion_delay``, tree only,
  not routed) clocked ungated registers at 255 to 280 ps and gated ones at
  320 to 470 ps with placement parasitics. The gates with 128 and 256 sinks
  have the deepest subtrees and set the latest arrival.
- The latest registers, 40 of them between 480 and 505 ps, sit below four
  balance stages. clock_balance.tcl gave stages in the same round to a
  buffer and to a leaf below it, each against its own latest sink, so the
  branch was delayed twice. Its last figure (529.6 ps against a target of
  470.6 ps) showed the overshoot already on the tree.

A fix to the balance (stages counted once down a branch) and clock gates of
large groups fed from a higher level of the tree are the next steps. Neither
ran here, since the partition would have to be routed again.

4. Sign-off
===========

``signoff`` ran every check of the partition in one run with ``--record``
on the flow's own routed database and GDS, which wrote runs/signoff.csv
(15 figures). The results follow. Two checks failed only because their
pending rows (ir, record) had nothing left to cover, and the rows were
removed afterwards.

=============  ==========================================================
Check          Result
=============  ==========================================================
lock, design   pass
bench          pass (15 items)
coverage       pass
mutants        pass (4 survivors listed in the run's notes)
gatesim        pass
size, equiv    pass
rtl            pass
structure      pass
crossings      pass
placement      pass
macros, grid   pass
routing        pass (279,650 um of signal wire, no violation)
antenna        not applicable (the kit has no antenna rules)
power          pass, 70.1 mW
ir             pass, 0.52 % (3.29 mV) against 1 %
drc            pass (49 of 243 windows drawn)
lvs            pass
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
goals          pass
slack          fails on hold: -5.7 ps at SS (7 endpoints, b_wr_data into
               the write stage), -6.1 ps at TT and -8.0 ps at FF (scan_in[1]
               into chain 1's first register); setup +5.7 ps
clocks         fails: clock slew 67.6 ps against 60 ps at TT on one pin,
               and port skew 71.1 ps against 45.5 ps at SS on 31 of 446
               port registers, below the branches delayed twice
electrical     fails: scan_out[0] to [3] without a port buffer, since
               global placement's remove_buffers took out the stitcher's
               BUFx2
=============  ==========================================================

Run R09's setup miss of -9.1 ps is gone, and so are its IR drop and two of
its three hold groups. The port buffers need a dont_touch mark in
scan_stitch.tcl, which was not made here because the partition would have
to be placed and routed again.
