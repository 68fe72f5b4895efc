r07: slice outline fixed at 56% from the routed cell area
=========================================================

The RTL has been unchanged since commit 8ed4a5a. The slice's routed database of run r04, read at global route (where cells no longer change but for fill), holds 40,348 cells of 5,702.9 um2 and 1,765.6 um2 of memories on a 14,192.8 um2 core, or 52.6% of the core::

    cells 40348 std 5702.9 um2 macro 1765.6 um2 core 14192.8 um2 util 52.62% fill 0

At 56% that asks for 13,336.6 um2 of core. On the grid of ``scripts/slice_outline.tcl`` (width on 0.432 um, height on 2.16 um, about 2:1, 1.08 um from die to core) that is a core of 81.648 x 164.16 um and a die of 83.808 x 166.32 um, or 13,938.9 um2 against 14,743.3 um2 before. The top's die follows as in the plan: two slice columns, the 70 um centre column and two 10 um channels across (257.616 um), and two slice rows with a 10 um channel up (342.64 um), or 88,269 um2 against 92,314 um2.

The slice was built on that outline from synthesis through global route in a build folder of its own, with the committed flow and the outline given on the command line (``make BUILD=/var/cache/mre/frozen SLICE_WIDTH=83.808 SLICE_HEIGHT=166.32 slice-global-route``, commit c9b97fc, four threads). The macro, pin and grid scripts place everything from the outline, so nothing else changed.

=================================  =====================  =====================
figure                             86.4 x 170.64 (r04)    83.808 x 166.32
=================================  =====================  =====================
hold buffers after the tree        1,608                  1,519
hold buffers at global route       361                    281
global route overflow              0                      0
setup slack at global route, SS    +4.4 ps                +83.3 ps
wire length at global route        342,234 um             333,753 um
cells and memories over the core   52.6%                  55.2%
=================================  =====================  =====================

The smaller outline shortened the wires and met setup by a wider margin at global route. It was not taken through detailed routing, and the top has not been floorplanned on it: the full pass (runs r04 to r06) stands on the 86.4 x 170.64 um outline.
