Run 06: cell count at each look-ahead depth
===========================================

The specification sets ``LA_DEPTH`` after the first synthesis to the
supported value whose cell count comes nearest 50,000. Both supported
depths were synthesized with the committed synthesis script, on the RTL of
commit 7692534 (unchanged since), on 8 threads. Depth 3 was synthesized
with the top's parameter overridden in a copy of the script under the
build folder; the committed design keeps its default of 2.

========  ========  =========  ==========  ===============================
Depth     Cells     Registers  Area        Estimated slack at 1,024 ps
========  ========  =========  ==========  ===============================
2         121,892   29,445     27,635.4    -75 ps (estimate)
3         136,325   32,171     29,372.6    +1 ps (estimate)
========  ========  =========  ==========  ===============================

Areas include the 24 memories (10,674 um2). The synthesis estimate of
slack moves by some 50 ps from one build to another; placed slack at
depth 2 is +27.2 ps (Run 04).

Depth 1 is not built: at depth 1 the window commit falls at edge +4, the
edge at which the last staged cell lands, so the staging schedule of the
plan does not serve it (review finding F8).

Decision: ``LA_DEPTH`` stays at 2, the supported value nearest 50,000
cells. Both counts lie well above the estimate, because the registers that
the plan itself requires (windows, snapshot, occupancy flags, enqueue
FIFOs, free bitmaps) come to about 29,000 flops, each with an output
inverter on this kit, against about 15,000 flops behind the estimate. The
miss against the estimate stays listed.
