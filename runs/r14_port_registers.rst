r14: port registers of both levels, and the revision's own checks
=================================================================

Flat timing compared the clock arrival at 1,037 registers chosen by name,
most of them in the first link stages, which sit at no port of the engine,
and the 1.0 GHz revision's own checks left out scan shift, the floorplan and
scan checks and the drop at the slices' pin straps. Run r14 measures the
spread on the registers behind every port and signs off both revisions with
the full set of own checks.

Cause
-----

Flat timing now takes the port registers as the fanout of every input port
and the fanin of every output port, through the slices, as the hand-off
views do: 3,761 ``clk_core`` clock pins (1,297 at the top, 616 in each slice)
and 164 ``clk_ring`` pins. On layouts built at commit 6a9077d, whose flow
files are those of runs r11 to r13, with parasitics-only sign-off runs of
both levels, they spread over 34.1 ps at SS, against 30 ps::

    FAIL  flat_SS_ports.tsv, clk_core: 3761 port registers (1297 top, 2464 slices), late arrival 439.0 ps (u_slice0/adm_verdict_port[225]$_DFF_P_/CLK) to 473.1 ps (u_egress_output.skid_data[465]$_DFFE_PP_/CLK), spread 34.1 ps against 30.0 ps
    PASS  flat_FF_ports.tsv, clk_core: 3761 port registers (1297 top, 2464 slices), late arrival 273.1 ps (u_slice0/adm_verdict_port[224]$_DFF_P_/CLK) to 301.6 ps (u_slice3/adm_verdict_port[277]$_DFF_P_/CLK), spread 28.4 ps against 30.0 ps

The slices take the top's trunk one after the other, so their registers
are clocked at 443.1, 449.4, 454.0 and 459.8 ps on average at SS, against
466.4 ps for the top's port registers. The clock tree stage delays a
slice's clock pin by a buffer only when its registers are a whole 15 ps step
early, and ``u_slice0`` was 8.6 ps early on the stage's estimate, so it took
none.

Fix
---

The stage now adds a buffer whenever it brings the slice nearer the mean
arrival at the top's registers, and the buffer is a ``BUFx12f_ASAP7_75t_L``.
A ``BUFx4_ASAP7_75t_L`` moved ``u_slice0`` by 30 ps and a
``BUFx8_ASAP7_75t_L`` by 20 ps on the estimate, well past the target; the
``BUFx12f_ASAP7_75t_L`` moved it by 11.4 ps. ``u_slice0``'s ``clk_core`` and
the ``clk_ring`` pins of ``u_slice0`` and ``u_slice2`` took one each. The
slice's layout does not change.

.. list-table::
   :header-rows: 1

   * - Port registers, flat, sign-off's extraction
     - Before (layouts of commit 6a9077d)
     - After (run r14)
   * - ``clk_core`` at SS, spread
     - 34.1 ps (439.0 to 473.1)
     - 24.8 ps (441.9 to 466.7)
   * - ``clk_core`` at FF, spread
     - 28.4 ps (273.1 to 301.6)
     - 25.4 ps (275.4 to 300.9)
   * - ``clk_ring`` at SS and FF, spread
     - 5.2 and 4.5 ps
     - 5.2 and 5.0 ps
   * - flat setup WNS at 1.0416 / 1.000 ns, SS
     - +70.0 / +28.4 ps
     - +62.8 / +21.2 ps (admission inputs)
   * - flat hold WNS, FF
     - +9.9 ps
     - +10.4 ps

What ran
--------

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` ran on a fresh clone at commit 17357af with an empty
build folder, from 04:39 UTC on 2026-12-23, beside the lock folder, with
sign-off 1.6d. Both levels' ECO rounds now read a parasitics-only sign-off
run of the base, so the revision's runs went beside the base's. The release
runs below started once it had ended.

The layouts took 6 minutes. The slice's final DEF equals that of the build at
commit 6a9077d, byte for byte, since the change leaves the slice alone. The top's clock tree stage put one ``clkdelay`` buffer on
``u_slice0``'s ``clk_core`` pin and one on the ``clk_ring`` pins of
``u_slice0`` and ``u_slice2``::

    clock: u_slice0/clk_core registers at 463.1 ps against 460.3 ps, 1 delay buffers
    clock: u_slice1/clk_core registers at 463.9 ps against 460.3 ps, 0 delay buffers
    clock: u_slice2/clk_core registers at 472.6 ps against 460.3 ps, 0 delay buffers
    clock: u_slice3/clk_core registers at 480.7 ps against 460.3 ps, 0 delay buffers

The flow's last report of the top reads setup +57.5 / +15.9 ps at 1.0416 /
1.000 ns and hold +11.0 ps at FF, against +62.2 / +20.6 and +10.4 ps in run
r13, with no router violation. Neither ECO round found a path under the
margins, so both revised layouts equal the base's, byte for byte
(``runs/eco_rounds.rst``, section *On the base of run r14*).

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
     - SIGNOFF FAIL, 27 passed, failed: frozen, goals; open: levels
   * - setup slack, worst mode and corner
     - +88.1 ps
     - +59.8 ps (``adm3_verdict[15]`` into ``u_slice3``)
     - +46.5 ps
     - +18.2 ps (the same path)
   * - hold slack, worst mode and corner
     - +10.4 ps
     - +10.9 ps
     - +10.4 ps
     - +10.9 ps
   * - port register skew, SS (limit 52 ps, 50 ps in the raise)
     - 8.0 ps
     - 11.6 ps over 1,297
     - 8.0 ps
     - 11.6 ps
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
   * - placed cells, wire length, router violations, DRC
     - 43,843, 302,002 um, 0, 0
     - 55,226, 570,297 um, 0, 0
     - as the base
     - as the base
   * - mutants caught, all / control
     - 29 of 30, 19 of 20 (3 and 92 survive)
     - 28 of 30, 19 of 20 (7, 18 and 101 survive, 28 proved equivalent)
     - as the base
     - as the base
   * - time of the whole run
     - 21 min
     - 58 min
     - 22 min
     - 60 min

The top revision's run failed on its frozen check and the goal that reads
it. The round had changed no cell at the top either, so sign-off's frozen
check stopped with "frozen.start is the final layout itself", as it does at
the slice, and ``signoff/pending`` had no row for the top yet.
``make signoff`` therefore ended with status 1, on that run alone. Commit
15da3c1 lists the two items as tool rows. The clone was brought to that
commit, which differs from 17357af in ``signoff/pending`` alone, and that run
alone was started again on the same build folder, from 06:11 UTC, with
``-j 5`` and its own output folder::

    signoff run signoff/mod_engine_raise.toml -D build_root=build -D revision=raise -j 5 --out build/mod_engine/raise/signoff-rerun --record

It gave SIGNOFF OPEN, 27 passed, open: frozen, goals and levels, in 64
minutes, with the figures of the first run.

Own checks
----------

``make signoff`` ran the base's own checks after the base top's whole run
and the revision's after the revision top's; both sets passed (status 0).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - 1.0 GHz revision
   * - flat timing, SS, setup at 1.0416 / 1.000 ns
     - +62.8 / +21.2 ps (admission inputs); every path class at least
       62.8 ps at 1.0416 ns, against 55 ps
     - the same
   * - flat timing, hold
     - +31.8 ps at SS, +10.4 ps at FF
     - the same
   * - port registers of both levels, ``clk_core``, SS / FF (limit 30 ps)
     - 24.8 / 25.4 ps over 3,761
     - the same
   * - port registers of both levels, ``clk_ring``, SS / FF
     - 5.2 / 5.0 ps over 164
     - the same
   * - equivalence with the RTL
     - routed slice EQUIVALENT
     - both rounds' netlists EQUIVALENT
   * - scan shift, gate level
     - 12 chains of the slice and 64 of the engine pass
     - 12 and 64 chains of the revised netlists pass
   * - four-state reset
     - 28 signals of the engine's RTL and 3 of the slice netlist, no unknown
       after reset
     - 3 signals of the revised slice netlist (``make eco-reset-sim``, run
       alone after ``make signoff``, commit acd5a39)
   * - SLVT share by count
     - 2.0% (slice), 4.6% (top)
     - the same
   * - cells added or moved by the rounds
     -
     - 0 of 43,849 (slice), 0 of 55,234 (top), against 3%
   * - floorplan and scan checks
     - every item passes on both placed levels
     - every item passes on both revised layouts
   * - top's own cells in sign-off's solution (``ir-top-cells``)
     - 0.644% (VDD), 0.893% (VSS), against 1.6%
     - 0.662% and 0.922%
   * - top's ends of the vias onto the slices (``ir-top-landing``)
     - at most 0.240% (VDD) and 0.202% (VSS), at ``u_slice3``
     - at most 0.247% and 0.208%

``make views-base`` and ``make views-raise`` ran after ``make signoff`` in the
same build folder and wrote and checked the views of both levels and both
revisions (status 0); the integration notes' clock table comes from the base
views.

Release runs
------------

The base's release runs went from 06:11 UTC beside that rerun, on the same
clone at commit 15da3c1 and in the same build folder, each with a folder of
its own::

    signoff run signoff/mod_slice.toml --release -j 3 --out build/release/mod_slice
    signoff run signoff/mod_engine.toml --release -j 5 --out build/release/mod_engine

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``mod_slice``, base
     - SIGNOFF PASS, 29 passed (lock and record included), 41 min
   * - ``mod_engine``, base
     - SIGNOFF PASS, 30 passed (lock, level check and record included),
       67 min

The base passes the release bars at both levels. No release is declared on
it, because the ``make signoff`` of commit 17357af ended with status 1.

Not run
-------

- Release runs of the 1.0 GHz revision, which fail on the tool rows, since
  the release bars take no pending row.
- A second ``make signoff`` at a commit with the top's tool rows, which
  would end with status 0 if the rerun above holds; no release is declared
  until one has.
- Four-state reset of the revised slice netlist ran alone after ``make
  signoff`` (``make eco-reset-sim``, added at commit acd5a39); the revised
  top netlist has no four-state reset check, as the base's has none either.
