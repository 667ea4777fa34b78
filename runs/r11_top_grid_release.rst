r11: the top's grid at the deck's limits, and the clean sign-off of release 1.0
================================================================================

Runs r09 and r10 left the top's static drop open in both revisions: sign-off
draws each slice's current at one node of each of its 16 M6 pin straps, all
on the slice's centre column, and with the grid of run r08 (a 2.0 um M8 and
M9 strap of each rail every 10 um, one M7 pair of 0.544 um on that column,
bumps of the two rails in columns 20 um apart) the worst node read 2.35%
(VDD) and 3.23% (VSS) at 960 MHz against the top's 1.6% share. The vias onto
the node already read 1.80 to 3.09%, so the current had too few paths from
the bumps down to the slices' centre column.

Changes
-------

Three attempts at the same cause, each judged by ``signoff run
signoff/mod_engine.toml --only power,ir`` on a trial layout of its own (run
r07 holds the first, trials A to E). The grid of this run:

- M8 and M9 at the deck's widest strap, 2.0 um, and closest spacing, 1.0 um
  on M8 and 1.333 um on M9, the two rails alternating: a strap of each rail
  every 6.0 um on M8 and every 6.666 um on M9, where r08 had one every 10 um.
- Bump columns of both rails every 40 um, one of them on the slices' centre
  column at x = 93.714 um, and the M9 straps offset so that every 16 um pad
  covers two straps of its rail, each modelled as five points 3.5 um apart
  (``scripts/bump_sources.py`` writes them from the grid settings, and
  ``make feed-points`` fails where they no longer follow).
- Two M7 pairs, 0.544 um wide, on each slice's centre column, where r08 had
  one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Setup at 1.000 / 1.0416 ns (flow), hold at FF
     - Lumped slice node, VDD / VSS at 960 MHz
   * - r09 (grid of r08)
     - 2.0 um pair every 10 um, one M7 pair, bumps of the two rails in
       columns 20 um apart
     - +37.5 / +79.1, +10.1 ps
     - 2.345 / 3.229%
   * - F
     - the mesh above, bumps of both rails on the same columns, VDD rows at
       y = 20 + 40j, VSS at 40 + 40j, one M7 pair
     - +53.1 / not read, +10.1 ps
     - 1.420 / 1.546% (``u_slice1`` / ``u_slice3``)
   * - G (committed)
     - as F, VDD rows at y = 28 + 40j and VSS at 8 + 40j, two M7 pairs
     - +20.6 / +62.2, +10.4 ps
     - see the clean run below

Trial F left 0.054% of margin on VSS at 960 MHz; the slices draw 2.9% more
at 1.000 ns, which would leave the revision at about 1.59%. Trial G moves
the bump rows, so that no row has to be pulled in at the die's north edge
(F's last VSS row stood at 438 rather than 440 um), and doubles the M7 path
on the centre column. Trial G's layout in the working tree is the one that the
clean run below rebuilt. Its route left 0 violations; sign-off's slack check
on it read +66.2 ps setup and +9.9 ps hold at 960 MHz.

A first drop run of trial G in the working tree read 0.64% (VDD) and 0.89%
(VSS) with the top at 48.76 mW: the slice's run beside it had been made with
``--only power``, and the top's run then took the slices as drawing only
what their Liberty states. That figure leaves the slices out and is not used
here.

The clean run
-------------

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` ran on a
fresh clone at commit a5f7a9f with an empty build folder: both levels of the
base, the ECO rounds of the 1.0 GHz revision and both levels of the
revision. The clone has no lock folder beside it, so lock and record were
not applicable there; ``signoff run --only lock`` passes in the working tree
for both levels and both revisions, and the slice's recorded figures equal
those of ``runs/signoff.csv`` as committed. The base layouts equal trial G's,
byte for byte, and the slice's equals run r09's.

Release runs (``signoff run --release``) went beside it in the same build
folder. With three top runs at a time the machine ran out of memory, and the
kernel stopped the base top's and the revision top's whole runs (exit 137).
Apart from that, the parasitics-only run of the top was given ``--record``
and failed on it, as it records no figure; its parasitics were written and
the top's ECO round read them (commit f179444 keeps ``SIGNOFF_ARGS`` from
partial runs). The two top runs were made again in the same build folder,
with the commands that ``make signoff`` gives, after a swap file was added,
and the revision's release run of the top was stopped to make room for them.
The top's figures below are those of the runs made again. Those two runs
had not finished at this hand-in (started 21:44, still in their drc, mutant
and clock checks at 00:10 UTC), so their verdicts and the figures that only
their final report holds are not in this record. The own checks were run
with the targets that ``make signoff`` calls, on the parasitics and drop
solutions that those runs had already written.

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice, base
     - mod_engine, base
     - mod_slice, raise
     - mod_engine, raise
   * - verdict
     - SIGNOFF PASS, 27 passed
     - no verdict at hand-in: 20 checks passed and none failed (ir, slack and gatesim among them); drc, mutants, clocks, exceptions, constrained, sdc, levels, goals and record were still running
     - SIGNOFF OPEN, 26 passed, open: frozen, goals (tool)
     - no verdict at hand-in: 25 checks passed and none failed by 00:18 UTC (ir, slack, frozen, gatesim and clocks among them); drc, mutants, levels, goals and record were still running
   * - setup slack, worst mode and corner
     - +88.1 ps
     - slack check passed, figure not read (run unfinished)
     - +46.5 ps
     - slack check passed, figure not read (run unfinished)
   * - hold slack, worst mode and corner
     - +10.4 ps
     - passed, not read
     - +10.4 ps
     - passed, not read
   * - port register skew (limit 52 ps, 50 ps in the raise)
     - 8.0 ps
     - not reached
     - 8.0 ps
     - not reached
   * - static drop, VDD / VSS (share 0.4% slice, 1.6% top)
     - 0.377 / 0.375%
     - 1.108 / 1.088% at ``u_slice3``
     - 0.388 / 0.385%
     - 1.141 / 1.120% at ``u_slice3``
   * - power on the workload, TT
     - 56.2 mW
     - 273.4 mW
     - 57.8 mW
     - power check passed, figure not read
   * - mutants caught, all / control
     - 29 of 30, 19 of 20
     - not finished
     - 29 of 30, 19 of 20
     - not finished

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, base, SS at 1.0416 ns
     - setup wns 70.0 ps (egress inputs), hold 31.8 ps; every path class at
       least 70.0 ps against 55 ps (admission inputs 70.9, grants 111.7)
   * - flat timing, base netlists, SS at 1.000 ns
     - setup wns 28.4 ps (egress inputs)
   * - flat timing, FF
     - hold wns 9.9 ps (base), 10.4 ps (raise)
   * - flat timing, raise, SS at 1.000 ns
     - setup wns +28.4 ps (egress inputs)
   * - port registers, flat
     - 1,037 clock pins, spread 19.4 ps at SS and 12.6 ps at FF (limit 30 ps)
   * - equivalence of the routed slice, and of each round's netlists
     - EQUIVALENT (31 s; 19 s and 19 s)
   * - scan shift, gate level
     - 12 chains of the slice and 64 of the engine pass
   * - four-state reset
     - 3 signals of the slice and 28 of the engine, no unknown after reset
   * - SLVT share by count
     - 2.0% (slice), 4.2% (top) in both revisions
   * - cells added or moved by the rounds
     - 0 of 43,849 (slice), 1 of 54,893 (top), against 3%
   * - top's own cells in sign-off's solution (``ir-top-cells``)
     - 0.644% (VDD), 0.893% (VSS) in the base; 0.662% and
       0.923% in the raise; against 1.6%
   * - top's ends of the vias onto the slices, spread current
       (``ir-top-landing``, base)
     - at most 0.240% (VDD) and 0.202% (VSS), both at ``u_slice3``
   * - floorplan, pins, channels and scan settings of both levels
     - every item passes

Release runs
------------

``signoff run --release`` ran in the clone's build folder at a5f7a9f, each
level with ``-j 2`` or ``-j 3`` beside the whole runs. The lock was not
applicable there, as in the whole runs.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Verdict
     - Failed or not reached
   * - ``mod_slice``, base
     - SIGNOFF PASS, 28 passed (record included)
     - none
   * - ``mod_engine``, base
     - stopped after 3 h 5 min, no verdict: 20 checks passed (ir, slack,
       routing, gatesim among them), none failed
     - not reached: drc, mutants, clocks, exceptions, constrained, sdc,
       levels, goals, record; its last clock audit would have run past the
       session's hand-in
   * - ``mod_slice``, raise
     - SIGNOFF FAIL, 27 passed
     - frozen, goals (the release bars take no pending row)
   * - ``mod_engine``, raise
     - stopped after 4 minutes to make room for the whole runs; not run again
     - every check
