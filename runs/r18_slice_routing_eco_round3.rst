r18: the slice's third routing ECO round
========================================

The second round (r16) left hold 1.2 ps short at one endpoint, behind the slew buffer that it had put at a driver and whose new net it had judged by placement. A third round starts from the second round's routed database, timed in sign-off's extraction of it, with the second round's settings (``make SLICE_STAGE=6_final slice-eco-route3``, five threads, beside the top's sign-off run of r17 and other runs)::

    eco_route: before, func: setup SS 20.7, hold FF -1.2, hold TT 10.6, hold SS 18.3 ps
    eco_route: 14 nets to route again, and 164 nets of nearby cells
    eco_route: 7 cells added (BUFx2_ASAP7_75t_L 7), 0 resized
    eco_route: after, func: setup SS 20.7, hold FF 6.1, hold TT 10.6, hold SS 18.3 ps

The detailed route ended clean at its first attempt, in 1 h 10 min, with these violations by pass::

    787, 132, 121, 20, 0

Sign-off
--------

``signoff run signoff/mre_slice.toml -D variant=eco_route3 --out build/signoff/mre_slice_eco3``, whole, without ``--record``, with the pending list of the hand-off (r16)::

    SIGNOFF FAIL mre_slice (not signed off): 26 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.020804 hold_slack_ns=0.005925 ...
    fail drop/VDD: 0.59871 % (at most 0.5), 4.19 mV at clkbuf_6_10__f_clk_regs (35.424, 66.15)

The slack check failed only on the hand-off's pending row of slack (``nothing fails under the pending row mre_slice:slack: remove the row``): all of its 36 timing items passed, so this round meets setup (+20.8 ps at SS) and hold (+5.9 ps at FF) at every corner, and the slice's one miss left is the static drop. The slice's hand-off was then moved to this round, and the top integrated it and was signed off again (r20).
