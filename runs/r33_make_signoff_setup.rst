r33: make signoff from an empty build folder at commit e5b380a, top setup misses by 14.6 ps
===========================================================================================

``make signoff`` ran once, from 14:15 to 19:32, in a clean clone of commit e5b380a with an empty build folder, without a stop or a restart. Its RTL is that of 962d265 (release 1.0 with the dropped reset-edge clear of the age rings), and its flow is that of 864c766 (runs/r32). A CI trial ran beside it at the lowest priority from 16:27 to 16:50 and passed 11 of 11. The run ended::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mre_top (not signed off): 26 passed; failed: slack, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 8 passed, 3 failed

The three failed steps are top sign-off, flat timing and the clock report. The slice signs off, and the top misses setup by 14.6 ps on eight port paths, so 962d265 is not signed off and no release is declared on this run.

Stage times
-----------

==================================  ==============  ==============  ===========================================
stage                               r29 (8849d41)   r33             note on r33
==================================  ==============  ==============  ===========================================
slice clock tree views              --              0 h 11 min
top global route                    --              0 h 30 min      against the slice's clock tree views
slice routed and final              0 h 46 min      1 h 05 min      detailed route 38 min 48 s on 10 threads
top routed and final                1 h 54 min      1 h 37 min      detailed route 58 min on 10 threads,
                                                                    10,952 violations after iteration 0, as
                                                                    in runs/r32
top grid ECO                        1 h 57 min      1 h 42 min
slice routing ECO round 1, views    1 h 25 min      1 h 52 min      one detailed route, 81 cells, as in
                                                                    runs/r32
slice sign-off                      4 h 43 min      2 h 11 min      beside the top's first round
top routing ECO round 1             3 h 38 min      4 h 04 min      first detailed route stopped at 2 h 53 min
                                                                    on one pin without access point (net
                                                                    ``u_egress1/_0475_``); the second attempt,
                                                                    with that net listed, routed clean
top routing ECO round 2, views      4 h 33 min      4 h 52 min      1,306 nets routed, 74 cells
top sign-off                        5 h 00 min      5 h 17 min
==================================  ==============  ==============  ===========================================

The cores ran at 2.45 GHz. Each route had the same violation counts as in runs/r32 and took about two thirds of its time there.

Slice
-----

The slice's hand-off is its first routing ECO round, as in runs/r30 and r32 (81 cells), and its figures are those recorded in ``signoff.csv``: setup +150.8 ps at SS, hold +5.3 ps at FF, drop 0.36%, 60.77 mW, 37,245 placed cells, 55.4%, coverage 100% and 100%, mutants 30 of 30 and 16 of 20.

Top
---

The first round found the same misses as in runs/r32 (hold -24.4 ps at FF, clock slew 127.6 ps at TT, 67 port registers late by over 40 ps). It delayed 59 early clock branches, moved the 67 late port registers onto 8 advance leaves, split 4 leaves and added 449 cells. Timed in sign-off's extraction, the second round found::

    eco_route: before, func: setup SS -12.2, hold FF -5.4, hold TT 7.8, hold SS 3.8 ps
    eco_route: 3 misses of sign-off's limits, the first: {func fast hold -5.4 ps} {func slow setup -12.2 ps} {shift fast hold -5.4 ps}

It added 68 hold buffers and routed 1,306 nets. No step of a round repairs setup, so it ended at setup -12.2 ps and hold +8.0 ps at FF. Sign-off then read::

    fail setup/func/SS: -0.014647 ns (at least 0), enq3_ready to u_egress3/out_word[13]$_DFFE_PP_/D; 8 of 14180 endpoints miss, by 0.0576 ns in all
    fail setup_slack_ns: -0.014647, recorded as 0.037546 (within 0.0222)

=========================================  ============  ============
top figure (sign-off)                      r29           r33
=========================================  ============  ============
setup at SS                                +16.5 ps      -14.6 ps
hold at FF                                 +3.1 ps       +5.5 ps
hold at TT                                 +9.4 ps       +13.4 ps
port skew at SS (at most 55.6 ps)          38.4 ps       38.4 ps
clock slew at TT (at most 60 ps)           52.5 ps       53.6 ps
top placed cells                           34,936        34,891
power of the engine (TT, workload)         310.86 mW     311.12 mW
drop at ``u_slice3``, VDD and VSS          3.65%, 3.50%  3.65%, 3.50%
=========================================  ============  ============

Cause of the setup miss
-----------------------

We timed the first round's database with OpenSTA on the flow's extraction, against the slice's hand-off views, and read -12.3 ps on the same path. The input delay of ``enq3_ready`` counts from the reference register's late clock arrival (552.6 ps at SS), while ``u_egress3/out_word[13]``, one of the port registers that the first round moved to an advance leaf, captures at 487.3 ps with the early derate. Six hold buffers (150 ps at SS) sit on the stem of ``enq3_ready`` before it branches::

    enq3_ready (in) -> hold6197 -> hold6086 -> hold6198 -> input173 -> hold6199 -> hold6087 -> u_egress3/_4044_ ...

They serve the hold paths into ``u_egress3/ready_seen`` and ``enq_valid``, whose clock at FF is 50 ps after the reference (hold +16.6 ps with them), and they delay every setup path into the enqueue word as well. The first round's own timing showed setup -38.7 ps after its port skew step, before routing, and the round accepted it, since its hold repair only stays clear of a setup floor and nothing later repairs setup.

Next: the top's rounds need a setup step, in which a hold buffer on the shared stem of a failing setup path moves to the branches of the hold endpoints that need it, and a round must not accept a port skew move that leaves setup under its floor. The top's first round should also list ``u_egress1/_0475_``, whose pin stopped its first detailed route. Neither has been made or run.

Own checks
----------

- ``make check-macros`` on both final netlists: no withdrawn shape.
- Scan shift through every chain passes at both levels, and the four-state reset simulation passes.
- Flat timing fails on the same paths: setup -14.6 ps at SS (TNS -57.6 ps), hold +4.5 ps at FF and +18.7 ps at SS over every path, +4.5 ps across a slice boundary (``u_slice0`` to the top).
- The clock report failed, because it read the slice's views from ``views/6_final``, which the flow stopped writing at 864c766. It now reads the views of the slice's hand-off variant. Run again on this run's databases, it passes: top registers 502.4 to 607.8 ps at SS (105.4 ps), slice clock pins within 9.4 ps.
- Floorplan figures pass: SLVT 14.4% of the engine's cells.
- ``make ir-cells`` passes: 0.96% VDD and 1.58% VSS on the top's own cells, at most 0.87% within 10 um of a slice, 1.23% with the slice's own 0.36%.

The layout picture of the top's hand-off is ``top_r33_handoff.png``.

SRAM margins
------------

Read after the run with ``scripts/sram_margins.tcl``, once a level and corner, on sign-off's final netlist and extraction. These are estimates, since the memories have a typical view only::

    sram_margins: mre_top slow fakeram7_256x32 2 macros, into 116.8 ps, out of 122.0 ps
    sram_margins: mre_top slow fakeram_256x64 8 macros, into 318.6 ps, out of 265.9 ps
    sram_margins: mre_top fast fakeram7_256x32 2 macros, into 10.2 ps, out of 209.6 ps
    sram_margins: mre_top fast fakeram_256x64 8 macros, into 5.5 ps, out of 196.1 ps

    sram_margins: mre_slice slow fakeregfile_128x64 5 macros, into 465.8 ps, out of 518.4 ps
    sram_margins: mre_slice slow fakeram7_128x64 1 macros, into 518.4 ps, out of 421.2 ps
    sram_margins: mre_slice fast fakeregfile_128x64 5 macros, into 8.1 ps, out of 195.8 ps
    sram_margins: mre_slice fast fakeram7_128x64 1 macros, into 9.2 ps, out of 175.1 ps

Not run
-------

Any fix of the setup miss. The integration notes keep release 1.0's figures.
