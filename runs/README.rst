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
two attempts ended on pins without access point) and wrote no database.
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
