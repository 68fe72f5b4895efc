# Oarlock-MRE

Oarlock-MRE is the downstream multicast replication and policing engine of a cable head-end ASIC, built on ASAP7 for 900 MHz. It accepts one packet descriptor a cycle, shapes the traffic classes against their guaranteed shares, walks each session group's fan-out list one 64-bit word a cycle, polices every copy against its service flow's two buckets and its subscriber's bucket, and sends the surviving copies to the queue manager on four enqueue ports. The engine is a top (`mre_top`) holding four hardened policing slices (`mre_slice`) and 34 SRAM macros.

![The routed engine: the four slices in the corners, the list banks in two columns in the centre, ingress and the group table to the north, egress to the south](runs/top_r29_handoff.png)

**Release 1.0** is commit 8849d41. `make signoff` ran there from an empty build folder in one start (runs/r29), and every figure below comes from that run unless another run is named. Commit 962d265 changes the slice's RTL after it: a write-back clear of an age that falls on a reset edge is now dropped, since after a reset of a single edge it zeroed the age of an unrelated flow or subscriber. That RTL is not yet signed off and is not a release. The kernel killed the top's first routing ECO round of runs/r30 for want of memory, runs/r31 was stopped before the same kill, and a restart of the machine stopped runs/r32 in the same round. `make signoff` at e5b380a then ran from an empty build folder in one start (runs/r33, 5 h 17 min). The slice says SIGNOFF PASS, and the top says SIGNOFF FAIL, because setup misses by 14.6 ps at SS on eight paths from `enq3_ready` into the enqueue word of port 3.

Commit 0161a39 makes every detailed route book its memory and wait for room (`scripts/route_slot.sh`). It also takes the slice's first routing ECO round as the slice's hand-off, since `signoff run --record` on that round of r30 said SIGNOFF PASS mre_slice (27 checks; setup +150.8 ps, hold +5.3 ps, drop 0.36%, 60.77 mW, 55.4%), and those figures are the slice's rows of `runs/signoff.csv`. Commit 864c766 lays the top out against the views of the slice's clock tree stage, signs off the slice beside the top's ECO rounds, skips a top round whose input already meets sign-off's limits, and lists the slice's two DRT-1231 nets from the first attempt (runs/r32). Every route of runs/r33 took about two thirds of its time in runs/r31 and r32, on other machines with the same core count.

ECO stages that `make signoff` no longer builds stay in the tree. The slice's second routing ECO round (`make slice-eco-route2`) is release 1.0's slice hand-off and ran in `make signoff` at 8849d41 (runs/r29). The slice's third round (`make slice-eco-route3`) was the hand-off at 3d57e2f (runs/r20).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, accept to first enqueue valid | at most 13 cycles | 12 | sign-off's bench, `test=workload`, runs/r29, 8849d41 |
| copies per cycle | 4 | 4.000 | the same run |
| descriptors per cycle | 1 | 1.000 | the same run |
| main clock, setup at SS with 5% OCV | 1.111 ns | slice +69.0 ps; top +16.5 ps with the slices' views; flat across both hand-offs +16.5 ps | runs/r29, 8849d41 |
| hold at SS and FF | met | slice +6.2 ps; top +3.1 ps at FF; flat +3.1 ps, +14.2 ps across the slices' boundaries | runs/r29, 8849d41 |
| placed cells | about 111,000 | 184,100 (37,291 a slice, 34,936 at the top, sign-off's counts), 170,151 synthesized; the estimate left out the profile-independent ages and the egress queues, and `NUM_CLASSES` is at its lowest accepted value, 4 (doc/plan.rst, Design size) | runs/r01, runs/r29 |
| macros | 34, released shapes only | 34; no netlist instantiates the withdrawn shape (`make check-macros`) | runs/r29, 8849d41 |
| slice utilization | 56% | 55.4% on the frozen 83.808 x 166.32 um outline | runs/r29 |
| outline | slice 13,939 um2, top 88,267 um2 (frozen) | 13,939 and 88,267 um2, both goals pass | runs/r29 |
| channels | at most 10 um | 9.98 um | runs/r03 |
| SLVT share | at most 35% of cells | 14.2% of the engine's cells | `make floorplan-figures`, runs/r29 |
| static IR drop | 3% in all, 0.5% slice and 2.5% top | slice 0.36%; top 3.65% VDD and 3.50% VSS at the node where sign-off draws a slice's whole power; the top's own cells 0.96% and 1.37%, the top's cells around the slices at most 0.86%, 1.22% with the slice's own drop (`make ir-cells`) | runs/r29 |
| layers | slice M1-M5, top to M7, M8-M9 grid only | held by the flow and `scripts/check_floorplan.tcl` | runs/r03 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | runs/r29 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 17, slice 30 and 16; every survivor has a reason in doc/verification.rst | runs/r29 |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 checks); top SIGNOFF OPEN (28 checks pass, the drop open as a `tool:` row) | runs/r29, 8849d41 |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- `mre_top:ir` (`tool:` row). Sign-off draws each slice's whole power at one node of the top's grid and reads 3.65% VDD and 3.50% VSS there (runs/r29), against the top's 2.5%. `make ir-cells` stands in with sign-off's own voltage files: 0.96% VDD and 1.37% VSS on the top's own cells and memories against the top's 2.5%, and at most 0.86% on the top's cells within 10 um of a slice, 1.22% with the slice's own 0.36%, against the 3% of both levels. That figure leaves out the grid over a slice's interior, where the slice's current enters its supply pins, so chip integration must confirm the drop there (doc/integration.rst, Power).

- `mre_top:slack`, `mre_top:record` and `flat_timing`, at the RTL of 962d265 (runs/r33). Setup misses by 14.6 ps at SS from `enq3_ready` to `u_egress3/out_word[13]` (8 endpoints, TNS -57.6 ps). Six hold buffers on the stem of `enq3_ready` serve the hold paths into `u_egress3/ready_seen` and `enq_valid` and also delay the setup paths into the enqueue word, whose registers the first routing ECO round moved to an advance leaf. No step of the top's rounds repairs setup. The fix is a setup step in those rounds that moves such buffers onto the branches that need them, and it has not been made. Release 1.0 has none of these misses.

Known weaknesses:

- The top's registers are clocked over 85.2 ps at SS, most of it the free tree's own leaf skew (`make clock-report`, runs/r29).
- Sign-off's RTL check rests 166 of 20,743 compare points on random runs and not on a proof (runs/r29).
- The top merges the slice's routing ECO rounds without being routed again against their abstract, which reaches 36 nm further west; `scripts/obstruction_clear.py` finds no wire of the top within 0.1 um of the added strip (runs/r24).
- Every SRAM timing figure rests on typical-only memory views and is an estimate (doc/integration.rst, SRAM paths).
- The scan shift and reset simulations use cell models without delay, and the reset simulation drives no traffic.
- The slice's first routing ECO round stopped on a pin without an access point (DRT-1231) of nets `_0418_` and `_0440_` in runs/r30 and r31, and each lost attempt cost 45 to 60 minutes. The round now routes both nets again from its first attempt (`flow/mre_slice/eco_route.nets`), and in runs/r32 it routed clean at once. A probe just before the detailed route found an access point on every pin, the two stopping pins included, so a changed netlist can stop the router on other pins that nothing foresees, and the round then loses an attempt. The top's first round lost one in runs/r33, on `u_egress1/_0475_` (42 min).

## Build and test

```
make test
```

runs what CI runs: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the reference model's tests and its cross-check of a traced bench run, the slice from a clean build through global placement with the floorplan and scan checks, and `signoff run --early` at both levels. It ends with `ci: N passed, M failed` and takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make signoff` | both levels from an empty build folder to GDS with their ECO rounds, `signoff run` at the slice and the top, and the project's own checks (scan shift, reset simulation, flat timing, clock report, floorplan figures, drop on the top's cells), each reported; 5 h 12 min in runs/r29 |
| `make handoff` | both levels to GDS, and GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each hand-off in `build/handoff` (listed in runs/r29) |
| `make slice-route`, `top-route` and the other stage targets | each stage saves its database under `build/` and is redone when the content of its inputs changes |
| `make flat-timing`, `clock-report`, `floorplan-figures`, `ir-cells`, `scan-shift-slice`, `scan-shift-top`, `reset-simulation`, `check-macros` | the project's own checks, one at a time; each was seen to fail on a bad input (runs/checks.rst) |

The run table and a record of each run that decided something are in `runs/`. The specification is doc/plan.rst and doc/interface.rst, the memory map doc/memory_map.rst, the verification plan and mutant survivors doc/verification.rst, the design review doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and Debian's `python3-pytest` and `bc`. `.ci/run` installs the Debian packages.
