r31: make signoff from an empty build folder at commit 3895d7e, stopped before it could run out of memory
=========================================================================================================

``make signoff`` started at 03:26 in a clean clone of commit 3895d7e, whose RTL is that of 962d265 (the dropped reset-edge clear), with an empty build folder and nothing else running on the machine. We stopped it at 07:54, 4 h 28 min in, during the detailed route of the top's first routing ECO round. It gives no verdict, and release 1.0 (runs/r29) stays the last complete run.

The run repeated runs/r30 step for step. The slice's detailed route took as long as in r30 without the CI trial beside it, the top's base route again had 11,207 violations after its first iteration, and the slice's first routing ECO round again stopped on the pins of ``_0418_`` and then ``_0440_``. We stopped it for two reasons:

- The kernel's log showed that r30 had not been stopped by hand. Its top's first routing ECO round had been killed for want of memory at 28.7 GB, while the slice's second round routed beside it (runs/r30). This run had the same inputs and the same order of jobs, so the same kill was due once the slice's second round began to route.
- At r30's pace the top's hand-off and both sign-off steps would have ended about 9 h after the start, after the time that we had.

From 04:57 we lowered the priority of the slice's processes by hand (``renice`` 10), so that the top's routes, which set the run's length, got the cores first. The priority changes no result, since every route runs at a fixed thread count.

Stage times
-----------

==================================  ==============  ==============  ===========================================
stage                               r29 (8849d41)   r31             note on r31
==================================  ==============  ==============  ===========================================
slice routed and final              0 h 46 min      1 h 24 min      detailed route 54 min 41 s on 10 threads
                                                                    (7 h 56 min of CPU), 0 violations; 30 min
                                                                    in runs/r29
slice threshold-swap ECO, views     0 h 51 min      1 h 36 min      nothing to swap
top routed and final                1 h 54 min      3 h 51 min      detailed route 1 h 44 min on 10 threads
                                                                    (15 h 36 min of CPU, 23.3 GB at most),
                                                                    0 violations; 50 min in runs/r29
top grid ECO                        1 h 57 min      3 h 56 min
slice routing ECO round 1           1 h 25 min      not finished    first attempt stopped at 2 h 37 min on the
                                                                    pin of ``_0418_``, second at 3 h 38 min on
                                                                    ``_0440_``, third still routing at the stop
top routing ECO round 1             3 h 38 min      not finished    detailed route from 4 h 24 min, as in r30
whole layout step                   4 h 33 min      --
==================================  ==============  ==============  ===========================================

The same steps took 1.8 to 2.1 times as long as in runs/r29, with the same thread counts and no other load, so the machine, not the design, set the pace. At that pace ``make signoff`` as committed takes about 9 h.

Fix
---

Commit 0161a39 changes how ``make signoff`` schedules its routes and which round is the slice's hand-off. It changes no RTL, constraint or setting of the slice's layout:

- Each detailed route books the memory that it peaked at with its thread count (slice 16 GB, slice ECO 18 GB, top 24 GB, top ECO 34 GB) and waits until the bookings of the routes already running leave room within the machine's memory less 3 GB (``scripts/route_slot.sh``). The top's base route may still run beside a slice ECO round (42 GB), but the top's ECO rounds and the slice's may not.
- The slice's ECO rounds run at a lower priority, as we did by hand in this run.
- The slice's hand-off is its first routing ECO round. Sign-off passed every check on that round in r30 but record, and record failed only because runs/signoff.csv then held release 1.0's figures. The second round added two hold buffers above a margin that was already met (hold +5.3 ps at FF), and takes about 1 h 10 min on this machine. It stays in the tree (``make slice-eco-route2``). After this run, ``signoff run --record`` on r30's first round, in its own output folder, said::

      SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  with setup +150.8 ps, hold +5.3 ps at FF, clock slew 54.0 ps at TT, drop 0.36%, 60.77 mW, 37,245 placed cells and 55.4%, coverage 100% and 100%, mutants 30 of 30 and 16 of 20. Its figures replace the slice's rows of ``signoff.csv``, which r30's second round had set. The slice's layout at 0161a39 is that database, since its inputs and thread counts are unchanged.
- The top's ECO rounds, which now route without a slice route beside them, take twelve threads instead of ten.

None of this shortens the top's chain of routes, which sets the run's length. From this run's stage times we estimate that ``make signoff`` at 0161a39 takes 9 to 10 hours on this machine: about 4 h 50 min until the slice's first round has routed and the top's first round may start, 2 h for that round's detailed route, 1 h 30 min for the top's second round and views, and 50 min for the two sign-off steps. On the machine of runs/r29 the same run would take about 5 hours.

Trial of the fix
----------------

After the stop, ``make handoff`` with the files of 0161a39 ran on this run's build folder, where the stamps let it redo only the ECO rounds whose script had changed. The slice's first round booked its 18 GB at once. The top's first round, ready to route 7 minutes later, waited::

    route_slot: 18 GB booked for process 28486 after waiting 0 s, beside 0 GB, of 44 GB
    route_slot: 34 GB booked for process 29240 after waiting 390 s, beside 0 GB, of 44 GB

It got its booking when we ended the slice's attempt, so that the top's round could be tried on twelve threads within the time left. The slice's round with these inputs is known from runs/r30. The top's detailed route ended its first iteration as on ten threads in r30, with 9,187 violations, after 43 min 41 s with a CI trial beside it (40 min 17 s in r30, beside the slice's second round), at 26.9 GB at most::

    [INFO DRT-0199]   Number of violations = 9187.
    [INFO DRT-0267] cpu time = 06:25:06, elapsed time = 00:43:41, memory = 23854.91 (MB), peak = 26871.58 (MB)

Twelve threads therefore did not shorten that iteration. We stopped the trial in the route's second iteration, to land this record. A CI trial on a clean clone of ee378e3 with an empty HOME passed 11 of 11 beside it.

Pins without access points
--------------------------

The slice's first round loses two attempts to DRT-1231, 45 to 60 minutes each on this machine with the timing and repair that precede each detailed route, on the pins of nets that it did not route again. We ran a copy of the round's script up to its detailed route, with the same inputs as the first attempt, and read the access points that the router's own pin access wrote into the database::

    probe: 136966 core pins, 0 on routed nets without access point, 0 on unrouted nets
    probe: _0418_ memory_tokens\[88\]$_DFF_P_/SI wire=1 aps=1
    probe: _0440_ u_update/color\[0\]$_SDFF_PN0_/SI wire=1 aps=1

Every pin has one, the two that stop the route included, and the router stops on them only in its second iteration. The stops therefore cannot be foreseen from the database, and the retry stays. The probe is not part of the tree.

Not run
-------

Neither level's sign-off step, the top's hand-off and views, flat timing, the clock report, the floorplan figures, the scan shift and reset simulations, ``make ir-cells`` and the SRAM margins were run on this RTL. The complete ``make signoff`` at 0161a39 is the next run.
