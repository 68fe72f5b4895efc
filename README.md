# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The engine is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

![The routed engine: the four slices in the corners, the list banks in two columns in the centre, ingress and the group table to the north, egress to the south](runs/top_r28_handoff.png)

**Status.** The engine is not signed off, and release 1.0 is not declared. `make signoff` ran from an empty build folder at commit 5735cf8 in one start (runs/r28). The slice says SIGNOFF PASS. The top passes setup, hold and port skew, and fails only the clock slew at 18 ingress port registers, which the routing ECO's new advance buffers drive over long wires; its static drop at the node where sign-off draws each slice's whole power stays a `tool:` row. Each miss stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, accept to first enqueue valid | at most 13 cycles | 12 | sign-off's bench, `test=workload`, runs/r28, 5735cf8 |
| copies per cycle | 4 | 4.000 | the same run |
| descriptors per cycle | 1 | 1.000 | the same run |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +69.0 ps; top +20.4 ps with the slices' views; flat across both hand-offs +20.4 ps | runs/r28, 5735cf8 |
| hold at SS and FF | met | slice +6.2 ps; top +2.2 ps at FF; flat +2.2 ps, +14.2 ps across the slices' boundaries | runs/r28, 5735cf8 |
| placed cells | about 111,000 | 184,055 (37,291 a slice, 34,891 at the top, sign-off's counts), 170,151 synthesized; the estimate left out the profile-independent ages and the egress queues, and `NUM_CLASSES` is at its lowest accepted value, 4 (doc/plan.rst, Design size) | runs/r01, runs/r28 |
| macros | 34, released shapes only | 34; no netlist instantiates the withdrawn shape (`make check-macros`) | runs/r28, 5735cf8 |
| slice utilization | 56% | 55.4% on the frozen 83.808 x 166.32 um outline | runs/r28 |
| outline | slice 13,939 um2, top 88,267 um2 (frozen) | 13,939 and 88,267 um2, both goals pass | runs/r28 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% of cells | 14.2% of the engine's cells | `make floorplan-figures`, runs/r28 |
| static IR drop | 3% in all, 0.5% slice and 2.5% top | slice 0.36%; top 3.65% VDD and 3.50% VSS at the node where sign-off draws a slice's 60.9 mW; the top's own cells 0.96% and 1.38%, the top's cells around the slices at most 0.86%, 1.22% with the slice's own drop (`make ir-cells`) | runs/r28 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | held by the flow and `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | runs/r28 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 17, slice 30 and 16; every survivor has a reason in doc/verification.rst | runs/r28 |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 checks); top SIGNOFF FAIL (27 checks pass; clocks fails on clock slew, the drop open) | runs/r28, 5735cf8 |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- `mre_top:clocks`. The clock slew is 94.8 ps at TT against 60 ps at 18 ingress port registers (`u_ingress/land_entry[39]` the worst, runs/r28). The routing ECO moves late port registers onto advance buffers beside the driver of the net above their leaf, which brought port skew from 71.2 ps to 45.1 ps and hold from -24.5 ps to +2.2 ps, but each buffer drives its registers up to 80 um away on one net, and the round times a new net without wires. Next: a leaf buffer of its own beside each advance buffer's registers.
- `mre_top:ir` (tool row). Sign-off draws each slice's whole power at one node of the top's grid and reads 3.65% VDD and 3.50% VSS there (runs/r28). `make ir-cells` stands in with sign-off's own voltage files: 0.96% VDD and 1.38% VSS on the top's own cells and memories against the top's 2.5%, and at most 0.86% on the top's cells within 10 um of a slice, 1.22% with the slice's own 0.36%, against the 3% of both levels. That figure leaves out the grid over a slice's interior, where the slice's current enters its supply pins.

Known weaknesses:

- The top's registers are clocked over 85.0 ps at SS in runs/r28 (100.6 ps in runs/r27, 149 ps before runs/r26), most of it the free tree's own leaf skew (`make clock-report`).
- Resets that `rst_n` holds for one clk edge only found two RTL faults: `desc_ready` rose for a cycle with the global enable off, and a copy at write-back in the slice's reset cycle was counted after the counters cleared. Both are corrected, `test=reset_main` pulses the reset for one edge, and runs/r27 and runs/r28 are layouts of the corrected RTL.
- Sign-off's RTL check rests 166 of 20,743 compare points on random runs and not on a proof (runs/r28).
- The top merges the slice's routing ECO rounds without being routed again against their abstract, which reaches 36 nm further west; `scripts/obstruction_clear.py` finds no wire of the top within 0.1 um of the added strip (runs/r24).
- The scan shift and reset simulations use cell models without delay, and the reset simulation drives no traffic.

## Build and test

```
make test
```

runs what CI runs: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the reference model's tests and its cross-check of a traced bench run, the slice from a clean build through global placement with the floorplan and scan checks, and `signoff run --early` at both levels. It ends with `ci: N passed, M failed` and takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make signoff` | both levels from an empty build folder to GDS with their ECO rounds, `signoff run` at the slice and the top, and the project's own checks (scan shift, reset simulation, flat timing, clock report, floorplan figures, drop on the top's cells), each reported; 5 h 19 min in runs/r28 |
| `make handoff` | both levels to GDS, and GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each hand-off in `build/handoff` |
| `make slice-route`, `top-route` and the other stage targets | each stage saves its database under `build/` and is redone when the content of its inputs changes |
| `make flat-timing`, `clock-report`, `floorplan-figures`, `ir-cells`, `scan-shift-slice`, `scan-shift-top`, `reset-simulation`, `check-macros` | the project's own checks, one at a time; each was seen to fail on a bad input (runs/checks.rst) |

The run table and a record of each run that decided something are in `runs/`. The specification is doc/plan.rst and doc/interface.rst, the memory map doc/memory_map.rst, the verification plan and mutant survivors doc/verification.rst, the design review doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest` and `bc`. `.ci/run` installs the Debian packages.
