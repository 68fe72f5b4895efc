r28: make signoff from an empty build folder at commit 5735cf8
===============================================================

``make signoff`` ran once, from 15:56 to 21:15, in a clean clone of commit 5735cf8 with an empty build folder, without a stop or a restart. The commit changes the port skew step of the routing ECO after runs/r27: a late port register's advance buffer now taps the net above its leaf beside that net's driver, and registers that an earlier round's advance buffer drives stay there. The slice signs off. The top passes hold, setup and port skew now, and fails only clock slew at the registers on the new advance buffers, besides the drop's open ``tool:`` row::

    PASS  layout (16569 s)
    PASS  slice_signoff (574 s)
    FAIL  top_signoff (1182 s)
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, flat_timing, clock_report, floorplan_figures, ir_cells
    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mre_top (not signed off): 27 passed; failed: clocks; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 10 passed, 1 failed

The lock check reads N/A here, since a clone under ``/var/cache`` has no locked limits beside it. CI's own run of the lock check compares the project's copies in ``signoff/``.

Stage times
-----------

==================================  ==============  ===========================================
stage                               finished        note
==================================  ==============  ===========================================
slice routed and final              16:38           detailed route 26 min on 10 threads
slice threshold-swap ECO, views     16:42           nothing to swap
slice routing ECO rounds 1 and 2    17:14, 17:48    33 cells, then none, as in runs/r27
top routed and final                17:40           detailed route 46 min on 10 threads
top grid ECO                        17:43
top routing ECO round 1             19:31           first detailed route stopped at 18:26 on one
                                                    pin without access point
                                                    (``u_egress2/g_entry[11].stored[1]/SI``);
                                                    the second attempt routed clean
top merge of slice round 1          19:34
top routing ECO round 2, merge,     20:32           layout step 4 h 36 min
views
slice and top sign-off              20:41, 21:01    one after the other, beside the simulations
==================================  ==============  ===========================================

Slice
-----

The slice's database is the same as in runs/r27 up to its last round (the same 33 cells in round 1, none in round 2, the same figures), and its record check now passes against the figures recorded from runs/r27: setup +69.0 ps, hold +6.2 ps at FF, drop 0.36%, 60.75 mW, coverage 100% and 100%, mutants 30 of 30 and 16 of 20.

Top
---

The first ECO round found the same 41 late port registers as in runs/r27 and moved them to four advance buffers beside ``clkbuf_3_7_0_clk_regs``::

    eco_route: port skew pass 1, 332 port registers, at most 22.6 ps early and 59.8 ps late, 0 early and 41 late by over 40 ps
    eco_route: clknet_leaf_57_clk_regs, 17 late port registers moved to port_advance_3 beside clkbuf_3_7_0_clk_regs

In sign-off's extraction of that round the worst port register was 45.1 ps late (55.7 ps in runs/r27), and the second round moved only two more. Hold, setup and port skew now pass at every corner:

=========================================  ============  ============
top figure (sign-off)                      r27           r28
=========================================  ============  ============
setup at SS                                +14.3 ps      +20.4 ps
hold at FF                                 -24.5 ps      +2.2 ps
hold at TT                                 -10.2 ps      +10.0 ps
port skew at SS (at most 55.6 ps)          71.2 ps       45.1 ps
clock slew at TT (at most 60 ps)           52.5 ps       94.8 ps
top placed cells                           34,925        34,891
power of the engine (TT, workload)         310.83 mW     310.85 mW
=========================================  ============  ============

The worst setup path is now a port path (``enq1_ready`` to ``u_egress1/out_word[40]``, +20.4 ps). Record passes (setup within 22.2 ps of the recorded +37.5 ps). Clock slew fails::

    fail slew/func/TT: 94.771 ps (at most 60), u_ingress/land_entry[39]$_DFF_P_/CLK; 18 of 6609 pins over

The advance buffers stand beside ``clkbuf_3_7_0_clk_regs`` (x = 142 to 145 um, y = 270 um) and drive their registers at y = 302 to 341 um, up to 80 um away, on one net each. The round times a new net without wires, so it could not see that slew. Sign-off's extraction of round 1 showed 94.4 ps at ``port_advance_4_net``, and round 2 split the three worst nets, but it puts a split leaf's second buffer beside the first, so the long wires stayed and the estimate after the round still read 75.8 ps. The drop reads as before at the node where sign-off draws each slice's power (3.65% VDD, 3.50% VSS at ``u_slice3``), the open ``tool:`` row.

The next fix belongs in the same step: give each advance buffer a leaf buffer of its own beside its registers, so that the long wire from the upper net's driver ends at one input pin, as the tree's own leaves do. It has not been made or run.

Own checks
----------

- ``make check-macros`` on both final netlists: 5 fakeregfile_128x64 and 1 fakeram7_128x64 in the slice, 2 fakeram7_256x32 and 8 fakeram_256x64 at the top; no withdrawn shape.
- Scan shift through every chain passes at both levels, and the four-state reset simulation passes.
- Flat timing passes: setup +20.4 ps at SS, hold +2.2 ps at FF and +10.3 ps at SS, hold across a slice boundary +14.2 ps (top to ``u_slice3``).
- Clock report at SS: top registers 494.9 to 579.8 ps (85.0 ps spread, 100.6 ps in runs/r27), the free tree 519.8 to 579.8 ps; slice clock pins within 11.4 ps.
- Floorplan figures pass: SLVT 14.2% of the engine's cells.
- ``make ir-cells`` passes: 0.96% VDD and 1.38% VSS on the top's own cells, at most 0.86% within 10 um of a slice, 1.22% with the slice's own 0.36%.

The layout picture of the top's hand-off is ``top_r28_handoff.png``. Release 1.0 is not declared on this run, since the top does not sign off.

SRAM margins
------------

The SRAM table of the integration notes was read after the run with OpenSTA, once a level and corner, on sign-off's final netlist (``build/signoff/LEVEL/layout/final.v``) and its extraction (``parasitics/SS.spef``, ``FF.spef``), with the kit's libraries of that corner, the slice's views of ``eco_route2`` at the top, ``constraints/LEVEL.func.sdc`` and propagated clocks. For each memory shape it took the worst slack of ``find_timing_paths -path_delay max`` (SS) or ``min`` (FF) to the memories' non-clock inputs and from the memories. These are estimates, since the memories have a typical view only. The script is ``scripts/sram_margins.tcl``, run with ``sta`` for each level and corner, for example ``LEVEL=mre_top CORNER=slow OUT=build/signoff/mre_top SLICE_LIB=build/flow_slice/views/eco_route2/mre_slice_slow.lib sta -no_init -exit scripts/sram_margins.tcl``.
