r10: a routing ECO on the slice, stopped in detailed route
==========================================================

The slice's misses after the threshold-swap ECO of r06 (hold -3.3 ps at FF on scan links, 70 pins over the 0.32 ns slew limit, clock slew 64.7 and 63.2 ps at TT on two leaves) need new cells and so new wires. ``flow/tcl/eco_route.tcl`` (``make slice-eco-route``) reads the ECO's database with sign-off's SS, FF and TT parasitics, splits the slow clock leaves, buffers the slow nets, inserts hold buffers to a 6 ps margin at FF, locks every unchanged cell around detailed placement, removes the wires of the changed nets and of nets near new cells, and routes them again.

Before routing the script added 164 cells and resized or moved none: 97 hold buffers, 3 clock leaf splits (leaves 65, 81 and 53) and the slew buffers. The resizer's own estimate then gave hold +6.0 ps at FF.

=====  ====================  =================  ================  ==========================================
run    nets routed again     first pass         second pass       end
=====  ====================  =================  ================  ==========================================
1      314                   33 min, 1,425      28 min, 269       DRT-1231 in the third pass on
                                                                  ``u_flow_age/age[1623]$_SDFF_PP1_/SE``
2      314 and 2,841 near    42 min, 9,206      45 min, 785       DRT-1231 in the third pass on
                                                                  ``u_flow_age/age[1897]$_SDFF_PP1_/SI``;
                                                                  the retry ran out of memory
=====  ====================  =================  ================  ==========================================

Both failing pins are on nets that the ECO did not touch, and both runs stopped in the third pass, when the router rips up older nets. The cause was not found. The resizer's ``insert_buffer`` crashed while naming its new cell, so the script creates the buffers through odb, and the timing between repairs uses placement estimates for the changed nets, since the routed parasitic sources stopped with RSZ-0074.

No ECO database exists, so the slice's sign-off rows stand as in r06. The next step is either to keep the ECO's placement and route every signal net again from its guides (about three hours on four threads), or to find why the pins lose their access points first.
