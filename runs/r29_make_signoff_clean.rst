r29: make signoff from an empty build folder at commit 8849d41
===============================================================

``make signoff`` ran once, from 22:00 to 03:12, in a clean clone of commit 8849d41 with an empty build folder, without a stop or a restart. The commit changes the port skew step of the top's routing ECO after runs/r28: a late port register now moves to a leaf buffer of its own at its registers' centroid, and that leaf hangs on an advance buffer beside the driver of the net two levels above the registers, so the registers keep the tree's depth and the long wire ends at one input pin. The slice signs off, and the top is open only on the drop's ``tool:`` row::

    PASS  layout (16399 s)
    PASS  slice_signoff (553 s)
    PASS  top_signoff (1009 s)
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, flat_timing, clock_report, floorplan_figures, ir_cells
    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 11 passed, 0 failed

The lock check reads N/A here, since a clone under ``/var/cache`` has no locked limits beside it. CI's own run of the lock check compares the project's copies in ``signoff/``, and a CI trial on a clean clone of 8849d41 with an empty HOME passed 11 of 11 beside this run.

Stage times
-----------

==================================  ==============  ===========================================
stage                               finished        note
==================================  ==============  ===========================================
slice routed and final              22:46           detailed route 30 min on 10 threads
slice threshold-swap ECO, views     22:51           nothing to swap
slice routing ECO rounds 1 and 2    23:25, 00:02    33 cells, then none, as in runs/r28
top routed and final                23:54           detailed route 50 min on 10 threads
top grid ECO                        23:57
top routing ECO round 1             01:38           first detailed route stopped at 00:50 on one
                                                    pin without access point (net
                                                    ``u_egress2/_0387_``); the second attempt,
                                                    with that net listed, routed clean
top merge of slice round 1          01:41
top routing ECO round 2, merge,     02:34           layout step 4 h 33 min
views
slice and top sign-off              02:43, 03:00    one after the other, beside the simulations
==================================  ==============  ===========================================

Slice
-----

The slice's database is the same as in runs/r28 up to its last round (33 cells in round 1, none in round 2), and its figures are the same: setup +69.0 ps, hold +6.2 ps at FF, drop 0.36%, 60.75 mW, 37,291 placed cells, 55.4%, coverage 100% and 100%, mutants 30 of 30 and 16 of 20.

Top
---

The first round found the same 41 late port registers as in runs/r28 and gave each of the four late leaves a leaf buffer among its registers, fed from an advance buffer beside ``clkbuf_1_1_1_clk_regs``::

    eco_route: port skew pass 1, 332 port registers, at most 22.6 ps early and 59.8 ps late, 0 early and 41 late by over 40 ps
    eco_route: clknet_leaf_57_clk_regs, 17 late port registers moved to port_advance_3_leaf at (128.526, 338.008) um on port_advance_3 beside clkbuf_1_1_1_clk_regs on clknet_1_1_1_clk_regs, at the tree's depth

Timed without wires, those registers looked early, and the round's hold repair saw -44.5 ps at FF before it buffered the paths (457 cells in the round, 414 in runs/r28). In sign-off's extraction of round 1 the worst port register was 40.6 ps late (45.1 ps in runs/r28) and the worst register clock slew at TT was 68.0 ps, on a delay line leaf that the round had split beside its driver, not on the new leaves. Round 2 moved two more late registers the same way, split that leaf again and added 146 cells. Every timing check of the top now passes:

=========================================  ============  ============
top figure (sign-off)                      r28           r29
=========================================  ============  ============
setup at SS                                +20.4 ps      +16.5 ps
hold at FF                                 +2.2 ps       +3.1 ps
hold at TT                                 +10.0 ps      +9.4 ps
port skew at SS (at most 55.6 ps)          45.1 ps       38.4 ps
clock slew at TT (at most 60 ps)           94.8 ps       52.5 ps
top placed cells                           34,891        34,936
power of the engine (TT, workload)         310.85 mW     310.86 mW
=========================================  ============  ============

The worst setup path is the same port path (``enq1_ready`` to ``u_egress1/out_word[40]``, +16.5 ps), and record passes (setup within 22.2 ps of the recorded +37.5 ps). The worst hold path is inside the delay line (``u_delay_line/g_stage[1].stage_flow[30]`` to ``g_stage[2].stage_flow[30]``, +3.1 ps at FF). The drop reads as before at the node where sign-off draws each slice's power (3.65% VDD, 3.50% VSS at ``u_slice3``), the open ``tool:`` row, which stays in ``signoff/pending``.

Own checks
----------

- ``make check-macros`` on both final netlists: 5 fakeregfile_128x64 and 1 fakeram7_128x64 in the slice, 2 fakeram7_256x32 and 8 fakeram_256x64 at the top; no withdrawn shape.
- Scan shift through every chain passes at both levels, and the four-state reset simulation passes.
- Flat timing passes: setup +16.5 ps at SS, hold +3.1 ps at FF and +9.4 ps at SS over every path, the slices' insides included, and +14.2 ps across a slice boundary at FF (top to ``u_slice3``).
- Clock report at SS: top registers 496.5 to 581.7 ps (85.2 ps spread), the free tree 508.0 to 581.7 ps; slice clock pins within 10.0 ps.
- Floorplan figures pass: SLVT 14.2% of the engine's cells; the bench's figures 12 cycles, 4.000 copies and 1.000 descriptors a cycle.
- ``make ir-cells`` passes: 0.96% VDD and 1.37% VSS on the top's own cells, at most 0.86% within 10 um of a slice, 1.22% with the slice's own 0.36%.

The layout picture of the top's hand-off is ``top_r29_handoff.png``. Release 1.0 is declared on this run.

Hand-off views
--------------

``make handoff``, the run's layout step, wrote these files into ``build/handoff/mre_slice`` and ``build/handoff/mre_top``, where LEVEL is the level's name. None is committed.

=======================  ==================  ================
file                       mre_slice, bytes    mre_top, bytes
=======================  ==================  ================
``6_final.gds``                  59,372,540       118,503,940
``6_final.spef``                 70,548,601        58,725,243
``6_final.v``                     6,698,202         6,138,617
``LEVEL.lef``                        36,351            74,139
``LEVEL_slow.lib``                  155,867           407,714
``LEVEL_typical.lib``               155,465           407,135
``LEVEL_fast.lib``                  155,301           406,709
``LEVEL.sdc``                         1,787             4,267
``LEVEL.func.sdc``                      262               258
``LEVEL.shift.sdc``                     158               156
=======================  ==================  ================

SRAM margins
------------

The SRAM table of the integration notes was read after the run with ``scripts/sram_margins.tcl``, once a level and corner, on sign-off's final netlist and extraction, as in runs/r28. These are estimates, since the memories have a typical view only::

    sram_margins: mre_top slow fakeram7_256x32 2 macros, into 107.8 ps, out of 110.3 ps
    sram_margins: mre_top slow fakeram_256x64 8 macros, into 286.8 ps, out of 232.4 ps
    sram_margins: mre_top fast fakeram7_256x32 2 macros, into 9.4 ps, out of 202.8 ps
    sram_margins: mre_top fast fakeram_256x64 8 macros, into 11.5 ps, out of 206.6 ps
    sram_margins: mre_slice slow fakeregfile_128x64 5 macros, into 497.5 ps, out of 525.0 ps
    sram_margins: mre_slice slow fakeram7_128x64 1 macros, into 525.0 ps, out of 425.4 ps
    sram_margins: mre_slice fast fakeregfile_128x64 5 macros, into 6.7 ps, out of 166.3 ps
    sram_margins: mre_slice fast fakeram7_128x64 1 macros, into 6.2 ps, out of 178.4 ps
