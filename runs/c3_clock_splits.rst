C3: split clock buffers beside their buffer
============================================

Run C3 is the third attempt at the late registers of the clock trees. It takes run R8's
placement through the tree, repair and global-route stages of commit 6cb047b. Its global
route was routed in detail as run R9, whose record gives the extracted figures.

Cause
-----

On R6's routed layout the update-pass registers came out up to 0.63 ns later than the tree
stage's estimate (``c3/r6_estimate_against_extraction.txt``). Over all 9,850 ``clk_core``
registers the estimate was right on average (0.004 ns early, 0.072 ns standard deviation),
but 206 registers arrived more than 0.2 ns late, most of them under the first update stage
gate. ``c3/r6_update_clock_trace.txt`` follows one of them, ``norm_fraction_1[9]``. Down to
the gate's root buffer the estimate and the extraction agree within 0.06 ns. Below it the
gate's first clock net carries 0.51 pF of wire against 0.39 pF estimated, and its far load,
``clock_split_215``, sees a 0.56 ns edge. That load and two others like it are copies that the
fanout split had placed at the centre of their loads, 300 to 500 um away from the buffer they
split, and fed from the buffer's input net. So the split hung long wires on the net above
it. The kit's Metal4 figures, which the tree stage used for clock wires, also read half the
capacitance of the fitted Metal4 figures that the other stages use.

Fix
---

* Each copy of a split clock buffer now sits beside the buffer it splits, so that the net
  above gains no wire. The split of far leaf nets still moves both buffers to their loads.
* The clock wires are estimated with the fitted Metal4 figures of the other stages.

Results
-------

The tree stage on the same placement (``c3/cts.txt``), and the slow-corner arrivals on the
global route before its repair (``c3/global_route.txt`` and ``r8/global_route.txt``):

==========================================  ===============  ===============
Figure                                      R8               C3
==========================================  ===============  ===============
``clk_core`` mean as built (tree stage)     2.461 ns         2.379 ns
latest branch before balancing              2.603 ns         2.496 ns
``clk_core`` mean, tree stage               2.715 ns         2.597 ns
``clk_fh``, ``clk_dac``, ``clk_obs`` means  2.664, 2.681,    2.544, 2.533,
(tree stage)                                2.639 ns         2.524 ns
``clk_core`` at global route                2.714 to         2.601 to
                                            3.313 ns, mean   3.134 ns, mean
                                            2.894 ns         2.769 ns
clock trunk nets                            1,694            1,574
==========================================  ===============  ===============

The global route reads every arrival about 0.15 ns later than the tree stage does, so only
the difference between the two runs counts here. C3 is about 0.12 ns earlier on the mean
and 0.18 ns earlier on the latest register. The extracted figures are in run record R9.

C3's own global-route stage stopped after its first round: writing the kept round read the
slack with stale parasitics (EST-0104), which the stage now avoids.
