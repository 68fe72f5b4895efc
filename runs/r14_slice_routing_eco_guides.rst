r14: the slice's routing ECO along its old guides, handed off
=============================================================

The slice's routing ECO of r11 routed every net again from a new global route, clock nets among them, and read worse in sign-off. Routing only the changed nets (r10) stopped with DRT-1231. This run keeps the clock tree's wires and routes every other signal net again along the global route that the database keeps (``ECO_ROUTE_SCOPE = guides`` in ``flow/eco_route.mk``, ``make SLICE_STAGE=6_final slice-eco-route``, five threads, beside the top's routing ECO on ten). The source is the threshold-swap ECO of r06, with sign-off's own SS, FF and TT extraction of it.

The edits are those of r10 and r11, 164 cells added and none resized or moved: three clock leaves split (65, 81 and 53), 11 slow nets buffered at their drivers after ``repair_design``, and hold buffers at 97 places to a 6 ps margin at FF::

    eco_route: 314 nets to route again, and 0 nets of nearby cells
    eco_route: 36813 signal nets lose their wires, 725 clock nets keep theirs
    eco_route: 37127 nets to route, each pin within its net's guides

The last line is the ECO's new guide check (FLW 923, seen to fail in ``runs/checks.rst``): the incremental global route had written guides for the changed nets, and the flow's guides stood for the rest. The detailed route ended clean, in 2 h 48 min, with these violations by pass::

    15935, 1733, 1090, 41, 2, 1, 1, 0

Sign-off
--------

``signoff run signoff/mre_slice.toml -D variant=eco_route --record --out build/signoff/mre_slice``, whole. Against the threshold-swap ECO (r13):

=========================  ============================  ===============================
figure                     r13 (threshold-swap ECO)      r14 (routing ECO, guides)
=========================  ============================  ===============================
setup at SS                +15.4 ps                      +20.7 ps
hold at FF                 -3.3 ps, 7 endpoints          -12.0 ps, 1 endpoint
hold at SS, TT             +11.9, --                     +17.8, +10.4 ps
slew over 0.32 ns, SS      70 pins, worst 0.381 ns       26 pins, worst 0.416 ns
clock slew at TT           64.7 ps on 9 pins             52.8 ps, passes
static drop VDD, VSS       0.60%, 0.59%                  0.60%, 0.59%
power                      60.9 mW                       60.9 mW
=========================  ============================  ===============================

::

    fail hold/func/FF: -0.012003 ns (at least 0), cfg_held_wdata[35]$_DFFE_PP_/QN to u_profile/u_macro/wd_in[35]; 1 of 15075 endpoints miss, by 0.012 ns in all
    fail slew/func/SS: 26 pins over; worst _3271_/A 0.4157 ns (at most 0.32), _3272_/A2 0.4157 ns (at most 0.32)
    fail drop/VDD: 0.60086 % (at most 0.5), 4.21 mV at clkbuf_6_10__f_clk_regs (35.424, 66.15)

Keeping the clock wires kept the clock latencies: clock slew now passes, and setup gained 5 ps. Two misses remain from the ECO's own blind spot. Its repairs judge the nets that it changes by placement estimates and every other net by the extraction before the ECO, and the detailed route then made every signal net again: 24 of the 26 slew misses are the loads of one net (``net7482``), and the one hold miss is the profile memory's write data, which r11 also lost. The drop is the grid's, which no ECO changes (see below). The clocks check failed in that run only on its stale pending row. With the slice's rows of ``signoff/pending`` written as here and that row removed, a second whole ``signoff run signoff/mre_slice.toml --record`` (the hand-off is now the default variant) says::

    SIGNOFF OPEN mre_slice (not signed off): 24 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's hand-off is this ECO (``SLICE_HANDOFF = eco_route``). The scan shift simulation of its netlist passed through all eight chains (908 and 909 bits).

The drop at the row ends
------------------------

Sign-off's voltage file shows the drop's cause: the rail of the row at y = 66.15 um reads 0.6993 V at the M5 strap at x = 39.3 um and falls steadily to 0.6958 V at its west end, at x = 34.94 um, where the row begins beside the east memory column and a clock buffer (``clkbuf_6_10__f_clk_regs``) sits. That end is fed from one side only, 4.4 um from the nearest strap of its rail, while other row ends lie within 1.7 um of one. A trial grid with a strap pair just outside each memory's halo wherever the regular straps are over a micron away adds four pairs to the regular 16. ``scripts/ir_probe.tcl`` compared the two grids on clock-tree databases of the frozen outline, with OpenSTA's default activity (so its figures are far above sign-off's and count only as a ratio): the worst drop fell from 19.5% to 11.6% on VDD and from 16.9% to 10.3% on VSS, and moved away from the memory edge. A trial at half the strap pitch (2.7 um) overflowed at global route (30 overflows on M2, M4 and M5) and was dropped. The pairs at the memory edges change the slice's supply pins, so they wait for the slice's layout on the frozen outline.

``runs/slice_route_eco_guides.png`` (``make slice-picture PICTURE_VARIANT=eco_route PICTURE_STAGE=6_final``) shows the routed ECO.
