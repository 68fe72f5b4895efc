Runs
====

Each row is a run that decided something. Timing is at SS for setup and FF for hold, with 5% derates and the specification's uncertainty. Before the clock tree the clocks are ideal and parasitics are estimated from placement, so hold is not judged there.

====  =======================  ============  =============  =========  ==========  ========  =====  =======================  =======
run   level and what           stage         setup WNS      setup TNS  hold WNS    overflow  DRC    area                     commit
====  =======================  ============  =============  =========  ==========  ========  =====  =======================  =======
r01   both, 8 then 4 classes   synthesis     --             --         --          --        --     231,590 then 169,918     8ed4a5a
                                                                                                    cells in all
r02   slice, derived outline   placement     +149.4 ps      0          -4.5 ps     --        --     86.4 x 170.6 um, 49.6%   a99f065
r03   top, slices hardened     placement     +28.4 ps       0          -8.0 ps     --        --     262.8 x 351.3 um         a99f065
r04   slice, first full pass   GDS           -7.1 ps        -96.8 ps   -3.3 ps     0         0      52.6% of 14,193 um2      81bd844
                                                                                                    core, 40,348 cells
r05   top, on the slice's      global route  +0.7 ps        0          met (flow)  0         --     262.8 x 351.3 um,        81637ba
      tree views                                                                                    48,684 cells
r06   slice, ECO of r04        GDS           +15.4 ps       0          -3.3 ps     0         0      57 cells swapped         07456eb
                                                                                                    to SLVT
r07   slice, outline at 56%    global route  +83.3 ps       0          met (flow)  0         --     83.808 x 166.32 um,      c9b97fc
                                                                                                    55.2%
r08   top, on the routed       GDS           +22.3 ps       0          -15.3 ps    0         0      262.8 x 351.27 um,       e989678
      slice's views                                                                                 41,418 cells
r09   top, on the frozen       global route  +1.3 ps        0          met (flow)  0         --     257.616 x 342.63 um,     d1ece89
      outline                                                                                       88,267 um2
r10   slice, routing ECO       routing,      --             --         --          --        --     164 cells added,         817b289
      of r06                   stopped                                                              not routed
r11   slice, routing ECO       GDS           -43.8 ps       --         -48.8 ps    0         0      164 cells added,         4ae6274
      of r06, all nets                                                                              every net routed again
r12   top, grid ECO of r08     GDS           +22.4 ps       0          -15.2 ps    0         0      262.8 x 351.27 um,       4ae6274
                                                                                                    41,418 cells
r13   slice, ECO of r06,       GDS           +15.4 ps       0          -3.3 ps     0         0      52.6% of 14,193 um2      08a3035
      current RTL                                                                                   core
r14   slice, routing ECO       GDS           +20.7 ps       0          -12.0 ps    0         0      164 cells added,         37389d9
      of r06, old guides                                                                            clock wires kept
r15   top, routing ECO of      GDS           +18.0 ps       0          -22.2 ps    0         0      515 cells added,         37389d9
      r12, r14 integrated                                                                           262.8 x 351.27 um
r16   slice, second routing    GDS           +20.7 ps       0          -1.2 ps     0         0      17 cells added,          46c79ec
      ECO round on r14                                                                              changed nets routed
r17   top, second routing      GDS           +17.9 ps       0          +4.6 ps     0         0      257 cells added,         46c79ec
      ECO round, r16 merged                                                                         262.8 x 351.27 um
r18   slice, third routing     GDS           +20.8 ps       0          +5.9 ps     0         0      7 cells added,           46c79ec
      ECO round on r16                                                                              handed off in r20
r19   slice, frozen outline    global route  +97.5 ps       0          met (flow)  0         --     83.808 x 166.32 um,      41c06ba
      and edge straps                                                                               4 strap pairs added
r20   both, r18 handed off     GDS           slice +20.8    0          slice +5.9  0         0      40,536 cells a slice,    3d57e2f
      and merged into r17                    top +17.9                  top +4.6                    42,190 at the top
r21   slice, frozen outline,   global route  +134.8 ps      0          met (flow)  0         --     83.808 x 166.32 um,      81cd8e1
      column passages                                                                               241 hold buffers
r22   slice, frozen outline,   GDS           +112.0 ps      0          +4.7 ps     0         0      55.4% of 13,403 um2      04536e1
      two ECO rounds                                                                                core, 37,366 cells
r23   top, frozen outline,     GDS           +38.3 ps       0          -9.3 ps     0         0      257.616 x 342.63 um,     e7d2938
      grid ECO                                                                                      35,064 cells
r24   both, make signoff       GDS           slice +112.0   0          slice +4.7  0         0      35,522 top cells,        5dcd234
      from a clean clone,                    top +37.5                  top -2.6                    15 port skew buffers
      top ECO rounds
r25   both, ECO rounds with    GDS           slice +112.0   0          slice +4.7  0         0      35,551 top cells,        379f50b
      extracted port                         top +36.0                  top +6.0                    476 cells from two
      reference, make signoff                                                                       top ECO rounds
r26   both, top clock          GDS           slice +112.0   0          slice +4.7  0         0      35,139 top cells,        b5bf74a
      branches balanced,                     top +25.1                  top +7.2                    41 clock-stage and 43
      make signoff                                                                                  round delay buffers
r27   both, make signoff       GDS           slice +69.0    0          slice +6.2  0         0      34,925 top cells,        4575ff6
      from an empty folder,                  top +14.3                  top -24.5                   37,291 a slice
      both RTL corrections
r28   both, make signoff       GDS           slice +69.0    0          slice +6.2  0         0      34,891 top cells,        5735cf8
      from an empty folder,                  top +20.4                  top +2.2                    37,291 a slice
      advance buffers moved
r29   both, make signoff       GDS           slice +69.0    0          slice +6.2  0         0      34,936 top cells,        8849d41
      from an empty folder,                  top +16.5                  top +3.1                    37,291 a slice
      leaf buffers, release
r30   both, make signoff       slice GDS;    slice +150.6   0          slice +6.0  0         0      37,247 a slice           962d265
      from an empty folder,    top ECO
      age fix, out of memory   round 1,
                               killed
r31   both, make signoff       top ECO       --             --         --          0         0      --                       3895d7e
      from an empty folder,    round 1,
      stopped before the       stopped
      same kill
r32   both, make signoff       top ECO       --             --         --          0         0      81 cells in the          864c766
      from an empty folder,    round 1,                                                             slice's round 1, as
      top on the slice's       stopped                                                              in r30
      clock tree views         (restart)
r33   both, make signoff       GDS           slice +150.8   -57.6 ps   slice +5.3  0         0      34,891 top cells,        e5b380a
      from an empty folder,                  top -14.6      (top)      top +5.5                      37,245 a slice
      age fix, top setup
      misses
r34   both, make signoff       GDS           slice +150.8   0          slice +5.3  0         0      34,860 top cells,        70afc02
      from an empty folder,                  top +32.7                  top +6.8                    37,245 a slice
      top setup floor,
      release 1.0.1
====  =======================  ============  =============  =========  ==========  ========  =====  =======================  =======

Figures of r04 and r06 are from sign-off's runs on the routed slice, in its own parasitics. The DRC column of r04 and r06 counts the detailed router's violations; sign-off's own DRC of the GDS is in the records. Figures of r05, r07 and r09 are the flow's, at global route, where hold is met with the flow's 8 ps margin. Figures of r11, r13 and r14 are from sign-off's runs on the slice. Figures of r16, r18 and r20 are from sign-off's runs on the slice, and figures of r08, r12, r15, r17 and r20 from sign-off's runs on the routed top, which time the slices by their Liberty views. Figures of r19 are the flow's, at global route, on the netlist that the main build had kept; a clean build's netlist overflowed there (159, see its record). Figures of r21 are the flow's timing report at global route, on the clean build's netlist. Figures of r22 and r23 are from sign-off's whole runs on the slice's hand-off and on the top's grid ECO. Figures of r24 to r29, r33 and r34 are from the sign-off runs of ``make signoff`` on both hand-offs. Figures of r30 are from a separate sign-off run on the slice's hand-off, since the run had no top hand-off. r31 repeated r30 up to the top's first routing ECO round and has no figure of its own, and r32 stopped at the same round.

Records: ``r01_first_synthesis.rst``, ``r02_slice_place.rst``, ``r03_top_place.rst``, ``r04_slice_route.rst``, ``r05_top_tree.rst``, ``r06_slice_signoff.rst``, ``r07_slice_frozen_outline.rst``, ``r08_top_route.rst``, ``r09_top_frozen_outline.rst``, ``r10_slice_routing_eco.rst``, ``r11_slice_routing_eco_all_nets.rst``, ``r12_top_grid_eco.rst``, ``r13_slice_signoff_current_rtl.rst``, ``r14_slice_routing_eco_guides.rst``, ``r15_top_routing_eco.rst``, ``r16_slice_routing_eco_round2.rst``, ``r17_top_routing_eco_round2.rst``, ``r18_slice_routing_eco_round3.rst``, ``r19_slice_frozen_edge_straps.rst``, ``r20_handoff_round3.rst``, ``r21_slice_frozen_passages.rst``, ``r22_slice_frozen_route.rst``, ``r23_top_frozen_route.rst``, ``r24_make_signoff_clean.rst``, ``r25_eco_port_reference.rst``, ``r26_clock_branch_balance.rst``, ``r27_make_signoff_clean.rst``, ``r28_make_signoff_clean.rst``, ``r29_make_signoff_clean.rst``, ``r30_make_signoff_age_fix.rst``, ``r31_make_signoff_memory.rst``, ``r32_make_signoff_chain.rst``, ``r33_make_signoff_setup.rst``, ``r34_make_signoff_release.rst``. The own checks' failures on bad inputs are in ``checks.rst``.
