R4: accumulator channels
========================

Run R4 is the flow of commit 248d057 from the floorplan on: all three accumulators turned
R0, each above a 160 µm channel of its own, Metal4 and Metal5 closed to signals over every
SRAM, clock nets over the fanout limit split, and the 40% antenna margin. Its route is the
database of the whole sign-off run at commit 1feeba0.

The tree stage split 2 clock nets. At global route the overflow was 32 (Metal3 6 of them),
and setup read -2.884 ns before the repair there and -1.552 ns after it. The worst path at
global route was still accumulator 0's write data, because the placer had put the saturated
sum's last gate (``_099802_``, an ``sg13g2_o21ai_1``) at (2,621, 677) µm in accumulator 1's
channel, one macro below the pins it drives::

    _099802_/Y (sg13g2_o21ai_1)   0.191 pF   2.847 ns slew   2.130 ns
    wire78/X (sg13g2_buf_1)       0.015 pF                   0.750 ns
    u_averager.g_accumulator[0].u_accumulator.u_macro/A_DIN[28]   -1.552 ns slack

Placement sees no detour round a macro, and with Metal4 and Metal5 closed over the SRAMs
the only way between two accumulator channels runs round the west end of the stack.
Detailed routing ended with no marker after 26.9 minutes for the stage, and the flow's
antenna check listed 19 nets.

The whole sign-off (``runs/r4/signoff.txt``) confirms the route: routing and LVS are clean
and no clock buffer drives more than 8 loads. Setup is the one failing slack item, -2.191 ns
at the slow corner in functional mode (137 endpoints), and every hold item passes. The
worst path is no longer accumulator 0's but a string of ``sg13g2_buf_1`` fanout buffers
from the update stage's phase register into multiplier 2's operand, each driving 100 to
230 fF of routed wire::

    _101383_/X (sg13g2_buf_1)    168.6 fF   1.060 ns slew   0.873 ns
    _101384_/Y (sg13g2_inv_1)    226.7 fF   1.290 ns slew   1.526 ns
    _101929_/X (sg13g2_buf_1)    189.9 fF   1.198 ns slew   1.149 ns
    _102008_/Y (sg13g2_a22oi_1)  183.8 fF   1.793 ns slew   2.027 ns

Such cells are sized on placement estimates and are left small by the repair at global
route. An ECO against the extracted wires resizes them, but every ECO tried here routed the
layout again and came out worse:

==========================  ============  =============  ==============
Figure, ECO's own report    R4 route      ECO, default   ECO, route
                                          global route   stage's model
==========================  ============  =============  ==============
Setup WNS (ns)              -2.331        -5.790         -4.094
Setup TNS (ns)              -102.2        -175.4         -194.5
Hold WNS (ns)               +0.019        +0.057         +0.070
Slew, cap, fanout misses    111           356            224
Detailed route markers      0             0              10
Antenna nets                19            7              13
==========================  ============  =============  ==============

The second route ran 3% longer with the default global-route model, and its new detours
had not been repaired. A third try kept the wires of every net but the 2,107 on changed
cells, SRAM pins and ports, with the route stage's global-route model, and the router
counted 747,077 markers after its first pass, as in R3; it was stopped there. The
sign-off chain therefore reads the route stage's database. The progress lines of the three
tries are in ``runs/r4/eco_runs.txt``.

The clock script on this route fails insertion (``clk_core`` 3.602 ns mean and 4.062 ns
latest at the slow corner against 3.0), ``clk_core`` skew (0.734 ns against 0.6) and the
hold-buffer share (9.97% against 8%), and passes all 14 SRAM offsets. Of the 10,293 hold
buffers, 9,960 come from the functional-mode repair with its 0.3 ns margin and 342 from the
shift-mode one, and chains of them end on 9,245 scan inputs (SCD), whose hold checks the
functional mode times as well. The signed clock path shows where the insertion goes: the core clock mux
(``sg13g2_mux2_2``) drives 336 fF with a 1.07 ns edge and takes 0.85 ns, and 13 padding
buffers (0.1 ns each) follow it before the register tree starts, to meet the gated
branches, which start from the tree's leaves.
