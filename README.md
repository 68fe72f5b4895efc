# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The engine is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

![The routed engine: the four slices in the corners, the list banks in two columns in the centre, ingress and the group table to the north, egress to the south](runs/top_r34_handoff.png)

**Release 1.0.1** is commit 78ba917. Its RTL is that of 962d265, where a write-back clear of an age that falls on a reset edge is dropped, since after a reset of a single edge it zeroed the age of an unrelated flow or subscriber. `make signoff` ran from an empty build folder in one start at 70afc02, whose flow and constraints 78ba917 keeps (runs/r34, 3 h 51 min), and every figure below comes from that run unless another run is named. That start ended with the slice at SIGNOFF PASS and every item of the top's checks passing but the drop's, yet the top said SIGNOFF FAIL, because `signoff/pending` still held two rows of runs/r33 under which nothing failed. 78ba917 removes those rows and changes nothing else, and `make signoff` at 78ba917 on the same build folder found every layout stage up to date and ran both sign-offs and the project's checks again: SIGNOFF PASS for the slice, and SIGNOFF OPEN for the top, open only on the drop's `tool:` row. The commits after 78ba917 change only documents and run records, and put this run's figures into the top's rows of `runs/signoff.csv` (`signoff run --record`), which held those of runs/r24. Release 1.0 is commit 8849d41 (runs/r29).

Since release 1.0 the flow takes the slice's first routing ECO round as its hand-off and makes every detailed route book its memory and wait for room (`scripts/route_slot.sh`, 0161a39). It lays the top out against the views of the slice's clock tree stage, signs off the slice beside the top's ECO rounds, and lists known DRT-1231 nets from a round's first attempt (864c766). The routing ECO rounds take out hold buffers on the paths of endpoints under a setup floor, 20 ps at SS at the top, so that the hold repair puts hold delay only on the branches that need it (d5e0ab2, 70afc02). In runs/r33, without that step, the top missed setup by 14.6 ps on the port paths from `enq3_ready`, where the base flow's hold buffers on the input's stem delayed the enqueue word.

ECO stages that `make signoff` no longer builds stay in the tree. The slice's second routing ECO round (`make slice-eco-route2`) is release 1.0's slice hand-off and ran in `make signoff` at 8849d41 (runs/r29). The slice's third round (`make slice-eco-route3`) was the hand-off at 3d57e2f (runs/r20).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, accept to first enqueue valid | at most 13 cycles | 12 | sign-off's bench, `test=workload`, runs/r34, 70afc02 |
| copies per cycle | 4 | 4.000 | the same run |
| descriptors per cycle | 1 | 1.000 | the same run |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +150.8 ps; top +32.7 ps with the slices' views; flat across both hand-offs +32.7 ps | runs/r34, 70afc02 |
| hold at SS and FF | met | slice +5.3 ps; top +6.8 ps at FF; flat +4.3 ps, also +4.3 ps across the slices' boundaries | runs/r34, 70afc02 |
| placed cells | about 111,000 | 183,840 (37,245 a slice, 34,860 at the top, sign-off's counts), 170,155 synthesized; the estimate left out the profile-independent ages and the egress queues, and `NUM_CLASSES` is at its lowest accepted value, 4 (doc/plan.rst, Design size) | runs/r01, runs/r34 |
| macros | 34, released shapes only | 34; no netlist instantiates the withdrawn shape (`make check-macros`) | runs/r34, 70afc02 |
| slice utilization | 56% | 55.4% on the frozen 83.808 x 166.32 um outline | runs/r34 |
| outline | slice 13,939 um2, top 88,267 um2 (frozen) | 13,939 and 88,267 um2, both goals pass | runs/r34 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% of cells | 14.4% of the engine's cells | `make floorplan-figures`, runs/r34 |
| static IR drop | 3% in all, 0.5% slice and 2.5% top | slice 0.36%; top 3.65% VDD and 3.50% VSS at the node where sign-off draws a slice's whole power; the top's own cells 0.96% and 1.58%, the top's cells around the slices at most 0.87%, 1.23% with the slice's own drop (`make ir-cells`) | runs/r34 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | held by the flow and `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | runs/r34 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 17, slice 30 and 16; every survivor has a reason in doc/verification.rst | runs/r34 |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 checks); top SIGNOFF OPEN (28 checks pass, the drop open as a `tool:` row) | runs/r34, 78ba917 |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- `mre_top:ir` (`tool:` row). Sign-off draws each slice's whole power at one node of the top's grid and reads 3.65% VDD and 3.50% VSS there (runs/r34), against the top's 2.5%. `make ir-cells` stands in with sign-off's own voltage files: 0.96% VDD and 1.58% VSS on the top's own cells and memories against the top's 2.5%, and at most 0.87% on the top's cells within 10 um of a slice, 1.23% with the slice's own 0.36%, against the 3% of both levels. That figure leaves out the grid over a slice's interior, where the slice's current enters its supply pins, so chip integration must confirm the drop there (doc/integration.rst, Power).

Known weaknesses:

- The top's registers are clocked over 105.6 ps at SS (501.9 to 607.5 ps), most of it the free tree's own leaf skew (503.1 to 607.5 ps; `make clock-report`, runs/r34). Release 1.0 read 85.2 ps.
- Hold across a slice boundary has 4.3 ps at FF in flat timing, from `u_slice0/cfg_rdata[38]` into `u_config_bus/holding[6]` (runs/r34), where release 1.0 had 14.2 ps; the top's sign-off, which times the slices by their views, reads +6.8 ps.
- Sign-off's RTL check rests 167 of 20,743 compare points on random runs and not on a proof (runs/r34).
- The top merges the slice's routing ECO rounds without being routed again against their abstract, which reaches 36 nm further west; `scripts/obstruction_clear.py` finds no wire of the top within 0.1 um of the added strip (runs/r24).
- Every SRAM timing figure rests on typical-only memory views and is an estimate (doc/integration.rst, SRAM paths).
- The scan shift and reset simulations use cell models without delay, and the reset simulation drives no traffic.
- The top's first routing ECO round times its new clock nets without wires, so its setup step acts on timing that read -5.6 ps after the step where sign-off's extraction of the routed round read +10.4 ps (runs/r34); the second round, timed in sign-off's extraction, makes the decisions that the hand-off keeps.
- A detailed route of a routing ECO round stops on a pin without an access point (DRT-1231) that nothing before it foresees, and the round then loses an attempt of 45 to 60 minutes. The nets at which the slice's first round stopped in runs/r30 and r31 (`_0418_`, `_0440_`) and the top's first round in runs/r33 (`u_egress1/_0475_`) are routed again from each round's first attempt (`flow/mre_slice/eco_route.nets`, `flow/mre_top/eco_route.nets`), and both rounds routed in one attempt in runs/r34. A changed netlist can stop the router on other pins.

## Build and test

```
make test
```

runs what CI runs: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the reference model's tests and its cross-check of a traced bench run, the slice from a clean build through global placement with the floorplan and scan checks, and `signoff run --early` at both levels. It ends with `ci: N passed, M failed` and takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make signoff` | both levels from an empty build folder to GDS with their ECO rounds, `signoff run` at the slice and the top, and the project's own checks (scan shift, reset simulation, flat timing, clock report, floorplan figures, drop on the top's cells), each reported; 3 h 51 min in runs/r34 |
| `make handoff` | both levels to GDS, and GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each hand-off in `build/handoff` (listed in runs/r34) |
| `make slice-route`, `top-route` and the other stage targets | each stage saves its database under `build/` and is redone when the content of its inputs changes |
| `make flat-timing`, `clock-report`, `floorplan-figures`, `ir-cells`, `scan-shift-slice`, `scan-shift-top`, `reset-simulation`, `check-macros` | the project's own checks, one at a time; each was seen to fail on a bad input (runs/checks.rst) |

The run table and a record of each run that decided something are in `runs/`. The specification is doc/plan.rst and doc/interface.rst, the memory map doc/memory_map.rst, the verification plan and mutant survivors doc/verification.rst, the design review doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest` and `bc`. `.ci/run` installs the Debian packages.
