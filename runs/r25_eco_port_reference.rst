r25: routing ECO rounds timed with the port budgets' extracted reference
==========================================================================

The top's hand-off of r24 missed hold by 2.6 ps at FF on one endpoint, ``scan_in[1]`` to the scan input of ``u_ingress/g_class[0].g_entry[1].stored[7]``, the first register of chain 1. The second routing ECO round had timed the same database in sign-off's extraction and found nothing to mend there. The constraints give every port a budget against the register nearest the mean clock arrival (``at_mean_arrival``), and that register is picked when the SDC is read. The round read its SDC before the parasitics, so it picked the register by arrivals without wires.

A probe session on r24's final3, with sign-off's parasitics of it, read the constraints both ways:

=========================  ==============================  ==============================
                           SDC before the parasitics       SDC after the parasitics
                           (the rounds until r24)          (sign-off's order)
=========================  ==============================  ==============================
reference register (clk)   ``scan_lockup237/CLK``          ``u_egress0/out_word[57]/CLK``
input reference at FF      315.1 ps                        299.0 ps
scan_in[1] hold at FF      +10.8 ps                        -5.2 ps
worst hold at FF           +7.0 ps                         -5.2 ps
=========================  ==============================  ==============================

Sign-off read -2.6 ps on that path. It loads one corner at a time, so its pick differs from both. The rounds now read the parasitics first (commit b601194), which is 2.6 ps pessimistic on the port paths at FF, and every ECO round ran again, since its script changed.

Sign-off's equivalence and RTL checks had reported the slices' 32 ``scan_in`` pins as differing macro inputs: the RTL ties them to 0, and the chains drive them from the top's segments. ``[[inserted]]`` now holds them at 0 beside ``scan_en`` (commit 2dafa8e), since a slice reads them only in shift. Both checks pass.

ECO rounds
----------

``make handoff`` on r24's build folder found the ECO stamps changed and ran the rounds from 00:32 to 02:21. The slice's two rounds added 42 and 7 cells, as before, and the slice's sign-off figures are those of r22. The top's first round read the grid ECO as r23 had::

    eco_route: before, func: setup SS 38.3, hold FF -9.3, hold TT -3.9, hold SS -3.9 ps
    eco_route: port skew pass 1, 332 port registers, at most 95.6 ps early and 62.0 ps late, 6 early and 11 late by over 40 ps
    eco_route: 399 cells added (BUFx2_ASAP7_75t_L 379 BUFx24_ASAP7_75t_L 1 BUFx8_ASAP7_75t_L 2 BUFx12_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 14), 1 resized

Its detailed route of 4,960 nets ended with no violations in 51 minutes on ten threads (6,849, 890, 791, 3, 1, 1, 0 by pass). The second round, timed in sign-off's extraction of that top with the slice's first round, now saw the scan input paths, and added 77 hold buffers and split one leaf::

    eco_route: before, func: setup SS 38.4, hold FF -0.6, hold TT 3.7, hold SS 11.7 ps
    eco_route: after, func: setup SS 38.4, hold FF 8.0, hold TT 10.9, hold SS 11.9 ps

Its detailed route of 1,249 nets ended with no violations in 34 minutes (1,867, 488, 462, 0 by pass). The top with the slice's hand-off merged in (final3) is the hand-off, as in r24. A third round, defined for the miss of r24, was not needed and was taken out of the flow.

Sign-off and own checks
-----------------------

``make signoff`` on commit 379f50b found every layout stage up to date and ran from 02:32 to 03:03::

    PASS  layout (1 s)
    PASS  slice_signoff (515 s)
    PASS  top_signoff (1026 s)
    PASS  macros (0 s)
    PASS  scan_shift_slice (32 s)
    PASS  scan_shift_top (591 s)
    PASS  reset_simulation (110 s)
    PASS  flat_timing (167 s)
    PASS  clock_report (130 s)
    PASS  floorplan_figures (3 s)
    PASS  ir_cells (1 s)
    SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 11 passed, 0 failed

Lines from the top's report::

    pass setup/func/SS: 0.035953 ns (at least 0), enq0_ready to u_egress0/out_word[17]$_DFFE_PP_/D
    pass hold/func/FF: 0.006003 ns (at least 0), u_slice3/cfg_rdata[40] to u_config_bus/holding[8]$_DFFE_PP_/D
    pass port_skew/func/SS/clk: 0.03864 ns (at most 0.05555); 0 of 332 port registers over
    pass slew/func/TT: 51.214 ps (at most 60), scan_lockup26/CLK; 0 of 6607 pins over
    pass macros (equiv): 1186 of 1186 macro inputs proved equal to the synthesised netlist
    pass registers (rtl): 6416 of 6583 registers' next states proved equal to the RTL
    pass random (rtl): 0 differences from the RTL in 64 random runs of 20000 cycles
    fail drop/VDD: 3.6521 % (at most 2.5), 25.6 mV at u_slice3 (216.273, 259.464)
    fail drop/VSS: 3.5091 % (at most 2.5), 24.6 mV at u_slice3 (216.465, 259.464)

The RTL check notes that 167 of 20,743 compare points rest on the random runs and not on a proof. The drc check ran the deck on 182 of the die's 910 windows, as sign-off draws them. The drop is the ``tool:`` row of r24 (the command draws each slice's 60.9 mW at one node); ``make ir-cells`` reads 0.96% VDD and 1.67% VSS on the top's own cells and memories against the 2.5% share. The record check passed against the figures of r24.

Flat timing across both hand-offs now passes::

    mode     setup SS     TNS SS    hold FF     TNS FF    hold SS  worst across a slice boundary: setup SS; hold FF
    func         36.0        0.0        1.0        0.0       13.6  165.8 u_slice2>u_slice3; 7.1 u_slice3>top
    shift       927.0        0.0        1.0        0.0       13.6  7225.9 u_slice0>top; 7.1 u_slice3>top

=====================  ============================  ============================
figure                 r24, hand-off                 r25, hand-off
=====================  ============================  ============================
setup at SS            +37.5 ps                      +36.0 ps
hold at FF             -2.6 ps, 1 endpoint           +6.0 ps
flat timing, hold FF   -4.7 ps, 3 port paths         +1.0 ps
port skew at SS        37.0 ps                       38.6 ps
equiv, rtl             open (``tool:`` rows)         pass
top cells              35,522                        35,551
verdict                FAIL, 24 checks pass          OPEN on ir alone, 28 pass
=====================  ============================  ============================

The top's cell count is the flat timing's link count (``linked: 35551 cells at the top and 37379 in each slice``). SLVT is 14.5% of the slice's cells, 13.2% of the top's and 14.2% of the engine's (``make floorplan-figures``). The layout picture is ``runs/top_r25_handoff.png``.

Not run again: the stages before the ECO rounds. Their inputs are unchanged since r24 built them from an empty folder, so their content stamps held, and this run did not rebuild them from empty.
