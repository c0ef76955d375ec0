P2: placement with repair
=========================

With repair in the placement stage, commit ``d623459`` placed at 57.5% utilization of a
2,852.64 by 1,413.72 um core, with no global-route overflow and 26.9% of the tracks in use::

    placed_cells 95372
    setup_wns_ns -0.548
    setup_tns_ns -18.180
    global_route_overflow 0

The planned figure is -0.41 ns, so the run misses it by 0.14 ns. The worst paths
(``p2/worst_paths.txt``) all start at ``u_spectral.first_pass_reg``, which selects the
operands of the spectral unit's shared complex product for its H1 X and H2 X2 passes. The
select fans out to about a hundred operand bits through 1.4 ns of buffers, and the mux then
feeds a 16 by 10 partial product in the same register stage. Two more paths follow: the
separation sum into ``x_sum_e1`` (-0.377 ns) and an averager pair sum into the update
(-0.317 ns, 28 buffers and inverters on a high-fanout net).

The cause is in the RTL, so the fix went there rather than into more repair. Run P3 is the
result.

Unit cell counts are in ``p2/synthesis_by_unit.txt``.
