Runs
====

Each row is a run that decided something. Timing is at SS for setup and FF for hold, with 5% derates and the specification's uncertainty. Before the clock tree the clocks are ideal and parasitics are estimated from placement, so hold is not judged there.

====  =======================  ============  ===========  =========  ==========  ========  =====  =======================  =======
run   level and what           stage         setup WNS    setup TNS  hold WNS    overflow  DRC    area                     commit
====  =======================  ============  ===========  =========  ==========  ========  =====  =======================  =======
r01   both, 8 then 4 classes   synthesis     --           --         --          --        --     231,590 then 169,918     8ed4a5a
                                                                                                  cells in all
r02   slice, derived outline   placement     +149.4 ps    0          -4.5 ps     --        --     86.4 x 170.6 um, 49.6%   a99f065
r03   top, slices hardened     placement     +28.4 ps     0          -8.0 ps     --        --     262.8 x 351.3 um         a99f065
====  =======================  ============  ===========  =========  ==========  ========  =====  =======================  =======

No run has reached the clock tree, global or detailed routing, so there are no overflow or DRC figures yet.

Records: ``r01_first_synthesis.rst``, ``r02_slice_place.rst``, ``r03_top_place.rst``.
