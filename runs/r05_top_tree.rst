r05: the top's clock tree against the slice's tree views
=========================================================

The top was rebuilt from synthesis on the slice's views from its clock tree database (``make SLICE_STAGE=4_cts top-cts``), to judge the top's tree and repair before the slice was routed. The tree builder takes the slices' insertion delay from their views and delivers the slice clock pins about 290 ps ahead of the top's registers.

First tree: scan_en timed at 900 MHz
------------------------------------

The repair after the tree (commit 81bd844) found 1,803 setup endpoints and did not converge::

    [INFO RSZ-0094] Found 1803 endpoints with setup violations.
         0* | ... |   -369.883 |   -16079.0 |  -159449.7 |   1803 | u_apb_slave/apb_prdata\[27\]$_DFFE_PP_/SE
       400* | ... |   -123.600 |   -15832.7 |   -71198.0 |   1803 | u_slice2/scan_en

Every failing endpoint was a scan enable: the ``SE`` pins of the top's scan flip-flops, the ``apb_clk`` chain and the clock gates, and the slices' ``scan_en`` pins. The flow's constraints leave ``scan_en`` free so that shift paths get their hold repair, and so it was timed at the 1.111 ns period from a port budget that counts from the mean clock arrival (493 ps). Both sign-off modes hold ``scan_en`` by case analysis, so this path is never judged at 900 MHz. The flow's constraints now bound ``scan_en`` by the 10 ns shift period (commit 81637ba). Timing the same tree with that bound gave a setup WNS of -0.6 ps on one endpoint (``u_shaper/credit[29]``) before any repair.

Second tree
-----------

With the bound, the repair after the tree needed five resized cells for setup and 9,591 hold buffers (1.0% of the top's area)::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    3.414 | ...
    [INFO RSZ-0046] Found 4869 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9591 hold buffers.

    273.42         network latency u_delay_line/g_stage[3].stage_common[29]$_DFF_P_/CLK
            647.66 network latency u_list_bank6/u_macro/clk

Most hold endpoints are scan inputs (``SI``) of links between registers on different gated branches. The top's register latencies spread from 273 to 648 ps, with most registers between 500 and 600 ps: the tree builder balances each clock gate's branch only coarsely against the rest, and the slice pins at 214 to 273 ps pull the other registers late. A tree with the gated branches balanced more closely would need fewer hold buffers. That was not tried.

Detailed route
--------------

The top's detailed route (``make SLICE_STAGE=4_cts top-final``) first ran on four threads. Its first pass had reached 90% after 78 minutes, against 40 minutes for the whole first pass of the slice, so it was stopped and started again on ten threads (commit d0e2783), where the first pass took about 40 minutes::

    [INFO DRT-0199]   Number of violations = 13510.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   1163     52    404     12     95     29     99      1      3
    eolKeepOut           0   4299      0    477      0    273      0     33      0      0
    [INFO DRT-0199]   Number of violations = 1777.

Global routing used 11% of the top's tracks over the whole die, but the top's 48,684 cells, 9,875 of them hold buffers, stand in the 70 um centre column between the list banks, where M2 and M3 are as crowded as in the slice. Most violations are end-of-line keep-outs and shorts on M2 and M3 there, as in the slice. The third pass was running when this record was written, so the top has no routed database, GDS or sign-off run yet.
