r30: make signoff from an empty build folder at commit 962d265, the top's first routing ECO round killed for want of memory
===========================================================================================================================

Commit 962d265 drops a write-back clear of an age that is taken at a reset edge. After a reset that ``rst_n`` held for one edge of ``clk``, the clear registered at that edge zeroed, at the next edge, the age at a ring place counted from the time base before the reset, so an unrelated flow or subscriber lost its full refill and its next copy came out yellow or red. The slice's bench gained ``test_short_reset``, which streams copies through every stage, holds ``rst_n`` low for one edge and then needs every flow and subscriber full at its next copy. On the RTL before the change it fails::

    BENCH FAIL T=174: result in cycle 174 is color 2, expected 0

and with the change it passes. A CI trial on a clean clone of 962d265 with an empty HOME passed 11 of 11 (slice coverage 100% and 100%, mutants 30 of 30 and 16 of 20, the same survivors as before; top coverage 99.8% and 99.7%, mutants 28 of 30 and 17 of 20).

``make signoff`` then started at 20:42 in a clean clone of 962d265 with an empty build folder. It built the slice's hand-off (second routing ECO round). At 02:05 the kernel killed the detailed route of the top's first routing ECO round for want of memory, while the slice's second round routed beside it on the 47 GB machine::

    Out of memory: Killed process 32717 (openroad.bin) total-vm:29749944kB, anon-rss:28721232kB
    make[2]: *** [flow/eco_route.mk:162: build/flow_top/results/asap7/mre_top/eco_route/6_final.gds] Error 1

The layout step failed at 02:27, once the slice's round had ended. The later steps of ``make signoff`` ran on what there was: the slice's sign-off passed every check but record (below), and every step that needs the top's hand-off failed, so the run ended at 03:00 with 1 of 11 steps passed (the slice's scan shift). This run gives no verdict on the top, and release 1.0 (runs/r29) stays the last complete run. The kill was read from the kernel's log only after runs/r31; until then this record said that the run had been stopped by hand at 03:02, which was wrong.

Stage times
-----------

==================================  ==============  ===========================================
stage                               finished        note
==================================  ==============  ===========================================
slice routed and final              22:11           global route without overflow; detailed
                                                    route 58 min on 10 threads (30 min in
                                                    runs/r29), with the CI trial beside it for
                                                    its first 25 min; 0 violations
slice threshold-swap ECO, views     22:18           nothing to swap
slice routing ECO round 1           01:04           three detailed routes: the first two
                                                    stopped on one pin without access point
                                                    each (nets ``_0418_``, then ``_0440_``),
                                                    and the third, with both nets listed,
                                                    routed clean; 81 cells added
slice routing ECO round 2, views    02:35           4 nets and 69 nearby routed again, 2
                                                    cells added; detailed route 1 h 30 min,
                                                    0 violations at the end
top routed and final                00:42           global route without overflow; detailed
                                                    route 2 h 1 min on 10 threads (50 min in
                                                    runs/r29), 11,207 violations after its first
                                                    iteration, 0 at the end
top grid ECO                        00:48
top routing ECO round 1             02:05, killed   every port register within 40 ps after
                                                    three port skew passes; 7,334 nets in its
                                                    detailed route, 9,187 violations after
                                                    its first iteration; killed for want of
                                                    memory in its second
==================================  ==============  ===========================================

The layout step had run 5 h 45 min when it failed, against 4 h 33 min for the whole step in runs/r29. The two detailed routes of the base databases and the three of the slice's first ECO round took 2 h 40 min longer than in r29. runs/r31 repeated the same routes with nothing beside them in the same times, so the machine, not the CI trial, set them.

Slice
-----

The first routing ECO round added 81 cells and split four clock leaves, and its own timing read setup +150.8 ps at SS and hold +6.0 ps at FF. ``signoff run`` on that database (``-D variant=eco_route``, its own output folder) passed 27 checks and failed only record, because setup moved from the recorded +69.0 ps of runs/r29 to +150.8 ps, beyond the 22.2 ps that record allows::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.15076, recorded as 0.068977 (within 0.0222)
    SIGNOFF FAIL mre_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========================================  =============  ======================
slice figure (sign-off)                     r29 hand-off   r30 ECO round 1
==========================================  =============  ======================
setup at SS                                 +69.0 ps       +150.8 ps
hold at FF                                  +6.2 ps        +5.3 ps
drop                                        0.36%          0.36%
power (TT, workload)                        60.75 mW       60.77 mW
placed cells                                37,291         37,245
utilization                                 55.4%          55.4%
synthesized cells                           34,976         34,977
clock slew at TT                            --             54.0 ps
coverage, lines and branches                100%, 100%     100%, 100%
mutants, all and control                    30/30, 16/20   30/30, 16/20
bench: latency, copies, descriptors         12, 4, 1       12, 4, 1
==========================================  =============  ======================

The survivors are the four control mutants listed in the verification plan. The second round routed four nets again and added two hold buffers. A whole ``signoff run --record`` on that hand-off said::

    SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +150.6 ps, hold +6.0 ps at FF, drop 0.36%, 60.77 mW, 37,247 placed cells and 55.4%, the same mutants and coverage, and its 17 figures replace the slice's rows of ``signoff.csv``. The layout picture of the first round, which differs from the hand-off by two buffers, is ``slice_r30_eco_route.png``.

Top
---

The top's base database routed clean on the frozen outline against the new slice's views. The grid ECO followed, and the first routing ECO round's own timing read, before its repairs, setup +27.8 ps at SS, hold -9.1 ps at FF and 98.7 ps of register clock slew at TT, as the base databases of earlier runs did before their rounds::

    eco_route: port skew pass 3, 332 port registers, at most 31.1 ps early and 33.5 ps late, 0 early and 0 late by over 40 ps

The round's detailed route was killed in its second iteration (4,944 violations at half of it, 26.0 GB), so no figure of the top's hand-off exists for this RTL.

Not run
-------

The top's routing ECO rounds were not completed, so the top's hand-off, the top's sign-off, flat timing, the clock report, the floorplan figures, the top's scan shift, the reset simulation, ``make ir-cells`` and the SRAM margins were not run on this RTL. Of ``make signoff``'s steps only the slice's sign-off and the slice's scan shift ran on a hand-off. The next ``make signoff`` must keep the top's ECO rounds from routing beside the slice's (runs/r31).
