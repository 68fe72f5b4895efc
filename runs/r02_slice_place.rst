r02: slice placed on its derived outline
========================================

The slice was synthesized at 4 classes, floorplanned on the outline that ``scripts/slice_outline.tcl`` derives from the scan netlist, and placed (``make slice-place slice-timing slice-check-floorplan``, commit a99f065). Timing is with ideal clocks and placement parasitics, at SS for setup and FF for hold, with 5% derates on cells and nets, 10% on the macros' delays, and the specification's uncertainty.

Outline
-------

An earlier placement on a 93.3 x 185.8 um outline, taken from the 8-class netlist, reached +148.6 ps but only 42.1% utilization, which the floorplan check failed. The outline was then derived again from the 4-class netlist::

    cells 4,680 um2, scan 530 um2 (7,268 flip-flops), hold 148 um2, memories 1,766 um2,
    routed 7,927 um2 at 1.15, core 14,156 um2 at 56% -> core 84.24 x 168.48, die 86.40 x 170.64 um

The planned 68 x 140 um would have been 89% full at 8 classes, because the plan's estimate did not hold the age array.

Results
-------

==================================  ===============  ==================
figure                              93.3 x 185.8 um  86.4 x 170.6 um
==================================  ===============  ==================
func setup WNS at SS                +148.6 ps        +149.4 ps
func setup TNS at SS                0                0
func hold WNS at FF (no tree yet)   -0.5 ps          -4.5 ps
shift setup WNS at SS               +7,286 ps        +7,289 ps
utilization (cells, macros)         42.1%            49.6%
scan chains                         8 x 908-909      8 x 908-909
==================================  ===============  ==================

From the report (``3_place_timing_func.rpt``)::

    func slow: setup WNS 149.4 ps, TNS 0.0 ps, hold WNS 11.1 ps
    func fast: setup WNS 511.7 ps, TNS 0.0 ps, hold WNS -4.5 ps
    Startpoint: u_update/last_q[1]$_DFF_P_
    Endpoint: u_update/tokens[36]$_DFF_P_
    ...
    32   32.3  173.5   90.0  557.0 ^ u_update/gen_bucket[1].u_bucket/_0835_/Y (AND2x2_ASAP7_75t_SL)
    21   28.1  152.5   86.5  794.2 ^ u_update/_1258_/Y (OR2x2_ASAP7_75t_SL)
                             149.4   slack (MET)

The worst path is the bucket loop of design-review finding R9: the forwarding select, one carry chain of the parallel carry-save sums, the saturate and conform selects and the debit select, back to the token register. It meets with 149 ps to spare, so the one-carry-chain structure holds.

From the floorplan check (``scripts/check_floorplan.tcl``)::

    ok   utilization 49.6% (cells and macros over the core), within 45% to 56%
    ok   keep-outs: 0 rows or standard cells within 1.0 x 1.0 um of a macro
    ok   pin sides: 0 pins off their edge
    ok   u_flow_bank0/u_macro (fakeregfile_128x64, MY) has its pins toward x = 18.3 um
    ok   every scan flip-flop on a chain: 0 left over of 7268

Not checked
-----------

Hold is negative by a few picoseconds before the clock tree, and is left to the tree's hold repair, which has not been run. Utilization is 49.6% after placement against the 56% the outline was sized for, because the 15% growth to routing is still to come.

.. image:: slice_place.png
   :width: 300
