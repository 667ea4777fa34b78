r13: the revision's tool rows again, and the revision top's release run
=======================================================================

Run r13 rebuilt the layouts from an empty build folder, tried the
sign-off rows of ``signoff/pending`` whose reason starts with ``tool:`` a
fourth time, and ran the release run of the top's 1.0 GHz revision, which
run r12 had stopped for time. It ran on a fresh clone at commit 26565d0,
beside the lock folder. That commit differs from release 1.0 (b670c60) in
the README, the documents under ``doc``, the records under ``runs`` and the
wording of ``signoff/pending``, and in no RTL, constraint, flow, ECO or
sign-off configuration file. It was not one ``make signoff``: the steps
below were called one by one, so its figures do not replace those of
release 1.0. Sign-off ran as ``signoff 1.6d``, the version of runs r11 and
r12.

What ran
--------

All from 06:25 UTC on 2026-12-22, with ``THREADS=8`` and ``SIGNOFF_CORES=4``:

- ``make gds-slice views-slice`` and ``make gds-top``: the layouts of both
  levels, in 5 and 7 minutes. The flow's last reports repeat run
  r12's: slice setup +88.2 / +46.6 ps at 1.0416 / 1.000 ns and hold
  +10.4 ps at FF; top +62.2 / +20.6 ps and +10.4 ps; no router violation
  at either level.
- The base's parasitics for the ECO rounds came from partial sign-off runs,
  ``signoff run signoff/mod_slice.toml --only parasitics`` and the same for
  the top (the extraction of a whole run), so that the rounds need not wait
  for the base slice's whole run. ``make eco-slice eco-top`` then ran with
  ``ECO_BASE_RUN_mod_slice=signoff-parasitics ECO_BASE_TARGET_mod_slice=
  ECO_BASE_TARGET_mod_engine=``. The rounds repeat run r12's: the slice's
  changed no cell; the top's added one hold buffer (hold at FF +9.9 to
  +10.8 ps before detailed routing, setup at SS +31.2 ps after it).
- ``make signoff-base-slice`` and ``make signoff-raise-slice`` side by side
  (whole runs, 53 minutes each).
- ``signoff run signoff/mod_slice_raise.toml -D build_root=build -D
  revision=raise --only frozen`` on its own, in 18 s, before the whole run.
- ``make eco-touched eco-equiv``.
- From 07:32 UTC, once the slice revision's whole run had written the
  report that the top's configuration names::

      signoff run signoff/mod_engine_raise.toml -D build_root=build -D revision=raise --release -j 8 --out build/release/mod_engine_raise

  with no other sign-off run on the machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``mod_slice``, base, whole run
     - SIGNOFF PASS, 29 passed (lock and record included)
     - setup +88.1 ps, hold +10.4 ps, 56.2 mW, 302,000 um of wire, as in
       run r12
   * - ``mod_slice``, raise, frozen check alone
     - SIGNOFF PARTIAL, open: frozen
     - stopped with "frozen.start is the final layout itself", 17 s
   * - ``mod_slice``, raise, whole run
     - SIGNOFF OPEN, 28 passed, open: frozen, goals
     - setup +46.5 ps, hold +10.4 ps, 57.8 mW; frozen stopped as above;
       the goal ``eco_touched_pct`` found no figure ``cells_added``, the
       other three goals passed
   * - ``mod_engine``, raise, release run
     - SIGNOFF FAIL, 30 passed, failed: levels (2 h 5 min)
     - setup +24.6 ps, hold +10.8 ps, 281.4 mW, as in run r12; frozen, goals, drc, mutants and clocks passed; the level check failed because the slice revision's run says OPEN
   * - ``make eco-touched``
     - passed
     - 0 of 43,849 instances (slice), 1 of 54,893 (top) added or moved,
       against 3.0%
   * - ``make eco-equiv``
     - passed
     - both rounds' netlists equivalent to the RTL (17 s and 16 s)

Tool rows
---------

- ``mod_slice_raise:frozen`` and ``mod_slice_raise:goals``: the fourth
  attempt ended as the three before it (runs r10, r11 and r12). The
  slice's round changed no cell, so the revision's DEF equals the base's,
  and the check refuses a start equal to the layout it judges; the goal on
  cells added or moved reads its figure from that check. Both rows stay
  open with ``make eco-touched`` standing in.
- ``mod_engine_raise:levels``: the release run failed this check alone, since the slice revision's whole run says OPEN on the rows above; every other check of the revision top passed, clock audit, drc and mutants included.

Not run
-------

The base top's whole and release runs, the revision top's whole run and
the own checks of run r12 (flat timing, scan, reset, Vt share, drop
stand-ins) were not run again, and run r12's figures stand for them. The
layouts were not compared byte for byte with run r12's, whose build folder
is gone; the flow's reports, the ECO rounds' logs and the sign-off figures
above repeat run r12's.
