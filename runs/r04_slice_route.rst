r04: slice clock tree, routing and GDS
======================================

The slice was taken from its placed database (run r02) through the clock tree, global and detailed routing, finishing and GDS (``make slice-gds``, commit 81bd844, four threads). Timing is at SS for setup and FF for hold, with 5% derates, 10% on the memories and the specification's uncertainty.

Clock tree
----------

The memories' clock pins are taken off the tree before it is built and joined afterwards to the register tree's nearest buffer-driven leaf, so that they see the registers' insertion delay. The counters' clock gates stay on the tree builder's own tree: moving them one level up, tried first, clocked their registers 680 to 1,400 ps late. Clock wires are estimated on M5. The repair after the tree used a hold margin of 8 ps on top of the constraints' own 8 ps; a margin of 20 ps asked for 7,563 buffers and stopped at the buffer limit (RSZ-0060)::

    clock: u_flow_bank2/u_macro/rclk on clknet_leaf_53_clk_regs
     123.71         network latency u_counters/gen_class[0].gen_color[1].packet_count[19]$_DFF_P_/CLK
             298.94 network latency u_flow_bank2/u_macro/rclk
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1090 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1608 hold buffers.

The early registers are the counters behind their clock gates, which the tree builder balances only coarsely against the rest. Their paths are short, so the skew costs no setup.

Global route
------------

Global routing had no overflow on M2 to M5. Repair found three setup endpoints at -0.9 ps, mended by one change of threshold voltage, and 470 hold endpoints, mended by 361 buffers::

    M2              312112        132585           42.48%             0 /  0 /  0
    M3              447056        201536           45.08%             0 /  0 /  0
    Total          1430745        467488           32.67%             0 /  0 /  0
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
        final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   13.024 |        0.0 |        0.0 |      0 | u_update/tokens\[20\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 361 hold buffers.

Setup after the tree read +134 ps with placement parasitics and fell to about 0 once the global routes were known. The worst endpoint is again the bucket loop (design-review finding R9).

Detailed route
--------------

The first pass of the detailed router left 15,379 violations, mostly end-of-line keep-outs and shorts on M2 and M3, and the second 2,119::

    [INFO DRT-0199]   Number of violations = 15379.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1414     63    378     10     84      7     37
    eolKeepOut           0   4563      0    616      0    272      0     12
    [INFO DRT-0199]   Number of violations = 2119.

The passes after that work only on the tiles with violations. The count fell to 63, 10, 6 and 6, and the first pass on stubborn tiles ended with none. Detailed routing took 2 h 58 min on four threads, three quarters of it in the first three passes::

    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:57:39[h:]min:sec. CPU time: user 38346.96 sys 609.58 (365%).

Finish and GDS
--------------

The finishing step extracted the routed nets, filled the rows and wrote the GDS (``6_final.gds``). From its report::

    finish__design__instance__count__class:timing_repair_buffer 4003
    finish__design__instance__count__class:clock_buffer 1007
    finish__design__instance__count__class:sequential_cell 7268
    finish__design__instance__area__class:macro 1765.63
    finish__design__instance__count__class:fill_cell 51948

Without fill, the routed slice holds 40,348 cells of 5,702.9 um2 and 1,765.6 um2 of memories on a 14,192.8 um2 core, or 52.6% of the core. Its sign-off run is run r06.

.. image:: slice_route.png
   :width: 300
