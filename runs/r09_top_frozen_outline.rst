r09: the top on the frozen slice outline, to global route
==========================================================

The top was floorplanned on the slice outline of run r07 (83.808 x 166.32 um) and taken through global route against that slice's views from its clock-tree database, in the build folder of r07. The top's die, core and centre column now follow from the slice's outline by the plan's rule (commit d1ece89), so the run needed only the outline and the view stage on the command line::

    make BUILD=/var/cache/mre/frozen SLICE_WIDTH=83.808 SLICE_HEIGHT=166.32 SLICE_STAGE=4_cts top-global-route

The run used the committed flow with the top's chains kept to one clock branch at a time with lockup latches, and the global-route layer adjustments of run r08, at four threads.

====================================  ===========================
figure                                257.616 x 342.63 um top
====================================  ===========================
die area                              88,267 um2
centre column                         93.808 to 163.808 um
lockup latches                        270
hold buffers after the tree           2,658
hold buffers at global route          178
top cells (slices and memories out)   41,551
global route overflow                 0
tracks used, M2 / M3 / all            22.4% / 35.6% / 12.2%
setup slack at global route, SS       +1.3 ps after repair
hold at global route                  met with the flow's 8 ps
====================================  ===========================

The die height is rounded down to whole rows, so it is 342.63 um against the 342.64 um of the plan's rule in r07. The slices stand 10 um from the centre column on both sides and 10 um apart, as before.

.. image:: top_frozen_grt.png
   :alt: The top at global route on the frozen outline

The tree of this run was built before commit e989678, so five list banks hang on leaves behind clock gates of the delay line and a lane register, as in run r08's first tree. That makes the database functionally wrong, though it moves no figure above by much, and it serves only for the outline's figures.

The picture shows the top's logic in two groups, the ingress and the group table to the north and the egress ports to the south, with little beside the list banks. The frozen slice itself has not been routed, and the top on this outline was not taken past global route, so no sign-off run stands on it.
