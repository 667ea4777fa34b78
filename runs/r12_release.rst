r12: clean sign-off of both revisions, release runs and release 1.0
====================================================================

Run r11 changed the top's grid and signed off the base slice, but its two
top runs did not finish before that session's hand-in, so neither top
revision had a verdict and release 1.0 was not declared. This run repeats
the whole sign-off at commit b670c60, with no change to RTL, constraints,
flow or settings since run r11, and runs the release bars beside it.

What ran
--------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` ran on a fresh clone at commit b670c60 with an empty
build folder, from 00:42 UTC. The clone stood beside the lock folder, so
sign-off's lock check compared the project with the lock in every whole
run. Both levels of the base, the ECO rounds of the 1.0 GHz revision and
both levels of the revision were built and signed off in that one command.
The layouts took 12 minutes. The slice's and the top's final DEF and the
slice's GDS equal those of run r11, byte for byte, and so do the revision's
DEFs. The ECO rounds' logs repeat run r11's figures
(``runs/eco_rounds.rst``, section *On the base of run r11*).

The four release runs went beside it in the same build folder, each with
``-j 3`` and a folder of its own under ``build/release``, as soon as their
inputs existed. The slice's release runs started from the built layouts.
The top's release runs read the slice's report of the whole run of their
revision, as the top's configurations name it, so they started once that
run had ended::

    signoff run signoff/mod_slice.toml --release -j 3 --out build/release/mod_slice
    signoff run signoff/mod_engine.toml --release -j 3 --out build/release/mod_engine
    signoff run signoff/mod_slice_raise.toml -D build_root=build -D revision=raise --release -j 3 --out build/release/mod_slice_raise
    signoff run signoff/mod_engine_raise.toml -D build_root=build -D revision=raise --release -j 3 --out build/release/mod_engine_raise

Up to six sign-off runs went at a time, and from 02:46 to 03:08 UTC four
of them were on the top. Sampled each minute from 01:49 UTC, the machine
used at most 47 GB of memory and 16 GB of swap (at 03:48); no run ran out
of memory. Each top run's clock audit of one mode took two to two and a
half hours with the cores busy, where run r09's took 73 minutes on an idle
machine. The release runs, with three jobs each, ran the audits of the two
modes one after the other; the whole runs, with four, ran them side by
side.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice, base
     - mod_engine, base
     - mod_slice, raise
     - mod_engine, raise
   * - verdict
     - SIGNOFF PASS, 28 passed (lock included)
     - SIGNOFF PASS, 29 passed (lock and level check included)
     - SIGNOFF OPEN, 27 passed, open: frozen, goals (tool rows)
     - SIGNOFF OPEN, 29 passed, open: levels (tool row)
   * - setup slack, worst mode and corner
     - +88.1 ps
     - +66.2 ps (``adm3_verdict[17]`` into ``u_slice3``)
     - +46.5 ps
     - +24.6 ps
   * - hold slack, worst mode and corner
     - +10.4 ps
     - +9.9 ps (FF)
     - +10.4 ps
     - +10.8 ps
   * - port register skew, SS (limit 52 ps, 50 ps in the raise)
     - 8.0 ps over 750
     - 15.8 ps over 1,297
     - 8.0 ps
     - 15.8 ps
   * - static drop, VDD / VSS (share 0.4% slice, 1.6% top)
     - 0.377 / 0.375%
     - 1.108 / 1.088% at ``u_slice3``
     - 0.388 / 0.385%
     - 1.141 / 1.120% at ``u_slice3``
   * - power on the workload, TT
     - 56.2 mW
     - 273.4 mW
     - 57.8 mW
     - 281.4 mW
   * - line / branch coverage
     - 99.3 / 98.9%
     - 99.5 / 99.2%
     - 99.3 / 98.5%
     - 99.5% and 99.0%
   * - mutants caught, all / control
     - 29 of 30, 19 of 20
     - 28 of 30 (7 and 18 survive, 28 proved equivalent), 19 of 20 (101
       survives)
     - 29 of 30, 19 of 20
     - 28 and 19 (top, mutant 28 proved equivalent)
   * - placed cells, wire length, router violations, DRC
     - 43,843, 302,002 um, 0, 0
     - 54,885, 570,868 um, 0, 0
     - as the base
     - 54,886, 570,869 um, 0, 0
   * - time of the whole run
     - 53 min
     - 3 h 4 min
     - 65 min
     - 3 h 9 min

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Verdict
     - Failed
   * - ``mod_slice``, base
     - SIGNOFF PASS, 29 passed (lock and record included), 74 min
     - none
   * - ``mod_engine``, base
     - SIGNOFF PASS, 30 passed (lock, level check and record included), 4 h 30 min
     - none
   * - ``mod_slice``, raise
     - SIGNOFF FAIL, 28 passed, 86 min
     - frozen, goals: the two rows of ``signoff/pending`` whose reason
       starts with ``tool:``; the release bars take no pending row
   * - ``mod_engine``, raise
     - stopped at 05:14 UTC, after 2 h 28 min, to give the base top's release run the machine: 22 checks passed (frozen, ir, slack and gatesim among them), none failed
     - none; not reached: drc, mutants, clocks, exceptions, constrained, sdc, levels, goals, faults, record. It was still in its clock audit of ``func``, with the audit of ``shift`` to follow, so it could not have ended before the hand-in; its level check would fail as the whole run's does

The release runs ended at 02:01 (base slice), 03:08 (slice revision) and
06:10 UTC (base top); the revision top's was stopped at 05:14.

Release 1.0
-----------

Release 1.0 is commit b670c60: its ``make signoff`` ended with status 0, the
base is signed off at both levels and passes the release bars, and the
1.0 GHz revision is open only on the three rows of ``signoff/pending``
whose reason starts with ``tool:`` (below). ``make views`` ran after the
whole runs in the same build folder and wrote and checked the views of both
levels and both revisions; the integration notes' clock table comes from
the base views of this run.

Own checks
----------

``make signoff`` ran the base's own checks after the base top's whole run
(all passed, 04:48 UTC) and the revision's after the revision top's whole
run. The revision's were also run at 05:17 UTC, with the same targets, on
the parasitics and drop solution that the revision top's run had written by
then; the figures below are the same in both, but for the run times of
the equivalence proofs (20 s and 18 s in the earlier run).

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
     - hold wns 9.9 ps (base), +10.4 ps (raise)
   * - flat timing, raise, SS at 1.000 ns
     - setup wns +28.4 ps (egress inputs)
   * - port registers, flat
     - 1,037 clock pins, spread 19.4 ps at SS and 12.6 ps at FF in the base
       (limit 30 ps); 19.4 ps at SS in the raise
   * - equivalence of the routed slice, and of each round's netlists
     - EQUIVALENT (18 s; 11 s and 10 s)
   * - scan shift, gate level
     - 12 chains of the slice and 64 of the engine pass
   * - four-state reset
     - 3 signals of the slice and 28 of the engine, no unknown after reset
   * - SLVT share by count
     - 2.0% (slice), 4.2% (top) in both revisions
   * - cells added or moved by the rounds
     - 0 of 43,849 (slice), 1 of 54,893 (top), against 3%
   * - top's own cells in sign-off's solution (``ir-top-cells``)
     - 0.644% (VDD), 0.893% (VSS) in the base; 0.662% (VDD) and 0.923% (VSS) in the
       raise; against 1.6%
   * - top's ends of the vias onto the slices, spread current
       (``ir-top-landing``, base)
     - at most 0.240% (VDD) and 0.202% (VSS), both at ``u_slice3``
   * - floorplan, pins, channels and scan settings of both levels
     - every item passes

Open items
----------

- ``mod_slice_raise:frozen`` and ``mod_slice_raise:goals`` (tool): the
  frozen check stopped again with "frozen.start is the final layout itself"
  (signoff 1.6d, 18 s), as in runs r10 and r11. This is the third attempt.
  The slice's ECO round found no path under the margins at 1.000 ns (setup
  +46.8 ps, hold +10.4 ps on sign-off's parasitics) and changed no cell, so
  the revision's layout is the base's. ``make eco-touched`` stands in with 0
  of 43,849 instances.
- ``mod_engine_raise:levels`` (tool): follows from the rows above, since the
  top's level check needs the slice revision's run to pass.
