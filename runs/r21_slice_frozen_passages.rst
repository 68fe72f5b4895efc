r21: passages through the slice's east memory column, and a shifted strap grid, at global route
===============================================================================================

On the frozen outline, the clean build's global route of the current RTL's netlist overflowed (159, r19). Its congestion report shows why: every overflowing gcell has a capacity of 0, over the east column's two flow banks (x = 26 to 33 um), where the router had sent horizontal wires straight across the memories::

    violation type: Horizontal congestion
        srcs: net:u_update/gen_bucket\[2\].u_bucket/_0421_
        comment: capacity:0 usage:1 overflow:1
        bbox = (29.6400, 115.7100) - (29.6400, 116.2800) on Layer -

The east column (profile memory, then the two banks, 0.96 um apart) stands between the spine that holds the update loop and the inner half that holds the slice's ports and counters, and it left no passage across for 92 um of height. At the fifth of the router's extra iterations, 1,129 gcells over the column were still used in that run. The strap pairs at the memory edges, which the grid had added for the drop (r14), sit exactly at the mouths of the only routes around it.

Five probes, each a clone with its own build folder, took the clean build's synthesized netlist (stamps matching) from the floorplan through global route, two at a time on four threads each. Each grid was also measured before routing with ``scripts/ir_probe.tcl`` on its clock-tree database; that script's figures use OpenSTA's default activity, so they count only as a comparison between grids (r14 read 19.5% there for the grid that measured 0.60% in sign-off).

=====  ============================================================  ==========  ==============  ==========  ============  ==========  ===========
probe  east column and grid                                          overflow    extra passes    gcells      wire length   setup SS    drop probe
                                                                                                 over the
                                                                                                 column,
                                                                                                 pass 5
=====  ============================================================  ==========  ==============  ==========  ============  ==========  ===========
clean  closed; pairs at the four memory edges, offset 0.3 um         159         30, failed      1,129       363,601 um    --          11.6% VDD
P1     closed; grid shifted to 1.404 um, no pairs                    0           25              1,384       --            --          23.9% VSS
P2     one 8.64 um passage between the banks; as P1                  0           22              302         336,493 um    +73.8 ps    20.9% VSS
P3     two 6.48 um passages; as P1 with a closing pair at the east   0           11              206         319,198 um    +83.5 ps    17.8% VDD
P4     two passages; shifted grid, pairs where a row end is over     0           10              164         318,972 um    +83.1 ps    12.5% VSS
       1 um from a strap (two) and the closing pair
P5     two passages; offset 0.3 um and the four pairs of the clean   0           10              193         317,588 um    +54.5 ps    11.7% VDD
       build
=====  ============================================================  ==========  ==============  ==========  ============  ==========  ===========

Setup is the flow's own figure after its repair at global route (``FLW-0009``). P1 was stopped once its global route had ended. P1 and P2 had no strap within 4.3 um of the rows' east ends at the core edge, and their worst drop lay there (x = 82.5 um), which the closing pair mends. In P3 the worst drop moved to the row ends east of the west column (x = 10.9 um), 2.6 um from a strap, and P4 puts a pair there and at the profile memory's east edge.

The passages decide the global route: with them, 10 or 11 extra passes cleared it, whichever grid stands, and the wire length fell by a tenth. The pairs at the memory edges decide the drop, which falls to the regular grid's level in P4 and P5. We took P4: the passages above the profile memory and between the banks (``flow/tcl/macros_slice.tcl``), the grid offset that brings the regular straps nearest the memory edges, a pair only where a row end is still over 1 um from a strap, and a closing pair at a core edge more than half a pitch from one (``flow/tcl/pdn_slice.tcl``, ``SLICE_STRAP_OFFSET = auto``, ``SLICE_ROW_END_LIMIT = 1.0``). It has one pair fewer than P5 and read better setup and 241 hold buffers against 402. The grid script printed::

    pdn_slice: M5 strap offset 1.404 um
    pdn_slice: single strap pairs at 9.676 42.228 81.3 um from the core's west edge

P4's final congestion report and the flow's timing report of its globally routed database (``make slice-timing TIMING_STAGE=5_1_grt``)::

    M2              291255        129964           44.62%             0 /  0 /  0
    M4              320399         70210           21.91%             0 /  0 /  0
    Total          1330501        427949           32.16%             0 /  0 /  0

    func slow: setup WNS 134.8 ps, TNS 0.0 ps, hold WNS 16.8 ps
    func fast: setup WNS 529.8 ps, TNS 0.0 ps, hold WNS 7.9 ps

``runs/slice_frozen_passages_grt.png`` (``make slice-picture PICTURE_STAGE=5_1_grt`` in that clone) shows P4's placement, with cells in both passages. The drop in sign-off and the detailed route are not measured here: P4's database goes on to the detailed route in that clone.
