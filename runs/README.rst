Runs
====

Each row is a run that decided something. Timing is setup on ``clk_core`` at the slow
corner (1.08 V, 125 C) in func mode with ideal clocks, the 5% derate and the 3% setup
uncertainty. Hold, routing and DRC were not reached in any run yet.

=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================
Run    Commit    Stage reached       WNS (ns)    TNS (ns)    Hold    Overflow  DRC    Cells        Decided
=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================
S1     85448f4+  synthesis           n/a         n/a         n/a     n/a       n/a    94,180       PROBE_COUNT 16; size stays far
                                                                                                     above the plan
P1     d623459-  detailed placement  -12.614     -3,587.5    n/a     n/a       n/a    99,661       setup repair belongs in the
                 (no repair)                                                                         placement stage
P2     d623459   detailed placement  -0.548      -18.18      n/a     0         n/a    95,372       long paths in the spectral
                                                                                                     multiplier operands
P3     bc8e222   detailed placement  +0.018      0           n/a     24        n/a    94,490       operands from registers meet
                                                                                                     setup; overflow at the
                                                                                                     accumulator pins is next
=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================

A commit with ``+`` means the work tree held uncommitted unit RTL on top of it, and ``-``
the RTL just before that commit. Cells are placed cells from placement on, and synthesized
cells with mapper buffers for S1.

The records are ``s1_first_synthesis.rst``, ``p1_placement_without_repair.rst``,
``p2_placement_with_repair.rst`` and ``p3_operand_timing.rst``. Report excerpts and the layout
picture of a run are in the folder of its name.
