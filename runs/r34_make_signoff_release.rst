r34: make signoff from an empty build folder at commit 70afc02, release 1.0.1
=============================================================================

``make signoff`` ran once, from 20:59 to 00:50, in a clean clone of commit 70afc02 with an empty build folder, without a stop or a restart (3 h 51 min). Its RTL is that of 962d265 (release 1.0 with the dropped reset-edge clear of the age rings). Its flow is that of runs/r33 with two changes (d5e0ab2, 70afc02): the top's routing ECO rounds take out hold buffers on the data paths of endpoints under a setup floor of 20 ps at SS, so that their hold repair puts hold delay only on the branches that need it, and the top's first round lists ``u_egress1/_0475_``, whose pin stopped its first detailed route in runs/r33. An earlier start at d5e0ab2, with the top's floor at 5 ps, was stopped in the slice's placement after about 10 minutes, when a probe of the second round on runs/r33's databases read +7.9 ps of setup with that floor and +32.4 ps with 20 ps; 70afc02 sets the top's floor at 20 ps. The run ended::

    PASS  layout (11787 s)
    PASS  slice_signoff (1002 s)
    FAIL  top_signoff (1342 s)
          FAIL  slack        36 of 37 items passed
                fail pending/*: nothing fails under the pending row mre_top:slack: remove the row
          FAIL  record       20 of 21 items passed
                fail pending/*: nothing fails under the pending row mre_top:record: remove the row
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, flat_timing, clock_report, floorplan_figures, ir_cells
    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mre_top (not signed off): 26 passed; failed: slack, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 10 passed, 1 failed

Every item of the top's checks passed but the drop's, which the ``tool:`` row holds open. The top failed only because ``signoff/pending`` still held runs/r33's rows for setup and record, and the command fails a pending row under which nothing fails. Commit 78ba917 removes those rows (and the row of the own flat timing check, which passed) and changes nothing else. ``make signoff`` then ran again in the same clone at 78ba917 (00:51 to 01:31). Every layout stage was up to date, since no input of any stage had changed, so it redid only both sign-off runs and the own checks on the same databases::

    PASS  layout (654 s)
    PASS  slice_signoff (653 s)
    PASS  top_signoff (1293 s)
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, flat_timing, clock_report, floorplan_figures, ir_cells
    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 11 passed, 0 failed

Both sign-off runs gave the same figures as the first start (top: setup +32.687 ps, hold +6.81 ps, 34,860 placed cells, 311.11 mW; slice as recorded), and so did every own check.

Release 1.0.1 is declared on this run, at commit 70afc02 for the layout and 78ba917 for the pending list that signs it off. The lock check reads N/A here, since a clone under ``/var/cache`` has no locked limits beside it. A CI trial on a clean clone of d5e0ab2 with an empty HOME passed 11 of 11 (20:40 to about 21:00); the later commits change the top's ECO settings, the pending list and documents, none of which CI runs. A CI trial on a clean clone of 46d3926, the commit that first held this record, with an empty HOME passed 11 of 11 (01:32 to about 01:55).

After the second start, ``signoff run signoff/mre_top.toml --record`` on the same hand-off said SIGNOFF OPEN (27 passed; open: ir; record not applicable while recording) and wrote the top's figures of this run into ``signoff.csv``: setup +32.687 ps, hold +6.81 ps, 311.115 mW, 28,966 timed endpoints, 30,247 synthesized cells. The top's rows there had been those of runs/r24 (setup +37.5 ps, hold -2.6 ps), within whose 2% the release's figures passed. The slice's rows already held this run's figures.

Stage times
-----------

==================================  ==============  ==============  ===========================================
stage                               r33             r34             note on r34
==================================  ==============  ==============  ===========================================
slice clock tree views              0 h 11 min      0 h 09 min
top global route                    0 h 30 min      0 h 25 min
slice routed and final              1 h 05 min      0 h 54 min      detailed route 35 min on 10 threads
top routed and final                1 h 37 min      1 h 16 min      detailed route 45 min on 10 threads,
                                                                    10,952 violations after iteration 0
top grid ECO                        1 h 42 min      1 h 20 min
slice routing ECO round 1, views    1 h 52 min      1 h 30 min      one detailed route, 81 cells
slice sign-off                      2 h 11 min      1 h 46 min      beside the top's first round
top routing ECO round 1             4 h 04 min      2 h 25 min      one detailed route (53 min, 5,446 nets);
                                                                    r33 lost an attempt on DRT-1231
top routing ECO round 2, views      4 h 52 min      3 h 16 min      detailed route 34 min, 1,500 nets
top sign-off                        5 h 17 min      3 h 38 min
own checks, end of run              5 h 17 min      3 h 51 min
==================================  ==============  ==============  ===========================================

The machine is the one of runs/r33 (15 cores at 2.45 GHz).

Slice
-----

The slice's database is the same as in runs/r33 up to its hand-off, the first routing ECO round (81 cells). Its setup floor stays at 5 ps, and its new setup step found no endpoint under it. Sign-off read the figures recorded in ``signoff.csv``: setup +150.8 ps at SS, hold +5.3 ps at FF, drop 0.36%, 60.77 mW, 37,245 placed cells, 55.4%, coverage 100% and 100%, mutants 30 of 30 and 16 of 20, and record passes.

Top
---

The first round found the same misses as in runs/r33 and made the same clock moves (59 early branches delayed, 67 late port registers onto 8 advance leaves). Its setup step then took out the hold buffers on the paths that its own timing put under 20 ps; that timing has the new clock nets without wires, so it read setup -38.7 ps before the step::

    eco_route: setup pass 1, 18 endpoints under 20 ps at SS, 39 hold buffers on their paths taken out
    eco_route: setup, func: setup SS -5.6, hold FF -57.8, hold TT -57.0, hold SS -77.0 ps

The -5.6 ps left is ``u_shaper/credit[17]``, a logic path without hold buffers, captured on a branch whose new delay buffer is timed without wires. The hold repair brought hold to +8.0 ps at FF, and the round added 454 cells and routed in one attempt, with ``u_egress1/_0475_`` listed. Timed in sign-off's extraction, the second round found::

    eco_route: before, func: setup SS 10.4, hold FF -7.3, hold TT 6.3, hold SS 2.5 ps
    eco_route: setup pass 1, 2 endpoints under 20 ps at SS, 9 hold buffers on their paths taken out
    eco_route: after, func: setup SS 32.7, hold FF 8.0, hold TT 13.7, hold SS 18.3 ps

It added 86 cells and routed 1,500 nets. Sign-off's figures of the top, against release 1.0's run and runs/r33:

=========================================  ============  ============  ============
top figure (sign-off)                      r29 (1.0)     r33           r34 (1.0.1)
=========================================  ============  ============  ============
setup at SS                                +16.5 ps      -14.6 ps      +32.7 ps
hold at FF                                 +3.1 ps       +5.5 ps       +6.8 ps
hold at TT                                 +9.4 ps       +13.4 ps      +13.3 ps
port skew at SS (at most 55.6 ps)          38.4 ps       38.4 ps       39.7 ps
clock slew at TT (at most 60 ps)           52.5 ps       53.6 ps       53.9 ps
top placed cells                           34,936        34,891        34,860
power of the engine (TT, workload)         310.86 mW     311.12 mW     311.11 mW
drop at ``u_slice3``, VDD and VSS          3.65%, 3.50%  3.65%, 3.50%  3.65%, 3.50%
=========================================  ============  ============  ============

The worst setup path is now a logic path inside the top (``u_registers/share[9]`` to ``u_shaper/credit[47]``, +32.7 ps), so the port paths from ``enq3_ready`` have more. Record passes (setup within 22.2 ps of the recorded +37.5 ps).

Before and after, against release 1.0
-------------------------------------

==============================================  =======================  =======================
figure                                          r29, release 1.0         r34, release 1.0.1
==============================================  =======================  =======================
latency, copies and descriptors a cycle         12, 4.000, 1.000         12, 4.000, 1.000
slice setup at SS, hold at FF                   +69.0 ps, +6.2 ps        +150.8 ps, +5.3 ps
top setup at SS, hold at FF                     +16.5 ps, +3.1 ps        +32.7 ps, +6.8 ps
flat setup, hold, hold across a slice boundary  +16.5, +3.1, +14.2 ps    +32.7, +4.3, +4.3 ps
top port skew, clock slew                       38.4 ps, 52.5 ps         39.7 ps, 53.9 ps
top registers' clock spread at SS               85.2 ps                  105.6 ps
placed cells, slice and top                     37,291 and 34,936        37,245 and 34,860
slice utilization                               55.4%                    55.4%
SLVT share of the engine's cells                14.2%                    14.4%
power, slice and engine (TT, workload)          60.75 and 310.86 mW      60.77 and 311.11 mW
drop, slice; top's own cells VDD and VSS        0.36%; 0.96%, 1.37%      0.36%; 0.96%, 1.58%
drop at the slice edges, with the slice's own   1.22%                    1.23%
coverage, top lines and branches                99.8%, 99.7%             99.8%, 99.7%
mutants, top and slice (all, control)           28/30, 17/20; 30/30,     28/30, 17/20; 30/30,
                                                16/20                    16/20
sign-off, slice and top                         PASS, OPEN (ir)          PASS, OPEN (ir)
==============================================  =======================  =======================

The flat hold across a slice boundary is now 4.3 ps, from ``u_slice0/cfg_rdata[38]`` into ``u_config_bus/holding[6]`` at FF, where r29 had 14.2 ps; the top's own sign-off, which times the slices by their views, reads hold +6.8 ps. The top's registers spread over 105.6 ps at SS (501.9 to 607.5 ps), where r29 had 85.2 ps; the earliest are the ingress gates' branch (501.9 to 512.1 ps), and port skew and clock slew pass.

Own checks
----------

- ``make check-macros`` on both final netlists: 5 fakeregfile_128x64 and 1 fakeram7_128x64 in the slice, 2 fakeram7_256x32 and 8 fakeram_256x64 at the top; no withdrawn shape.
- Scan shift through every chain passes at both levels, and the four-state reset simulation passes.
- Flat timing passes: setup +32.7 ps at SS, hold +4.3 ps at FF and +17.6 ps at SS over every path, the slices' insides included, and +4.3 ps across a slice boundary at FF (``u_slice0`` to the top).
- Clock report at SS: top registers 501.9 to 607.5 ps (105.6 ps), slice clock pins within 9.4 ps.
- Floorplan figures pass: SLVT 14.4% of the engine's cells; the bench's figures 12 cycles, 4.000 copies and 1.000 descriptors a cycle.
- ``make ir-cells`` passes: 0.96% VDD and 1.58% VSS on the top's own cells, at most 0.87% within 10 um of a slice, 1.23% with the slice's own 0.36%.

The layout picture of the top's hand-off is ``top_r34_handoff.png``.

Hand-off views
--------------

``make handoff``, the run's layout step, wrote these files into ``build/handoff/mre_slice`` and ``build/handoff/mre_top``, where LEVEL is the level's name. None is committed. The sizes are those that the second start copied again from the same databases.

=======================  ==================  ================
file                       mre_slice, bytes    mre_top, bytes
=======================  ==================  ================
``6_final.gds``                  59,366,620       118,498,168
``6_final.spef``                 70,311,426        58,895,132
``6_final.v``                     6,693,642         6,123,005
``LEVEL.lef``                        36,340            74,139
``LEVEL_slow.lib``                  155,846           407,727
``LEVEL_typical.lib``               155,433           407,134
``LEVEL_fast.lib``                  155,310           406,700
``LEVEL.sdc``                         1,787             4,267
``LEVEL.func.sdc``                      262               258
``LEVEL.shift.sdc``                     158               156
=======================  ==================  ================

SRAM margins
------------

Read after the second start with ``scripts/sram_margins.tcl``, once a level and corner, on sign-off's final netlist and extraction. These are estimates, since the memories have a typical view only::

    sram_margins: mre_top slow fakeram7_256x32 2 macros, into 113.2 ps, out of 121.3 ps
    sram_margins: mre_top slow fakeram_256x64 8 macros, into 320.6 ps, out of 263.4 ps
    sram_margins: mre_top fast fakeram7_256x32 2 macros, into 9.2 ps, out of 209.2 ps
    sram_margins: mre_top fast fakeram_256x64 8 macros, into 6.8 ps, out of 196.9 ps

    sram_margins: mre_slice slow fakeregfile_128x64 5 macros, into 465.8 ps, out of 518.4 ps
    sram_margins: mre_slice slow fakeram7_128x64 1 macros, into 518.4 ps, out of 421.2 ps
    sram_margins: mre_slice fast fakeregfile_128x64 5 macros, into 8.1 ps, out of 195.8 ps
    sram_margins: mre_slice fast fakeram7_128x64 1 macros, into 9.2 ps, out of 175.1 ps

Power
-----

From sign-off's figures (``power_mw``, ``macro_power_mw``): a slice 60.77 mW, of it 45.39 mW memories; the engine 311.11 mW, of it 243.06 mW memories; the top's own share 68.02 mW, of it 61.49 mW memories. The kit's views give the slice's six memories 27.39 mW and the top's ten 25.49 mW (``power/instances.tsv``).

Not run
-------

The probes that chose the setup floor ran on runs/r33's databases before placement and routing, and are described in the messages of d5e0ab2 and 70afc02. No top round was run with the floor at 5 ps on these inputs.
