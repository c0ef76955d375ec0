S1: first synthesis
===================

The first synthesis of the whole RTL, with ``PROBE_COUNT`` at its planned 32, gave 94,180
cells against the plan's estimate of 33,500 after synthesis. The units came out at:

=====================  ========  =================
Unit                   Cells     Plan's estimate
=====================  ========  =================
``fft_engine``         33,085    13,500
``averager``           30,093    6,500
``spectral`` and       21,661    7,000
``coefficient_store``
``ingress``            7,026     4,000
``assembler``          1,953     1,500
``output_stage``       277       1,000 with clocks
=====================  ========  =================

About 13,600 of these cells are buffers that the mapper inserted for delay. The excess is
in the multipliers. A pipelined 16 or 17-bit multiplier costs 1,600 to 2,600 cells in this
kit, which has no full-adder cell, where the plan assumed 960, and the design has nine in
the engine's twiddle products, three in the spectral unit and six in the averager.

A probe tone costs about 112 cells, so the range of ``PROBE_COUNT`` (16 to 48) moves the
count by only about 3,600. ``PROBE_COUNT`` was set to 16, the value nearest the planned
33,000, and the bench cases were regenerated for it. No function was cut and nothing was
padded. The count stays about 2.7 times the plan, and the README says so.
