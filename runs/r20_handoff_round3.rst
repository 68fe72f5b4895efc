r20: the slice's third round handed off, and the top with it merged in
=====================================================================

The slice's third routing ECO round (r18) met setup and hold at every corner, so it became the slice's hand-off (``SLICE_HANDOFF = eco_route3``, ``signoff/mre_slice.toml`` variant ``eco_route3``), and its pending row of slack was removed. Its views were written one corner a tool run (``views/eco_route3``), and ``make SLICE_STAGE=6_final top-integrate-final3`` took the top's second round (r17) as it is for it (``lef_within: pass, 201 pins as before, 11 obstructions inside the old ones``) and merged its GDS, as the top's hand-off (``TOP_HANDOFF = final3``). No wire of the top changed.

These builds ran after the commit that made the frozen outline the flow's default. The first make target for the views then found the slice's floorplan stamp changed and began the slice's floorplan again; it was stopped before it wrote a database, and the views and the integration ran with ``flow/common.mk`` and ``flow/mre_slice/config.mk`` as they stood before that commit (``SLICE_WIDTH = 86.4``, ``SLICE_HEIGHT = 170.64``, ``SLICE_EDGE_STRAPS = 0``), on which every stage of these hand-offs was built. The third round's own final report and GDS had run under the new defaults, which they do not read: the outline and the strap pairs are read only by the floorplan and the grid.

Sign-off
--------

``signoff run signoff/mre_slice.toml --record --out build/signoff/mre_slice``, whole::

    SIGNOFF OPEN mre_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.020804 hold_slack_ns=0.005925 ... power_mw=60.899 ...

The slice's only miss is the static drop (0.60% and 0.59% against 0.5%, as in r14, r16 and r18), which waits for its layout on the frozen outline with the strap pairs at the memory edges (r19).

``signoff run signoff/mre_top.toml --record --out build/signoff/mre_top``, whole, after the slice's run had ended::

    SIGNOFF OPEN mre_top (not signed off): 25 passed; open: equiv, rtl, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=311.49 period_ns=1.111 setup_slack_ns=0.017865 hold_slack_ns=0.004554 ...

Setup (+17.9 ps at SS) and hold (+4.6 ps at FF, +13.7 at TT, +19.8 at SS) read as in r17; the slice's third round changed only paths inside it. drc passed on the 195 of 972 windows that the deck draws, in 2,360 s. equiv and rtl read as in r12, r15 and r17 on the slices' rewired ``scan_in`` pins, the drop reads 3.50% and 3.38% at the nodes where the command draws each slice's 60.9 mW (all three ``tool:`` rows, tried again), and levels reads the slice's run above, which says OPEN.

Own checks on the hand-offs
---------------------------

- ``make scan-shift-slice`` and ``make scan-shift-top``: SCAN SHIFT PASS, the slice's eight chains (908 and 909 bits) and the top's nine, 0 bits wrong.
- ``make reset-simulation``: RESET SIM PASS.
- ``make flat-timing`` (403 s)::

      mode     setup SS     TNS SS    hold FF     TNS FF    hold SS  worst across a slice boundary: setup SS; hold FF
      func         17.9        0.0      -11.6     -431.8      -29.7  224.4 u_slice2>u_slice3; 6.9 u_slice1>top
      shift       935.6        0.0      -11.6     -431.0      -29.7  7135.5 u_slice0>top; 6.9 u_slice1>top

  As in r17, every path across a slice boundary meets hold, and the misses are paths from the top's input ports (``scan_in[6]`` to ``u_shaper/credit[2]``, ``desc_data[33]``), which the script times without the port budgets.
- ``make clock-report``: pass; flat, the slices' registers are clocked 74 to 121 ps before the top's on the mean at SS and 35 to 73 ps at FF.
- ``make floorplan-figures``: pass; 40,536 placed cells a slice (37,884 and 2,652 taps) at 52.8% of its core, 42,190 at the top; SLVT 14.1%, 13.3% and 14.0% of the slice's, the top's and the engine's cells; bench latency 12 cycles, 4.000 copies and 1.000 descriptors a cycle.
- ``make ir-cells``: pass, 0.86% on VDD and 1.12% on VSS on the top's own cells and memories.

``runs/slice_route_eco3.png`` (``make slice-picture PICTURE_VARIANT=eco_route3 PICTURE_STAGE=6_final``) shows the slice's hand-off; the top's picture is the same as that of r17 (``runs/top_route_eco2.png``), since no wire of it changed.
