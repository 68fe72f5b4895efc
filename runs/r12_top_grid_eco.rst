r12: the top's chip grid again at 6.25 um, and its first whole sign-off run
===========================================================================

Sign-off read 6.85% on VDD and 9.73% on VSS on the routed top of r08 against the top's 2.5% share. Its voltage files showed two parts. At each slice's terminal the command draws the slice's 60.9 mW at one node, which read 37 to 68 mV. On the top's own cells the drop reached 22.9 mV (3.27%) on VDD and 54.0 mV (7.72%) on VSS, worst in the east channel, where the nearest VSS pad column was 43 um away. M8 and M9 are as resistive as M7 in sign-off (0.401 ohm a square), and each rail had one 1.6 um strap every 25 um on each, with a single strap under each pad.

Cause and fix
-------------

Signals stop at M7, so the chip grid can be built again on the routed top without touching a wire. ``flow/tcl/eco_grid.tcl`` (``make top-eco-grid``) removes the supply nets' shapes and pins, runs the floorplan's grid script with ``CHIP_GRID_PITCH = 6.25``, and stops if any shape below M8 differs in number from before. Each rail now has a 1.6 um strap every 6.25 um on M8 and M9. ``scripts/bump_sources.tcl`` centres the pad array on the die, puts the VSS pads half a pitch off the VDD pads, and takes every strap of the pad's rail under the pad::

    eco_grid: VDD M7-M8 312 -> 1320
    eco_grid: VDD M8 13 -> 55
    eco_grid: VDD M8-M9 130 -> 2255
    eco_grid: VDD M9 10 -> 41
    bump_sources: VDD 35 pads, 945 points
    bump_sources: VSS 42 pads, 696 points

The same grid was first drawn by hand on r08's database and judged by ``signoff run --only ir`` alone (3.37% and 3.39%), before the ECO script was written.

Results
-------

The whole run, ``signoff run signoff/mre_top.toml --record``, on the grid ECO's database with the routed slice's views:

==================================  ======================  ======================
figure                              r08                     r12
==================================  ======================  ======================
drop, VDD (sign-off)                6.85%                   3.50%, at u_slice3's node
drop, VSS (sign-off)                9.73%                   3.38%, at u_slice2's node
drop on the top's cells, VDD        3.27%                   0.86%
drop on the top's cells, VSS        7.72%                   1.12%
supply points, VDD / VSS            315 / 270               945 / 696
hold at FF                          -15.3 ps, 244 ends      -15.2 ps, 213 ends
hold at SS                          -9.8 ps                 -9.7 ps
clock slew at TT                    134.1 ps                134.3 ps
port skew at SS                     61.4 ps                 60.5 ps
==================================  ======================  ======================

The cells' figures come from ``make ir-cells``, which reads sign-off's voltage files and leaves out the four slices' nodes. What is left of sign-off's figure sits at those nodes::

    fail drop/VDD: 3.501 % (at most 2.5), 24.5 mV at u_slice3 (220.728, 265.944)
    fail drop/VSS: 3.3793 % (at most 2.5), 23.7 mV at u_slice2 (220.92, 85.32)

``runs/top_drop_vss.png`` (``make drop-picture``) shows the VSS drop on the top's cells in steps of 0.5% of 0.7 V. Every bin of the centre column and the channels is under 1.5%; the slices are left blank.

Flat timing (``make flat-timing``) on sign-off's netlists and parasitics of this top and of the routed slice of r06 read as in r08::

    mode     setup SS     TNS SS    hold FF     TNS FF    hold SS  worst across a slice boundary: setup SS; hold FF
    func         -7.1     -387.0      -35.4    -3140.9      -70.1  194.2 u_slice2>u_slice3; -11.5 u_slice0>top

The grid ECO leaves the top's netlist byte for byte as in r08 (``cmp``), so the scan shift and reset simulations of r08 stand for it.

The routing ECO that failed
---------------------------

Before the grid, a routing ECO for the top's hold, clock slew and port skew misses was run on r08's database (``flow/tcl/eco_route.tcl``, routing only changed nets and their neighbours). Its first two attempts stopped in the script: a clock net that drives only the slices' clock pins was taken for a slow register leaf, and the delay line's ``delaynet_32_clk`` (85.6 ps) had no macro pin to leave on its buffer. The script now skips macro pins and gives half of a register-only leaf to the new buffer. The third attempt delayed lane 0's gated clock by a BUFx4, split four leaves, added 158 hold buffers (estimated hold from -47.3 to +8.0 ps with the 8 ps margin) and unrouted 1,048 changed and 4,841 neighbouring nets. Its first pass left 9,203 violations in 59 minutes on seven threads. In the second pass the machine's memory handler stopped it at 25.9 GB, because a slice router left running by a stopped make worked beside the slice's own routing ECO. The grid ECO now comes first, and the routing ECO follows on its database (``make top-eco-route``); it has not been run again.

Unchecked
---------

The top still integrates the routed slice of r04 and r06, not the slice after its routing ECO (r11). Hold, clock slew and port skew stand as in r08.
