r06: the slice's first whole sign-off, and its threshold-swap ECO
=================================================================

``signoff run signoff/mre_slice.toml --record`` was run on the routed slice of run r04 (commit d0e2783, four cores), then ``make slice-eco`` and ``signoff run signoff/mre_slice.toml -D variant=eco`` on the result (commit 07456eb, three cores). Both runs judge both modes at SS, TT and FF in sign-off's own parasitics.

First run
---------

The verdict was FAIL, but 17 of the 18 failed checks failed only because the pending list still held rows written before routing, under which nothing failed. The checks themselves passed: equivalence, the RTL match, structure, crossings, placement, macros, grid, routing, antennas (the kit has no antenna rules), power, DRC, LVS, corners, parasitics, the constraint checks, bench, coverage and mutants. The real misses were these::

    fail setup/func/SS: -0.007089 ns (at least 0), u_update/tokens[52]$_DFF_P_/QN to u_update/tokens[46]$_DFF_P_/D; 36 of 15075 endpoints miss, by 0.09675 ns in all
    fail hold/func/FF: -0.00327 ns (at least 0), u_sub_refill/refill[1]$_SDFF_PP1_/QN to kind[58]$_SDFF_PN0_/SI; 3 of 15075 endpoints miss, by 0.007113 ns in all
    fail slew/func/SS: 70 pins over; worst place4460/A 0.3806 ns (at most 0.32), u_peak_refill/_0905_/A 0.3804 ns (at most 0.32)
    fail slew/func/TT: 64.662 ps (at most 60), sub_state[4]$_SDFF_PP0_/CLK; 9 of 7268 pins over
    fail drop/VDD: 0.60086 % (at most 0.5), 4.21 mV at clkbuf_6_10__f_clk_regs (35.424, 66.15)
    fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: mre_shaper.sv:239: Assertion failed in mre_tb.dut.u_shaper: 'assert' failed.
    figures: ... die_area_um2=14743 core_area_um2=14193 cell_area_um2=5625.6 wire_length_um=2.7184e+05 power_mw=60.881 ...
    SIGNOFF FAIL mre_slice (not signed off): 6 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, ir, slack, clocks, electrical

- Setup: the bucket loop of design-review finding R9, 7 ps short with the router's wires. The flow had read +4 ps at global route.
- Hold: three scan links, a flip-flop's output wired straight to the next scan input, across 37 ps of clock skew between two leaves.
- Slew: nets that grew in routing beyond what the repair before routing saw. The clock slew misses sit on one leaf net.
- Drop: the slice's grid feeds from its 48 M5 pin shapes, and the worst point lies near the middle of the logic, 0.1 points over the slice's share.
- Gate simulation: every run failed in its first cycle on the top's RTL assertions, which the slice's bench simulates around the slice's netlist. They are guarded by the synchronized reset, a register that itself starts at random or at one, so they judge state before reset has acted. The slice's netlist is not at fault.

ECO
---

``flow/tcl/eco.tcl`` reads that run's parasitics, and swaps the LVT cells on every path within 12 ps of failing setup to their SLVT twins, which keep every pin shape and so every routed wire. The resizer's own threshold swap stopped in the global router's callback on the routed database, so the script makes the swaps itself::

    worst slack max -7.1
    eco: round 1, 139 cells on paths within the margin, 57 swapped to SLVT
    worst slack max 15.4
    eco: 57 cells changed their threshold, none added

Hold could not be mended this way. Swapping the launching flip-flops to RVT, tried first, left a setup figure of -929 ps that no single path showed, so that attempt was dropped and the three links still need a hold buffer and rerouting.

Second run
----------

On the ECO's database setup passed. Hold still missed at 7 endpoints by 3.3 ps at worst, since the faster cells shortened some hold paths::

    fail hold/func/FF: -0.00327 ns (at least 0), u_sub_refill/refill[1]$_SDFF_PP1_/QN to kind[58]$_SDFF_PN0_/SI; 7 of 15075 endpoints miss, by 0.01181 ns in all

With the pending rows of the first run taken out, the second run passed lock, grid, placement, size, structure, design, LVS, equivalence, crossings, parasitics, corners, the constraint checks, the RTL match, macros, coverage, bench and routing. Power and DRC passed on their items and failed only on rows that still stood in the pending list when the run started. Slew, clock slew, hold and drop stayed open with the figures of the first run. Gate simulation stayed open because it compiled the RTL before the assertion guard below was committed. Mutants had not finished when this record was written, so the second run has no verdict line here.

Gate simulation again
---------------------

After the top's assertions were guarded on the reset pins as well (commit fadacbb), ``signoff run signoff/mre_slice.toml -D variant=eco --only gatesim`` passed every run on the synthesized and the final netlist, from three random starts and from all ones. It failed only on the pending row that still stood for it, which has since been removed::

    FAIL  gatesim      24 of 25 items passed, 1026 s
            fail pending/*: nothing fails under the pending row mre_slice:gatesim: remove the row

Own checks on the routed slice
------------------------------

``make scan-shift-slice`` on ``6_final.v`` passed, with 8 chains of 908 and 909 flip-flops and every shifted bit checked. ``scripts/check_macros.tcl`` passed on the netlists of both variants (5 ``fakeregfile_128x64``, 1 ``fakeram7_128x64``).
