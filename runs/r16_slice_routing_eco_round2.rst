r16: the slice's second routing ECO round, handed off
=====================================================

The first round (r14) left one hold miss and 26 slew misses, all on nets that it had judged by placement estimates before its detailed route made every signal net again. This round starts from the first round's routed database, timed in sign-off's own SS, FF and TT extraction of it (``build/signoff/mre_slice_eco_route2_spef``), and routes again only the nets that it changes and the nets of cells within 0.5 um of a new or moved cell (``ECO_ROUTE_SCOPE = changed``; ``make SLICE_STAGE=6_final slice-eco-route2``, five threads, beside the top's second round on ten). Its last hold buffers are judged at all three corners, and its new cells take the prefix ``eco_route2_``, which a new check of the ECO script (FLW 926, seen to fail in ``runs/checks.rst``) requires::

    eco_route: before, func: setup SS 20.7, hold FF -12.0, hold TT 10.4, hold SS 17.8 ps
    eco_route: before, 26 pins over their slew limit, worst slack -131.5 ps
    eco_route: 2 nets buffered at their drivers after repair_design
    eco_route: 34 nets to route again, and 427 nets of nearby cells
    eco_route: 17 cells added (BUFx2_ASAP7_75t_L 13 BUFx4_ASAP7_75t_L 2 BUFx6f_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 1), 0 resized
    eco_route: after, func: setup SS 20.7, hold FF 6.0, hold TT 11.0, hold SS 17.8 ps
    eco_route: after, 0 pins over their slew limit, worst slack 13.4 ps

The "before" figures equal sign-off's of r14, so the ECO read the extraction as sign-off does. The first detailed route stopped in its third pass with DRT-1231 on a pin of a net that the ECO had left routed (``stamp_ahead[24]$_DFF_P_/D``, net ``net4419``), as in r10; the script listed the net, and make ran the ECO again with that net unrouted too. The second attempt routed clean in 56 min, with these violations by pass::

    1785, 224, 157, 5, 0

Sign-off
--------

``signoff run signoff/mre_slice.toml --record --out build/signoff/mre_slice`` (the hand-off is now the default variant, ``eco_route2``), whole, in 16.5 min. Against the first round:

=========================  ============================  ===============================
figure                     r14 (first round)             r16 (second round)
=========================  ============================  ===============================
setup at SS                +20.7 ps                      +20.7 ps
hold at FF                 -12.0 ps, 1 endpoint          -1.2 ps, 1 endpoint
slew over 0.32 ns, SS      26 pins, worst 0.416 ns       none, passes
clock slew at TT           52.8 ps                       passes
static drop VDD, VSS       0.60%, 0.59%                  0.60%, 0.59%
power                      60.9 mW                       60.9 mW
=========================  ============================  ===============================

::

    fail hold/func/FF: -0.001184 ns (at least 0), sub_state[11]$_SDFF_PP0_/QN to memory_tokens[111]$_DFF_P_/D; 1 of 15075 endpoints miss, by 0.001184 ns in all
    fail drop/VDD: 0.59871 % (at most 0.5), 4.19 mV at clkbuf_6_10__f_clk_regs (35.424, 66.15)
    fail drop/VSS: 0.59057 % (at most 0.5), 4.13 mV at clkbuf_6_10__f_clk_regs (35.424, 66.42)

The slew misses are gone and the profile memory's write data meets hold. The one hold miss left runs through a buffer that this round put at the driver of the slow net (``eco_route2_slew_buffer_2``), whose new net the hold repair judged by placement: 7 ps faster routed than estimated, against the 6 ps margin. That run's verdict was FAIL only on its stale pending row of electrical, whose items all passed; ``signoff run signoff/mre_slice.toml --only electrical`` then read ``PASS electrical 13 of 13 items passed``. With the row removed, a second whole run with ``--record`` says::

    SIGNOFF OPEN mre_slice (not signed off): 25 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's hand-off is this ECO (``SLICE_HANDOFF = eco_route2``).

``runs/slice_route_eco2.png`` (``make slice-picture PICTURE_VARIANT=eco_route2 PICTURE_STAGE=6_final``) shows the routed ECO.
