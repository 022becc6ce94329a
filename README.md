# Tolima-MRG

Tolima-MRG is the sorted key-value merge engine of a sparse-tensor and
database accelerator. It merges two sorted key-value arrays into one result
stream, and a pattern table chosen per job makes the same hardware compute
union, intersection, difference, sort, inner join, left join and range match,
with INT32 add, minimum, maximum, select or FP32 add on the values. The block
holds four identical merge engines, each hardened as the partition
`mrg_engine`, and the top `tolima_mrg`, which splits long jobs into four key
ranges, feeds the engines on the west edge and collects their results on the
east edge. It is built in ASAP7 at 1.1 GHz with 36 `fakeram_256x64` memories.

![Routed block, run R18](runs/pictures/tolima_mrg_routed_r18.png)

## Targets and results

The table gives each target of the specification against its measured
result, with the run (records in `runs/`) and the commit that made it. Timing
is at the SS corner with 30 ps of setup uncertainty and 5 % derates (10 % on
the memories); figures before detailed routing rest on placement or
global-route parasitics and are estimates.

| Target                                   | Limit               | Measured                                  | Run, commit         |
|------------------------------------------|---------------------|-------------------------------------------|---------------------|
| Core clock, partition, setup             | 909 ps, no negative slack | +11.3 ps at SS, routed after the timing ECO, sign-off | R19, f7646a1 (record fe03f92) |
| Core clock, partition, hold              | no negative slack   | +4.3 ps at SS, +5.8 ps at TT, +1.5 ps at FF, routed after the timing ECO, sign-off | R19, f7646a1 (record fe03f92) |
| Core clock, top, setup                   | no negative slack   | **-0.5 ps at SS (1 endpoint inside the dispatcher), routed, sign-off's timing checks; flat -2.9 ps (4 endpoints, ports into the west ready registers) (miss)** | R18, c22a7b5 |
| Core clock, top, hold                    | no negative slack   | **-0.7 ps at FF (1 endpoint, the port out_ready into partition 1), routed, sign-off's timing checks; flat -7.0 ps at FF (12 endpoints into the partitions' write-stage registers) (miss)**; flat +17.5 ps at SS | R18, c22a7b5 |
| Sustained throughput                     | 1.0 element/lane/cycle | 1.000 (LANES = 2)                      | bench workload, 7426ad4 |
| Latency, read to result, idle            | 16 cycles           | 11, 12, 14, 16 at K = 1 to 4              | latency test, 7426ad4 |
| Latency, read to result, sustained       | 16 cycles           | 13, 16 at K = 1, 2; **26, 36 at K = 3, 4 (miss)** | latency test, 7426ad4 |
| Starting utilization, partition          | 52 %                | 52.5 % of the core at the floorplan       | R11, 4301269, scripts/check_utilization.tcl |
| Starting utilization, top strips         | 52 %                | **51.49 % of both strips, one buffer outside them (miss)**; 51.5 % in R16 | R18, scripts/check_utilization.tcl |
| Plain channels between partitions        | 12 um               | 8.35 um (all channels pass)               | R16, scripts/check_channels.tcl |
| Block aspect (height to width)           | 1.2                 | 1.201 (295.3 x 354.5 um)                  | R12                 |
| Memories                                 | 36 fakeram_256x64   | 36 (32 in the partitions, 4 in the top)   | R12                 |
| Clock insertion delay, flat              | 595 ps              | **672.9 ps (miss)**                       | R18, scripts/check_clock_tree.tcl |
| Clock skew, flat                         | 100 ps              | **110.7 ps over 33,376 clk sinks (miss)**; ring_clk 11.4 ps | R18, scripts/check_clock_tree.tcl |
| Withdrawn memory in netlists and databases | none              | none found                                | CI, R16 databases   |
| Partition cells at synthesis             | about 26,000        | 35,095 (LANES = 2); 54,095 at LANES = 4   | R11, R01            |
| Top cells at synthesis                   | about 16,000        | 21,946                                    | R12                 |
| Mutants caught, partition / top          | 85 % and 70 %       | partition 93.3 % and 70 %, top 93.3 % and 80 % | R13, R16       |
| Coverage, lines and branches             | 90 %                | partition 99.8 % and 99.8 %, top 97.8 % and 96.6 % | R13, R16   |
| SLVT share of cells                      | 25 %                | 11.3 % partition, 6.8 % top               | R13, R16, scripts/check_vt_share.tcl |
| Static IR drop                           | 1 % partition, 2 % top | 0.52 % partition (3.29 mV); top 1.05 % VDD, 1.55 % VSS with the partitions' own power | R19, R16 |
| Routing, DRC, LVS, GDS                   | clean               | partition clean after its ECO (routing, drc and lvs pass, R19); top lvs passes (R16), **router's count 2 faults on M6 at partition edges (R18), 4 M7.W.2 markers on R16's M7 pair (miss)** | R19, R16, R18 |

## Status

The partition `mrg_engine` is signed off: `signoff run signoff/mrg_engine.toml
-D variant=eco` gives SIGNOFF PASS with 28 checks on the database of its
timing ECO (run R19, which routes every net again from its guides), setup
+11.3 ps at SS and hold +1.5 ps at FF. The top is not signed off. Its last
whole sign-off run (run R16) missed setup by 32.2 ps into the dispatcher's
job clock gate, hold at FF by 20.9 ps on 364 paths from its input registers
into the partitions' write ports, slew on 4 pins, one routing short at
partition 3's east pins, M7's maximum width on the pair of M7 straps over the
partitions' supply midline, the macros check (placement made against the
placed partition's LEF) and the levels check (the partition then failed).
Each miss stands in `signoff/pending` with its figure.

Run R18 builds the top again from run R17's synthesis against the routed
partition's LEF, with the narrower M7 pair and with the repair after the
tree in a session of its own, since the tree stage's session read hold at
FF about 17 ps better than any later session. It is routed (2 router faults
left at partition edges) and has its GDS with the ECO's partition. Sign-off's
timing group on it reads setup -0.5 ps at SS and hold -0.7 ps at FF, one end
each; clock slew at TT misses on 4 registers behind the job clock gate, slew
on 4 pins, and 16 `scan_out` ports lack a buffer. A whole sign-off run on it
has not been made. The flat clock insertion is 672.9 ps and the flat skew
110.7 ps (run R18). `make signoff` has not run end to end from a clean
checkout; its stages ran one by one in runs R13, R16, R18 and R19.

**RTL freeze.** The RTL is frozen at commit 9ec2d59, the RTL that both levels
were laid out from. A later RTL change needs a reason from a report, a review
finding or a failing test.

Closed:
- Specification, interface, memory map and both review tables in `doc/`.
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
- The top's func mode holds the partitions' `scan_out` at 0, as each chain's
  AND with `scan_en` does, and the scan shift test checks every `scan_out`
  bit at 0 with `scan_en` low at both levels (passing on runs R13 and R16).

Open:
- The top's whole sign-off on run R18's routed database (only the timing
  group ran): setup -0.5 ps at SS and hold -0.7 ps at FF on one end each,
  register clock slew 123.2 ps at TT on 4 registers behind the job clock
  gate, slew 374.8 ps on 4 pins, 16 `scan_out` ports without a buffer, and
  the router's 2 faults at partition edges. These are local; a scripted ECO
  on the routed database, or a route from R18's global route with the edge
  and port fixes, is next.
- The top's drc with the 0.544 um M7 pair (commit 7c26a50) and its macros
  and levels checks against the routed partition (run R18) are not yet
  judged in a whole run.
- The south ports under supply straps: fixed in the flow (commit 34ad3fd),
  not yet in a routed run.
- Flat insertion delay and skew (672.9 and 110.7 ps, run R18). The trunk
  takes 264 ps to the partitions' pins and the routed partition 346 to
  417 ps inside, so the cap of 595 ps cannot be met by balancing: the
  partition's own latency has to come down.
- Starting utilization of the top's strips, 51.49 % (run R18).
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
- Bench run `job_boundary` passed on the RTL before the west port held ready
  after a stream's end as well as after, so it does not show the hazard that
  the change removes (the write stage sizing a next job's last group with
  the running job's K). It needs a case whose last group arrives while a job
  of another K still runs.
- The project bench runs at the RTL's default LANES only, because a bench may
  not override parameters; LANES = 4 was checked on the engine-level suite
  used during development, which is not in the repository.
- The surviving mutants, which no generated case reaches yet, are listed in
  run record R06 and in the notes of run R11's sign-off.
- The ECO's detailed route routes the whole partition again from its guides
  (a probe with no edit started from track assignment over every net and
  had 232 violations at half of its first pass), although sign-off's routing
  check finds its input clean. How to keep the existing wires is not found.
  In run R15 it also stopped three times on shift-enable pins without access
  point (DRT-1231), on nets that the round had not edited.
- The scan shift test's functional phase runs with reset held, so a chain
  whose last register then holds 0 would not show a missing `scan_out`
  gate; the fault runs broke partition chain 0 and top chain 16, whose last
  registers hold 1.
- The partition's ECO session reads port budgets against a mean-arrival
  register of its own three-corner session, which differs from sign-off's
  one-corner sessions by about 6 ps on port paths at FF (run R15), so its
  hold margin of 8 ps stands for that difference.

## Layout of the repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog of the partition and the top, one module per file |
| `tb/`          | Top-level testbench and the simulation models of kit cells      |
| `model/`       | Bit-exact reference model and the generator of the bench cases  |
| `tests/`       | Bench cases, latency test and memory-model test                 |
| `constraints/` | SDC of both levels in the `func` and `shift` modes              |
| `flow/`        | Technology set-up and the flow with the team's Tcl hooks        |
| `scripts/`     | Project checks and the CI driver                                |
| `signoff/`     | Sign-off configurations, locked limits and the pending list     |
| `designs/`     | Design descriptions read by sign-off                            |
| `doc/`         | Specification, interface, memory map and design review          |
| `runs/`        | Table of runs, run records, pictures and report excerpts        |

## Tools

The project needs the tools of the machine image: OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, OpenSTA and Python 3, and the ASAP7 kit. Sign-off is the installed
`signoff` command, which the project needs and does not contain. `.ci/run`
installs the Debian packages it uses and checks that the other tools are
present.

## Building and testing

The test command is `make ci`. It checks the model, runs the sign-off
function checks (lock, design, bench, coverage and mutants) at both levels,
the latency test, the memory-model test, the flow through global placement of
the partition with its scan chains, placement, floorplan and utilization
checks, the early sign-off of both levels and the withdrawn-memory check, and
ends with a line `N passed, M failed`. Checks that fail while listed in `signoff/pending` are
reported as listed misses.

`make signoff` builds both levels from the checkout to GDS with their
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF
and SDC of each level, gathered in `build/handoff/`), runs `signoff` on the
partition and then on the top, and ends with the project's own checks
(`scripts/own_checks.sh`). Stages rerun when their inputs' content changes.
Other targets: `make platform`, `make engine-place`, `make engine-final`,
`make engine-abstract`, `make engine-eco`, `make engine-views`, `make top-place`,
`make top-final`, `make top-eco`.

## Project checks

The project's own checks cover what `signoff` does not measure. Each was run
once on a planted fault and failed, as the table says.

| Check                          | What it holds                                   | Seen to fail on                         |
|--------------------------------|-------------------------------------------------|-----------------------------------------|
| `model/check_model.py`         | Model against a plain merge, LANES = 4 and 2    | `--self-test`: one corrupted table entry (in CI) |
| `tests/memory_model/run.sh`    | Write over write on the corrected memory model  | `--kit`: the kit's model, which ORs writes (in CI) |
| `tests/latency/run.sh`         | Read-to-result latency, 16 cycles at most       | `--limit 8` (in CI)                     |
| `scripts/check_withdrawn.sh`   | No fakeram_256x128 in any netlist, LEF list or database | the kit's own platform folder (in CI) |
| `flow/common/check_placed.tcl` | Unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies | a planted SDC line that matches nothing, and a moved memory |
| `scripts/check_floorplan.tcl`  | Utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers, channels | a moved macro, an unmirrored memory, a plain flop, a pin and a wire on M7, a cell in a halo, a moved partition |
| `scripts/check_vt_share.tcl`   | SLVT share at most 25 %                          | `LIMIT=10` on the placed partition      |
| `scripts/check_utilization.tcl` | Starting utilization 52 %, partition core and the top's two strips | `TARGET=40` on the partition's floorplan (in CI) |
| `scripts/check_channels.tcl`   | Plain channels at most 12 um                     | `LIMIT=8` on the placed top             |
| `scripts/check_clock_tree.tcl` | Flat insertion delay at most 595 ps and skew at most 100 ps over all five levels, SS | `LIMIT_INSERTION=400` |
| `scripts/flat_sta.sh`          | Flat setup and hold of both netlists with their parasitics, func and shift, SS and FF | negative slack on the placed netlists |
| `tests/scan/run.sh`            | Every chain of both levels flushes at the gates  | `--break`: two shift inputs swapped     |
| `tests/reset_x/run.sh`         | No control output unknown after reset, four-state gates in Icarus | `--no-reset`                 |
