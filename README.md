# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The design is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

**The design is not signed off.** Both levels are laid out on the frozen outline and routed to GDS with no routing violations, and `make signoff` has rebuilt them from a clean checkout (runs/r24) and again after the routing ECO's last fix (runs/r25). The slice's hand-off, the second round of its routing ECO, has SIGNOFF PASS (runs/r22, r24, r25). The top's hand-off, the second round of its routing ECO with the slice's hand-off merged in, says SIGNOFF OPEN: 28 checks pass, timing, clocks, equivalence, RTL, DRC, LVS and levels among them, and the one open item is the static drop at the node where the command draws each slice's power, a `tool:` row, while the top's own cells read 1.67% against 2.5% (runs/r25). Every project check of `make signoff` passes. The open items are listed below and in `signoff/pending`.

![The routed slice: flow banks in two memory columns on the west with the profile memory at the foot of the second, the update loop between and east of them, ports and counters on the east](runs/slice_frozen_route.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| copies per cycle | 4 | 4.000 | bench `test=workload`, sign-off bench at both levels, 7890ad0 |
| descriptors per cycle | 1 | 1.000 | bench `test=workload`, 7890ad0 |
| latency, accept to first enqueue valid | at most 13 cycles | 12 | bench `test=workload`, 7890ad0 |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +112.0 ps on its hand-off, in sign-off's parasitics; top +36.0 ps, timed with the slices' views; flat timing across both hand-offs +36.0 ps | runs/r22, runs/r25 |
| hold at FF | 0 ps or better | slice +4.7 ps, met at every corner; top +6.0 ps; flat timing +1.0 ps inside the slices and +7.1 ps across slice boundaries | runs/r22, runs/r25 |
| placed cells | about 111,000 | 149,464 in the four slices (37,366 each, with 49 cells from two routing ECO rounds) and 35,551 at the top on its hand-off (flat timing's link count), 185,015 in all, against 169,918 synthesized | runs/r22, runs/r25, runs/r01 |
| macros | 34, released shapes only | 34; `scripts/check_macros.tcl` passes on both netlists | runs/r03, runs/r04 |
| slice utilization | 56% | 55.4% on the hand-off, on the frozen 83.808 x 166.32 um outline derived at 56% (sign-off's figure) | runs/r22 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% | slice 14.5%, top 13.2%, the whole engine 14.2% of cells on the frozen outline's hand-offs (11.1% of cell area) | `make floorplan-figures`, runs/r25 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.36% in sign-off; top 3.65% VDD and 3.51% VSS in sign-off at the node where it draws a slice's 60.9 mW (`tool:` row), 0.96% and 1.67% on the top's own cells and memories (`make ir-cells`) | runs/r22, runs/r25 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | set in the flow and held by `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | 100% of lines and branches at the slice, 99.5% and 99.4% at the top | `make test`, 7890ad0 |
| mutants | 26 of 30, 14 of 20 in control logic | top 26 and 14, slice 28 and 16 | `make test`, 7890ad0 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (27 checks pass), in a whole run with `--record` and in `make signoff`; top: SIGNOFF OPEN in `make signoff` on its hand-off (28 checks pass), open only on the drop at the slices' nodes (`tool:` row) | runs/r22, runs/r25 |

Open items with their figures are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 8ed4a5a, the last commit that changed `rtl/`. The clock trees, the slice's routing and sign-off and the top's global route called for no change to the synthesized logic: the bucket loop, the slice's worst path, met setup after its ECO, and the top's shaper loop met it after repair. The slice's gate simulation found one fault that synthesis does not see, the top's assertions judging state before reset has acted. Their guard, which now also needs the domain's reset pin released, is the first change after freeze (commit fadacbb); synthesis reads no assertion, so the netlists are unchanged. The top's gate simulation, where the slices run as their RTL, then failed on the slice's assertions in the same way, so these wait for four cycles of reset in a row (commits 454999e and 0edaaa9). After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The slice outline derived from the routed cell area at 56% is 83.808 x 166.32 um (13,939 um2, runs/r07), and the top's die on it, rounded down to whole rows, 257.616 x 342.63 um (88,267 um2, from the top's global route on that outline, runs/r09). The flow takes the outline from `SLICE_WIDTH` and `SLICE_HEIGHT` and draws the top from it; the defaults in `flow/common.mk` are the frozen outline, with two passages through the slice's east memory column and a strap grid shifted to the memory edges (runs/r21). Both levels are laid out to GDS on it (runs/r22, runs/r23).

## Known weaknesses

- The slice needs two routing ECO rounds on the frozen outline (runs/r22), after three on the earlier one (runs/r14, r16, r18): the first round judges the nets that it changes by placement and left hold 0.8 ps short at one endpoint, which the second, timed in sign-off's extraction, mended.
- A round that routes only changed nets can stop on a pin without an access point (DRT-1231) on an older net; the script lists the net and the next attempt routes it too (runs/r16). The split leaf's second buffer beside the first (`ECO_SPLIT_PLACE = driver`) was exercised on four slice leaves (runs/r22).
- The top's routing ECO rounds judge port skew by the constraints' own mean of every clk register (`::clock_arrival::measure`), and time the nets of their new delay buffers without wires until they are routed, since estimating one net on a database with SPEF stopped the tool (runs/r24). The next round times them extracted. The rounds pick the port budgets' reference register with all three corners loaded, where sign-off loads one at a time, which read hold 2.6 ps worse than sign-off on the scan input paths of r24's hand-off (runs/r25).
- Sign-off draws each slice's power at one node, and the top's worst drop is at that node (3.65% on the frozen outline's hand-off, runs/r24). The 1.57% of runs/r23 was read with the slices at 0 mW, and the `tool:` row, removed after it, is back; `make ir-cells` judges the top's own cells and memories.
- Sign-off's equivalence and RTL checks hold the slices' `scan_in` pins at 0, as the RTL ties them, since the chains drive them from the top's segments and a slice reads them only in shift (`[[inserted]]` in `signoff/mre_top.toml`). The RTL check rests 167 of 20,743 compare points on random runs and not on a proof (runs/r25). The scan shift simulation of the final netlists shows those pins on the chains.
- The top's register latencies spread from 297 to 682 ps. The lockup latches take that skew off the scan links, but functional paths between gated branches still carry it.
- The top's bench catches mutants at the bar and no more (26 of 30 and 14 of 20). The slice's survivors (2 of 30, 4 of 20) sit in the age ring's epoch read, the time step at T[13], the age of the last write, and read enables whose extra reads no output shows. Each is listed in the mutants report of `make test`.
- The slice's assertions wait for four cycles of reset in a row. The frozen outline's slice is synthesized from the current RTL (runs/r22).
- The age rings shift all of their 4,108 flip-flops in every cycle, which costs clock power in every slice (the routed slice reads 60.9 mW in sign-off's power check, runs/r14).
- The top integrates the slice's routing ECO rounds without being routed again against their abstract. On the frozen outline the rounds' abstract reaches 36 nm further west on every layer than the one the top was routed against, so `scripts/lef_within.py` fails, and the merge rests on `scripts/obstruction_clear.py`, which finds no wire of the top on M1 to M5 within 0.1 um of the added strip at any slice (runs/r24), and on sign-off's DRC and LVS of the merged GDS.
- The design is larger than the plan's 111,000 cells at the lowest allowed `NUM_CLASSES`: 53% more synthesized (runs/r01), and 67% more once placed with taps, clock buffers and hold buffers (185,015 cells on the hand-offs, runs/r25). The die is 257.616 x 342.63 um against the plan's 226 x 290 um.
- `make signoff` was started four times on one clean clone, each start after a fix that it showed (a missing rule for an ECO database, the port skew search, the grown slice abstract, a folder left by a stopped sign-off run); each later start redid only the stages whose inputs had changed. From the empty folder to both hand-offs the layout took 4 h 47 min on this machine, the slice's sign-off 14 min and the top's 21 min, with the simulations beside them (runs/r24). The last start, on commit 5dcd234, found every stage up to date. After the routing ECO's fix, `make signoff` on the same folder redid the ECO rounds and every later stage in 2 h 31 min (runs/r25); the stages before them were not rebuilt from empty again.
- On the frozen outline the die is 257.616 x 342.63 um (88,267 um2) and the slice 83.808 x 166.32 um (13,939 um2), as sign-off measured them (runs/r22, runs/r23); the bump plan in `signoff/mre_top.toml` is drawn on that die.
- The scan shift and reset simulations use cell models without delay, and the reset simulation drives no traffic and reads X from the top's memories.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `mre_pkg.sv`, `top/`, `slice/`, memory wrappers in `mem/`, clock gate and synchronizer in `lib/` |
| `tb/` | the self-checking top-level testbench (twelve runs) and the slice's own bench |
| `model/` | the reference model and its cross-check of a testbench trace |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the flow: `Makefile`, per-level `config.mk` and the Tcl library |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan (specification), the interface, the memory map, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `sim/models/` | behavioural models of the two macro shapes that the kit ships without a usable model |
| `sim/scan/`, `sim/reset/` | the testbenches of the scan shift and reset simulations |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest` and `bc`. `.ci/run` installs the Debian packages.

## Test command

```
make test
```

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the model's tests and its cross-check of the traced bench run, the slice from a clean build through global placement with the project's macro, constraint, supply, floorplan and scan checks, and `signoff run --early` at both levels. It ends with a line `ci: N passed, M failed`, and takes 23 to 28 minutes on this machine's 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-global-route`, `slice-route`, `slice-final`, `slice-gds` and the same for `top-` | each stage saves its database under `build/`, and a stage is redone when the content of its inputs changes |
| `make SLICE_STAGE=6_final slice-views` | the slice's LEF and Liberty by corner, one corner per tool run |
| `make slice-eco`, `slice-eco-route`, `slice-eco-route2`, `slice-eco-route3`, `slice-final-views` | the slice's threshold-swap ECO, then its routing ECO for hold, slew and clock slew, and more rounds that route only the nets they change and their neighbours, each from sign-off's extraction of the stage before (the second is the hand-off, runs/r22), and the hand-off's views |
| `make SLICE_STAGE=6_final top-eco-grid`, `top-eco-route`, `top-integrate`, `top-eco-route2`, `top-integrate-final2`, `top-integrate-final3` | the top's chip grid built again at 6.25 um a rail, its routing ECO for hold, clock slew and port skew on that database, the top with the slice's first round merged in (runs/r15), the top's second round on that (runs/r17), and that top with the slice's hand-off merged in (`top-integrate-final3`, the top's hand-off, runs/r24, runs/r25); each merge that finds the slice's abstract grown checks the routed top against the added area (`scripts/obstruction_clear.py`) |
| `make ir-cells`, `drop-picture` | the static drop on the top's own cells from sign-off's voltage files, as a check against 2.5% and as a picture |
| `make bump-sources` | the top's supply points under the bump plan's pads, for the `[power]` section of `signoff/mre_top.toml` |
| `make handoff` | both levels to GDS, with GDS, LEF, Liberty, netlist, SPEF and SDC of each hand-off (`SLICE_HANDOFF`, `TOP_HANDOFF`) in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at the slice and the top, and the project's own checks, each reported |
| `make scan-shift-slice`, `scan-shift-top`, `reset-simulation` | the scan shift simulation through every chain and the four-state reset simulation in Icarus, on the final netlists |
| `make flat-timing`, `clock-report`, `floorplan-figures` | flat timing across the hierarchy, skew and insertion delay per level and flat, and slice utilization, channels, SLVT share and the bench's figures |
| `make slice-timing`, `top-timing`, `slice-check-floorplan`, `cell-count`, `check-macros`, `slice-picture`, `top-picture` | reports and checks on a level's database |

Scan shift, reset simulation, flat timing, the clock report and the floorplan figures stand in for what `signoff` does not measure. Each was seen to fail on a bad input (runs/checks.rst).
