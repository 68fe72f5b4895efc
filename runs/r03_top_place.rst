r03: top placed with the slices hardened
========================================

The top was synthesized at 4 classes against the placed slice's timing view, floorplanned with the four slices as blocks from the slice's abstract, and placed (``make slice-views top-place top-timing top-check-floorplan``, commit a99f065, after run r02). The slices' views were written from their placed database, one corner per tool run, without the ports' driving cell. Timing is with ideal clocks and placement parasitics, so paths inside the slices are outside this run: r02 covers them.

Results
-------

==================================  ==============
figure                              value
==================================  ==============
die                                 262.8 x 351.3 um
func setup WNS at SS                +28.4 ps
func setup TNS at SS                0
func hold WNS at FF (no tree yet)   -8.0 ps
shift setup WNS at SS               +864.1 ps
channels                            9.98 to 10.00 um
scan chains                         8 x 780-781 own flip-flops and 4 slices each, chain 8 with 84 on ``apb_clk``
==================================  ==============

From the report (``3_place_timing_func.rpt``)::

    func slow: setup WNS 28.4 ps, TNS 0.0 ps, hold WNS 7.6 ps
    func fast: setup WNS 373.9 ps, TNS 0.0 ps, hold WNS -8.0 ps
     4    4.5   68.0   80.5   80.5 ^ u_registers/share[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     8   18.4  121.9   89.9  559.8 ^ u_shaper/_06432_/Y (AO32x2_ASAP7_75t_L)
     1    0.7   15.4   32.2 1026.2 v u_shaper/_10911_/Y (OR3x2_ASAP7_75t_SL)
                               28.4   slack (MET)

The worst path is the shaper's credit update: a share register, the sum of the active shares and the residual, the saturated credit and the clamp, back to the credit register. The compare tree that picks the grant is outside this loop, as design-review finding R8 asked, and it is not among the worst paths. An earlier top placement on the 8-class slice outline reached +19.0 ps on the same loop.

From the floorplan check::

    ok   enqueue ports in slice order from the west: 0 1 2 3
    ok   u_slice2 (mre_slice, MY) has its pins toward x = 131.4 um
    ok   channel between u_slice0 and u_slice1: 9.98 um
    ok   signal routing stops at M7, planned M7
    ok   supply pins on M9, planned M9
    ok   every scan flip-flop on a chain: 0 left over of 6326

Not checked
-----------

Flat timing across the hierarchy, the clock tree with the slices' insertion delay, hold, and the top's grid drop were not run. The die is 262.8 x 351.3 um against the plan's 226 x 290 um, because the slices are larger than planned (run r01).

.. image:: top_place.png
   :width: 300
