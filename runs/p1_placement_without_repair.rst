P1: placement without repair
============================

The first placement ran global and detailed placement with no buffering or repair after
them. Timing at the slow corner read::

    worst slack max -12.614
    tns max -3587.479
    u_spectral.queue_data[10]_reg/D (sg13g2_sdfrbpq_1)    7.551   20.165  -12.614 (VIOLATED)

The worst paths ran through nets of high fanout that the mapper had left unbuffered (the
spectral unit's pass-select and queue controls), so the figure said nothing about the logic
depth. Removing the mapper's buffers before placement made it worse (-10 to -12.6 ns), so
they were kept.

The placement stage now runs ``repair_design`` after global placement and
``repair_timing -setup`` after detailed placement, then legalizes again. Run P2 is the
result.
