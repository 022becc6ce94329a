==========================================
Tolima-MRG Runs
==========================================

.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

1. Table of Runs
================

Each run that decided something has a record beside this file. Timing is at
the SS corner with the specification's uncertainty and derates, ideal clocks
and placement parasitics. Hold, global-route overflow and DRC are given only
where the run reached the stage that measures them. The runs are listed in the
following table.

=====  ==========  =======  ===========  ========  ===========  ======  ========  =====  =========
Run    Level       Commit   Stage        WNS (ps)  TNS (ps)     Hold    Overflow  DRC    Area um2
=====  ==========  =======  ===========  ========  ===========  ======  ========  =====  =========
R01    mrg_engine  d7d98f3  placed       -208.7    -364,938.6   \-      \-        \-     13,329
R02    both        d7d98f3  bench        \-        \-           \-      \-        \-     \-
R03    mrg_engine  3fb5fca  placed       -193.8    -117,642.8   \-      \-        \-     10,829
R04    tolima_mrg  fea725e  placed, GR   +28.8     0.0          \-      0         \-     87,046
R05    mrg_engine  f6e7ad7  placed       +33.9     0.0          \-      \-        \-     10,889
R06    both        f6e7ad7  mutants      \-        \-           \-      \-        \-     \-
R07    mrg_engine  4cb31fb  placed       +33.4     0.0          \-      \-        \-     10,885
R07    tolima_mrg  4cb31fb  placed, GR   -7.4      -12.3        \-      0         \-     92,113
R08    mrg_engine  810c5b5  tree         -37.7     -45.5        -100    \-        \-     \-
R09    mrg_engine  3b8596f  routed, GDS  -9.1      -315         -13.8   0         0      11,980
R10    tolima_mrg  3b8596f  tree, GR     +8.0      0.0          +8.0    overflow  \-     \-
R11    mrg_engine  4301269  routed, GDS  +5.7      0.0          -8.0    0         0      11,878
R12    tolima_mrg  e11d2ce  routed, GDS  -71.3     -462         -9.9    0         0      92,435
R13    mrg_engine  12ec55c  routed, GDS  +6.6      0.0          -1.3    0         0      12,080
R14    tolima_mrg  4520e82  tree, GR     -15.7     -15.7        +20.0   0         \-     92,731
R15    mrg_engine  8aa4054  ECO route    \-        \-           \-      \-        \-     \-
R16    tolima_mrg  1f0732b  routed, GDS  -32.2     -54.6        -20.9   0         1      92,710
R17    tolima_mrg  f7646a1  tree, GR     +25.9     0.0          -2.2    0         \-     \-
R18    tolima_mrg  c22a7b5  routed, GDS  -0.5      -0.5         -0.7    0         2      \-
R19    mrg_engine  f7646a1  ECO, GDS     +11.3     0.0          +1.5    0         0      \-
R20    tolima_mrg  a9d9f6f  tree, GR     \-        \-           \-      0         \-     \-
R21    tolima_mrg  a9470f9  routed, GDS  -52.2     -417.6       +3.3    0         0      \-
R22    tolima_mrg  a9d9f6f  ECO, GDS     +2.5      0.0          +2.1    0         2      \-
R23    tolima_mrg  08f0908  ECO route    \-        \-           \-      \-        \-     \-
R24    tolima_mrg  661a9ed  ECO route    \-        \-           \-      \-        \-     \-
R25    tolima_mrg  34ea3dc  ECO route    +10.4     \-           +10.1   \-        476    \-
R26    tolima_mrg  34ea3dc  ECO route    +10.4     \-           +10.1   \-        2      \-
R27    tolima_mrg  34ea3dc  ECO route    +10.4     \-           +10.1   \-        177    \-
R28    tolima_mrg  c5343a5  route fix    \-        \-           \-      \-        2      \-
R29    mrg_engine  34ea3dc  tree         +1.9      \-           +11.8   \-        \-     \-
R30    mrg_engine  0354cc3  GR           +1.5      \-           +9.7    0         \-     \-
R31    tolima_mrg  0354cc3  tree, GR     +26.1     \-           +20.0   0         \-     \-
R32    mrg_engine  1bdf301  routed, GDS  -6.2      -34.1        -1.8    0         0      5,711
R33    mrg_engine  dc4388f  ECO, GDS     +2.9      0.0          +7.4    0         0      5,711
R33    tolima_mrg  dc4388f  tree, GR     +13.6     \-           +13.3   38,011    \-     \-
R34    tolima_mrg  67a7234  routed       \-        \-           \-      0         0      \-
R34    tolima_mrg  e6390af  routed       \-        \-           \-      0         0      \-
R35    tolima_mrg  07db6fb  ECO, GDS     +20.7     0.0          +10.1   0         24     3,888
R35    tolima_mrg  3226885  ECO, GDS     +26.9     0.0          +10.0   0         0      3,879
R36    mrg_engine  07db6fb  latency      \-        \-           \-      \-        \-     \-
R37    mrg_engine  ab637ba  release      +2.9      0.0          +7.4    0         0      5,711
R37    tolima_mrg  ab637ba  release      +26.9     0.0          +10.0   0         0      3,879
R38    mrg_engine  905f7e1  clean, GDS   +12.3     0.0          +7.8    0         0      5,718
R38    tolima_mrg  905f7e1  clean, GDS   +19.8     0.0          +11.1   0         0      3,887
R39    mrg_engine  f49941b  latency      \-        \-           \-      \-        \-     \-
R40    mrg_engine  7233e9e  clean, GDS   +11.6     0.0          +6.8    0         0      5,825
R40    tolima_mrg  7233e9e  clean, GDS   +21.6     0.0          +9.8    0         0      3,883
R41    mrg_engine  4976476  latency      \-        \-           \-      \-        \-     \-
R42    mrg_engine  f8b5eb0  clean, GDS   +20.0     0.0          +7.8    0         0      5,837
R42    tolima_mrg  f8b5eb0  clean, GDS   +48.4     0.0          +7.4    0         1      3,883
R43    tolima_mrg  c145150  patch, GDS   +51.2     0.0          -2.2    0         0      3,883
R43    tolima_mrg  ed867e4  ECO 2, GDS   +53.4     0.0          +10.7   0         0      3,885
=====  ==========  =======  ===========  ========  ===========  ======  ========  =====  =========

R01 ran on an uncommitted working tree close to d7d98f3 (its record says
how). From R08 on, timing is with propagated clocks. R08's figures are after
the tree's repair, stopped in hold repair. R09's are sign-off's on the routed
and extracted database (hold at SS). R10's are the repair's own after the
tree against the partition's tree views, with the 8 ps hold margin. R11's,
R12's, R13's and R16's are sign-off's (hold at FF). R04's area counts the
four partitions and the memories, and R04's first placement, against a
stand-in partition, is in the same record. R12's and R16's areas count the
top's cells, the partitions and the memories. R14's figures are the
repair's own at global route (hold at SS, with the flow's margin of 20 ps);
R14 ran against R13's tree-stage views and was stopped in detailed routing
with 10 violations at the end of a session. R15's ECO round stopped in
detailed routing and wrote no database. R16's DRC is the router's count, one
short that sign-off's routing check finds too. R17's figures are the
repair's own at global route (hold the worst over both corners). R18's are
sign-off's timing group on its routed database (hold at FF), and its DRC is
the router's count; its global-route figures are in its record. R19's are sign-off's on the ECO's routed database (hold
at FF); its sign-off passes. R20 was stopped in the incremental route
after its global-route repair. R21's figures are sign-off's whole run on
its routed database before any ECO, against the partition's base views
(hold at FF); at global route a new session had read +25.4 and +14.0 ps. R22's are sign-off's whole run on the
first ECO of R18's routed top (hold at FF), and its DRC is the router's
count, which sign-off's routing check finds too. R23's second ECO round was
stopped in detailed routing and wrote no database. R24's ECO round on
R21 was stopped in its route (about 424 violations from its fifth pass, and
two attempts ended on pins without access point) and wrote no database. R32's figures are sign-off's whole run on the flow's routed partition before its ECO (hold at FF); its ECO round and the top's stop at global route are in its record.
R34 is a trial top with the dispatcher as before commit fc6cddd, built in a worktree and routed to no fault; it was not signed off and its timing was not read. R33's partition figures are sign-off's whole run on the ECO's routed database (hold at FF), which passes; its top figures are the tree stage's repair session (hold at FF, placement parasitics), and the overflow that of a diagnostic global route with two extra passes on the same database, after the flow's own route was stopped unconverged.
R35's figures are sign-off's whole run on the top's ECO database (hold at
FF, area of the top's own cells): the first row is the ECO of the route that
ended with 3 faults, whose 24 DRC markers are the deck's W.3 rule on the
trunk, and the second the top rebuilt from its tree stage with the wider
trunk. R38 is ``make signoff`` from a clean checkout of 905f7e1 (sign-off's whole run, hold at FF), whose partition failed only the RTL comparison, and R40 the same from a clean checkout of 7233e9e with the latency change of R39, both levels passing sign-off. R36 is a latency trial in simulation on a branch of 07db6fb, R39 a
third attempt in simulation on a branch of 905f7e1, and R41 a change to its
late group in simulation on a branch of 61860e0.
R42 is ``make signoff`` from a clean checkout of f8b5eb0 with the reset
fixes, whose partition passes sign-off and whose top keeps one short
(sign-off's whole run, hold at FF). R43's rows are sign-off's whole runs on
R42's routed top after its patch stage (first row) and after its second
timing round (second row), hold at FF. R37's are the
release runs of sign-off on the databases of R33 and R35 (hold at FF).
R25, R26 and R27 are that round again (R25 and R26 on commit 34ea3dc less
its rerouting of nets with a non-default rule): their timing is the
round's own session after its edits (hold at FF), and their DRC the
router's count when each was stopped, after its second pass (R25), in its
58th pass (R26, two faults from its 15th) and after its eleventh pass in a
second attempt (R27). None wrote a database.
R28's DRC is the router's count at the 32nd pass of the route fix
stage's first trial on R22's routed top, when its record was written;
the stage ends with the session. R29's are the partition's tree stage's own session with SLVT tree buffers
(placement parasitics; hold the worst after its repair, against a 12 ps
margin).

2. Records
==========

- R01: partition placement at ``LANES`` = 4, and the choice of ``LANES`` = 2.
- R02: the bench on the RTL as synthesis reads it.
- R03: partition placement at ``LANES`` = 2, and the write-stage path.
- R04: top placement, with a stand-in and with the real partition.
- R05: partition placement after the job-end registers, meeting setup.
- R06: mutants at both levels and the survivors.
- R07: both levels placed on the final outline.
- R08: the partition's first clock tree with stitched chains, and its fixes.
- R09: the partition through routing and GDS, and its sign-off.
- R10: the top's clock tree, partition trunk and global route overflow.
- R11: the partition with the new grid and port buffers, its ECO rounds and
  its whole sign-off run.
- R12: the top through routing and GDS, and its sign-off in groups.
- R13: the partition with the tree fixes of R11's sign-off, its hold margin
  and its buffer cap, to detailed route.
- R14: the top with the denser grid, split leaves and repair margins, against
  R13's tree views, to a detailed route stopped at 10 violations.
- R15: the partition's timing ECO against sign-off's extraction, whose route
  stopped on pins without access point.
- R16: the top against R13's routed views to GDS, and its whole sign-off.
- R17: the top synthesised again against R13's routed LEF, to global route.
- R18: the top from R17's synthesis with the tree stage's repair in a
  session of its own, to GDS and sign-off's timing group.
- R19: the partition's timing ECO with every net routed again, to GDS and
  a passing sign-off.
- R20: the top with the south ports cleared and the ``scan_out`` buffers,
  stopped in global routing.
- R21: the top with three M7 pairs over each partition, routed, and its
  whole sign-off before any ECO.
- R22: the first timing ECO on R18's routed top, and its whole sign-off.
- R23: a second ECO round on R22, stopped in detailed routing.
- R24: the timing ECO on R21's routed top, stopped in detailed routing.
- R25: that ECO with the router's report after every pass, which placed
  the faults on the clock roots' kept wires.
- R26: that ECO with every net routed again from its guides, down to two
  faults at partition pins, stopped in the router's last passes.
- R27: that ECO with the clock roots routed again and other wires kept,
  stopped at 177 faults.
- R28: the route fix stage's first trial, on R22's routed top, down to the
  two faults at partition 1's west pins that it was for.
- R29: the partition's tree stage with SLVT buffers, judged at the tree
  against the base tree's latency and hold buffers.
- R30: the partition with its clock gates copied to the tree's leaf level,
  SLVT tree buffers, chains reordered by leaf and 0.3 um edge pins (run
  v2), with the tree trials that chose its settings.
- R31: the top's trunk of four SLVT stages, its clock gate copies, the
  ``scan_out`` repeaters and the strips sized on the placed buffers, judged
  at the tree and global route against R19's views.
- R32: both levels rebuilt from the checkout; the partition's sign-off
  failed on setup, hold and the rtl check, and the top stopped at pin access.
- R33: the rtl check's failure traced to the chains reordered by leaf, the
  partition's ECO and its passing sign-off, the pin notches widened to the
  wide-metal spacing, and the top's global route, which overflows in the
  west strip.
- R34: a trial top with the earlier dispatcher, routed with no fault once
  the trunk's rule kept to the clock's layers, and the flat clock check on
  it (insertion 490.3 ps, skew 109.0 ps), and again with the trunk's
  allowance for the top's routed latency (447.1 ps, 71.4 ps).

3. Status Notes
===============

These notes were the README's status up to run R30. Later runs are in the
table and their records.

The partition ``mrg_engine`` is signed off: `signoff run signoff/mrg_engine.toml
-D variant=eco` gives SIGNOFF PASS with 28 checks on the database of its
timing ECO (run R19, which routes every net again from its guides), setup
+11.3 ps at SS and hold +1.5 ps at FF. The top is not signed off.

The top has two whole sign-off runs of note. Run R22, one round of the
timing ECO (``flow/common/eco.tcl``, ``make top-eco``) on run R18's routed top
against the signed-off partition, read setup +2.5 ps at SS and hold +2.1 ps
at FF in both modes, and passed clock slew, the deck (drc), lvs, levels and
macros; it missed slew at the 16 ``scan_out`` buffers' inputs (821.5 ps, the
buffers then stood at the south ports), 2 router faults on M6 at partition
1's west edge, and static drop on VSS (2.46 %) through the single M7 pair
over each partition. Run R21, the flow of commit a9470f9 with three M7
pairs over each partition, routed without fault (0 violations at the
router's 35th pass) and its whole sign-off run, before any ECO and against
the partition's base views, passes the drop (VSS 1.48 %, VDD 1.04 %),
routing, lvs and the deck (drc) with the three pairs; it misses setup at SS (-52.2 ps, 14 endpoints
in the dispatcher), clock slew behind the job clock gate (96.8 ps at TT)
and slew at 8 ``scan_out`` buffers' outputs and 9 dispatcher nets (up to
455.0 ps at SS), all of which the ECO round is for; its levels check fails
because the partition's base views are not the signed-off ones. That round on R21 (runs
R24 to R27, with 15 ps of hold margin at the partitions' pins) reads setup
+10.4 ps, hold +10.1 ps and clock slew 46.4 ps in its own session after its
edits, with the 67 slew misses that it finds mended, but none of its routes
has yet written a database. With the unedited nets' wires kept, the
router held about 424 faults, most of them on the kept wires of the gated
clock roots (runs R24 and R25), and 177 with those roots routed again (run
R27); with every net routed again from its guides it came down to two
faults at partition pins by its 15th pass and then spent over an hour in
its last passes (run R26). A stage of its own (``flow/common/route_fix.tcl``)
now takes such faults on the routed database; its first trial, on run
R22's top, cleared the faults on the kept clock roots by its fourth pass
but was left with R22's two faults at partition 1's west pins (run R28).
Those faults, and R26's, sit at partition pins, which the partition's LEF
draws as small M4 and M6 shapes flush with its edges, beside an
obstruction on M1 to M6 that covers the whole block. The flat
clock insertion is 669.5 ps and the flat skew 107.8 ps (run R22). `make
signoff` has not run end to end from a clean checkout; its stages ran one
by one in runs R13, R18, R19, R21 and R22.

RTL freeze. The RTL is frozen at commit 9ec2d59, the RTL that both levels
were laid out from. A later RTL change needs a reason from a report, a review
finding or a failing test.

Closed:

- Specification, interface, memory map and both review tables in ``doc/``.
- Bit-exact model, checked against a plain merge at LANES = 4 and 2.
- RTL of every unit at full size, LANES = 2.
- Bench of twelve runs, all passing, with the workload figure of 1.000;
  coverage passes at both levels; latency, scan shift, four-state reset and
  memory-model tests.
- Scan chains stitched by location at both levels (19 chains), clock trees
  with memories on the register tree, and the top's own trunk.
- Both levels to GDS; the partition's grid now feeds the rows above its
  memories (IR drop 5.40 % in run R09, 0.52 % in run R11); the top's global
  route overflow of run R10 is gone.
- The partition's clock slew (52.7 ps at TT) and port skew (32.1 ps) and the
  port buffers of both levels pass at sign-off (runs R13 and R16), and the
  top's denser grid brings its drop with the partitions' power to 1.05 % and
  1.55 % (run R16).
- The top's func mode holds the partitions' ``scan_out`` at 0, as each chain's
  AND with ``scan_en`` does, and the scan shift test checks every ``scan_out``
  bit at 0 with ``scan_en`` low at both levels (passing on runs R13, R16 and
  R22).
- The top's setup and hold at sign-off (run R22), its clock slew behind the
  job clock gate (two leaves split by the ECO), its drc with the 0.544 um M7
  pair, and its levels and macros checks against the signed-off partition.
- The top's static drop with three 0.544 um M7 pairs over each partition:
  VSS 1.48 % and VDD 1.04 % at sign-off (run R21, against 2.46 % with one
  pair), and its route without fault at partition pins (run R21).
- Review case S4: bench run ``job_boundary`` sends, during a long job on
  engines 0 and 2, the streams of eleven short jobs of other K released
  before they are queued. It fails on the RTL before commit 9ec2d59, whose
  west port let those streams in. Their last rows overflow the write
  stage's eight runs of last rows and a long job's last group is read wrong
  (a scratch copy with sixteen runs passed). A K that differs alone did not
  fail there, since the head run's end is sized again from the K register
  every cycle.

Open:

- The ECO round on run R21's routed top (runs R24 to R27, stopped in their
  routes): setup at SS, clock slew behind the job clock gate and the slew
  misses of R21 wait for it. ``make top-eco`` now routes every net again
  (run R26's setting) and hands faults that the route leaves to
  ``flow/common/route_fix.tcl``; that chain has not yet run end to end.
- Router faults at the partitions' edge pins (runs R22, R26, R28): the
  partition's abstract draws its pins as M4 shapes of 0.084 by 0.024 um
  (422) and M6 shapes of 0.069 by 0.032 um (158) flush with its edges, and
  obstructs M1 to M6 over the whole block; the abstract may need the
  obstruction held back at the pins, or longer pins, which means new
  partition views. Not tried.
- The router's last passes on the top: run R26 spent over an hour on two
  faults at partition pins (pass 51 took 27 minutes, pass 58 91 minutes),
  as run R23's fifth pass stalled for 28 minutes; ``DETAILED_ROUTE_END_ITERATION``
  is not set, so a stalled pass holds the round.
- Slew at the ``scan_out`` buffers' outputs: ``BUFx2_ASAP7_75t_L`` beside each
  partition's west pin drives up to about 330 um of wire to the south
  ports (455.0 ps at SS on run R21).
- Flat hold at FF, -1.1 ps on 4 endpoints into partition 3's write stage
  (run R22), for which the ECO now keeps 15 ps at the partitions' pins; flat
  insertion delay and skew (669.5 and 107.8 ps). The trunk takes 264 ps to
  the partitions' pins and the routed partition 346 to 417 ps inside, so
  the cap of 595 ps cannot be met by balancing: the partition's own latency
  has to come down. About 200 ps of the partition's latest clock path is
  delay added to meet its gated branches, all in LVT cells (a probe on run
  R19); its tree stage with SLVT buffers (run R29, not committed to the
  flow) brought the latest register from 456.3 to 390.1 ps at the tree and
  its hold buffers from 10,476 to 4,514. With the present trunk that still
  leaves about 625 ps flat, so the trunk has to come down too.
- Starting utilization of the top's strips, 51.50 % (run R21).
- Sustained latency at K = 3 and 4 (26 and 36 cycles).

Known weaknesses:

- At LANES = 2 a stretch of merged records taken from one side only runs at
  half rate, because each of its rows needs a key read and a value read on the
  side's single port while a full-rate source writes every other cycle. The
  sustained workload on interleaved keys is unaffected.
- In steady running at K = 3 and 4 a vector waits in the window for the
  earlier groups' passes, so latency exceeds 16 cycles there.
- Hold repair adds about 11,100 buffers to the partition at its 12 ps
  margin (run R13), most of them on shift inputs fed straight from the
  previous register. At 20 ps the repair stopped at its buffer cap.
- The project bench runs at the RTL's default LANES only, because a bench may
  not override parameters, so an ``[[extra_bench]]`` at LANES = 4 would break
  sign-off's bench rules. LANES = 4 is held by ``tests/lanes4/run.sh``, an
  engine bench outside sign-off on cases that the model writes at four
  lanes; it counts for neither coverage nor mutants.
- Mutants: with the present bench the partition catches 28 of 30 and 14 of
  20 in control logic (70 %, at its bar), and the top 28 of 30 and 17 of 20.
  The bench sets every element valid bit of a sample beat, which the port
  ignores, and run ``split`` now catches the top's sample-beat survivor
  (``mrg_input.sv`` 103), which left the top at 16 of 20. The other
  survivors are those of run record R06 and no case has reached them. In
  an instrumented scratch copy of the RTL, no bench run and no random stress
  case had a value row captured as the permute popped its side's only row
  (``mrg_permute.sv`` 125), or a group arriving as the pending group was looked
  up (``mrg_match.sv`` 141). The write stage's runs (238) hold one job's last
  rows per side behind the west port's ready, and engine 0's lower bound
  (``mrg_engine.sv`` 80) is always open.
- The ECO's detailed route routes the whole partition again from its guides
  (a probe with no edit started from track assignment over every net and
  had 232 violations at half of its first pass), although sign-off's routing
  check finds its input clean. How to keep the existing wires is not found.
  In run R15 it also stopped three times on shift-enable pins without access
  point (DRT-1231), on nets that the round had not edited.
- The scan shift test now ends its shift with a fill that leaves every
  chain's last stage at 1 and reads ``scan_out`` at 0 twice before the first
  functional edge, so a missing gate shows whatever the last register loads
  with reset held. It has run only on placed netlists, written from the
  databases of ``make engine-gpl`` and of `make top-place
  ENGINE_VIEW_STAGE=place`, not on routed ones. There it passed at both
  levels. It failed with the gate of top chain 17 removed and that chain's
  last flop tied to load 1 (``--break-gate --gate-chain 17 --hold-zero``), a
  fault on which the test as it stood before passed, and on the same fault
  at partition chain 3.
- The partition's ECO session reads port budgets against a mean-arrival
  register of its own three-corner session, which differs from sign-off's
  one-corner sessions by about 6 ps on port paths at FF (run R15), so its
  hold margin of 8 ps stands for that difference. Up to commit a9d9f6f the
  ECO read the constraints before the extraction, so the register was
  chosen without wire parasitics; on the top that put the port budgets
  30.8 ps off sign-off's at FF (run R22). The partition's signed-off ECO
  (run R19) was made that way.
- The partition's ECO (``make engine-eco``) reads sign-off's extraction, whose
  net names leave the '/' of the gated trees' nets bare; OpenROAD then finds
  no parasitics for those nets (968 such names in the partition; 688
  drivers without parasitics on the top in a probe), so that round timed its
  gated trees without their wires. The round now logs the count (FLW-1033).
- Run R20's global-route stage stalled in its incremental route after the
  repair (70 minutes, against 45 s in run R18), and its hold repair put 1
  buffer on 335 ends; the cause was not found, and run R21 did not stall.
- When the ECO's route stops on a pin without access point (DRT-1231), the
  round unroutes the nets of the cells within 2 um of the blocked cell (6 um
  if the same pin stops it again) and routes the whole block again from its
  first pass; an attempt costs up to 1.5 hours on the top (runs R24 and
  R27). In run R27 the pin that stopped it was the one that first stopped
  run R24 (a splitter key register's D input); with every net routed again
  (run R26) no pin stopped the route. Why that pin loses its access was not
  found.
- The router counts the kept wires of the gated clock roots, which carry
  the tree's non-default rule, as faults against the rails (234 of 476
  faults after run R25's second pass); the ECO routes those nets again
  (``ECO_REROUTE_NDR``), but why the router reads wires that it drew itself
  as faults was not looked into.
