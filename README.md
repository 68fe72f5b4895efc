# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The design is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

**The design is not signed off.** Both levels are synthesized and placed on their floorplans with setup met at the slow corner. Clock trees, routing, GDS and the full `signoff run` have not been made yet, so no level has a SIGNOFF PASS.

![The placed top: four slices in the corners, the list banks in the centre column](runs/top_place.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| copies per cycle | 4 | 4.000 | bench `test=workload`, signoff bench at both levels, 8ed4a5a |
| descriptors per cycle | 1 | 1.000 | bench `test=workload`, 8ed4a5a |
| latency, accept to first enqueue valid | at most 13 cycles | 12 | bench `test=workload`, 8ed4a5a |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +149.4 ps, top +28.4 ps after placement, ideal clocks | runs/r02, runs/r03, a99f065 |
| hold at FF | 0 ps or better | not judged before the clock tree | |
| placed cells | about 111,000 | 169,918 synthesized at 4 classes | runs/r01 |
| macros | 34, released shapes only | 34; `scripts/check_macros.tcl` passes on both netlists | runs/r03 |
| slice utilization | 56% | 49.6% placed, outline sized for 56% after growth to routing | runs/r02, a99f065 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% | slice 20.4%, top 22.7% (synthesis) | runs/r01 |
| static IR drop | 0.5% slice, 2.5% top | not run | |
| layers | slice M1-M5, top to M7, M8-M9 grid only | set in the flow and held by `scripts/check_floorplan.tcl` | runs/r03 |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; mutants: top 26 of 30 and 14 of 20 in control logic, slice 28 of 30 and 16 of 20 with its own bench (both pass); coverage passes at both levels; the rest not run | `make test`, fb74f5c |

Open items with their figures are listed in `signoff/pending`.

## Known weaknesses

- The top's bench catches mutants at the bar and no more (26 of 30 and 14 of 20). The slice's survivors (2 of 30, 4 of 20) sit in the age ring's epoch read, the time step at T[13], the age of the last write, and read enables whose extra reads no output shows. Each is listed in the mutants report of `make test`.
- The assertion at `rtl/top/mre_config_bus.sv:252` fires before reset has acted when registers start at random or at all ones in an RTL simulation. Sign-off's runs start the RTL at zero and strip assertions from netlists, so its checks do not see it.
- The age rings shift all of their 4,108 flip-flops in every cycle, which costs clock power in every slice. The power check has not been run.
- The design is about 53% larger than the plan's 111,000 cells at the lowest allowed `NUM_CLASSES` (runs/r01), and the die is 262.8 x 351.3 um against the plan's 226 x 290 um.
- Line and branch coverage is not yet part of `make test`.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `mre_pkg.sv`, `top/`, `slice/`, memory wrappers in `mem/`, clock gate and synchronizer in `lib/` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the reference model and its cross-check of a testbench trace |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the flow: `Makefile`, per-level `config.mk` and the Tcl library |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan (specification), the interface, the memory map, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `sim/models/` | behavioural models of the two macro shapes that the kit ships without a usable model |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest`. `.ci/run` installs the Debian package.

## Test command

```
make test
```

It runs `signoff run --only lock,design,bench,mutants` at both levels, the model's tests and its cross-check of the traced bench run, the slice from a clean build through global placement with the project's macro, constraint, supply, floorplan and scan checks, and `signoff run --early` at both levels. It ends with a line `ci: N passed, M failed`, and takes about 30 minutes on this machine's 15 cores.

Other targets: `make slice-place`, `make top-place` (each stage saves its database under `build/`), `make slice-timing`, `make top-timing`, `make slice-check-floorplan`, `make cell-count`, `make check-macros`, `make slice-picture`, `make top-picture`.
