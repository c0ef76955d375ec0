P3: multiplier operands from registers
======================================

Run P2 missed the setup figure by 0.14 ns. One register, ``first_pass``, selected the
operands of all three multipliers of the spectral unit's shared complex product. It drove
about 120 select inputs through 1.4 ns of buffers, and the selected operands then fed a 16
by 10 partial product in the same register stage.

A first attempt gave each multiplier its own kept copy of the select. Two multipliers then
passed with about 0.06 ns to spare, but the third copy's operand mux was placed about 770 um
from its multiplier and drove that wire from a weak cell::

    -0.302 ns  u_spectral.first_pass_k3_reg/Q -> u_spectral.u_k3.partial_high[22]_reg/D

The same flow on an RTL that differed from P2 only in assertions, which synthesis ignores,
read -0.208 ns, because the mapper's result inside the spectral unit moved. Differences of
about 0.35 ns between runs of nearly equal netlists are therefore noise, and the first
attempt could not be told from no change. It was reverted.

The kept change, commit ``bc8e222``, takes the select out of the multipliers' paths. The
operands are now registers that load the first-pass values in the entry cycle and the
second-pass values in the cycle after, in place of the six first-pass operand registers, so
the flop count is unchanged. A kept copy of ``lower_e0`` drives the upper-member selects,
since the separation sum now passes a mux before its register. All 12 bench runs pass, and a
deliberately broken second-pass operand fails the coefficients, saturation and loop runs.

======================  =========  =================  =========
Figure                  P2         first attempt      P3
======================  =========  =================  =========
WNS (ns)                -0.548     -0.302             +0.018
TNS (ns)                -18.18     -2.32              0
Placed cells            95,372     95,334             94,490
Spectral unit cells     17,429     17,226             16,525
Core area (um2)         4,032,834  4,011,223          4,011,223
Global-route overflow   0          102                24
======================  =========  =================  =========

The worst paths (``p3/worst_paths.txt``) are now in the ingress parser's address decode and
the separation select, all with positive slack. No multiplier path is within 0.3 ns.

The global route after placement shows 24 overflowed edges (12 on Metal3, 9 on Metal5, 3 on
Metal2), all on the west face of the accumulator column on the east edge, at x from 2,254
to 2,290 um and y from 720 to 907 um (``p3/congestion.txt``). The averager's read and write
data of all three accumulators meet there. The two runs with the smaller core, which the
measured synthesis area gave after the spectral unit shrank, overflow and the two with the
larger core do not. This run did not try a fix. The candidates are a wider channel in
front of the accumulator pins or a placement density limit there. Detailed routing must
not start until this overflow is gone.

The layout picture is ``p3/placed.png``.
