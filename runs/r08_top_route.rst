r08: the top on the routed slice's views, chains kept to one clock branch
=========================================================================

The top was rebuilt from synthesis against the views of the routed slice (``make SLICE_STAGE=6_final top-gds``), after the RTL change of commit fadacbb, with three changes that the records of r05 and the first tree of this run called for.

Scan chains and lockup latches
------------------------------

In r05, 4,963 of the top's 6,317 scan links joined registers under different clock gates, whose arrivals spread from 273 to 648 ps, and hold repair took 9,591 buffers for them. The stitch script now runs each chain strip through the registers of one clock gate after another, and puts a DLLx1 lockup latch, clocked with the launching register, at every change of branch between two of the top's registers (commit d1ece89). A first tree with latches at the slice boundaries too missed setup by 35 ps at ``u_slice3/scan_in[2]``: the slice's view times its scan ports in every mode, and a latch clocked from the slice's early clock pin left those paths half a cycle. Those links now take no latch. The shift simulation of the first tree's netlist passed through all nine chains with 298 latches.

Memory clock pins
-----------------

Sign-off's gate simulation of that tree's netlist lost list writes and copies in every run. ``flow/tcl/clock.tcl`` had hung four list banks on the nearest register leaf, which belonged to the delay line's gated branches, so they were clocked only when that stage was enabled. Each memory pin now takes the nearest leaf of its own clock net (commit e989678).

Global routing
--------------

r05's detailed route spent its passes on M2 and M3 in the centre column, while the layers above were almost empty. Global routing now keeps 60% of M2 and 45% of M3 free and 20% above, in place of 25% everywhere (``flow/tcl/global_route_top.tcl``).

Results
-------

====================================  ======================  ======================
figure                                r05 (slice tree views)  r08 (routed slice views)
====================================  ======================  ======================
lockup latches                        --                      266
scan links across clock gates         4,963 of 6,317          at the latches only
hold buffers after the tree           9,591                   2,499
hold buffers at global route          284                     181
top cells at global route             48,684                  41,418
setup slack after repair, tree        +0.0 ps (5 resized)     +3.2 ps
setup slack after repair, GRT         +0.7 ps                 +0.3 ps
global route overflow                 0                       0
tracks used, M2 / M3 / all            --                      21.9% / 35.4% / 11.8%
detailed route, violations by pass    13,510, 1,777, ...      10,683, 1,365, 833, 19, 0
detailed route time, ten threads      not finished            2 h 26 min
====================================  ======================  ======================

Timing figures are the flow's, at SS for setup and with the flow's 8 ps hold margin, in placement or global-route parasitics. The first pass of the detailed route left these violations, mostly end-of-line keep-outs and shorts on M2 and M3, as in r05::

    [INFO DRT-0199]   Number of violations = 10683.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    473     33    196     12    148     38    162      3      6      0      0
    eolKeepOut           0   3339      0    221      0    330      0     81      0      0      0      0

The route ran beside the slice's routing ECO (four threads) and sign-off runs, so its passes took 29, 57, 41 and 14 minutes. It ended with no violation, and the GDS was written with the four slices' GDS merged in.

The top's register latencies still spread from 297 to 682 ps after the tree, with the slices' clock pins at about 227 ps. The spread no longer costs hold buffers on scan links, but it stays in every functional path between gated branches.

.. image:: top_route.png
   :alt: The routed top: the four slices in the corners, the group table and ingress to the north and the egress ports to the south of the list banks in the centre column

The routed top. The logic stands north and south of the list banks, and the centre column beside the banks holds little but clock and scan wiring.

Sign-off
--------

Sign-off ran every check on the routed top in two runs: all but ``drc`` (``signoff run signoff/mre_top.toml --only`` with the other checks, six jobs, 50 minutes), and ``drc`` alone beside it (53 minutes), since the deck's run on the merged top GDS is the longest. Beside them ran the project's own checks on the final netlists.

- Pass: lock, design, bench, coverage, mutants, goals, drc (on the 195 of the die's 972 windows that the deck draws), gate simulation (24 runs, on the synthesized and the final netlist), size, structure (with the lockup latches, the enqueue word's constant bits and the ignored address and descriptor bits listed), crossings (with the APB handshake's entries), placement, macros, grid, routing (no marker), antenna (no rules in the kit), LVS, corners, parasitics, electrical, power, and the constraint checks (sdc, constrained, exceptions). Some of these printed FAIL only because the pending list still named them.
- Setup passes at every corner in both modes, +22.3 ps at SS.
- Hold misses at every corner, on paths from the slices' outputs into the top's registers::

    fail hold/func/FF: -0.015305 ns (at least 0), u_slice0/cfg_rdata[37] to u_config_bus/holding[5]$_DFFE_PP_/D; 244 of 14171 endpoints miss, by 0.8941 ns in all
    fail hold/func/SS: -0.009767 ns (at least 0), u_slice3/res_color[0] to u_egress3/g_entry[0].stored[50]$_DFF_P_/D; 6 of 14171 endpoints miss, by 0.0259 ns in all

  The launch is the slice's clock pin at 159 ps plus its view's 185 ps, and the capture register's clock arrives at 394 ps through a long wire to its leaf (80 ps in the last buffer). The flow's repair at global route met these with its 8 ps margin; the routed clock wires made the capture later. A hold ECO on the routed top is the fix and was not made.
- Clocks: the clock slew at TT reaches 134.1 ps against 60 on 23 register clock pins, worst at ``u_delay_line/stage_valid[5]``. The delay line's leaf ``clknet_leaf_88_clk_regs`` also carries the clock pins of three list banks, which the memory step hung on their nearest leaf; the cause was not traced further. One port register's skew is 61.4 ps against 55.6.
- Static drop, fed at the bump plan's M9 points (``make bump-sources``), misses its 2.5% share by far::

    fail drop/VDD: 6.8487 % (at most 2.5), 47.9 mV at u_slice3 (220.728, 265.944)
    fail drop/VSS: 9.7336 % (at most 2.5), 68.1 mV at u_slice2 (220.92, 85.32)

  The worst nodes are the slices' own terminals: the solver draws each slice's 60.9 mW at one node, where the slice's own run spreads it over its 48 M5 straps. The top's cells still see up to 54 mV on VSS in the east channel between the slices. How much of the figure the one-node model of a slice makes, and what the top's grid needs, were not worked out.
- Equivalence proves every point but the slices' ``scan_in`` pins (32 of 1,186 macro inputs), which the chains rewire and which ``[[inserted]]`` cannot name. The RTL check shows the same pins, and leaves 244 of 6,583 registers' next states undecided 'with differences elsewhere', those pins being the only differences it lists.

- Open: levels, since the slice's whole run says FAIL and its RTL has changed since, and record, since no single run with ``--record`` has been made.

The run's figures include ``power_mw=311.32``, ``setup_slack_ns=0.02226``, ``hold_slack_ns=-0.015305`` and ``die_area_um2=92314``.

Own checks on the final netlists: the scan shift simulation passes through all nine chains (266 lockup latches, 4,416 stages on each clk chain), the four-state reset simulation passes, and flat timing fails::

    mode     setup SS     TNS SS    hold FF     TNS FF    hold SS  worst across a slice boundary: setup SS; hold FF
    func         -7.1     -387.0      -35.4    -3248.0      -70.6  195.9 u_slice2>u_slice3; -11.6 u_slice0>top

Flat setup misses inside each slice, because the flat run reads the slice's sign-off of r04, before its threshold-swap ECO. Its worst hold paths start at the top's ports, which the script times without sign-off's port budgets; across a slice boundary hold misses by 11.6 ps at FF, as sign-off's top run shows.
