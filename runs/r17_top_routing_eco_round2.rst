r17: the top's second routing ECO round, with the slice's second round integrated
=================================================================================

The first round (r15) left hold at FF -22.2 ps on 77 endpoints and at TT -11.8 ps on 5, at registers that it had moved to split clock leaves, whose new wires it had judged by placement. This round starts from the integrated top of r15 (``final``), timed in sign-off's own SS, FF and TT extraction of it and with the views of the slice that it integrates (r14), and routes again only the nets that it changes and the nets of cells within 0.5 um of a new or moved cell (``ECO_ROUTE_SCOPE = changed``; ``make SLICE_STAGE=6_final top-eco-route2``, ten threads, beside the slice's second round of r16 on five). It delays no clock; a leaf over 55 ps would now have its second buffer placed beside the first, but none was::

    eco_route: before, func: setup SS 18.0, hold FF -22.2, hold TT -11.8, hold SS 6.9 ps
    eco_route: before, register clock slew TT 47.6 ps (clknet_leaf_4_clk_regs)
    eco_route: 511 nets to route again, and 2774 nets of nearby cells
    eco_route: 3287 nets to route, each pin within its net's guides
    eco_route: 257 cells added (BUFx2_ASAP7_75t_L 257), 0 resized
    eco_route: after, func: setup SS 18.0, hold FF 8.0, hold TT 13.4, hold SS 19.1 ps

The "before" figures equal sign-off's of r15. The resizer's hold repair placed all 257 buffers; no endpoint was left for the script's own buffers. The detailed route ended clean at its first attempt, in 1 h 50 min (peak 27.3 GB), with these violations by pass::

    5301, 680, 513, 0

``make SLICE_STAGE=6_final top-integrate-final2`` then takes that database as it is for the slice's hand-off of r16 (``scripts/lef_within.py``: ``pass, 201 pins as before, 11 obstructions inside the old ones``) and merges its GDS.

Sign-off
--------

Before the whole run, ``signoff run signoff/mre_top.toml --only slack --out build/signoff/mre_top_slack2`` found every slack item met and failed only on the pending row of slack, which was then removed. ``signoff run signoff/mre_top.toml --record --out build/signoff/mre_top``, whole, after the slice's whole run of r16 had ended. Against the first round:

=========================  ===============================  ==================================
figure                     r15 (first round)                r17 (second round)
=========================  ===============================  ==================================
setup at SS                +18.0 ps                         +17.9 ps
hold at FF                 -22.2 ps, 77 endpoints           +4.6 ps
hold at TT                 -11.8 ps, 5 endpoints            +13.7 ps
hold at SS                 met                              +19.1 ps
clock slew, port skew      pass                             pass
slew, capacitance          pass                             pass
drop VDD, VSS (slices)     3.50%, 3.38%                     3.50%, 3.38%
=========================  ===============================  ==================================

The worst hold path left is ``u_config_bus/register_wdata[22]`` into ``u_list_bank2/u_macro`` (+4.6 ps at FF), and the worst setup path ``u_registers/share[15]`` to ``u_shaper/credit[41]`` (+17.9 ps at SS). The whole run, in 44 min (drc 2,650 s of it, on the 195 of 972 windows that the deck draws), says::

    SIGNOFF OPEN mre_top (not signed off): 25 passed; open: equiv, rtl, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

equiv and rtl read as in r12 and r15, on the slices' rewired ``scan_in`` pins (``tool:`` rows), the drop is the command's at the nodes where it draws each slice's 60.9 mW (``tool:`` row), and levels reads the slice's run of r16, which says OPEN. ``make ir-cells`` on this run's voltage files passed on the top's own cells and memories::

    PASS VDD: 0.86% (6.0 mV) at u_list_bank1/u_macro (115.9280, 155.0880), at most 2.5%
    PASS VSS: 1.12% (7.9 mV) at PHY_EDGE_ROW_2_2_Left_30 (87.4800, 1.6200), at most 2.5%

Own checks on the hand-offs
---------------------------

- ``make scan-shift-slice`` and ``make scan-shift-top``: SCAN SHIFT PASS at both levels (the slice's eight chains of 908 and 909 bits, the top's nine chains through the four slices' netlists).
- ``make reset-simulation``: RESET SIM PASS, no control output unknown after reset (161 s in Icarus).
- ``make flat-timing`` (both netlists, each copy's SPEF from sign-off, 549 s)::

      mode     setup SS     TNS SS    hold FF     TNS FF    hold SS  worst across a slice boundary: setup SS; hold FF
      func         17.9        0.0      -11.9     -472.0      -30.0  224.8 u_slice2>u_slice3; 6.3 u_slice1>top
      shift       935.6        0.0      -11.9     -471.3      -30.0  7135.9 u_slice0>top; 6.3 u_slice1>top

  Every path across a slice boundary now meets hold (+6.3 ps at FF; -17.8 ps in r15). The misses are all paths from the top's input ports (``scan_in[6]`` to ``u_shaper/credit[2]``, ``desc_data[33]`` to ``u_ingress/land_entry[33]``, ``enq0_ready``), which the script times without the port budgets that sign-off's slack check applies; the check stays failed and listed.
- ``make clock-report``: pass. At FF, flat, the slices' registers are clocked 36 to 74 ps before the top's on the mean, as in r15; the second round's hold buffers now cover that on every path out of a slice.
- ``make floorplan-figures``: pass; the slice's hand-off holds 40,529 placed cells (37,877 and 2,652 taps) at 52.7% of its core, the top 42,190 (35,349 and 6,841 taps); SLVT is 14.1% of the slice's cells, 13.3% of the top's and 14.0% of the engine's (11.1% of cell area).

``runs/top_route_eco2.png`` (``make top-picture PICTURE_VARIANT=final2 PICTURE_STAGE=6_final``) shows the routed top.
