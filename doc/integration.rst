Oarlock-MRE integration notes
=============================

The engine is ``mre_top``, a die of 257.616 x 342.63 um (88,267 um2, runs/r23) that holds four hardened policing slices (``mre_slice``, 83.808 x 166.32 um each, runs/r22) and ten memories of its own. The chip places eight engines, one per downstream port group, which take 706,136 um2 before any channel between them.

This note describes release 1.0.1, commit 78ba917, and its figures are those of ``make signoff`` from an empty build folder at 70afc02, whose flow and constraints 78ba917 keeps (runs/r34), unless another run is named. Against release 1.0 (8849d41, runs/r29) its RTL drops a clear of the age rings that falls on a reset edge, and its flow takes the slice's first routing ECO round as the slice's hand-off and keeps hold buffers off the top's setup paths. The slice says SIGNOFF PASS. The top passes every check of sign-off but the static drop at the node where sign-off draws each slice's power, which stays open as a ``tool:`` row of ``signoff/pending`` (see Static drop below), so the top says SIGNOFF OPEN and the engine is not signed off.

Outline and pins
----------------

Signals use M1 to M7. M8 and M9 carry only the chip grid. ``flow/tcl/pins_top.tcl`` places the pins by query from the die size, and the positions below are those of the hand-off's LEF in runs/r29, in um from the die's lower left corner. The spans, layers and pin counts of each edge read the same in the LEF of runs/r34. The east edge has no pins.

=====  ===========  ======================================================  ======================
edge   layer, step  pins in order                                           span
=====  ===========  ======================================================  ======================
north  M5, 0.288    west to east: ``scan_in[0:8]``, ``rst_n``,              x = 114.252 to 143.340
                    ``desc_valid``, ``desc_data[0:31]``, ``clk``,
                    ``desc_data[32:63]``, ``desc_ready[0:15]``,
                    ``scan_en``, ``scan_out[0:8]`` (102 pins)
south  M5, 0.240    west to east: ``enq0_valid``, ``enq0_ready``,           x = 97.260 to 160.380
                    ``enq0_data[0:63]``, then ports 1, 2 and 3 in the
                    same order (264 pins)
west   M6, 0.640    south to north: ``apb_pclk``, ``apb_presetn``,          y = 270.096 to 325.136
                    ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                    ``apb_paddr[0:15]``, ``apb_pwdata[0:31]``,
                    ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``
                    (87 pins)
top    M9           ``VDD`` and ``VSS`` as the chip grid's straps           whole die
=====  ===========  ======================================================  ======================

The ports themselves are specified in the interface document. The views describe the engine as drawn. A mirrored engine would reverse the order of the enqueue ports, put APB on the east edge and mirror the bump offsets given under Power.

Neighbours
----------

- The parser abuts the north edge. It must look at the ready bit of its descriptor's class, and should offer only descriptors whose class is ready, so that one full class queue never blocks the others.
- The queue manager abuts the south edge. Enqueue port K carries the copies of slice K, and port 0 is the westmost.
- APB enters at the west edge on its own 100 MHz clock.

Every budget counts from the engine's register nearest its mean clock arrival. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 4 fF.

=================================  ========  ==================  ===============================
ports                              clock     budget              outside the engine
=================================  ========  ==================  ===============================
``desc_valid``, ``desc_data``      clk       500 ps in           parser launch and wire
``desc_ready``                     clk       500 ps out          parser wire and capture
``enqK_ready``                     clk       445 ps in           queue manager launch and wire
``enqK_valid``, ``enqK_data``      clk       445 ps out          queue manager wire and capture
``apb_*``                          apb_clk   5 ns each way       APB master
``scan_en``, scan chains 0 to 7    clk       25% of the period   tester
scan chain 8                       apb_clk   2.5 ns each way     tester
=================================  ========  ==================  ===============================

In runs/r29 the top's worst setup path started at a port (``enq1_ready`` to ``u_egress1/out_word[40]``, +16.5 ps at SS), and in runs/r34 the worst is inside the top (``u_registers/share[9]`` to ``u_shaper/credit[47]``, +32.7 ps), so every port path has at least that much, and the queue manager must keep to its side of the 445 ps.

Clocks, resets and scan
-----------------------

``clk`` enters at the north edge near its centre (x = 126.636 um) and ``apb_pclk`` at the south end of the APB pins. The two are asynchronous and the engine synchronizes every signal that crosses. Both resets may be asserted and released at any time with respect to either clock. The engine's time counter restarts with ``rst_n``, so bucket state written before a main reset reads as full afterwards.

``scan_in[7:0]`` feed eight chains, each a top segment followed by one chain of each slice (``u_slice1``, ``u_slice2``, ``u_slice3``, ``u_slice0``). ``scan_in[8]`` feeds the chain of ``apb_clk`` registers. Shift runs at 100 MHz on both clocks with ``scan_en`` high, and every clock gate is transparent then.

Hand-off views
--------------

``make handoff`` builds both levels to GDS with their ECO rounds and copies each level's hand-off into ``build/handoff/mre_slice`` and ``build/handoff/mre_top``. The hand-offs are the flow variants named by ``SLICE_HANDOFF`` and ``TOP_HANDOFF`` (``final3``, the top's second round with the slice's hand-off merged in). The slice's hand-off is ``eco_route``, the slice's first routing ECO round (release 1.0's was ``eco_route2``, the second). The top is placed, clocked and routed against the views of the slice's clock tree stage (``HANDOFF_SLICE_STAGE``, ``4_cts``), whose clock wires are estimated on M5, and its routing ECO rounds, its hand-off views and its sign-off time the slice's hand-off. The record of runs/r34 lists every file with its size.

==========================  ================================================================
file                        content
==========================  ================================================================
``6_final.gds``             The layout. The top's merges the slice's, so it holds the whole
                            engine.
``mre_top.lef``             The abstract of the final database, from the slow corner's run.
``mre_top_slow.lib``        Timing models by corner, also ``mre_top_typical.lib`` and
                            ``mre_top_fast.lib`` (see below).
``6_final.v``               The netlist without physical-only cells. The top's holds
                            ``u_slice0`` to ``u_slice3`` as ``mre_slice`` blocks, whose
                            netlist is the slice's ``6_final.v``.
``6_final.spef``            The flow's extraction of the final database (OpenRCX with the
                            platform's rules), one file a level.
``mre_top.sdc``             The constraints as in ``constraints/``, with the mode files
                            ``mre_top.func.sdc`` and ``mre_top.shift.sdc``.
==========================  ================================================================

The slice's folder holds the same set under the slice's names. It is needed only to read the top's netlist and parasitics below the slices.

Each Liberty view is written by OpenROAD (``flow/tcl/abstract.tcl``) from the hand-off's final database (stage ``6_final``) with its ``6_final.spef`` and propagated clocks at zero source latency, so the arcs carry the engine's own clock insertion delay. Each corner is written in a tool run of its own with only that corner loaded, because with all three loaded the fast view took the slow corner's clock-to-output. The view's constraints are the flow's SDC of that database (``mre_top.sdc`` alone, at 1.111 ns with ``scan_en`` not held) without its ``set_driving_cell`` lines, which the tool would otherwise count into every arc. The top's views are written with the slices' hand-off views loaded. The LEF comes from the slow corner's run (``write_abstract_lef -bloat_occupied_layers``). It blocks M1 to M9 over the whole outline and draws ``VDD`` and ``VSS`` as the M9 straps.

=========  ======================  ==============================================
view       corner                  cells
=========  ======================  ==============================================
slow       SS, 0.63 V, 100 C       ASAP7 SS libraries of every Vt used
typical    TT, 0.70 V, 25 C        ASAP7 TT libraries
fast       FF, 0.77 V, 0 C         ASAP7 FF libraries
=========  ======================  ==============================================

The memories have a typical view only, in every corner (see SRAM paths below).

The SDC files are arranged by mode. ``mre_top.sdc`` holds the clocks, derates, port budgets and exceptions, and each mode file sets the period and ``scan_en`` before it reads that file.

==================================  ===========================  ===========================
setting                             ``func``                     ``shift``
==================================  ===========================  ===========================
``clk`` (port ``clk``)              1.111 ns                     10 ns
``apb_clk`` (port ``apb_pclk``)     10 ns                        10 ns
``scan_en``                         case analysis 0              case analysis 1
budget of scan chains 0 to 7        278 ps                       2.5 ns
==================================  ===========================  ===========================

Both modes share the rest:

- uncertainty of 33 ps for setup and 8 ps for hold on both clocks;
- derates of 5% on cells and nets, and 10% on the memories' cells;
- the port budgets in the table under Neighbours;
- ``rst_n`` bounded to 1.111 ns and ``apb_presetn`` to 10 ns, both without a hold check, since each enters through a two-flop synchronizer;
- every path of the APB crossing bounded to 1.111 ns in each direction, without a hold check.

The flow reads ``mre_top.sdc`` alone, with ``scan_en`` free and bounded by 10 ns, so that the paths of both modes get their hold repair. The SDC sources the sign-off command's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which picks the budgets' reference register when the constraints are read. Chip integration needs that file to read the SDC, or else the reference pins that the flow's SDC of the hand-off names (``6_final.sdc`` in the variant's results, which ``make handoff`` does not copy).

Timing at hand-off
------------------

Setup is at SS and hold at FF, in sign-off's own extraction, with 5% OCV and the uncertainties above.

===================================================  ===========  ===========
figure                                               value        run
===================================================  ===========  ===========
top, setup                                           +32.7 ps     runs/r34
top, hold                                            +6.8 ps      runs/r34
top, port register skew at SS (at most 55.6 ps)      39.7 ps      runs/r34
top, register clock slew at TT (at most 60 ps)       53.9 ps      runs/r34
slice, setup                                         +150.8 ps    runs/r34
slice, hold                                          +5.3 ps      runs/r34
flat timing across both hand-offs, setup             +32.7 ps     runs/r34
flat timing, hold on every path, slices included     +4.3 ps      runs/r34
flat timing, hold across a slice boundary            +4.3 ps      runs/r34
===================================================  ===========  ===========

SRAM paths
~~~~~~~~~~

All four macro shapes have a typical view only (TT, 0.70 V, 25 C), with a fixed clock-to-output of 218 ps and a setup time of 50 ps. The constraints derate the memories' cell delays by 10%, so their clock-to-output is taken as 239.8 ps at SS and 196.2 ps at FF, while their setup and hold checks are used as the view states them. Every slack of a path that starts or ends at a memory, in the table above and below, is therefore an estimate. The table gives the worst slack of the paths into and out of each memory. We read it with OpenSTA (``scripts/sram_margins.tcl``) on sign-off's own inputs for the hand-offs of runs/r34 (its final netlist and extraction, with the ``func`` SDC of ``constraints/``, at SS and FF).

=============================  ==========  ==========  ==========  ==========
memory                         into,       into,       out of,     out of,
                               setup       hold        setup       hold
=============================  ==========  ==========  ==========  ==========
group table, 256x32 (top)      +113.2 ps   +9.2 ps     +121.3 ps   +209.2 ps
list banks, 256x64 (top)       +320.6 ps   +6.8 ps     +263.4 ps   +196.9 ps
state, 128x64 1R1W (slice)     +465.8 ps   +8.1 ps     +518.4 ps   +195.8 ps
profiles, 128x64 (slice)       +518.4 ps   +9.2 ps     +421.2 ps   +175.1 ps
=============================  ==========  ==========  ==========  ==========

The tightest are the group table's address (+113.2 ps) and its read into the shaper (+121.3 ps). The read would still meet setup with a slow-corner clock-to-output of up to 361.1 ps, 1.66 times the typical figure.

Power
-----

Chip grid
~~~~~~~~~

The engine takes its supplies from the chip grid on M8 and M9. Each rail has a 1.6 um strap every 6.25 um on both layers, M8 running east-west and M9 north-south (``flow/tcl/pdn_top.tcl`` at the pitch of the grid ECO, runs/r23). The 3% static drop is shared as 0.5% inside a slice and 2.5% at the top. Sign-off adds the specification's estimates of the memories' power at full activity to its power and drop figures: 4 mW per 256x64, 3 mW per 128x64 of either kind and 2 mW per 256x32.

Bump plan
~~~~~~~~~

The top's sign-off assumes a bump of each rail every 50 um in both directions, on a 16 um pad. The VDD array is centred on the die, and the VSS array sits 25 um off it in both directions. A pad counts when its centre lies on the die. Its supply points are the M9 straps of its rail under the pad, one point every 2 um along each strap. ``make bump-sources`` (``scripts/bump_sources.tcl``) drew this plan on the frozen die and wrote the ``[power]`` sources of ``signoff/mre_top.toml``. We counted the pads by grouping those sources onto the script's pad grid, and the counts agree with runs/r23.

=====  ===========  ============================  ============================  ========================
rail   pads         pad centres, x (um)           pad centres, y (um)           supply points
=====  ===========  ============================  ============================  ========================
VDD    35 (5 x 7)   28.808 to 228.808, every 50   21.315 to 321.315, every 50   630, two straps a pad
VSS    36 (6 x 6)   3.808 to 253.808, every 50    46.315 to 296.315, every 50   864, three straps under
                                                                                24 pads and two under 12
=====  ===========  ============================  ============================  ========================

The VSS pads of the westmost and eastmost columns reach 4.192 um beyond the die edge. Sign-off holds every supply point at the ideal supply, so bump, package and chip grid resistance outside the engine are not in the figures below.

Static drop
~~~~~~~~~~~

Sign-off draws each slice's whole power (60.9 mW) at one node of the top's grid, and the top's worst drop is at that node of ``u_slice3``. Sign-off does not judge that figure as a pass, and the top's ``ir`` check stays open under a ``tool:`` row of ``signoff/pending``. ``make ir-cells`` (``scripts/ir_cells.py``) stands in, reading sign-off's voltage files of the top. It judges the top's own cells and memories against the top's 2.5%, and the top's cells within 10 um of each slice's outline, with the slice's own worst drop added, against the 3% of both levels. Those cells lie on rails that the same straps feed, and are the points nearest to the slice's supply pins that the files hold. The figure leaves out the grid over the slice's interior, where the slice's current enters its M5 pins, and it includes the extra drop that the one-node draw causes around that node. All drops are at TT (0.70 V) and the workload's power.

==================================================  ================  ================  =====  ===========
where                                               VDD               VSS               limit  run
==================================================  ================  ================  =====  ===========
slice, in its own sign-off                          0.36%             0.36%             0.5%   runs/r34
top, at the node of ``u_slice3`` (sign-off)         3.65% (25.5 mV)   3.50% (24.5 mV)   2.5%   runs/r34
top's own cells and memories (``make ir-cells``)    0.96% (6.8 mV)    1.58% (11.1 mV)   2.5%   runs/r34
top's cells within 10 um of a slice, worst slice    0.69%             0.87%             --     runs/r34
the same with the slice's own 0.36%                 1.05%             1.23%             3%     runs/r34
==================================================  ================  ================  =====  ===========

Engine power
~~~~~~~~~~~~

Sign-off computes power on the final netlist with its extracted parasitics, in the ``func`` mode at the typical corner (TT, 0.70 V, 25 C), with the activity of the testbench's sustained workload run (``test=workload``, four copies a cycle) at the 1.111 ns period. The activity comes from a simulation without cell delays, so glitch power is left out. The top counts each slice at the power of the slice's own run. The memories' share is the kit views' own power with the specification's full-activity estimates added for every macro, so every figure here is an estimate.

================  ===========  ==================  ================================================
level             power        of it, memories     run
================  ===========  ==================  ================================================
slice, each       60.77 mW     45.39 mW            runs/r34
top's own         68.02 mW     61.49 mW            runs/r34
engine            311.11 mW    243.06 mW           runs/r34
eight engines     2,488.9 mW   1,944.4 mW          eight times the engine
================  ===========  ==================  ================================================

The figures are read from sign-off's figures of runs/r34 (``power_mw`` and ``macro_power_mw`` in each level's ``report.json``). The top's total counts each slice at 60.77 mW, and its own share is the total less four slices. The memories' share of a slice is its five register files and its profile memory (27.39 mW in the kit's views) with 18 mW of the specification's estimates, and at the top its ten memories (25.49 mW) with 36 mW.

To be confirmed by chip integration
-----------------------------------

- The bump plan above, with bumps at these offsets from each engine's lower left corner on 16 um pads, including the VSS pads that reach beyond the die. A different plan needs ``make bump-sources`` and the top's sign-off again.
- The static drop with the chip's bump, package and grid resistance added, and over the slices' interiors, which the engine's own figures do not cover.
- The chip's power budget for eight engines at 2.49 W (TT), of which the memories' part rests on estimates.
- SRAM timing with corner views of the released macros, where they exist. The SRAM margins above are what such views may take.
- The clock at each engine's ``clk`` pin, balanced to the insertion delay that the Liberty arcs carry.
