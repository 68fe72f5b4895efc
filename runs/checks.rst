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

Scan shift simulation (``make scan-shift-slice``, ``make scan-shift-top``)
--------------------------------------------------------------------------

``scripts/scan_shift.py`` traces every chain in the netlist (length, inversion parity, clock root, each scan flip-flop and each slice chain used once), then shifts a pattern through all chains in Icarus with the kit's cell models and checks every bit at ``scan_out``. It passed on netlists written from the slice's placed, clock-tree and globally routed databases (8 chains of 908 or 909) and on the top's placed and clock-tree databases with the slice netlists (chains 0 to 7 of 4,412 to 4,416, chain 8 of 84). The trace passes through a lockup latch, whose clock must come from the chain's clock, without counting a stage; the top's final netlist with 266 latches passed (run r08). Bad netlists made by editing copies of the slice's and the top's placed netlists:

- a scan input tied to 0: ``chain 7: the path reaches the constant 1'b0``
- a flip-flop bypassed by moving its scan input to its predecessor's net: ``1 scan flip-flops are on no chain``
- a scan enable tied to 0, which traces cleanly: the simulation got 258 of 258 bits wrong on chain 7
- two of ``u_slice1``'s scan inputs swapped: ``chain 6: the path reaches input port scan_in[7]``
- a chain length off by one either way given to the testbench, a missing netlist, a 5 s time-out and Icarus 12: each failed
- a lockup latch of the routed top (``scan_lockup5``) clocked from ``apb_pclk`` instead of its branch of ``clk``: ``chain 0: lockup latch scan_lockup5 is clocked from port apb_pclk, not from clk``, exit status 1

The models have no delay, so the simulation shows connection and shifting, not shift timing. The top's run takes about 15 minutes.

Reset simulation (``make reset-simulation``)
--------------------------------------------

``scripts/reset_sim.py`` simulates the top netlist with the four slice netlists in Icarus, every register starting at X. Both resets are asserted from power-on, ``apb_presetn`` is released first and a CTRL read while ``clk`` is still in reset must end with PSLVERR, then ``rst_n`` is released and CTRL must read 0 with OKAY, then each reset is pulsed alone. ``desc_ready``, ``enq0_valid`` to ``enq3_valid``, ``apb_pready`` and ``apb_pslverr`` must be known from the end of reset on, and the ready and valid bits low. It passed on the placed and clock-tree netlists. A copy with ``u_egress0/enq_valid`` fed from its own output failed with ``enq0_valid`` unknown in 875 of 875 samples, and one with the same change to ``u_apb_slave/apb_pready`` failed with the reads never ending. The list and group memories read X in this simulation, and no traffic is driven.

Flat timing, clock report and floorplan figures (``make flat-timing``, ``make clock-report``, ``make floorplan-figures``)
-----------------------------------------------------------------------------------------------------------------------------

``scripts/flat_timing.sh`` times the top netlist with four copies of the slice netlist in sta, each copy with its own SPEF, in both modes at SS and FF, one corner per run. ``scripts/clock_report.sh`` gives register and memory clock arrival, skew and insertion delay per level and flat. ``scripts/floorplan_figures.tcl`` gives slice utilization, channel widths and the SLVT share, and ``scripts/floorplan_figures_bench.sh`` reads the bench's figures. Bad inputs, each exiting 1:

- flat timing: the slice's ``FF.spef`` removed (``FAIL no file``), a top netlist without ``u_slice2`` (``FAIL u_slice2 is not linked to the slice's netlist``), the slice's SPEF given as the top's (``163024 lines with an error or a name not found``), placement estimates given as extracted SPEF (``183 driven nets have no extracted parasitics``), a 45 s time-out, the port budgets counted from the flat mean arrival again in a scratch copy (``FAIL the port budgets of clk count from u_slice0/u_flow_age/age[149]$_SDFF_PP1_/CLK, which is not a register of the top``, with the old -11.6 ps at FF), and an SDC that sets its port delays without a reference pin (``FAIL the SDC chose no reference pin for the port budgets``)
- clock report: a missing SPEF (``FAIL 2 of 6 sta runs made``), a database without a tree (``FAIL no clock tree at mre_slice``)
- floorplan figures: 12,000 slice cells swapped to SLVT (``SLVT is 50.7% ... above 35%``), ``u_slice0`` moved 5 um north (``channel of 14.98 um``), two list banks overlapping, a database before placement
- bench figures: a malformed ``FIGURE`` line, a missing latency line, a latency of 14, a failing run, a missing log

The flat and clock runs read a copy of the kit's sequential Liberty, written under ``build/ms``, with the clock gate's ``when`` condition removed; with the kit's file as it is, 960 slice endpoints went untimed in shift mode.

Drop on the top's own cells (``make ir-cells``)
-----------------------------------------------

Sign-off draws each slice's power at one node, so ``scripts/ir_cells.py`` reads the top's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` from sign-off's run and gives the worst drop on every instance but the slices, against the top's 2.5% share at 0.7 V. The bad inputs in ``tests/cases/ir_cells`` hold a VDD row 30 mV down and a VSS row with no voltage; both fail, and so does a missing folder, each with exit status 1::

    FAIL VDD: 4.29% (30.0 mV) at u_cell_b (3.0, 4.0), at most 2.5%
    FAIL VSS: tests/cases/ir_cells/VSS.voltage.csv, line 3: no voltage in {...}
    ir_cells: FAIL

On sign-off's files of the routed top before its grid ECO (run r08) it fails as well, with 3.27% on VDD and 7.72% on VSS at the top's cells in the east channel.

The same script judges the top grid around each slice. Sign-off's voltage file holds one node for each slice, the one where the command draws the slice's whole power, so the grid's voltage at the slice's supply pins is not in it. The nearest points that it does hold are the top's own cells, fillers and taps within 10 um of the slice's outline, on rails that the same straps feed. Their worst drop, with the slice's own worst drop from its sign-off run added, is judged against the 3% of both levels. The figure leaves out the grid over the slice's interior, where the slice's current enters its M5 pins, and it includes the extra drop that the one-node draw causes around that node. With ``tests/cases/ir_cells/top.def`` (one slice at the origin), ``slice.def`` (a 10 um outline) and ``slice_ir`` (a slice drop of 0.14%), the VDD row 30 mV down lies in the band and fails too::

    FAIL VDD u_slice0: 4.29% at u_cell_b (3.0, 4.0), 4.43% with the slice's own 0.14%, at most 3.0%
    FAIL VSS u_slice0: float() argument must be a string or a real number, not 'NoneType'
    ir_cells: FAIL

Guide check of the routing ECO (``flow/tcl/eco_route.tcl``, FLW 923)
---------------------------------------------------------------------

Before its detailed route, the routing ECO requires every net that has no wires to have a guide over each of its pins, since the router routes the nets without wires along their guides. ``tests/cases/eco_guides/demo.tcl`` reads the slice's threshold-swap ECO, removes one signal net's wires and guides, and runs the check's own lines, read from the ECO script. It stops as it should, and the demonstration exits 0 only then::

    demo: _0000_ has lost its wires and guides
    [ERROR FLW-0923] 1 of 1 nets to route have a pin outside their guides: _0000_
    demo: PASS, the bad input fails the check

On the slice's and the top's ECO databases it passed (``37127 nets to route, each pin within its net's guides`` and ``34366 ...``).

Name check of the routing ECO (``flow/tcl/eco_route.tcl``, FLW 926)
-------------------------------------------------------------------

A second routing ECO round starts from a database in which the first round's cells already stand, so its new cells take a prefix, and the buffer procedure refuses a name that is taken. ``tests/cases/eco_names/demo.tcl`` reads the slice's first routing ECO, reads the procedure from the ECO script, and asks it for a buffer named ``slew_buffer_1``, a cell of that round. It stops as it should, having made no cell, and the demonstration exits 0 only then::

    [ERROR FLW-0926] The new buffer's name slew_buffer_1 or its net's is taken
    demo: the check stopped: FLW-0926
    demo: PASS, the bad input fails the check and no cell was made

Grown abstract check (``scripts/obstruction_clear.py``)
--------------------------------------------------------

Where the slice's new abstract reaches beyond the one that the top was routed against, the top takes the new slice unrouted only if none of its own shapes on M1 to M5 lies within 0.1 um of the added area at any slice. ``tests/cases/obstruction_clear`` grows a small abstract's M1 obstruction 0.2 um west and draws a top with an M1 wire there (its ``make_top.py`` writes the GDS). The check exits 1::

    FAIL M1 shape of top at (0.2,5;0.35,15) lies where blk at r0 0,0 adds an obstruction
    checked M1: 1 copies, added area 4.000 um2 each
    obstruction_clear: FAIL, 1 shapes

A missing or empty abstract fails too (``lef_within: FAIL /dev/null holds 0 macros, not one``). On the frozen outline's top and the slice's first routing ECO round, whose abstract reaches 36 nm further west on every layer, it passed at all four slices (``checked M5: 4 copies, added area 5.988 um2 each``, ``obstruction_clear: pass``).
