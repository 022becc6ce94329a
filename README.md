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

![Routed block after its second timing round, run R43](runs/pictures/tolima_mrg_routed_r43.png)

## Targets and results

The table gives each target of the specification against its measured
result, with the run (records in `runs/`) and the commit that made it. Timing
is at the SS corner with 30 ps of setup uncertainty and 5 % derates (10 % on
the memories); figures before detailed routing rest on placement or
global-route parasitics and are estimates.

| Target                                   | Limit               | Measured                                  | Run, commit         |
|------------------------------------------|---------------------|-------------------------------------------|---------------------|
| Core clock, partition, setup             | 909 ps, no negative slack | +20.0 ps at SS, routed after the timing ECO, sign-off's whole run | R42, f8b5eb0 |
| Core clock, partition, hold              | no negative slack   | +7.8 ps at FF, routed after the timing ECO, sign-off's whole run | R42, f8b5eb0 |
| Core clock, top, setup                   | no negative slack   | +53.4 ps at SS, routed after the patch stage and the second timing round, sign-off's whole run; flat +7.9 ps at SS | R43, ed867e4 |
| Core clock, top, hold                    | no negative slack   | +10.7 ps at FF, routed after the second timing round, sign-off's whole run; flat +8.2 ps at FF (func) | R43, ed867e4 |
| Sustained throughput                     | 1.0 element/lane/cycle | 1.000 (LANES = 2) on the bench workload; 1.000 at K = 2 to 4 and 0.999 at K = 1 on the latency test's streams | bench workload, latency test, c353741 |
| Latency, read to result, idle            | 16 cycles           | 9, 10, 11, 12 at K = 1 to 4               | latency test, c353741 |
| Latency, read to result, sustained       | 16 cycles           | 12, 12, 14, 16 at K = 1 to 4 on keys that differ in field 0; **misses at K = 4 with field 0 tied (17), at K = 3 and 4 when only the last field differs (19, 23), and at K = 4 with equal keys across the sides (19)** | latency test, c353741; R39, R41 |
| Starting utilization, partition          | 52 %                | **53.05 % of the core at the floorplan (miss)**; 52.5 % before the latency change (R11) | R42, f8b5eb0, scripts/check_utilization.tcl |
| Starting utilization, top strips         | 52 %                | 51.91 % of both strips at global placement (west 58.9 % with its memories, east 2.8 %); **one buffer of the global placement outside the strips (miss)** | R42, f8b5eb0, scripts/check_utilization.tcl |
| Plain channels between partitions        | 12 um               | 8.35 um (all channels pass)               | R16, scripts/check_channels.tcl |
| Block aspect (height to width)           | 1.2                 | 1.200 (295.3 x 354.5 um)                  | R43, ed867e4        |
| Memories                                 | 36 fakeram_256x64   | 36 (32 in the partitions, 4 in the top)   | R12                 |
| Clock insertion delay, flat              | 595 ps              | 432.9 ps (340.6 to 432.9 ps over 35,118 clk sinks) | R43, ed867e4, scripts/check_clock_tree.tcl |
| Clock skew, flat                         | 100 ps              | 92.3 ps; ring_clk 9.6 ps | R43, ed867e4, scripts/check_clock_tree.tcl |
| Withdrawn memory in netlists and databases | none              | none found                                | CI, R16 databases   |
| Partition cells at synthesis             | about 26,000        | 34,907 (LANES = 2); 54,095 at LANES = 4 before the latency change | R42, R01 |
| Placed cells, partition                  | about 26,000 (logic and repair, no taps or fill) | 38,683 and 8 memories, after the timing ECO | R42, f8b5eb0 |
| Placed cells, top                        | about 16,000        | 28,874, 4 memories and 4 partitions, after the second timing round | R43, ed867e4 |
| Placed cells, whole block                | about 120,000       | 183,606 (4 x 38,683 + 28,874) and 36 memories | R42 and R43 |
| Top cells at synthesis                   | about 16,000        | 22,520 | R42, f8b5eb0 |
| Mutants caught, partition / top          | 85 % and 70 %       | partition 90 % and 75 %, top 90 % and 85 % | R42, f8b5eb0 |
| Coverage, lines and branches             | 90 %                | partition 99.8 % and 99.7 %, top 97.8 % and 96.7 % | R42, f8b5eb0 |
| SLVT share of cells                      | 25 %                | 14.3 % partition, 6.8 % top | R42, f8b5eb0, scripts/check_vt_share.tcl |
| Static IR drop                           | 1 % partition, 2 % top | 0.52 % partition (3.28 mV, R42); top 1.03 % VDD (6.5 mV) and 1.47 % VSS (9.3 mV), sign-off's whole run with the partitions' own power (R43) | R42, R43 |
| Routing, DRC, LVS, GDS                   | clean               | partition routed with no fault in 7 passes, its ECO with none, routing, drc and lvs pass (R42); top's patch stage and second round routed with no fault, routing, drc and lvs pass (R43) | R42, R43 |

## Status

The present layout is at the RTL of commit f8b5eb0: the partition of run R42
and the top of run R43 (commit ed867e4), whose views `make handoff` gathers.

- The partition `mrg_engine` passes sign-off (SIGNOFF PASS, setup +20.0 ps
  at SS, hold +7.8 ps at FF; run R42).
- The top `tolima_mrg` passes sign-off (SIGNOFF PASS, 29 checks, setup
  +53.4 ps at SS, hold +10.7 ps at FF; run R43) after its patch stage
  (`flow/tolima_mrg/patch.tcl`), which keeps one M7 column of
  `out_data[978]` off the partition's M6 cover and puts one clock leaf on a
  larger buffer, and its second timing round.
- The own checks give 15 passed, 0 failed and 6 listed misses on these
  databases (run R43).

The block is not signed off, because the checks below still miss and stand
in `signoff/pending`, and because the top's patch stage and second timing
round have not yet run in one `make signoff` from a clean checkout:

- sustained latency on keys that tie in their upper fields or across the
  two sides at K = 3 and 4 (17 to 23 cycles against 16), after three
  schedule attempts (runs R36, R39 and R41);
- the partition's starting utilization, 53.05 % against 52 %, because the
  latency change adds 419 flops on the locked outline;
- one repair buffer of the top's global placement outside the strips.

No release was cut from this layout. Release 1.1 (tag v1.1, run R40) is the
last release, on the RTL before commit f8b5eb0.

Release 1.0 (run R37, tag v1.0) was cut from commit 905f7e1. Its
`make signoff` from a clean checkout (run R38) met timing, routing and the
project's checks, but the partition failed sign-off's RTL comparison on
`k_minus_1`, whose cause was not found.

The RTL was frozen at commit 9ec2d59. Since then the dispatcher changed
(commit 4297704, run R35) and the partition took the latency change of run
R39 after the review in the design review's section 4, and both levels took
the reset fixes of commit f8b5eb0 (run R42), with the reasons in those
records.

Run records, the table of runs and the earlier status notes with the
known weaknesses are in `runs/README.rst`.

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
| `doc/`         | Specification, interface, memory map, design review and integration notes (`doc/integration.rst`) |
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
hand-off views (`make handoff`), runs `signoff` on the partition and then on
the top, each after its timing ECO, and ends with the project's own checks
(`scripts/own_checks.sh`). The partition's ECO is `make engine-eco`. The top
takes a first timing round (`make top-eco`), a route fix of any faults that
it leaves, the patch stage (`flow/tolima_mrg/patch.tcl`, two hand changes
that each first check that the layout is run R42's and stop on any other)
and a second timing round (`make top-eco2`, variant `eco2`), which sign-off
and hand-off take. Stages rerun when their inputs' content changes.
Other targets: `make platform`, `make engine-place`, `make engine-final`,
`make engine-abstract`, `make engine-eco`, `make engine-views`, `make top-place`,
`make top-final`, `make top-eco`, `make top-eco2`, `make top-eco-views`, `make memory-map`.

`make handoff` gathers in `build/handoff/` the GDS, LEF and netlist of each
level, its Liberty views at SS, TT and FF, sign-off's extraction as one SPEF
per corner, the SDC of both modes and its pin order file. It ends with
`scripts/handoff_manifest.py`, which writes `build/handoff/MANIFEST.txt` with
each file's size, SHA-256 digest, run and commit, and fails when a view is
missing or empty. The run names come from `HANDOFF_RUN` (by default
`mrg_engine=eco tolima_mrg=eco2`, the variants handed off). `make memory-map`
writes the placement tables of `doc/memory_map.rst` from the final databases
of both levels with `scripts/memory_map.py`.

Each level's ports come from its pin order file (`flow/mrg_engine/pin_order.csv`,
`flow/tolima_mrg/pin_order.csv`), which gives every port its edge, order
along the edge, layer, and offset, width and length in um. Each level's
`pins.tcl` places every row with `place_pin`, and the top's
`pins_clear.tcl` stops the floorplan when a south port lies on a supply
strap of its layer, naming the clear track to write in the file. The files
were generated once by `scripts/pin_order.tcl` from the placed partition of
run v2 and the placed top of run R21. Pins are changed in the files, not in
the flow.

## Project checks

The project's own checks cover what `signoff` does not measure. Each was run
once on a planted fault and failed, as the table says.

| Check                          | What it holds                                   | Seen to fail on                         |
|--------------------------------|-------------------------------------------------|-----------------------------------------|
| `model/check_model.py`         | Model against a plain merge, LANES = 4 and 2    | `--self-test`: one corrupted table entry (in CI) |
| `tests/memory_model/run.sh`    | Write over write on the corrected memory model  | `--kit`: the kit's model, which ORs writes (in CI) |
| `tests/latency/run.sh`         | Read-to-result latency, 16 cycles at most, on five key patterns (default, `--tie-first`, `--tie-upper`, `--equal`, `--one-equal`) | `--limit 8` (in CI)                     |
| `tests/latency/compare.sh`     | Every output beat of the engine against commit 905f7e1 on random jobs | a deliberately broken match (run R39) |
| `scripts/check_withdrawn.sh`   | No fakeram_256x128 in any netlist, LEF list or database | the kit's own platform folder (in CI) |
| `flow/common/check_placed.tcl` | Unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies | a planted SDC line that matches nothing, and a moved memory |
| `scripts/check_floorplan.tcl`  | Keep-outs, pin sides, macro orientation, scan flops and chains, routing layers and the flow's `MAX_ROUTING_LAYER`, channels; on the placed partition in CI and on both final databases in the own checks | `tests/floorplan/run.sh` (in CI): a moved memory, a mirrored memory, a cut chain and a pin on M8 in copies of the placed partition; earlier a plain flop, a cell in a halo and a moved partition |
| `scripts/check_vt_share.tcl`   | SLVT share at most 25 %                          | `LIMIT=10` on the placed partition      |
| `scripts/check_utilization.tcl` | Starting utilization 52 %, partition core and the top's two strips | `TARGET=40` on the partition's floorplan (in CI) |
| `scripts/check_channels.tcl`   | Plain channels at most 12 um                     | `LIMIT=8` on the placed top             |
| `scripts/check_clock_tree.tcl` | Flat insertion delay at most 595 ps and skew at most 100 ps over all five levels, SS | `LIMIT_INSERTION=400` |
| `scripts/flat_sta.sh`          | Flat setup and hold of both netlists with their parasitics, func and shift, SS and FF | negative slack on the placed netlists |
| `tests/scan/run.sh`            | Every chain of both levels flushes at the gates  | `--break`: two shift inputs swapped; `--break-gate --gate-chain 17 --hold-zero` on the placed top |
| `tests/lanes4/run.sh`          | The engine at LANES = 4 against the model's cases | `--lanes 2` (in CI)                    |
| `scripts/check_notches.py`     | Every shape of the partition's GDS on M1 to M6 under its abstract's obstruction or a pin | a notched abstract of run R19's partition that left 3 M4 shapes beside its pins uncovered |
| `tests/reset_x/run.sh`         | No control output unknown after reset, four-state gates in Icarus | `--no-reset`                 |
| `tests/unused_elements/run.sh` | Elements 4p+2 and 4p+3 of `out_data` and `out_elem_valid` read 0 from the end of reset, four-state RTL in Icarus | `--revert`: the head register of commit 6179373; `--no-reset` (in CI) |
| `tests/config_cdc/run.sh`      | The crossing's held response word changes only when a response is loaded, through core resets after non-zero reads | `--revert`: the held word's reset of commit 6179373; `--offsets 8`, which misses the window (in CI) |
| `scripts/handoff_manifest.py`  | Every hand-off view of a level present and not empty | a partition folder without its typical Liberty and with an empty shift SDC |
| `scripts/memory_map.py`        | The 36 macros that the memory map lists, and no others, in the final databases | the partition's database less one memory, and stand-in tops without `u_engine_2` or without a sample memory |
| `scripts/check_pins.tcl`       | Every port's edge, layer, offset and size against its level's pin order file | a copy of run v2's placed partition with `a_wr_data[5]` moved 0.192 um, and the partition's present ECO database, whose 580 pins are 0.069 or 0.084 um long |
