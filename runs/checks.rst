Own checks on bad inputs
========================

Each of the project's own flow checks was run once on an input made bad on purpose, to see it fail. The bad inputs were made by hand from the build's files and are not kept.

``scripts/check_macros.tcl``
----------------------------

A copy of the slice netlist with its register files renamed to ``fakeregfile_256x64``, the withdrawn 256-word shape, and a copy with a ``fakeram7_64x256`` added::

    FAIL /tmp/bad_withdrawn.v: 5 x fakeregfile_256x64, a register file shape that the release does not have (only fakeregfile_128x64)
    FAIL /tmp/bad_ram.v: 1 x fakeram7_64x256, not a released memory shape

Both exit 1.

``scripts/check_floorplan.tcl``
-------------------------------

A copy of the placed slice with ``u_flow_bank2`` turned to MY and the scan input of chain 3's first flip-flop cut::

    FAIL keep-outs: 716 standard cells within 1.0 x 1.0 um of a macro
    FAIL u_flow_bank2/u_macro (fakeregfile_128x64, MY) has its pins toward x = 16.9 um
    FAIL scan chain 3: 0 flip-flops and 0 slices on , ends at a fork or a dead end after 0 flip-flops (0 loads)
    FAIL every scan flip-flop on a chain: 1025 left over of 8200

It exits 1. The first CI trial on the 8-class outline also failed it, on a real fault::

    FAIL utilization 42.6% (cells and macros over the core), within 45% to 56%

``scripts/check_flow.tcl``
--------------------------

The globally placed slice with one supply pin cut, read with a copy of the functional SDC that names a port that does not exist::

    FAIL mre_slice.func.sdc: [WARNING STA-0366] port 'req_flw*' not found.
    FAIL _2844_/VDD is not on a POWER net
    check_flow: 2 failures

Before that, it found a real fault: cells added by the placer and the scan stitch had no supply connection, because the flow connects supplies only in its final report::

    FAIL u_update/gen_bucket\[1\].u_bucket/place4517/VDD is not on a POWER net
    FAIL 3684 more supply pins are not on a supply net

Supplies are now connected after global placement, detailed placement and the clock tree.

``model/crosscheck.py``
-----------------------

Its pytest cases (``tests/model/test_crosscheck.py``) feed it a wrong color, a late enqueue, missing and extra events, an empty log, a log with no trace lines, a missing file, a malformed line, a write inside the window, a cycle gap and one changed word in a 200-cycle log, and expect a failure from each.
