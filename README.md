# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The engine is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

![The routed engine: the four slices in the corners, the list banks in two columns in the centre, ingress and the group table to the north, egress to the south](runs/top_r27_handoff.png)

**Status.** The engine is not signed off, and release 1.0 is not declared. `make signoff` ran once from an empty build folder at commit 4575ff6, the first layout of the current RTL (runs/r27). The slice passed every check but record, since its setup slack moved from the recorded +112.0 ps to +69.0 ps; its figures are now recorded by a whole `signoff run --record` on that database, which says SIGNOFF PASS. The top failed on hold and port skew at the ingress landing registers, which its second routing ECO round made later instead of earlier, and on the static drop at the node where sign-off draws each slice's whole power (a `tool:` row). Each miss stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, accept to first enqueue valid | at most 13 cycles | 12 | sign-off's bench, `test=workload`, runs/r27, 4575ff6 |
| copies per cycle | 4 | 4.000 | the same run |
| descriptors per cycle | 1 | 1.000 | the same run |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +69.0 ps; top +14.3 ps with the slices' views; flat across both hand-offs +14.3 ps | runs/r27, 4575ff6 |
| hold at SS and FF | met | slice +6.2 ps; top -24.5 ps at FF on 63 ingress landing registers (missed); flat the same, +14.2 ps across the slices' boundaries | runs/r27, 4575ff6 |
| placed cells | about 111,000 | 184,089 (37,291 a slice, 34,925 at the top, sign-off's counts), 170,151 synthesized; the estimate left out the profile-independent ages and the egress queues, and `NUM_CLASSES` is at its lowest accepted value, 4 (doc/plan.rst, Design size) | runs/r01, runs/r27 |
| macros | 34, released shapes only | 34; no netlist instantiates the withdrawn shape (`make check-macros`) | runs/r27, 4575ff6 |
| slice utilization | 56% | 55.4% on the frozen 83.808 x 166.32 um outline | runs/r27 |
| outline | slice 13,939 um2, top 88,267 um2 (frozen) | 13,939 and 88,267 um2, both goals pass | runs/r27 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% of cells | 14.2% of the engine's cells | `make floorplan-figures`, runs/r27 |
| static IR drop | 3% in all, 0.5% slice and 2.5% top | slice 0.36%; top 3.65% VDD and 3.50% VSS at the node where sign-off draws a slice's 60.9 mW; the top's own cells 0.96% and 1.39%, the top's cells around the slices at most 0.86%, 1.22% with the slice's own drop (`make ir-cells`) | runs/r27 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | held by the flow and `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | runs/r27 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 17, slice 30 and 16; every survivor has a reason in doc/verification.rst | runs/r27 |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF FAIL on record alone (27 checks pass), SIGNOFF PASS once recorded; top SIGNOFF FAIL (24 checks pass; slack, clocks, levels and record fail, the drop open) | runs/r27, 4575ff6 |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- `mre_top:slack`, `mre_top:clocks` and `flat_timing`. Hold misses by 24.5 ps at FF on the input paths into 63 ingress landing registers (`desc_data[35]` to `u_ingress/land_entry[35]`), and port skew is 71.2 ps at SS against 55.6 ps on 35 of 332 port registers (runs/r27). The top's second routing ECO round moved those late registers onto clock buffers that it placed 32 to 64 um from the driver they tap and timed without wires, so after routing they came later. The fix is in the round's port skew step and has not been run.
- `mre_top:record`. The top's setup slack moved from the recorded +37.5 ps to +14.3 ps with the corrected RTL's layout; the top's figures are recorded again after the fix above.
- `mre_top:ir` (tool row). Sign-off draws each slice's whole power at one node of the top's grid and reads 3.65% VDD and 3.50% VSS there (runs/r27). `make ir-cells` stands in with sign-off's own voltage files: 0.96% VDD and 1.39% VSS on the top's own cells and memories against the top's 2.5%, and at most 0.86% on the top's cells within 10 um of a slice, 1.22% with the slice's own 0.36%, against the 3% of both levels. That figure leaves out the grid over a slice's interior, where the slice's current enters its supply pins.

Known weaknesses:

- The top's registers are clocked over 101 ps at SS in runs/r27 (83 ps in runs/r26, 149 ps before it), most of it the late ingress landing registers above and the free tree's own leaf skew; the gated branches come within 19 to 43 ps before the free tree's mean on the latest arrival (`make clock-report`).
- Resets that `rst_n` holds for one clk edge only found two RTL faults: `desc_ready` rose for a cycle with the global enable off, and a copy at write-back in the slice's reset cycle was counted after the counters cleared. Both are corrected, `test=reset_main` pulses the reset for one edge, and runs/r27 is the first layout of the corrected RTL.
- Sign-off's RTL check rests 166 of 20,743 compare points on random runs and not on a proof (runs/r27).
- The top merges the slice's routing ECO rounds without being routed again against their abstract, which reaches 36 nm further west; `scripts/obstruction_clear.py` finds no wire of the top within 0.1 um of the added strip (runs/r24).
- The scan shift and reset simulations use cell models without delay, and the reset simulation drives no traffic.

## Build and test

```
make test
```

runs what CI runs: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the reference model's tests and its cross-check of a traced bench run, the slice from a clean build through global placement with the floorplan and scan checks, and `signoff run --early` at both levels. It ends with `ci: N passed, M failed` and takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make signoff` | both levels from an empty build folder to GDS with their ECO rounds, `signoff run` at the slice and the top, and the project's own checks (scan shift, reset simulation, flat timing, clock report, floorplan figures, drop on the top's cells), each reported; 4 h 38 min in runs/r27 |
| `make handoff` | both levels to GDS, and GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each hand-off in `build/handoff` |
| `make slice-route`, `top-route` and the other stage targets | each stage saves its database under `build/` and is redone when the content of its inputs changes |
| `make flat-timing`, `clock-report`, `floorplan-figures`, `ir-cells`, `scan-shift-slice`, `scan-shift-top`, `reset-simulation`, `check-macros` | the project's own checks, one at a time; each was seen to fail on a bad input (runs/checks.rst) |

The run table and a record of each run that decided something are in `runs/`. The specification is doc/plan.rst and doc/interface.rst, the memory map doc/memory_map.rst, the verification plan and mutant survivors doc/verification.rst, the design review doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest` and `bc`. `.ci/run` installs the Debian packages.
