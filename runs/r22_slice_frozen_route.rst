r22: the slice on the frozen outline, routed, two routing ECO rounds, signed off
=================================================================================

The slice was built from an empty build folder at commit 04536e1 (``make slice-eco``, then ``make slice-eco-route`` and ``make slice-eco-route2``), on the frozen outline (83.808 x 166.32 um) with the passages through the east memory column and the shifted strap grid of r21. Global route ended with no overflow, and the detailed route on ten threads cleared its violations in 28 minutes::

    pass          1      2      3     4    5   ...   last
    violations    15650  2221   1638  82   11        0

    M2   291255   129964   44.62%   0 / 0 / 0
    M3   414912   182447   43.97%   0 / 0 / 0

The threshold-swap ECO found no cell within its setup margin (``eco: 0 cells changed their threshold, none added``). The first routing ECO round, timed in sign-off's extraction of that database, split four clock leaves whose slew was over 55 ps, buffered the drivers of seven pins over their slew limit and added hold buffers, 42 cells in all, and routed 1,010 nets again::

    eco_route: before, func: setup SS 112.8, hold FF -0.7, hold TT 5.6, hold SS 12.1 ps
    eco_route: before, register clock slew TT 60.2 ps (clknet_leaf_61_clk_regs)
    eco_route: before, 7 pins over their slew limit, worst slack -24.4 ps
    eco_route: 42 cells added (BUFx2_ASAP7_75t_L 36 BUFx12_ASAP7_75t_L 5 BUFx24_ASAP7_75t_L 1), 0 resized
    eco_route: after, func: setup SS 112.8, hold FF 6.0, hold TT 10.6, hold SS 18.8 ps

This round was the first in which split leaves were placed beside the buffer that they halve (``ECO_SPLIT_PLACE = driver``). Sign-off on it (``-D variant=eco_route``) passed every check but two: hold at FF missed by 0.8 ps at one endpoint, and the drop passed, so the pending row for it was stale::

    fail hold/func/FF: -0.000762 ns (at least 0), sub_state[47]$_DFF_P_/QN to read_sub_config[115]$_DFF_P_/D; 1 of 15075 endpoints miss
    fail pending/*: nothing fails under the pending row mre_slice:ir: remove the row

The capture clock of that endpoint comes through a leaf buffer (clkbuf_leaf_455_clk_regs) 48 ps after its parent, against about 17 ps for the launch leaf, and the round had judged the path by placement. The second round, timed in sign-off's extraction of the first, added seven BUFx2 hold buffers and routed 203 nets again, and is the slice's hand-off (``SLICE_HANDOFF = eco_route2``).

Its whole ``signoff run --record`` passed 26 checks and failed only on the pending row of the drop, which the run had read before the row was removed; a second whole run with ``--record`` on the same database and the corrected pending list says::

    SIGNOFF PASS mre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===============================  =================================
figure                 r20 hand-off, 86.4 x 170.64 um   r22 hand-off, 83.808 x 166.32 um
=====================  ===============================  =================================
setup at SS            +20.8 ps                         +112.0 ps
hold, worst corner     +5.9 ps                          +4.7 ps (FF)
static drop            0.60% VDD, 0.59% VSS             0.36%
utilization            52.8%                            55.4%
cells placed           40,536                           37,366 (with 49 ECO cells)
wire length            269,510 um                       250,460 um
routing ECO rounds     three                            two
=====================  ===============================  =================================

The drop target of 0.5% is now met: the row ends beside the memories that read 0.60% on the earlier grid now lie within 1 um of a strap. The die is the frozen outline (``die_area_um2`` = 13,939, ``core_area_um2`` = 13,403 in sign-off's figures).

The scan shift simulation through the slice's eight chains passed on this netlist (``SCAN SHIFT PASS``). Flat timing was not run, since its inputs include the top's hand-off, which has not been built on the frozen outline (r23).

The layout picture is ``runs/slice_frozen_route.png``.
