r19: the slice on the frozen outline with strap pairs at the memory edges, to global route
=========================================================================================

The slice's drop (0.60% against 0.5%, r14 and r16) sits at a row end beside the east memory column that is fed from one side. The trial grid of r14 adds a strap pair of each rail on M5 just outside a memory's halo wherever the regular 5.4 um straps stand over a micron away (``SLICE_EDGE_STRAPS = 1`` in ``flow/mre_slice/config.mk``, ``flow/tcl/pdn_slice.tcl``). This run takes that grid on the frozen outline through global route, to judge whether the slice routes with it, before the slice is laid out on it.

It ran in a clone of commit 41c06ba in a build folder of its own, with the outline (``SLICE_WIDTH = 83.808``, ``SLICE_HEIGHT = 166.32``) and ``SLICE_EDGE_STRAPS = 1`` set in its copies of ``flow/common.mk`` and ``flow/mre_slice/config.mk``, on four threads, through ``slice-global-route``; the synthesized netlist and its stamps were copied from the main build, whose netlist stamp matched, so synthesis was not run again. The grid script placed four pairs::

    pdn_slice: strap pairs at memory edges, at 9.676 22.996 33.868 42.228 um from the core's west edge

=================================  =====================  ===========================
figure                             r07 (frozen outline)   r19 (and the edge straps)
=================================  =====================  ===========================
global route overflow              0                      0, after 11 extra passes
hold buffers at global route       281                    253
setup slack at global route, SS    +83.3 ps               +97.5 ps
wire length at global route        333,753 um             337,430 um
M2 to M5 use at global route       --                     44.2, 47.4, 24.2, 19.0%
=================================  =====================  ===========================

The flow's own timing report of the globally routed database (``make slice-timing TIMING_STAGE=5_1_grt``) reads::

    func slow: setup WNS 97.5 ps, TNS 0.0 ps, hold WNS 18.3 ps
    func fast: setup WNS 508.8 ps, TNS 0.0 ps, hold WNS -4.0 ps

Hold there is the flow's estimate after its repair, which the detailed route and the ECO rounds settle. The pairs cost the global router 11 extra passes to clear its overflow, where the half-pitch grid of r14 kept 30 overflows; the slice is routable with them. It has not been taken through detailed routing, so its drop in sign-off is not yet measured: the 40% cut is ``scripts/ir_probe.tcl``'s comparison before routing (r14). ``runs/slice_frozen_edge_straps_grt.png`` (``make slice-picture PICTURE_STAGE=5_1_grt`` in that clone) shows the placement.

From a clean checkout
---------------------

``make signoff`` from a clean clone of commit aade5e0, which made this outline and the pairs the flow's defaults, synthesized the slice again from the current RTL: that netlist differs from the one above (which the main build had kept from before the assertion changes after freeze; both have 7,268 registers), and its global route stopped with congestion::

    M2              291184        133947           46.00%             1 /  0 / 135
    M4              319361         88203           27.62%             1 /  0 / 24
    Total          1325055        495318           37.38%             2 /  0 / 159
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 150 congested gcells in its report is horizontal, at x = 24 to 34 um and y = 60 to 65 and 110 to 120 um, between the two pairs that stand at 23.0 and 33.9 um beside the second memory column, where the horizontal tracks of M2 and M4 that cross the channel run out beside the pairs' via stacks. The trial above had passed only after 11 extra passes of the global router, so the margin was thin; the pairs at those two places cost the channel its horizontal room. The slice on the frozen outline therefore needs its pairs placed or connected otherwise before its layout (fewer vias to the rails in the channel, or only the pairs whose rows end at a memory and lie outside it), and the rest of that ``make signoff`` run failed with it.
