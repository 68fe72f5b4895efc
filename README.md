# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The design is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

**The design is not signed off.** Both levels are routed to GDS with no routing violations. The slice's hand-off is the third round of its routing ECO (runs r18 and r20): its whole `signoff run --record` says OPEN, with only the static drop on the pending list. The top's hand-off is the second round of its routing ECO with that slice merged in (runs r17 and r20): setup and hold pass at every corner, and equivalence and RTL (both `tool:` rows), the drop at the slices' nodes (a `tool:` row) and levels stay open. The misses of both levels are listed below and in `signoff/pending`. No level has a SIGNOFF PASS. Both hand-offs stand on the earlier 86.4 x 170.64 um slice; the flow's defaults are now the frozen outline, on which neither level has yet been laid out to GDS.

![The routed slice: flow and subscriber banks in two columns on the west, the update loop in the centre, the age rings to the east](runs/slice_route.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| copies per cycle | 4 | 4.000 | bench `test=workload`, sign-off bench at both levels, 7890ad0 |
| descriptors per cycle | 1 | 1.000 | bench `test=workload`, 7890ad0 |
| latency, accept to first enqueue valid | at most 13 cycles | 12 | bench `test=workload`, 7890ad0 |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +20.8 ps on its hand-off, in sign-off's parasitics; top +17.9 ps, timed with the slices' views; flat across both levels +17.9 ps | runs/r20 |
| hold at FF | 0 ps or better | slice +5.9 ps and top +4.6 ps, met at every corner; flat +6.9 ps across the slice boundaries, with port paths, timed without budgets, at -11.6 ps | runs/r20 |
| placed cells | about 111,000 | 162,144 in the four slices of the hand-off (40,536 each: 40,348 routed, with 1,969 hold buffers and 2,652 taps, and 164, 17 and 7 added by three routing ECO rounds) and 42,190 at the top (41,418 at global route, with 2,680 hold buffers and 266 lockup latches, and 515 and 257 added by two rounds), 204,334 in all, against 169,918 synthesized | runs/r04, runs/r08, runs/r20, runs/r01 |
| macros | 34, released shapes only | 34; `scripts/check_macros.tcl` passes on both netlists | runs/r03, runs/r04 |
| slice utilization | 56% | 52.8% on the hand-off, on 86.4 x 170.64 um (`make floorplan-figures`); 55.2% at global route on the 83.808 x 166.32 um outline derived at 56% | runs/r20, runs/r07 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% | slice 14.1%, top 13.3%, the whole engine 14.0% of cells on the hand-offs (11.1% of cell area) | `make floorplan-figures`, runs/r20 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.60% (VDD), 0.59% (VSS), at a row end beside a memory; top 3.50% (VDD) and 3.38% (VSS) in sign-off, all at the one node where the command draws each slice's power, and 0.86% and 1.12% on the top's own cells (`make ir-cells`) | runs/r20 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | set in the flow and held by `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | 100% of lines and branches at the slice, 99.5% and 99.4% at the top | `make test`, 7890ad0 |
| mutants | 26 of 30, 14 of 20 in control logic | top 26 and 14, slice 28 and 16 | `make test`, 7890ad0 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF OPEN in a whole run with `--record` on its third routing ECO round (26 checks pass); the one open miss is the static drop (0.60%); top: SIGNOFF OPEN in a whole run with `--record` on its second round with that slice merged in (25 checks pass, slack and drc among them); open are the slices' rewired scan_in pins in equiv and rtl and the drop at the slices' nodes (`tool:` rows), and levels, since the slice is OPEN | runs/r20 |

Open items with their figures are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 8ed4a5a, the last commit that changed `rtl/`. The clock trees, the slice's routing and sign-off and the top's global route called for no change to the synthesized logic: the bucket loop, the slice's worst path, met setup after its ECO, and the top's shaper loop met it after repair. The slice's gate simulation found one fault that synthesis does not see, the top's assertions judging state before reset has acted. Their guard, which now also needs the domain's reset pin released, is the first change after freeze (commit fadacbb); synthesis reads no assertion, so the netlists are unchanged. The top's gate simulation, where the slices run as their RTL, then failed on the slice's assertions in the same way, so these wait for four cycles of reset in a row (commits 454999e and 0edaaa9). After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The slice outline derived from the routed cell area at 56% is 83.808 x 166.32 um (13,939 um2, runs/r07), and the top's die on it, rounded down to whole rows, 257.616 x 342.63 um (88,267 um2, from the top's global route on that outline, runs/r09). The flow takes the outline from `SLICE_WIDTH` and `SLICE_HEIGHT` and draws the top from it; the defaults in `flow/common.mk` are now the frozen outline, with the slice's strap pairs at the memory edges (`SLICE_EDGE_STRAPS = 1`), which routed there with no overflow at global route on the older netlist and overflowed on a clean build's (runs/r19). The hand-offs signed off here (runs r20, after r16 to r18) still stand on the 86.4 x 170.64 um slice and the 262.8 x 351.27 um top, built with `SLICE_WIDTH=86.4 SLICE_HEIGHT=170.64 SLICE_EDGE_STRAPS=0`; neither level has been laid out to GDS on the frozen outline.

## Known weaknesses

- The slice needed three routing ECO rounds to meet hold and slew (runs/r14, r16, r18): the first routed every signal net again along its old guide and left one hold miss and 26 slew misses, and the second's slew buffer at one driver left hold 1.2 ps short, which the third mended with 7 buffers.
- Each routing ECO round judges the nets that it changes by placement estimates, so a round can leave a few picoseconds of hold that sign-off's extraction then shows; the top's second round met hold at every corner, and its first did not (runs/r15, runs/r17). A round that routes only changed nets can stop on a pin without an access point (DRT-1231) on an older net; the script lists the net and the next attempt routes it too (runs/r16). The later rounds' placement of a split leaf's second buffer beside the first (`ECO_SPLIT_PLACE = driver`) has not been exercised, since no leaf needed splitting in them.
- The slice's static drop is 0.60% against its 0.5% share, at a clock buffer at the west end of a row that begins beside the east memory column, 4.4 um from the nearest strap of its rail (runs/r14, the same in r16). Strap pairs at the memories' edges (`SLICE_EDGE_STRAPS = 1`, now the default) cut the drop by 40% in `scripts/ir_probe.tcl`'s comparison before routing and routed with no overflow at global route on the frozen outline with the older netlist, but overflowed there (159) with the netlist of a clean build (runs/r19), so they need placing otherwise; they change the slice's supply pins and are not in the routed hand-off.
- Sign-off draws each hardened slice's power at one node, which reads 3.50% and 3.38% against the top's 2.5% share, while the top's own cells read 0.86% and 1.12% (runs/r17, as in r12 and r15). This stands as a `tool:` row, and `make ir-cells` stands in for the top's cells.
- Sign-off's equivalence and RTL checks count the slices' `scan_in` pins, which the scan chains rewire, as 32 differing macro inputs, since `[[inserted]]` takes only the top's own ports; the RTL check also leaves 244 registers undecided, with those pins as the only differences it lists. Both stand as `tool:` rows in `signoff/pending`, and the whole runs of r12, r15 and r17 read the same. The scan shift simulation of the final netlists shows those pins on the chains. A chain order with the top's segments after the slices' chains would leave those pins as the RTL has them, but it changes the plan's scan order.
- Flat timing across both levels, on the hand-offs, reads setup +17.9 ps at SS and hold +6.9 ps at FF on every path across a slice boundary, but fails on paths from the top's input ports, which it times without the port budgets, down to -11.6 ps at FF and -29.7 ps at SS (runs/r20).
- The top's register latencies spread from 297 to 682 ps. The lockup latches take that skew off the scan links, but functional paths between gated branches still carry it.
- The top's bench catches mutants at the bar and no more (26 of 30 and 14 of 20). The slice's survivors (2 of 30, 4 of 20) sit in the age ring's epoch read, the time step at T[13], the age of the last write, and read enables whose extra reads no output shows. Each is listed in the mutants report of `make test`.
- The slice's assertions now wait for four cycles of reset in a row, and the slice maps to a different, equivalent netlist from this RTL than the one that is routed. The routed slice keeps its older netlist, which sign-off's rtl and equiv checks find equivalent to the current RTL (runs/r20). A clean build synthesizes the current RTL's netlist, which overflowed at global route on the frozen outline with the edge straps (runs/r19).
- The age rings shift all of their 4,108 flip-flops in every cycle, which costs clock power in every slice (the routed slice reads 60.9 mW in sign-off's power check, runs/r14).
- The top integrates the slice's routing ECO rounds without being routed again against their abstract: the hand-off's abstract has the same pins and obstructions inside the older one (`scripts/lef_within.py`), so sign-off reads the older abstract, with which the top's layout was made (runs/r15, runs/r17, runs/r20).
- The design is larger than the plan's 111,000 cells at the lowest allowed `NUM_CLASSES`: 53% more synthesized (runs/r01), and 83% more once placed with taps, clock buffers and hold buffers. The die is 262.8 x 351.3 um against the plan's 226 x 290 um.
- `make signoff` has not been run end to end from a clean checkout; its steps were run one by one here. It now lays both levels out on the frozen outline and includes both levels' routing ECO rounds: the slice's detailed route takes about three hours and its first routing ECO about as long again, and the top's route and first routing ECO two and a half to three and a half hours each, so the whole takes longer than a working day on this machine. A run of it from a clean clone of the commit that made the frozen outline the default stopped at the slice's global route with 159 overflows on M2 and M4, in the channel between the pairs of edge straps beside the second memory column, on the netlist that the current RTL synthesizes (runs/r19); every later step of that run then failed for want of its layout.
- The frozen slice outline (83.808 x 166.32 um) has been taken only to global route, at both levels (runs/r07, runs/r09, and with the edge straps runs/r19). On it the top's bump plan (`make bump-sources`, pasted into `signoff/mre_top.toml`) must be drawn again, since the plan now in the configuration is centred on the 262.8 x 351.27 um die.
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
| `make slice-eco`, `slice-eco-route`, `slice-eco-route2`, `slice-eco-route3`, `slice-final-views` | the slice's threshold-swap ECO, then its routing ECO for hold, slew and clock slew along the database's own guides (runs/r14), and two more rounds that route only the nets they change and their neighbours (runs/r16, runs/r18; the third is the hand-off, runs/r20), each from sign-off's extraction of the stage before, and the hand-off's views |
| `make SLICE_STAGE=6_final top-eco-grid`, `top-eco-route`, `top-integrate`, `top-eco-route2`, `top-integrate-final2`, `top-integrate-final3` | the top's chip grid built again at 6.25 um a rail, its routing ECO for hold, clock slew and port skew on that database, the top with the slice's first round merged in (runs/r15), the top's second round on that (runs/r17), and that top with the slice's second or third round merged in (the third is the hand-off, runs/r20) |
| `make ir-cells`, `drop-picture` | the static drop on the top's own cells from sign-off's voltage files, as a check against 2.5% and as a picture |
| `make bump-sources` | the top's supply points under the bump plan's pads, for the `[power]` section of `signoff/mre_top.toml` |
| `make handoff` | both levels to GDS, with GDS, LEF, Liberty, netlist, SPEF and SDC of each hand-off (`SLICE_HANDOFF`, `TOP_HANDOFF`) in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at the slice and the top, and the project's own checks, each reported |
| `make scan-shift-slice`, `scan-shift-top`, `reset-simulation` | the scan shift simulation through every chain and the four-state reset simulation in Icarus, on the final netlists |
| `make flat-timing`, `clock-report`, `floorplan-figures` | flat timing across the hierarchy, skew and insertion delay per level and flat, and slice utilization, channels, SLVT share and the bench's figures |
| `make slice-timing`, `top-timing`, `slice-check-floorplan`, `cell-count`, `check-macros`, `slice-picture`, `top-picture` | reports and checks on a level's database |

Scan shift, reset simulation, flat timing, the clock report and the floorplan figures stand in for what `signoff` does not measure. Each was seen to fail on a bad input (runs/checks.rst).
