C2: clock roots, gate spines and a full route after repair
==========================================================

Run C2 is the flow of commit daa97e9 from the tree stage to the detailed route, on the
placement of commit 21eb7d7 (R5's RTL with the Icarus rewrites). It was run
to judge the new tree and the new end of the global-route stage before the final RTL. No
layout picture was drawn, since the route stage's picture step stopped on a missing display
setting outside make. Sign-off ran only slack, electrical, clocks, parasitics and routing on
it. The excerpts are in ``c2/``.

Cause
-----

In R5 every clock's registers arrived 3.4 ns after the clock pin. A trace of the latest
registers showed two weak cells driving trees directly. The core clock mux
(``sg13g2_mux2_2``) drove the root buffer and the SRAM and engine-gate branches, 367 fF with
a 1.16 ns edge, and took 0.83 ns, and the root buffer took another 0.59 ns on that edge.
The clock gate of update stage 2 (``sg13g2_slgcp_1``) drove its six first-level buffers,
spread over 840 µm, and took 1.14 ns. The gated trees hung at the leaves of the core tree
then ended last, and every other branch was padded up to them.

In the global-route stage the incremental route after each repair left the congestion of
the repaired nets in place with a warning only. Net ``_019140_`` was routed straight over
accumulator 2 on the closed Metal4, and the detailed router left it shorted.

Fix
---

* A ``sg13g2_buf_16`` beside each clock mux and each clock gate drives what the cell drove.
* Each of the 56 core clock gates gets a spine from the core root buffer.
* Leaf nets wider than 200 µm are split.
* Spines and SRAM padding end at the pin's own position, not at the macro's corner.
* Each repair round at global route ends with a full route of every net, and the stage
  stops on overflow.

Results
-------

=====================================  ===============  ===============
Figure                                 R5               C2
=====================================  ===============  ===============
latest branch before balancing         3.43 ns          2.55 ns
balanced mean, clock script (slow)     3.38-3.41 ns     2.51-2.58 ns
``clk_core`` latest / skew             3.628 / 0.506    2.961 / 0.637
``clk_fh`` / ``clk_dac`` / ``clk_obs``  3.395 / 3.409 /  2.531 / 2.742 /
latest                                 3.385 ns         2.680 ns
``scan_clk`` latest / skew             3.782 / 0.506    3.111 / 0.637
SRAM offsets within 0.15 ns            12 of 14         14 of 14
clock pins over 150 ps (typical)       43               0
router markers after antenna repair    23               0
setup, sign-off                        +0.109 ns        -0.445 ns
hold, sign-off                         +0.053 ns        +0.075 ns
=====================================  ===============  ===============

The global route read -5.80 ns after its first route, -0.58 ns after the second repair
round and -0.55 ns after the full route that followed. The loop stopped there because its
exit test compared the slack in seconds with -0.05 ns, so the third round did not run. The
test was corrected in daa97e9 after this run. Detailed routing ended with no markers, and the
antenna rounds found 30, 2 and 0 nets.

The setup miss is the rotator's product in the update pass,
``u_averager.u_update.rotation_a_q[31]_reg`` to ``rotation_product[67]_reg``, with 7.95 ns
of logic from registers and 35 endpoints failing by 4.15 ns in all. In R5 the same
endpoint had +0.835 ns. Electrical, parasitics, routing and the clock-pin slew passed,
failing only on their stale pending rows.

The latest registers (``c2/latest_heads.txt``) lie in the engine gate's tree (3,634
registers, 2.43 to 2.89 ns) and the even observation gate's (2.56 to 2.96 ns), and the
earliest in the free core tree (from 2.32 ns). The next tree stage therefore pads early
leaves to the core mean and holds the small trees to the core mean rather than the latest
core branch. ``scan_clk``'s 2.7 ns cannot be met by padding, since it adds 0.15 ns to the
core registers' arrivals and the core mean is 2.58 ns.

Not checked
-----------

No DRC, LVS, power, IR drop or equivalence ran on C2, and no layout picture was drawn.
