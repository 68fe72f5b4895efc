r11: the slice's routing ECO, every net routed again, worse in sign-off
========================================================================

The routing ECO of r10 routed only the nets that its 164 new cells touched, with their neighbours, and both of its detailed routes stopped with DRT-1231 on older nets in the third pass. The ECO now keeps its placement, removes the wires of every signal net, and routes them all again from a new global route (``ECO_ROUTE_SCOPE = all`` in ``flow/eco_route.mk``), on eight threads. Its parasitics come from ``signoff run --only parasitics`` on the threshold-swap ECO, which make now runs itself.

The edits are those of r10: three clock leaves split (65, 81 and 53, at 64.7, 63.2 and 55.2 ps), 11 slow nets buffered at their drivers after ``repair_design``, and 97 hold buffers to a 6 ps margin at FF, 164 cells in all, with no cell resized or moved::

    eco_route: 164 cells added (BUFx2_ASAP7_75t_L 130 BUFx4_ASAP7_75t_L 11 BUFx24_ASAP7_75t_L 4 BUFx6f_ASAP7_75t_L 5 BUFx12_ASAP7_75t_L 7 BUFx12f_ASAP7_75t_L 3 BUFx10_ASAP7_75t_L 3 BUFx16f_ASAP7_75t_L 1), 0 resized

The global route had no overflow (M2 41.7%, M3 44.2%, M4 23.4%, M5 18.1% of tracks), and the detailed route ended clean, in 2 h 6 min beside the top's runs (1 h 32 min the first time, see below)::

    [INFO DRT-0199]   Number of violations = 14797.
    [INFO DRT-0199]   Number of violations = 2266.
    [INFO DRT-0199]   Number of violations = 1727.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The script's own timing after the route mixes the old extraction with placement estimates for new nets, and read hold -22.0 ps at FF, so it decides nothing.

Sign-off
--------

``signoff run signoff/mre_slice.toml -D variant=eco_route`` read the routed ECO as worse than the threshold-swap ECO of r06 that it started from. The run was stopped after these checks, before it could record anything; lock, placement, grid, size, structure, macros, design, crossings, equiv, parasitics, corners and lvs passed::

    fail setup/func/SS: -0.04381 ns (at least 0), u_update/last_q[2]$_DFF_P_/QN to u_update/tokens[46]$_DFF_P_/D; 47 of 15075 endpoints miss
    fail hold/func/FF: -0.048845 ns (at least 0), cfg_held_wdata[36]$_DFFE_PP_/QN to u_profile/u_macro/wd_in[36]; 194 of 15075 endpoints miss
    fail slew/func/SS: 50 pins over; worst u_sub_refill/_0846_/A1 0.5642 ns (at most 0.32)

=====================  ==================  ====================
figure                 r06 (swap ECO)      r11 (routing ECO)
=====================  ==================  ====================
setup at SS            +15.4 ps            -43.8 ps, 47 ends
hold at FF             -3.3 ps, 3 ends     -48.8 ps, 194 ends
hold at SS             +11.9 ps            -9.4 ps, 1 end
slew over 0.32 ns, SS  70 pins, 0.381 ns   50 pins, 0.564 ns
=====================  ==================  ====================

The cause has not been traced. The new global route took every net again, the clock tree's nets among them, so the routes that the threshold swaps of r06 and the flow's hold buffers were chosen for are gone, and the profile memory's write data lost about 50 ps of hold. The next attempt keeps the clock nets' wires and the signal nets' old guides. The hand-off stays the threshold-swap ECO of r06, and the slice's rows in ``signoff/pending`` stand as there.

The first run that routed clean was lost: its script had been edited while it ran, which changed the stage's digest, and the next make removed the result and routed it again. The run here is that second route, with the same inputs and thread count and the same pass counts.

``runs/slice_eco_route.png`` (``make slice-picture PICTURE_VARIANT=eco_route PICTURE_STAGE=6_final``) shows the routed ECO. The placement is that of r04 with the 164 cells added.
