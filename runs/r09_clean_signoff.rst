r09: one clean ``make signoff`` of both levels
==============================================

Commit 0031399 repairs the hold of the grant outputs (``adm*_grant*``) on
extracted wires alone. In run r08's layout those outputs carried seven hold
buffers each: on the estimated wires of the clock tree and global-route stages
their hold at FF read 35 to 40 ps worse than on extracted wires, and the
padding against it took the grant path class to +6.4 ps at 1.000 ns in the
flow and to +49.4 ps at 960 MHz in flat timing, below the 55 ps that the path
classes an ECO cannot restructure keep. A trial layout in a build folder of
its own gave the same slice, byte for byte, and the top's flow timing at
1.000 ns from +19.7 to +37.5 ps, with hold at +10.1 ps at FF.

``make -j2 signoff SIGNOFF_ARGS=--record`` then ran on a fresh clone at
0031399 with an empty build folder (at that commit the target signed off the
base alone, as ``make signoff-base`` now does), 8 threads on every layout stage and
``-j 8`` for the sign-off command. The clone has no lock folder beside it, so
lock was not applicable there; ``signoff run --only lock`` passes in the
working tree for both levels and both revisions. The layouts took 8 minutes,
the slice's whole run 21 minutes and the top's 73 minutes (its clock audit
alone 4,390 s).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice
     - mod_engine
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF OPEN, 27 passed, open: ir
   * - setup slack, worst mode and corner
     - +88.1 ps
     - +76.8 ps (``egr_ready`` to ``u_egress_output.skid_data[240]``)
   * - hold slack, worst mode and corner
     - +10.4 ps
     - +9.8 ps (scan input of ``u_link2_first.out_data[24]``, FF)
   * - port register skew (limit 52 ps)
     - 8.0 ps
     - 19.5 ps over 1,297 registers
   * - grant outputs, setup / hold at the top's ports
     - (top only)
     - +147.3 ps at SS / +50.2 ps at FF
   * - static drop, VDD / VSS (share 0.4% slice, 1.6% top)
     - 0.377 / 0.375%
     - 2.345 / 3.229% at ``u_slice3``'s lumped node
   * - power on the workload, TT
     - 56.2 mW
     - 273.3 mW
   * - cells synthesized / placed
     - 37,405 / 43,843
     - 36,782 / 55,162
   * - mutants caught, all / control
     - 29 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20
   * - line and branch coverage
     - 99.3 / 98.9%
     - 99.5 / 99.2%

The top's drop stands in ``signoff/pending`` as a design miss under the
command's load model; the grid is that of run r08, and so are the figures.

Own checks
----------

The rest of ``make signoff`` (flat timing, equivalence, scan shift, four-state
reset, Vt share, the top's drop stand-ins and the floorplan checks) ended with
status 0.

Flat timing of the engine from both runs' netlists and parasitics::

    SS, 1.0416 ns: setup wns 84.1 ps (egress_in), hold wns 31.6 ps
      credit_loop 141.4, free_list 448.3, template_read 389.3, admission_in 88.3,
      grants_out 100.7, dequeue_in 286.9, egress_out 105.7, egress_in 84.1, slice_to_top 176.8 ps
    SS, 1.0000 ns: setup wns 42.5 ps (egress_in)
      admission_in 46.7, grants_out 59.1, egress_out 64.1, credit_loop 99.8 ps
    FF: hold wns 9.8 ps
    port registers: 1037 clock pins, spread 14.0 ps at SS, 7.9 ps at FF

Every path class keeps at least 84.1 ps at 960 MHz, against 55 ps; the grant
outputs went from 49.4 ps (r08) to 100.7 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the routed slice netlist with its RTL
     - EQUIVALENT
   * - scan shift, gate level
     - 12 chains of the slice and 64 of the engine pass
   * - four-state reset
     - 3 signals of the slice and 28 of the engine, no unknown after reset
   * - SLVT share by count
     - 2.0% (slice), 3.5% (top), against 25% in the base
   * - top's own cells in sign-off's solution (``ir-top-cells``)
     - 1.088% (VDD), 1.378% (VSS), against 1.6%
   * - top's ends of the vias onto the slices, spread current (``ir-top-landing``)
     - at most 0.539% (VDD) and 0.971% (VSS), both at ``u_slice3``
   * - the same solution at the lumped slice nodes
     - vias onto them 1.80 to 2.24% (VDD) and 2.48 to 3.09% (VSS); the last
       M6 stretch into a node 0.11 to 0.41%
   * - floorplan, pins, channels and scan settings of both levels
     - every item passes
