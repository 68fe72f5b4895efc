r32: make signoff at commit 864c766, top laid out on the slice's clock tree views, stopped by a machine restart
===============================================================================================================

``make signoff`` started at 10:32 in a clean clone of commit 864c766, whose RTL is that of 962d265, with an empty build folder and nothing else running but one CI trial. The machine was restarted at about 14:10, 3 h 38 min in, during the detailed route of the top's first routing ECO round, and every process ended. The run gives no verdict.

Commit 864c766 changes the order of the run, not the design:

- The top is laid out against the views of the slice's clock tree stage (``4_cts``), with clock wires estimated on M5, instead of waiting for the routed slice.
- The slice's sign-off runs as soon as its hand-off is built, beside the top's ECO rounds.
- A top routing ECO round first times its database in sign-off's extraction against sign-off's limits, with 2 ps to spare on slack and a few ps on clock slew and port skew. A round that meets them copies its input and is not routed.
- The slice's first routing ECO round lists nets ``_0418_`` and ``_0440_`` for routing again from its first attempt. In runs/r30 and r31 the router stopped on one pin of each (DRT-1231) and each stop cost a whole detailed route.

Stage times
-----------

==================================  ==============  ==============  ===========================================
stage                               r31             r32             note on r32
==================================  ==============  ==============  ===========================================
slice clock tree views              --              0 h 15 min      top synthesis started beside it
top global route                    --              0 h 48 min      34,368 cells (33,627 in r31)
slice routed and final              1 h 24 min      1 h 48 min      same iteration counts as r31 (14,902,
                                                                    2,166 and on), beside the top's route
top routed and final                3 h 51 min      2 h 39 min      detailed route 1 h 46 min on 10 threads,
                                                                    10,952 violations after iteration 0, then
                                                                    1,233, 732 and on to 0
slice routing ECO round 1           not finished    1 h 55 min      one detailed route, 5,464 violations,
                                                                    then 481, 358, 19 and 0; 81 cells
top grid ECO                        3 h 56 min      2 h 53 min
slice sign-off                      --              not finished    started at about 3 h 18 min, no verdict
top routing ECO round 1             not finished    not finished    detailed route from about 3 h 18 min,
                                                                    after 360 s waiting for memory
==================================  ==============  ==============  ===========================================

The slice's first round, with the two nets listed, routed in one attempt and gave the same violation counts and the same 81 cells as the third attempt of runs/r30, which signed off. The slice's hand-off is therefore r30's, and the listed nets remove the two lost routes.

The top's first round
---------------------

Before its edits the round timed the grid ECO in sign-off's extraction, against the routed slice's views::

    setup SS +34.1 ps, hold FF -24.4 ps, TT -12.9 ps, SS +2.0 ps
    register clock slew at TT 127.6 ps (clknet_leaf_85), 3 pins over the slew limit by up to 15.9 ps
    59 clock branches early (at most 43.9 ps), 67 port registers late by over 40 ps (at most 63.7 ps)

The worst FF hold paths were inside the top (``u_config_bus/holding``, the group table's address, a list bank's write data, the walker, the ingress landing registers and egress), not out of a slice. The round added 8 advance leaves and split 4 leaves, and changed 745 nets, with 4,635 nets nearby to route again. In runs/r31 the first iteration of such a route took 40 to 44 min.

Views of the clock tree stage
-----------------------------

We compared the slice's views written from the clock tree stage with those of the routed slice of runs/r31 (medians, early view minus routed view):

======================================  ==================  =========  ===========  ==========  ===========
view                                    insertion SS / FF   clk to     hold check   setup       note
                                                            output
======================================  ==================  =========  ===========  ==========  ===========
``4_cts``, stock wire estimate, slow    +18.0 / +10.1 ps    +36.4 ps   +27.3 ps     -26.2 ps
``4_cts``, clock wires on M5, slow      +6.2 / +5.1 ps      +26.8 ps   +17.6 ps     -18.0 ps    used in r32
``4_cts``, clock wires on M5, fast      -2.1 / +2.6 ps      +13.8 ps   +9.5 ps      -9.8 ps     used in r32
======================================  ==================  =========  ===========  ==========  ===========

The LEF of the clock tree stage equals the routed slice's. At the top, setup slack at SS in runs/r31 was at least +684.5 ps into a slice (``u_slice2/req_valid``) and +355.8 ps out of one, so the early outputs cost setup nothing that sign-off would see.

Smaller ECO neighbourhood
-------------------------

On r31's build folder, the top's first round with no halo around changed nets (``ECO_ROUTE_HALO=0``) changed 1,242 nets and routed 2,973 nearby, 4,215 in all against 7,334. Its steps before the detailed route took 7 min, and the first iteration took 31 min and left 7,688 violations (40 to 44 min and 9,187 with the halo). We stopped it after that iteration, so it is not known whether it converges, and the flow was not changed.

Not run
-------

The top's rounds, its hand-off and views, its sign-off, and every own check. The slice's sign-off had not reported. From the stage times above, ``make signoff`` at 864c766 takes about 6 h 50 min on this machine if the top's second round meets the limits without routing, and about 8 h 40 min if it routes.
