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

![Placed block, run R07](runs/pictures/tolima_mrg_place.png)

## Targets and results

The table gives each target of the specification against its measured
result, with the run (records in `runs/`) and the commit that made it. Timing
is at the SS corner with 30 ps of setup uncertainty and 5 % derates (10 % on
the memories), with ideal clocks and placement parasitics, so it is an
estimate until the clock tree and routing exist.

| Target                                   | Limit               | Measured                                  | Run, commit         |
|------------------------------------------|---------------------|-------------------------------------------|---------------------|
| Core clock, partition, setup after place | 909 ps, WNS >= -45  | +33.4 ps, TNS 0                           | R07, 4cb31fb        |
| Core clock, top, setup after place       | 909 ps, WNS >= -45  | -7.4 ps, TNS -12.3 ps (estimate)          | R07, 4cb31fb        |
| Sustained throughput                     | 1.0 element/lane/cycle | 1.000 (LANES = 2)                      | bench workload, f6e7ad7 |
| Latency, read to result                  | 16 cycles           | 11, 12, 14, 16 idle at K = 1 to 4; 13 sustained | latency test, f6e7ad7 |
| Starting utilization, partition          | 52 %                | 52.5 % at the floorplan                   | R07, 4cb31fb        |
| Starting utilization, top strips         | 52 %                | 51.9 %                                    | R07, 4cb31fb        |
| Plain channels between partitions        | 12 um               | 8.37 um                                   | R07, 4cb31fb        |
| Block aspect (height to width)           | 1.2                 | 1.201 (295.2 x 354.5 um)                  | R07, 4cb31fb        |
| Memories                                 | 36 fakeram_256x64   | 36 (32 in the partitions, 4 in the top)   | R07, 4cb31fb        |
| Withdrawn memory in netlists and databases | none              | none found                                | CI of this landing  |
| Partition cells at synthesis             | about 26,000        | 35,103 (LANES = 2); 54,095 at LANES = 4   | R05, R01            |
| Top cells at synthesis                   | about 16,000        | 21,929                                    | R07, 4cb31fb        |
| Mutants caught, partition / top          | 85 % and 70 %       | 28/30 and 14/20; 27/30 and 15/20          | R06, f6e7ad7        |
| Coverage, lines and branches             | 90 %                | passes at both levels                     | signoff whole run, f6e7ad7 |
| SLVT share of cells                      | 25 %                | 15.3 % partition, 11.9 % top (placed)     | R07, scripts/check_vt_share.tcl |
| Clock insertion delay                    | 595 ps              | not measured: no clock tree yet           |                     |
| Clock skew                               | 100 ps              | not measured: no clock tree yet           |                     |
| Static IR drop                           | 3 % per rail        | not measured: not routed                  |                     |
| Setup and hold at SS and FF, routed      | no negative slack   | not measured: not routed                  |                     |


## Status

The design is not signed off. `signoff` has run its function and project
checks on both levels: lock, design, bench, coverage, mutants, size (the
partition) and goals pass; every check that needs the routed database fails,
and each such miss stands in `signoff/pending` with its reason.

Closed:
- Specification, interface, memory map and review table in `doc/`.
- Bit-exact model, checked against a plain merge at LANES = 4 and 2.
- RTL of every unit at full size, LANES = 2 (nearest the planned size), and
  LANES = 4 also builds.
- Bench of eight runs, all passing, with the workload figure of 1.000; the
  latency test; mutants at both levels at or above their bars.
- Constraints for both levels and modes; both levels placed on the designed
  floorplan with 36 memories.

Open:
- Scan chains are not stitched; the floorplan check's chain item fails and is
  listed.
- Clock trees, routing, GDS, abstract views from the routed partition, and the
  whole sign-off of both levels.
- The top's timing rests on a pre-layout abstract of the partition.
- Insertion delay, skew and IR drop are not measured yet.

Known weaknesses:
- At LANES = 2 a stretch of merged records taken from one side only runs at
  half rate, because each of its rows needs a key read and a value read on the
  side's single port while a full-rate source writes every other cycle. The
  sustained workload on interleaved keys is unaffected.
- At LANES = 2 the idle latency at K = 4 is exactly the 16-cycle limit.
- The top's register read from the configuration crossing into the
  dispatcher is 7.4 ps short after placement (run R07), within the placement
  goal but not yet closed.
- The partition's routability estimate after global placement (weighted
  congestion 1.14) leaves little room, and detailed routing is untried.
- The project bench runs at the RTL's default LANES only, because a bench may
  not override parameters; LANES = 4 was checked on the engine-level suite
  used during development, which is not in the repository.
- The surviving mutants, which no generated case reaches yet, are listed in
  run record R06.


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
function checks (lock, design, bench and mutants) at both levels, the latency
test, the memory-model test, the flow through global placement of the
partition with its placement and floorplan checks, the early sign-off of both
levels and the withdrawn-memory check, and ends with a line
`N passed, M failed`. Checks that fail while listed in `signoff/pending` are
reported as listed misses.

`make signoff` builds both levels from the checkout to GDS with their
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF
and SDC of each level, gathered in `build/handoff/`), runs `signoff` on the
partition and then on the top, and ends with the project's own checks
(`scripts/own_checks.sh`). Stages rerun when their inputs' content changes.
Other targets: `make platform`, `make engine-place`, `make engine-final`,
`make engine-abstract`, `make top-place`, `make top-final`.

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
