r15: the top's routing ECO, with the slice's routing ECO integrated
===================================================================

The top's misses after its grid ECO (r12) were hold at FF on paths out of the slices, clock slew at TT on one leaf that also carries three list banks, and one port register's skew. The routing ECO (``make SLICE_STAGE=6_final top-eco-route``, ten threads, beside the slice's ECO of r14 on five) starts from the grid ECO's database and sign-off's extraction of it, and times the slices with the views of their threshold-swap ECO (r13). Its first attempt last time routed only the changed nets and their neighbours and ran out of memory; this one keeps the clock tree's wires and routes every other signal net again along the guides that the database keeps (``ECO_ROUTE_SCOPE = guides``, as in r14). Its edits, 515 cells added and none resized or moved::

    eco_route: u_lane0/gated_clk delayed by a buffer before its 1 loads
    eco_route: clknet_leaf_27_clk_regs at 69.3 ps, 10 sinks moved to split_clkbuf_leaf_27_clk_regs
    eco_route: clknet_leaf_29_clk_regs at 67.0 ps, 12 sinks moved to split_clkbuf_leaf_29_clk_regs
    eco_route: clknet_leaf_88_clk_regs at 134.3 ps, 10 sinks moved to split_clkbuf_leaf_88_clk_regs
    eco_route: delaynet_32_clk at 86.6 ps, 1 sinks moved to split_delaybuf_32_clk
    [INFO RSZ-0032] Inserted 146 hold buffers.
    eco_route: 33348 signal nets lose their wires, 1048 clock nets keep theirs
    eco_route: 34366 nets to route, each pin within its net's guides
    eco_route: 515 cells added (BUFx2_ASAP7_75t_L 510 BUFx12_ASAP7_75t_L 4 BUFx4_ASAP7_75t_L 1), 0 resized

The hold repair put 510 buffers at 146 places. The detailed route ended clean in 3 h 36 min (peak 27.5 GB), with these violations by pass::

    12357, 1829, 1328, 28, 1, 1, 0

``make SLICE_STAGE=6_final top-integrate`` then takes the routed database as it is for the slice's hand-off, the routing ECO of r14: ``scripts/lef_within.py`` found the hand-off's abstract with the same 201 pins and its 11 obstructions inside those of the abstract that the top was routed against (only the rows' refill at the slice's west edge moved them, by 0.18 um), and the final variant merges the hand-off's GDS and reports with its views. Sign-off reads the slice's libraries and GDS from the hand-off and its LEF from the abstract of the layout (``slice_lef_stage`` in ``signoff/mre_top.toml``): with the hand-off's own LEF, its macros check failed on the 11 moved obstructions, as the layout was made with the other.

Sign-off
--------

``signoff run signoff/mre_top.toml --record --out build/signoff/mre_top``, whole, on the integrated top. Against the grid ECO (r12):

=========================  ===============================  ==================================
figure                     r12 (grid ECO)                   r15 (routing ECO, integrated)
=========================  ===============================  ==================================
setup at SS                +22.4 ps                         +18.0 ps
hold at FF                 -15.2 ps, 213 endpoints          -22.2 ps, 77 endpoints
hold at SS                 -9.7 ps, 4 endpoints             met
hold at TT                 -7.9 ps, 13 endpoints            -11.8 ps, 5 endpoints
clock slew at TT           134.3 ps on 23 pins              passes
port skew                  60.5 ps (55.6 allowed)           passes
slew, capacitance          pass                             pass
=========================  ===============================  ==================================

::

    fail hold/func/FF: -0.022208 ns (at least 0), u_slice0/cfg_rdata[55] to u_config_bus/holding[23]$_DFFE_PP_/D; 77 of 14171 endpoints miss, by 0.3825 ns in all

The leaf splits mended the clock slew, and the delayed lane clock the port skew, but the splits also caused the worst hold misses. Each of the five paths that sign-off prints ends at a register that the ECO moved to a split-off half-leaf (four on ``split_clkbuf_leaf_27_clk_regs``, one on leaf 29). The script places the new buffer among the moved registers, so its input is a new wire from the parent net's driver to there; the ECO judged that wire by placement, but routed it arrived 92.2 ps after the parent buffer, so those registers are clocked later than the ECO assumed, and the hold buffers it added there fall short. The next round has to place the split buffer beside the leaf buffer that it halves, so that only the output wire is new, and judge its hold after routing. The clocks check failed in this run only on its stale pending row, which is now removed.

The whole run says::

    SIGNOFF FAIL mre_top (not signed off): 24 passed; failed: clocks; open: equiv, rtl, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

drc passed on the 195 of 972 windows that the deck draws, and lvs, routing, gate simulation (24 runs), electrical and the rest passed. equiv and rtl read as in r12, on the slices' rewired ``scan_in`` pins (``tool:`` rows). Two results of this run were spoilt by a second whole run of the slice, started beside it: that run emptied the slice's folder under ``build/signoff`` while the top's run read it, so the top's check of levels found no run of the slice (``no run of its own has judged this GDS``), and its power and drop took the slices at 0 mW (67.9 mW in all, and a drop of 0.84% and 1.04% that passed). Neither stands. ``signoff run --only power,ir --record`` after the slice's run had ended read the slices at their own 60.9 mW each and the drop as in r12, at the node where the command draws each slice's power::

    fail drop/VDD: 3.502 % (at most 2.5), 24.5 mV at u_slice3 (220.728, 265.944)
    fail drop/VSS: 3.3804 % (at most 2.5), 23.7 mV at u_slice2 (220.92, 85.32)

and ``make ir-cells IR_DIR=build/signoff/mre_top_ir/ir`` on the top's own cells passed with 0.86% on VDD and 1.12% on VSS, against 2.5%. The recorded power was written again by ``signoff run --only power --record``, after the whole run (311.5 mW, each slice at 60.9 mW). ``signoff run --only levels,clocks`` then read the slice's finished run and the pending list without the clocks row::

    PASS  clocks       16 of 16 items passed
    fail mre_slice: build/signoff/mre_slice/report.json says OPEN

The clock report (``make clock-report``) shows the hold misses' root: at SS the top's registers are clocked at 569 ps on the mean, and the four slices' registers 34 to 72 ps before them, so every path out of a slice into a top register starts early and is caught late.

Flat timing (``make flat-timing``) on both hand-offs and sign-off's extractions: setup +18.0 ps at SS, hold -17.8 ps at FF across a slice boundary (``u_slice0/cfg_rdata[55]`` to ``u_config_bus/holding[23]``, 4.4 ps better than sign-off's top, which times the slice by its Liberty), and port paths without budgets down to -28.7 ps at SS. The floorplan figures passed (slice 52.7% of its core, channels 9.98 and 10.00 um, SLVT 14.1% of the slice's cells and 13.4% of the top's).

Own checks on the integrated top's netlist and the slice's hand-off: the scan shift simulation passed through all nine chains (chains 0 to 7 of 4,412 to 4,416 bits through the slices, chain 8 of 84 on ``apb_clk``), and so did the slice's own (eight chains of 908 and 909), and the four-state reset simulation passed.

``runs/top_route_eco.png`` (``make top-picture PICTURE_VARIANT=final PICTURE_STAGE=6_final``) shows the integrated top; the 515 new cells lie among the placement of r08.
