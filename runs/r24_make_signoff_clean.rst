r24: make signoff from a clean clone, with the top's routing ECO rounds on the frozen outline
==============================================================================================

``make signoff`` ran in a clean clone of the repository with an empty build folder. Two starts failed or were stopped before the one that finished, and each fix is its own commit:

- On commit 155d500, ``make handoff`` stopped at once: the ECO rounds start from each other's ``6_final.odb``, which had no rule of its own (``No rule to make target .../eco_route/6_final.odb``). Every ECO database now has a rule behind its GDS (commit f8a149b), and the build folder was emptied again.
- On commit 870dc95, the run was stopped during the top's first routing ECO round, because that round's port skew search found nothing (``port skew pass 1, 324 port registers, ... 0 early by over 40 ps``) where sign-off had failed 17 of 332 port registers (r23). The round now judges port skew the way the constraints' port budgets do (commit a796234), and ``make signoff`` was started again on the same build folder. Its content stamps redid the ECO rounds, whose script had changed, and nothing before them.

- On commit a796234, the merge of the slice's first round into the top stopped on ``lef_within: FAIL, 11 differences``: the ECO rounds' slice abstract reaches from x = 1.003 um where the one the top was routed against began at 1.039 um, on every layer. ``scripts/obstruction_clear.py`` now shows that no wire of the top lies within 0.1 um of that strip at any slice (commit 60a5838), and ``make signoff`` was started again on the same build folder.
- On commit 60a5838 the layout step passed (3,323 s from that start), the slice's run said SIGNOFF PASS, and the top's stopped at once: ``SIGNOFF ERROR: build/signoff/mre_top holds files that signoff did not write; give another --out``. A sign-off run left from the stopped start on 870dc95 had written there. ``make signoff`` now empties sign-off's two folders first (commit 5dcd234); it was started again, and its layout step found every stage up to date (1 s).

``make handoff`` now builds in one make with two jobs, so that the slice's ECO rounds run beside the top's layout; every flow run is serial in itself.

Stage times
-----------

=================================  =========================  =========
stage                              finished (from an empty    threads
                                   folder at 17:56)
=================================  =========================  =========
slice routed and final             18:46 (detailed route      10
                                   28 min)
slice threshold-swap ECO           18:52                      4
slice routing ECO rounds 1 and 2   19:26, 19:58               8, 5
top routed and final               19:51 (detailed route      10
                                   45 min)
top grid ECO                       19:54                      4
top routing ECO round 1            21:23 (started again at    10
                                   20:26; detailed route
                                   49 min)
slice rounds 1 and 2 again         21:00, 21:31               8, 5
top merge of slice round 1         21:42                      4
top routing ECO round 2            22:26 (detailed route      10
                                   39 min)
top merge of slice round 2, views  22:43                      4
=================================  =========================  =========

The slice's rounds ran again because their script had changed; the port skew step is off at the slice, and they gave the same figures as before.

Port skew
---------

The first form of the round took the registers on the functional ports' paths and the mean of those registers' late arrivals. Sign-off's figures differ on both counts, and a probe on the grid ECO's database (with sign-off's parasitics) showed why. The mean that the port budgets count from is that of every clk register, midway between early and late (``::clock_arrival::measure``, which the SDC sources), and the scan chains' first and last registers are port registers too. With both, the probe read 332 port registers, 95.6 ps early at most and 62.0 ps late, as sign-off did::

    u_ingress/g_class[2].g_entry[0].stored[26]  clknet_3_2_0_u_ingress/g_class[2].g_entry[0].gated_clk  slow 95.6  typical 70.9  fast 57.2
    u_ingress/land_entry[13]                    clknet_leaf_57_clk_regs                                 slow -62.0 typical -44.2 fast -34.6
    u_lane3/req_sub[2]                          clknet_2_3__leaf_u_lane3/gated_clk                      slow 72.5  typical 53.3  fast 42.4

The early ones are scan chain ends on gated ingress and lane clocks; the late ones are landing registers on one heavy leaf. The round now moves each early port register to a delay buffer beside its leaf's driver, one buffer more a pass while it stays over 40 ps early, and moves the late ones to a buffer of the leaf's cell beside the leaf's driver::

    eco_route: port skew pass 1, 332 port registers, at most 95.6 ps early and 62.0 ps late, 6 early and 11 late by over 40 ps
    eco_route: clknet_leaf_57_clk_regs, 11 late port registers moved to port_advance_1
    eco_route: port skew pass 4, 332 port registers, at most 27.3 ps early and 38.6 ps late, 0 early and 0 late by over 40 ps

The new nets are timed without wires until they are routed, since estimating a single net on a database with SPEF stopped the tool.

Top routing ECO, first round
----------------------------

The round added 14 delay buffers and one leaf buffer for port skew, split four clock leaves, buffered one net for slew and added 365 hold buffers. The detailed route of the changed nets and their neighbours (4,845 nets) ended with no violations in 49 minutes on ten threads. Its own report, with the rerouted nets estimated from placement::

    eco_route: before, func: setup SS 23.0, hold FF -9.3, hold TT -3.9, hold SS -3.9 ps
    eco_route: before, register clock slew TT 151.8 ps (clknet_leaf_85_clk_regs)
    eco_route: before, 22 pins over their slew limit, worst slack -32.7 ps
    eco_route: after, func: setup SS 23.0, hold FF 8.0, hold TT 11.2, hold SS 12.6 ps
    eco_route: after, register clock slew TT 68.5 ps (clknet_3_1_0_u_delay_line\/g_stage\[1\].stage_clk)
    eco_route: after, 0 pins over their slew limit, worst slack 0.8 ps

The top with the slice's first round merged in (``make top-integrate``) was then timed in sign-off's extraction by the second round, whose report before its edits is the first round's result::

    eco_route: before, func: setup SS 18.0, hold FF 1.5, hold TT 7.3, hold SS 12.2 ps
    eco_route: before, register clock slew TT 58.2 ps (split_clkbuf_3_1_0_u_delay_line\/g_stage\[1\].stage_clk_net)
    eco_route: before, 0 pins over their slew limit, worst slack 4.3 ps
    eco_route: port skew pass 1, 332 port registers, at most 28.0 ps early and 37.1 ps late, 0 early and 0 late by over 40 ps

Top routing ECO, second round
-----------------------------

The second round split the one leaf still over its 55 ps target and added 62 hold buffers for the endpoints under the 8 ps margin (63 cells). Its detailed route of 1,033 nets ended with no violations (1,668, 491, 481, 0 by pass) in 39 minutes on ten threads::

    eco_route: after, func: setup SS 18.0, hold FF 8.0, hold TT 11.7, hold SS 15.4 ps
    eco_route: after, register clock slew TT 51.6 ps (clknet_3_0_0_u_delay_line\/g_stage\[1\].stage_clk)
    eco_route: after, 0 pins over their slew limit, worst slack 4.3 ps

The grown-abstract check passed at the merge of each slice round (``obstruction_clear: pass``).

Sign-off and own checks
-----------------------

The run's summary, after the layout step found every stage up to date::

    PASS  layout (1 s)
    PASS  slice_signoff (838 s)
    FAIL  top_signoff (1243 s)
    PASS  macros (1 s)
    PASS  scan_shift_slice (57 s)
    PASS  scan_shift_top (1067 s)
    PASS  reset_simulation (165 s)
    FAIL  flat_timing (211 s)
    PASS  clock_report (173 s)
    PASS  floorplan_figures (4 s)
    PASS  ir_cells (0 s)
    SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL mre_top (not signed off): 24 passed; failed: ir, slack, record; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 9 passed, 2 failed

The slice's figures are those of r22 (setup +112.0 ps, hold +4.7 ps, drop 0.36%). At the top, clocks (clock slew and port skew), electrical, drc, lvs and levels now pass, levels because the top holds the slice's hand-off. The misses::

    fail hold/func/FF: -0.002585 ns (at least 0), scan_in[1] to u_ingress/g_class[0].g_entry[1].stored[7]$_DFF_P_/SI; 1 of 14170 endpoints miss
    fail hold/func/TT: -0.001856 ns (at least 0), scan_in[1] to u_ingress/g_class[0].g_entry[1].stored[7]$_DFF_P_/SI; 1 of 14170 endpoints miss
    fail drop/VDD: 3.6521 % (at most 2.5), 25.6 mV at u_slice3 (216.273, 259.464)
    fail drop/VSS: 3.5091 % (at most 2.5), 24.6 mV at u_slice3 (216.465, 259.464)
    fail power_mw: 311.07, recorded as 67.62 (within 1.35)

- Hold: the one endpoint is the first register of chain 1, fed from ``scan_in[1]``, whose clock the first round delayed by three buffers (``port_delay_2``, ``port_delay_7``, ``port_delay_12``, 50 ps at FF) because it came 90 ps before the mean. The rounds timed those new clock nets without wires, and the extracted clock arrives 2.6 ps after the data at FF. A third round, timed in sign-off's extraction of the hand-off, has not been run.
- Drop: the command draws each slice's 60.9 mW at one node, and the worst point is that node of u_slice3, as on the earlier outline (r12). r23 read 1.57% with the slices' power at 0 mW (its recorded power_mw of 67.6 is the top's alone; this run reads 311.1 with the four slices), so the removal of the ``tool:`` row there was wrong, and the row is back. ``make ir-cells`` reads 0.96% VDD and 1.65% VSS on the top's own cells and memories against the top's 2.5% share.
- Record: the recorded power is r23's, without the slices.
- equiv and rtl read as in r08, r12, r15 and r17 (the slices' rewired ``scan_in`` pins, ``tool:`` rows).

Setup passes at every corner (+37.5 ps at SS). Flat timing across both hand-offs meets setup (+37.5 ps) and hold on every path inside a slice (+1.0 ps at FF) and across a slice boundary (+8.2 ps), and misses hold only on the three scan input ports whose first registers were delayed, which it budgets from the top's own registers::

    func         37.5        0.0       -4.7       -8.3        4.9  165.9 u_slice2>u_slice3; 8.2 u_slice3>top
       -4.7  scan_in[1]                                         u_ingress/g_class[0].g_entry[1].stored[7]$_DFF_P_/SI top
       -1.9  scan_in[2]                                         u_ingress/g_class[2].g_entry[1].stored[5]$_DFF_P_/SI top
       -1.6  scan_in[3]                                         u_ingress/g_class[2].g_entry[0].stored[26]$_DFF_P_/SI top

=====================  ============================  ============================
figure                 r23, grid ECO                 r24, hand-off (final3)
=====================  ============================  ============================
setup at SS            +38.3 ps                      +37.5 ps
hold at FF             -9.3 ps, 26 endpoints         -2.6 ps, 1 endpoint
clock slew at TT       151.9 ps, 24 pins             passes
port skew at SS        95.6 ps, 17 registers         passes
slew                   21 pins over                  passes
static drop            1.57% (slices at 0 mW)        3.65% VDD, 3.51% VSS at the
                                                     u_slice3 node; 0.96% and
                                                     1.65% on the top's own cells
top cells              35,064                        35,522
=====================  ============================  ============================

The top's cell count is the flat timing's link count of the top (``linked: 35522 cells at the top and 37379 in each slice``). The layout picture is ``runs/top_frozen_handoff.png``.

A whole ``signoff run --record`` on the same hand-off followed (``--out build/signoff/mre_top_record``), so that ``runs/signoff.csv`` holds the top's figures with the slices' power::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mre_top (not signed off): 24 passed; failed: ir, slack; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

It read the pending list before the rows for slack and ir were written, so both read as failures.
