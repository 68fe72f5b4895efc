r01: first synthesis at full size
=================================

The flow synthesized both levels at full size with ``NUM_CLASSES`` at its planned 8, with the slice as a black box at the top (flow/Makefile targets ``slice-netlist`` and ``top-netlist``, counts by ``scripts/cell_count.tcl``, commit 4ca4d0f with ``NUM_CLASSES = 8``).

Counts
------

=========================  =======  =========  =========
level                      plan     8 classes  4 classes
=========================  =======  =========  =========
``mre_slice`` (each)       24,000   48,523     34,827
``mre_top`` (own)          15,000   37,498     30,610
all levels (4 slices)      111,000  231,590    169,918
=========================  =======  =========  =========

Cells are counted without macros. The 4-class column is the same flow on the RTL after ``NUM_CLASSES`` was set to 4 (commit 8ed4a5a).

Diagnosis
---------

The largest units at 4 classes are these:

- slice: the two age rings, 16,917 cells with 4,108 flip-flops, then the counters with 5,779;
- top: the four egress ports, 16,032 cells with 4,148 flip-flops, then the shaper with 6,237.

The age rings hold a 5-bit age and an owed-step bit for each of 640 entries. The plan's 2-bit age could not follow a per-profile unit (review finding S1), and the 5-bit profile-independent age that replaced it costs about three times the flip-flops. The egress ports hold 16 entries of 61 bits for each enqueue port, which the credit loop needs. Neither was in the plan's estimate.

Decision
--------

``NUM_CLASSES`` was set to 4, the lowest value the architects accept, because it comes nearest the planned 111,000. The design stays about 53% over the planned size at 4 classes. Nothing was padded or cut. The slice stays within the 48,000 cells of its limits. The top's 30,610 cells are above the 30,000 of its limits; sign-off's size check allows a synthesized netlist 1.5 times that figure, but it has not been run yet.
