r26: the top's clock branches balanced, in the clock stage and in the routing ECO rounds
========================================================================================

The top's registers were clocked over 149 ps at SS on r25's hand-off (424.6 to 573.2 ps). The clock report, which now lists the top's registers by the branch that clocks them, showed where that came from: the branches behind clock gates, which the tree builder balances against the free register tree only coarsely, and the slices' clock pins, which spread by 68 ps::

    branch                       count      min      max     mean  mean-free
    free                          1102    522.5    568.4    539.6       +0.0
    u_egress0 gates                991    470.3    519.2    489.6      -50.0
    u_ingress gates                476    424.6    515.6    431.0     -108.6
    u_lane0 gates                   36    493.2    496.3    494.4      -45.2
    u_lane3 gates                   37    445.6    497.2    449.2      -90.5
    top  slice clock pins            4    196.0    264.0    232.0     68.0

None of it is needed for the slices' insertion delay: the slices' registers came 21 to 98 ps before the top's, the cause of the boundary hold paths that earlier ECO rounds had to mend. The run was made with ``make handoff`` and then ``make signoff`` on r25's build folder at commit b5bf74a, so the stages from the top's clock tree onwards and every ECO round were built again. The layout of this run predates the two RTL corrections for one-edge resets (commits d2631fb and the counters' after it), which only a whole run from an empty folder will lay out.

Clock stage
-----------

``flow/tcl/clock_balance.tcl`` runs after the tree is built and before the repair. Each clock gate's branch and each slice (its clock pin's arrival plus the mean of its view's shortest and longest clock paths) whose sinks come more than 20 ps before the free registers' mean at some corner gets BUFx4 delay buffers in front of it, by placement estimates. It added 41 buffers in three passes::

    clock_balance: pass 1, 90 branches, 23 early by over 20 ps
    clock_balance: u_slice3, 98.6 ps early, 3 buffers
    clock_balance: pass 3, 90 branches, 0 early by over 20 ps

After routing, the slices' clock pins came within 12 ps of each other, but the gated branches were 36 to 74 ps early again in the flow's extraction, since the estimates had not seen the free tree's long routed wires.

Routing ECO rounds
------------------

The first start of the top's first round, with the clock stage alone, found 48 port registers over 40 ps late against the mean of all registers, egress output registers on the southern leaves of the free tree. Moving them to earlier buffers cost 33 ps of setup on the enqueue ready paths, which carry hold buffers for those late registers::

    eco_route: port skew pass 1, 332 port registers, at most 54.8 ps early and 61.2 ps late, 5 early and 48 late by over 40 ps
    eco_route: port skew, func: setup SS -12.9, hold FF -45.9, hold TT -38.1, hold SS -25.8 ps

That start was stopped. The rounds now balance the branches again in sign-off's extraction before their port skew step, to within 8 ps (commit b5bf74a). On the grid ECO's database a margin of 20 ps left 38 late port registers and the same loss of setup, and 8 ps left 11 with setup unchanged::

    eco_route: branch balance pass 1, 90 branches, at most 32.6 ps early, 29 early by over 8 ps
    eco_route: branch balance pass 4, 90 branches, at most 7.6 ps early, 0 early by over 8 ps
    eco_route: port skew pass 1, 332 port registers, at most 15.2 ps early and 52.8 ps late, 0 early and 11 late by over 40 ps
    eco_route: port skew, func: setup SS 20.2, hold FF -16.4, hold TT -15.8, hold SS -19.3 ps

The first round added 43 branch delays, split three slow leaves and added 182 hold buffers (365 in r24), and routed 3,633 nets clean in 56 minutes on ten threads. The second round found the branches within 8.7 ps and the port registers within 35.6 ps late, added 97 hold buffers and routed 1,865 nets clean::

    eco_route: after, func: setup SS 24.2, hold FF 8.0, hold TT 12.7, hold SS 16.0 ps
    eco_route: after, register clock slew TT 53.3 ps (split_clkbuf_3_1_0_u_delay_line\/g_stage\[1\].stage_clk_net)

The slice's two rounds ran again, since their script had changed, and gave the same figures as in r25.

Sign-off and own checks
-----------------------

``make signoff`` (08:00 to 08:33, every layout stage up to date)::

    PASS  slice_signoff (561 s)
    PASS  top_signoff (1080 s)
    PASS  macros, scan_shift_slice, scan_shift_top, reset_simulation, flat_timing, clock_report, floorplan_figures, ir_cells
    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Both outline goals of the limits pass (``die_area_um2`` 13,939 and 88,267). The top's registers after the rounds, at SS in sign-off's extraction::

    top        registers             6513    496.8    580.0    533.2     83.2
    top        slice clock pins         4    313.7    331.7    325.3     18.1
    u_egress0 gates                991    496.8    528.6    518.3      -25.3
    u_ingress gates                476    520.2    532.2    525.4      -18.2
    u_lane3 gates                   37    516.7    522.1    518.7      -24.9

The clock report takes each sink's latest arrival, while the rounds balance the mean of the earliest and latest, so branches that the rounds left within 8 ps read up to 25 ps early here.

==========================================  ==============  ==============
figure                                      r25             r26
==========================================  ==============  ==============
top registers at SS, spread                 148.7 ps        83.2 ps
slice clock pins at SS, spread              68.0 ps         18.1 ps
slices' registers against the top's, SS     -21 to -98 ps   +2 to +20 ps
top setup at SS (sign-off)                  +36.0 ps        +25.1 ps
top hold at FF (sign-off)                   +6.0 ps         +7.2 ps
port skew at SS                             38.6 ps         34.5 ps
clock slew at TT                            51.2 ps         50.7 ps
flat timing, hold inside a slice, FF        +1.0 ps         +4.7 ps
flat timing, hold across a boundary, FF     +7.1 ps         +12.1 ps
top cells (flat timing's link count)        35,551          35,139
drop on the top's cells, VDD and VSS        0.96%, 1.67%    0.96%, 1.65%
==========================================  ==============  ==============

Setup is lower by 10.9 ps. Its worst path is still a port path, ``enq1_ready`` to ``u_egress1/out_word[51]``, whose capture register now comes nearer the mean that the input budget counts from. The drop at the slices' nodes reads as before (3.65% VDD, 3.51% VSS at ``u_slice3``), the open ``tool:`` row. The top's cells within 10 um of a slice read at most 0.87%, 1.23% with the slice's own 0.36%.

The layout picture of the top's hand-off is ``top_r26_handoff.png``.
