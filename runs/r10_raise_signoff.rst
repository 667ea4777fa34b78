r10: sign-off of the 1.0 GHz revision
======================================

The revision is ECO round 1 of each level (``runs/eco_rounds.rst``, section
*On the base of run r09*) on r09's routed databases. The rounds, their
views and GDS, and the revision's whole sign-off runs ran in a second clone
at commit 0031399 whose base layouts were built from an empty build folder
with the same thread count; both base DEFs compare equal to r09's, byte for
byte. The first round of each level reads the parasitics of sign-off's
parasitics check on those layouts. The whole runs used
``signoff/mod_slice_raise.toml`` and ``signoff/mod_engine_raise.toml`` with
``-D build_root=build -D revision=raise --record``, the slice first.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice, raise
     - mod_engine, raise
   * - verdict
     - SIGNOFF OPEN, 26 passed, open: frozen, goals
     - SIGNOFF FAIL, 27 passed, failed: ir, levels (run before their
       pending rows existed)
   * - setup slack at 1.000 ns, worst mode and corner
     - +46.5 ps
     - +35.2 ps (``egr_ready`` to ``u_egress_output.skid_data[240]``)
   * - hold slack, worst mode and corner
     - +10.4 ps
     - +10.0 ps
   * - port register skew (limit 52 ps)
     - 8.0 ps
     - 19.5 ps
   * - frozen check against the base
     - stops: ``frozen.start is the final layout itself``
     - 9 of 9 items pass, no change to ports, pins, pin order, outline,
       clock tree, logic, M8, V8 or M9
   * - cells added or moved (goal at most 3%)
     - not measured by the command (its frozen check stops)
     - 0.0018%
   * - static drop, VDD / VSS
     - 0.388 / 0.385% (share 0.4%)
     - 2.413 / 3.323% at ``u_slice3``'s lumped node (share 1.6%)
   * - power on the workload, TT
     - 57.8 mW
     - 281.2 mW
   * - mutants caught, all / control
     - 29 of 30, 19 of 20
     - 27 of 30 (one more proved equivalent), 19 of 20
   * - line and branch coverage
     - 99.3 / 98.5%
     - 99.5 / 99.0%

The slice's round found no path under the margins and changed no cell, so
the revision's ``final.def`` equals the base's. The frozen check stops on
that, and the goal on cells added or moved, which reads the frozen check's
figures, stops with it. Both are listed in ``signoff/pending`` as faults of
the command, with ``make eco-touched`` standing in (0 of 43,849 instances
added, moved, resized or removed). A start in the flow's own database format
is refused as well::

    ERROR frozen       0 of 1 items passed, 34 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The top's level check needs the slice revision's run to pass, so it stays
open through the same rows, and the top's drop misses as in the base, with
the slices at 57.79 mW each. The slice's first whole run
ended SIGNOFF FAIL on the same two checks, before their rows existed; the
figures above are from its second whole run, after them, which also wrote
the slice revision's rows of ``runs/signoff.csv``. The top's run read the
first slice run's report, so its level check failed rather than stayed
open.

The top's mutant draw kept mutant 29 (``rtl/session_table.sv`` line 67),
which the base run r09 caught with the same bench and RTL. Its change
toggles one bit of session 46's sequence number in every cycle that the
session is not selected, so whether a run sees it depends on the cycle
parity of the reads.

Own checks of the revision
--------------------------

``make eco-equiv eco-touched eco-vt-share`` after the rounds, and ``make -k
eco-flat-timing ir-top-cells IR_RUN=build/mod_engine/raise/signoff-full``
after the first whole runs, both ended with status 0::

    flat SS, 1.0000 ns: setup wns 42.5 ps (egress_in), hold wns 31.9 ps
      admission_in 46.7, grants_out 59.1, egress_out 64.1, credit_loop 99.8 ps
    flat FF: hold wns 10.0 ps
    port registers: 1037 clock pins, spread 14.0 ps at SS, 7.9 ps at FF
    equivalence: both rounds' netlists EQUIVALENT to the RTL (10 s and 7 s)
    touched: slice 0 of 43,849, top 1 of 55,170 added or moved, against 3%
    SLVT share by count: 2.0% (slice), 3.5% (top), against 35%
    top's own cells: 1.119% (VDD), 1.421% (VSS), against 1.6%

The landing-node check (``ir-top-landing``) was not run on the revision; on
the base it reads 0.539% and 0.971%. Scan simulation of the revision's
netlists was not run; the top's round added one buffer on a scan input.

Release runs
------------

``signoff run --release`` ran in the working tree at commit 4708f95, with
the rows of ``signoff/pending`` and the records of ``runs/signoff.csv`` that
commit 3a451ce then committed and the bench before the sequence sweep, on
r09's layouts (base) and the revision's layouts of this run, each level with ``-j 3`` or ``-j 4`` beside the others. The lock
was compared, and passed, in all four.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Verdict
     - Failed
   * - ``mod_slice``, base
     - SIGNOFF PASS, 29 passed (lock and record included)
     - none
   * - ``mod_engine``, base
     - SIGNOFF FAIL, 29 passed
     - ir
   * - ``mod_slice``, raise
     - SIGNOFF FAIL, 28 passed
     - frozen, goals
   * - ``mod_engine``, raise
     - SIGNOFF FAIL, 29 passed
     - ir, levels

The release bars take no pending row, so every listed item fails there.
Release 1.0 is not declared.

