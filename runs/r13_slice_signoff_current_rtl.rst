r13: the slice's hand-off judged again, on the current RTL
==========================================================

The slice's threshold-swap ECO of r06 stays its hand-off (r11), and its RTL has changed since r06 by the assertion guard (commits 454999e and 0edaaa9). ``signoff run signoff/mre_slice.toml --record`` was made on it again, whole, so that the slice's run under ``build/signoff`` and ``runs/signoff.csv`` match the current RTL::

    SIGNOFF OPEN mre_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

rtl and equiv pass, so the routed netlist is equivalent to the current RTL, and gate simulation passes all 24 runs. The four open checks read as in r06::

    fail hold/func/FF: -0.00327 ns (at least 0), u_sub_refill/refill[1]$_SDFF_PP1_/QN to kind[58]$_SDFF_PN0_/SI; 7 of 15075 endpoints miss
    fail slew/func/SS: 70 pins over; worst place4460/A 0.3806 ns (at most 0.32)
    fail slew/func/TT: 64.662 ps (at most 60), sub_state[4]$_SDFF_PP0_/CLK; 9 of 7268 pins over
    fail drop/VDD: 0.60086 % (at most 0.5), 4.21 mV at clkbuf_6_10__f_clk_regs (35.424, 66.15)

Setup is +15.4 ps at SS, power 60.9 mW, of which 45.4 mW in the six memories at the estimates of the specification. The run recorded 17 figures. Since each check above is in ``signoff/pending``, the verdict is OPEN, and the top's check of levels, which needs PASS, stays open.
