r27: make signoff from an empty build folder at commit 4575ff6
===============================================================

``make signoff`` ran once, from 09:34 to 14:12, in a clean clone of commit 4575ff6 with an empty build folder, without a stop or a restart. It is the first layout of the two RTL corrections for one-edge resets (commits d2631fb and 6f214f8). Every layout stage and both levels' ECO rounds were built from empty. The run does not sign the engine off: the slice fails only sign-off's record check, and the top fails on port skew and hold at the ingress landing registers, on the record check, and on levels, which follows from the slice's verdict::

    PASS  layout (14891 s)
    FAIL  slice_signoff (513 s)
    FAIL  top_signoff (939 s)
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, clock_report, floorplan_figures, ir_cells
    FAIL  flat_timing (170 s)
    SIGNOFF FAIL mre_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mre_top (not signed off): 24 passed; failed: slack, clocks, levels, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 8 passed, 3 failed

The lock check reads N/A here, since a clone under ``/var/cache`` has no locked limits beside it to compare with. CI's own run of the lock check compares the project's copies in ``signoff/``.

Stage times
-----------

==================================  ==============  ===========================================
stage                               finished        note
==================================  ==============  ===========================================
slice routed and final              10:17           detailed route 28 min on 10 threads
slice threshold-swap ECO, views     10:21           nothing to swap
top routed and final                11:18           detailed route 43 min on 10 threads
slice routing ECO rounds 1 and 2    10:51, 11:20    33 cells, then none
top grid ECO                        11:20
top routing ECO round 1             12:50           first detailed route stopped after 39 min on
                                                    one pin without access point
                                                    (``u_egress2/_0387_``); the rule's second
                                                    attempt routed clean in 45 min
top merge of slice round 1          13:00
top routing ECO round 2             13:38
top merge of slice round 2, views   13:42           layout step 4 h 8 min
slice and top sign-off              13:51, 14:09    side by side
own checks                          14:12
==================================  ==============  ===========================================

Slice
-----

The slice's new netlist (34,976 synthesized cells, 37,291 placed) routed clean. Its second routing ECO round found nothing to do. Every check of the slice passes except record::

    fail setup_slack_ns: 0.068977, recorded as 0.11201 (within 0.0222)

The worst setup path is the update loop (``u_update/last_q[2]`` to ``u_update/tokens[35]``, +69.0 ps at SS). The r22 layout of the older netlist met it by 112.0 ps, and the corrected counters changed the synthesized netlist and so the whole placement. This is a moved figure, not a miss. A whole ``signoff run --record`` of this slice, with the same database, said SIGNOFF PASS mre_slice (27 checks) and wrote its figures into ``runs/signoff.csv``.

=================================  ============  ============
slice figure                       r26           r27
=================================  ============  ============
setup at SS                        +112.0 ps     +69.0 ps
hold at FF                         +4.7 ps       +6.2 ps
drop, VDD and VSS                  0.36%         0.36%
utilization                        55.4%         55.4%
power at the workload (TT)         60.85 mW      60.75 mW
mutants, all and control           30, 16        30, 16
=================================  ============  ============

Top
---

Setup passes (+14.3 ps at SS), and clock slew (52.5 ps), drc, lvs, equiv, rtl, coverage (99.76% lines, 99.68% branches), mutants (28 of 30, 17 of 20), goals and the bench figures (12 cycles, 4 copies and 1 descriptor a cycle) pass. Hold and port skew fail on the same registers::

    fail hold/func/FF: -0.024479 ns (at least 0), desc_data[35] to u_ingress/land_entry[35]$_DFF_P_/D; 63 of 14172 endpoints miss, by 0.6255 ns in all
    fail port_skew/func/SS/clk: 0.071203 ns (at most 0.05555), u_ingress/land_entry[34]$_DFF_P_/CLK at 0.5822, mean 0.511; 35 of 332 port registers over

The ingress landing registers sit on the free tree's northern leaves. The second routing ECO round found 43 port registers over 40 ps late and moved them onto four new buffers, each driven from the net above its leaf::

    eco_route: port skew pass 1, 332 port registers, at most 20.5 ps early and 55.7 ps late, 0 early and 43 late by over 40 ps

The round times such a buffer without wires until it is routed. The buffers were placed beside the leaf drivers, 32 to 64 um from the driver of the net that they tap (``clkbuf_3_7_0_clk_regs`` at x = 143.3, y = 271.1 um; ``eco_route2_port_advance_4`` at x = 128.3, y = 335.1 um), so the routed wire made them later, not earlier. In sign-off's extraction at FF the clock reaches ``u_ingress/land_entry[35]`` through ``eco_route2_port_advance_4`` with 93 ps in that one stage, and the input path from ``desc_data[35]`` misses hold by 24.5 ps although nine hold buffers stand on it. The fix belongs in the round's port skew step: place the new buffer beside the driver of the net that it taps, or time it with its routed wire before it is kept. It has not been made or run.

Record fails on the top's setup slack (+14.3 ps against +37.5 ps recorded), and levels fails because the slice's run says FAIL. The drop reads as before at the node where sign-off draws each slice's power (3.65% VDD, 3.50% VSS at ``u_slice3``), the open ``tool:`` row.

Own checks
----------

- ``make check-macros`` on both final netlists: 5 fakeregfile_128x64 and 1 fakeram7_128x64 in the slice, 2 fakeram7_256x32 and 8 fakeram_256x64 at the top; no withdrawn shape.
- Scan shift through every chain passes at both levels; the four-state reset simulation passes.
- Flat timing fails on the same hold paths (-24.5 ps at FF in both modes) and passes setup (+14.3 ps); hold across slice boundaries +14.2 ps.
- Clock report at SS: top registers 494.0 to 594.7 ps (100.6 ps spread, 83.2 ps in r26), the free tree 520.1 to 594.7 ps; slice clock pins within 11.0 ps.
- Floorplan figures pass: SLVT 14.2% of the engine's cells, channels 10.00 um, bench figures 12 cycles, 4.000 and 1.000.
- ``make ir-cells`` passes: 0.96% VDD and 1.39% VSS on the top's own cells, at most 0.86% within 10 um of a slice, 1.22% with the slice's own 0.36%.

=========================================  ============  ============
top figure                                 r26           r27
=========================================  ============  ============
setup at SS (sign-off)                     +25.1 ps      +14.3 ps
hold at FF (sign-off)                      +7.2 ps       -24.5 ps
port skew at SS                            34.5 ps       71.2 ps
clock slew at TT                           50.7 ps       52.5 ps
top placed cells (sign-off)                35,129        34,925
power of the engine (TT, workload)         311.25 mW     310.83 mW
=========================================  ============  ============

The layout picture of the top's hand-off is ``top_r27_handoff.png``. Release 1.0 is not declared on this run.
