r08: both levels from an empty build folder, with the denser top grid
====================================================================

The grid of run r07's trial E went into the flow, and ``make signoff
SIGNOFF_ARGS=--record`` ran on a fresh clone at commit 12bbed5 with an empty
build folder. The slice's layout came out byte for byte that of r05, and its
whole run gave SIGNOFF PASS. The top's whole run then failed drc::

    FAIL  drc   rule/M7.W.2: 2 of 'Max. horizontal width of M7 : 640nm' at
                (94.81, 223.57) in mod_engine, (92.62, 223.95) in mod_engine

The deck allows M7 at most 0.64 um wide, and trial E's feed pair on the
slices' centre column was 2.0 um wide. Commit 1c4b032 narrows the pair to
0.544 um, the width of the regular M7 straps. In the same clone, ``make
layout`` rebuilt only the top (the slice's stamps held), and the top's whole
run followed with ``--record``. No input of the slice differs between the two
commits.

The machine stopped while that top run was still going, and its report and
build folder were lost with it. Its log had shown these checks ended: design,
size, structure, equiv, crossings, bench, placement, grid, coverage,
parasitics, electrical, slack, corners, lvs, macros, rtl, power, routing,
gatesim, mutants and drc passed; ir failed. The checks clocks, exceptions,
sdc and constrained had not ended, so the run has no verdict, and the flat
timing and own checks of ``make signoff`` did not run on it. Run r09 repeats
the whole ``make signoff`` from an empty build folder.

Slice sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice
   * - verdict
     - SIGNOFF PASS, 27 passed
   * - setup slack, worst mode and corner
     - +88.1 ps
   * - hold slack, worst mode and corner
     - +10.4 ps
   * - port register skew (limit 52 ps at the slice)
     - 8.0 ps
   * - static drop, VDD / VSS
     - 0.377 / 0.375% (share 0.4%)
   * - power on the workload
     - 56.2 mW
   * - placed cells
     - 43,843
   * - mutants caught
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 99.3 / 98.9%

Top figures read before the stop
--------------------------------

The top's drop check read 2.345% (VDD) and 3.229% (VSS) at the lumped slice
node against the 1.6% share, at ``u_slice3``, and its power check 273.2 mW.
``make ir-top`` on that solution, run before the stop, read the top's own
cells at 1.088% (VDD) and 1.379% (VSS); the M6 stretches into the slices'
lumped nodes drop 0.1 to 0.4%, so the vias onto them read 1.80 to 2.24% and
2.48 to 3.09%. The router's analysis with the same workload spread over the
slices' pins put the top's ends of those vias at 0.539% and 0.971%.

Flat timing of the engine from the slice's run and the top's parasitics,
also run before the stop::

    SS, 1.0416 ns: setup wns 49.4 ps (grants_out), hold wns 31.8 ps
    SS, 1.0000 ns: setup wns 7.8 ps (grants_out)
      admission_in 48.2, egress_in 44.3, egress_out 77.3, credit_loop 99.8 ps
    FF: hold wns 9.7 ps
    port registers: 1037 clock pins, spread 11.5 ps at SS, 8.3 ps at FF

The grant outputs lost 8 ps against r06 (57.4 ps), so at 960 MHz they keep
49.4 ps, below the 55 ps that the path classes an ECO cannot restructure
should keep. The top's ECO round of the revision lifts them to at least 14.7
ps at 1.000 ns (``runs/eco_rounds.rst``).

Drop at 1.000 ns
----------------

``signoff/mod_slice_raise.toml`` and ``signoff/mod_engine_raise.toml`` (the
revision's configurations, with clk_core and the workload at 1.000 ns) ran
``--only power,ir`` on the base layouts, the top with each slice at the
57.79 mW of the slice's run at 1.000 ns. Against 95% of each share:

.. list-table::
   :header-rows: 1

   * - Place
     - 960 MHz
     - 1.0 GHz
     - Goal at 1.0 GHz
   * - slice, VDD / VSS
     - 0.377 / 0.375%
     - 0.388 / 0.385%
     - 0.38%, missed
   * - top's own cells
     - 1.088 / 1.379%
     - 1.119 / 1.422%
     - 1.52%, met
   * - top's ends of the vias onto the slices, spread current
     - 0.539 / 0.971%
     - 0.555 / 0.999%
     - 1.52%, met
   * - slices' lumped nodes
     - 2.345 / 3.229%
     - 2.413 / 3.323%
     - see ``signoff/pending``

The slice's trials to gain the last 0.008 points are in run r07; each one
that lowered the drop at the SRAMs broke routing or starved the rows beside
them.
