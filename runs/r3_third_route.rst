R3: third route
===============

Run R3 took R2's flow with Metal5 closed to signals over every SRAM, the clock nets over
the fanout limit split after the tree is built, and a 40% antenna margin before detailed
routing. It ran from the floorplan with the flow of commit 248d057 except for that commit's
accumulator floorplan and its Metal4 blockage, which came out of this run.

The tree stage split 14 clock nets with 16 loads, and no clock net is over 8 loads
afterwards. The global route ended with no overflow and 30.2% usage, and setup read
-4.022 ns before the repair at global route and -1.743 ns after it. The worst path is
still accumulator 0's write data::

    _099766_/Y (sg13g2_o21ai_1)       0.186 pF   2.780 ns slew   2.134 ns
    wire14057/X (sg13g2_buf_8)        0.116 pF                   0.791 ns
    u_averager.g_accumulator[0].u_accumulator.u_macro/A_DIN[41]  -1.743 ns slack

The saturated sum's last gate stood at (2,723, 851) µm, in accumulator 1's pin channel
below the stack, and its wire ran west round the stack and back east to accumulator 0's
north-facing pins. Closing Metal5 over the macros took away the short way across them,
which R2's router had used, against the layer's direction, to make its 28 shorts.

Detailed routing took 39.5 minutes and left two shorts, both upright Metal4 wires across a
macro's full height against its VSS! bar::

    violation type: Short
        srcs: net:u_averager.g_accumulator\[0\].u_accumulator.wdata\[44\] net:VSS
        bbox = (2664.8600, 1020.6000) - (2665.0600, 1139.3800) on Layer Metal4

and 27 nets over the antenna ratio. A sign-off run of antenna, LVS and routing on this
route (``runs/r3/signoff_partial.txt``) confirmed the 27 nets (ratios up to 350, mostly long
Metal4 runs into a single gate) and found LVS clean apart from the same two shorts; its DRC
was stopped unfinished when R4 was ready. Extracted, setup is -4.391 ns (TNS -172.1 ns)
and hold +0.072 ns, with 167 slew, capacitance or fanout misses.

The ECO stage was first tried on this run. Reusing the routed wires failed twice. The
detailed router rejected its own jogs at off-grid SRAM and port pins on reading them back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 823.62) end=(65.28, 824.46),
        layer Metal4 on net scan_out[2]

and with the wires of every SRAM and port net cleared, its first pass counted 754,245
markers. The ECO now clears every wire and routes the layout again from the incremental
global route. R3's ECO was stopped there.

==========================  ==========  ==========
Figure                      R2          R3
==========================  ==========  ==========
Global route overflow       0           0
Setup at global route       -0.908      -1.743
Detailed route markers      28          2
Antenna nets                16          27
Clock nets over fanout 8    14          0
==========================  ==========  ==========
