ECO rounds of the 1.0 GHz revision
==================================

The revision starts from the base layouts of runs r05 (slice, 43,843 placed
cells) and r06 (top, 53,517), built by flow commit 2ac24ad from RTL commit
d9723a5. Each level gets one round (``make eco``), which reads the base's
routed database with the parasitics of the base's whole sign-off run, times
clk_core at 1.000 ns and repairs setup to 15 ps and hold to 10 ps at FF. These
are the flow's own margins, so a round changes cells only where the revision
misses them. Repair may size cells, swap their Vt and add buffers, and hold
buffers go only on endpoints below the margin. The scripts are those of commit
0be445a. The slice's round has not changed since commit 1af5599 and its stage
stayed up to date. The top's round was run again at 0be445a.

Both levels already met the margins at 1.000 ns, so neither round changed a
cell. No endpoint was under the setup or hold margin before the round, and
the lists of endpoints that the rounds write were empty. The round wrote the
same DEF and GDS as the base, byte for byte. This is the expected result on a
base whose flow already times clk_core at 1.000 ns. No second round was
needed.

Rounds
------

Setup is at SS and hold at FF, in the functional mode. "Before" is timed on
the parasitics of the base's sign-off run. "After" is timed on the round's
own extraction of the unchanged layout, which accounts for the small
differences.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS before / after (ps)
     - Setup TNS
     - Hold WNS before / after (ps)
     - Added / moved / resized
     - Equivalence
     - Worst paths, none under the margins
   * - mod_slice, 1
     - +46.8 / +47.1
     - 0 / 0
     - +10.4 / +10.4
     - 0 / 0 / 0
     - EQUIVALENT, 16 s
     - setup ``deq_record[1]`` to ``deq_record_port[1]``. Hold
       ``u_deflect_arbiter.lane_grant[2]`` to ``grant_body[65]`` (scan input)
   * - mod_engine, 1
     - +25.7 / +23.1
     - 0 / 0
     - +11.0 / +12.1
     - 0 / 0 / 0
     - EQUIVALENT, 16 s
     - setup ``u_slice2`` to ``adm2_grant[4]``. Hold
       ``u_link0_first.skid_data[104]`` to ``skid_data[54]`` (scan input)

Lines from the top's round log::

    round round1 before: setup WNS 25.7 ps, TNS 0.0 ps at SS; hold WNS 11.0 ps at FF, 32.1 ps at SS
    round round1: 0 added, 0 removed, 0 resized, 0 threshold swaps, 0 moved, 0 nets to route
    round round1: 0 routing violations left, 0 nets over the antenna ratio
    round round1 after: setup WNS 23.1 ps, TNS 0.0 ps at SS; hold WNS 12.1 ps at FF, 32.2 ps at SS

``make eco-equiv`` proved both rounds' netlists against the RTL, with scan held
off and the slice compared at its pins in the top (34 s for both).
``make eco-touched`` counted 0 of 43,849 slice instances and 0 of 53,525 top
instances added or moved, against the 3% limit. ``make eco-vt-share`` gave
SLVT shares of 2.0% (slice) and 3.8% (top).

Sign-off checks of the round outputs
------------------------------------

Both revisions were judged with ``--only slack,electrical,routing,frozen,goals``
at clk_core 1000 ps, with the design files of commit e230a4f
(``design_raise.json`` and ``designs/mod_slice_raise.json``, which
``scripts/raise_designs.py`` generates from the base's, ``make eco-designs``).

.. list-table::
   :header-rows: 1

   * - Check
     - mod_slice
     - mod_engine
   * - setup WNS, func SS
     - +46.5 ps, ``deq_record[1]`` to ``deq_record_port[1]``
     - +27.7 ps, counter macro 0 ``rdata_out[0]`` to counter macro 1
   * - hold WNS, func FF
     - +10.4 ps
     - +11.0 ps
   * - output setup, func SS
     - +94.3 ps at ``adm_grant[1]``
     - +62.4 ps at ``adm0_grant[4]``
   * - slack, electrical, routing
     - PASS (42, 13 and 6 items)
     - PASS (42, 13 and 6 items)
   * - frozen
     - ERROR
     - ERROR
   * - goals
     - ERROR, period_clk_core_ns 1 passes
     - ERROR, period_clk_core_ns 1 passes
   * - run time
     - 8 minutes
     - 17 minutes

The frozen check stops on both levels with::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The revision's ``final.def`` is a copy of the base's, because the round
changed nothing, and the check refuses to compare a layout with itself. Its
figures (cells_added and the rest) are then missing, so the goal
eco_touched_pct errors too (``this run measured no figure cells_added``). The
goals die_area_um2, bench_egress_per_kcycle and
bench_max_grant_latency_cycles errored only because their checks were left
out of these runs. ``make eco-touched`` gives the count that the goal would
judge, 0.00% at both levels.

Trials with changed cells
-------------------------

To see the round steps, the equivalence check and the frozen check work on a
round that changes cells, the slice's round was run again in a scratch folder
with its hold margin at 15 ps. These layouts are not part of the revision.

.. list-table::
   :header-rows: 1

   * - Trial
     - Round at 0be445a, hold margin 15 ps
     - Earlier draft of the round, hold margin 15 ps
   * - added / moved / resized
     - 475 / 35 / 37
     - 1,185 / 141 / 46
   * - touched, against 3.0%
     - 1.16%
     - 3.02%, fails
   * - setup WNS before / after
     - +46.8 / +36.0 ps
     - +46.8 / +43.1 ps
   * - hold WNS before / after
     - +10.4 / +14.7 ps
     - +10.4 / +14.4 ps
   * - endpoints under 15 ps, before / after
     - 491 / 6
     - not listed
   * - routing violations, antennas
     - 0, 0
     - 0, 0
   * - equivalence (``make eco-equiv``)
     - EQUIVALENT, 11 s
     - EQUIVALENT, 11 s
   * - sign-off frozen, goal eco_touched_pct
     - PASS, 1.1632
     - PASS, fail 3.0244 (at most 3)

Most of the 491 hold endpoints were scan inputs in ``u_descriptor_path``
(166), ``u_sampler_array`` (63) and the verdict input registers (61). The
earlier trial ran an uncommitted draft of the round, which padded hold
without the restriction to endpoints that miss and did not put back the
cells that hold repair had moved, so it added 2.5 times the buffers. The equivalence check
fails as it must on the first trial's netlist with two ring data bits swapped
(``make eco-equiv-bad-case``, NOT-EQUIVALENT, exit 1 after 64 s).

Not run
-------

- The whole sign-off of the revision (``make signoff-raise``), and with it
  gate simulation and power at 1.0 GHz, IR drop, DRC, LVS, the levels check
  and the record. On the new design files, lock and design passed at each
  level, and the top's bench passed all 11 runs at ``+period_ns=1``
  (``clock/clk_core  period_ns is 1.0; the runs applied 1.0 ns``).
- Flat timing of the revision, which needs those whole runs.
- Scan simulation of the revision's netlists.

The figures hold for the base layouts of runs r05 and r06 only. A rebuilt
base needs ``make eco`` again, whose stages follow the content of the base's
database and parasitics.

On the base of run r08
----------------------

The base was rebuilt at commit 1c4b032 with the top's denser power grid (runs
r07 and r08); the slice's layout is that of r05, byte for byte. The rounds ran
again on it, with the parasitics of r08's whole sign-off runs, at the scripts
of this record. On the new top, sign-off's parasitics put 13 grant outputs
under the 15 ps margin at 1.000 ns, so the top's round changed cells.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS before / after (ps)
     - Setup TNS
     - Hold WNS before / after (ps)
     - Added / moved / resized
     - Equivalence
     - Paths
   * - mod_slice, 1
     - +46.8 / +47.1
     - 0 / 0
     - +10.4 / +10.4
     - 0 / 0 / 0
     - EQUIVALENT
     - none under the margins
   * - mod_engine, 1
     - +5.9 / +7.3
     - 0 / 0
     - +9.7 / +10.3
     - 2 / 113 / 486 (26 Vt swaps)
     - EQUIVALENT, 17 s
     - setup of the 13 grant outputs from +5.9 to +14.7 ps
       (``u_slice3`` to ``adm3_grant[5]`` the worst) lifted above the
       margin; hold at the scan inputs of ``u_link0_first.out_data[95]`` and
       ``u_link2_first.out_data[24]`` mended by two hold buffers. After the
       round the worst setup paths are the egress data registers
       (``u_header_builder.d3_template_sum[0]`` to
       ``u_egress_output.egr_data[446]``, +7.3 ps on the round's own
       extraction)

Lines from the top's round log::

    round round1 before: setup WNS 5.9 ps, TNS 0.0 ps at SS; hold WNS 9.7 ps at FF, 31.8 ps at SS
    round round1: 2 added, 0 removed, 486 resized, 26 threshold swaps, 113 moved, 851 nets to route
    round round1: 0 routing violations left, 0 nets over the antenna ratio
    round round1 after: setup WNS 7.3 ps, TNS 0.0 ps at SS; hold WNS 10.3 ps at FF, 32.6 ps at SS

The top's round added or moved 115 of its instances (0.21%, against 3%) and
resized 486 (0.89%). The SLVT share stays at 2.0% (slice) and 4.1% (top) by
count. The "after" figures come from the round's own extraction; the
revision's whole sign-off runs (``make signoff-raise``), which would time it
on sign-off's parasitics, were not run on this base.

On the base of run r09
----------------------

Commit 0031399 repairs the grant outputs' hold on extracted wires alone, so
the top's base layout changed again; the slice's is that of r05, byte for
byte. The rounds ran on the base layouts of r09 built from an empty build
folder in a second clone at the same commit (the two layouts compare equal to
r09's, byte for byte), with the parasitics of sign-off's parasitics check on
them, at 8 threads. The grant outputs now keep +48.0 ps at 1.000 ns on
sign-off's parasitics, so neither round had a setup path to mend.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS before / after (ps)
     - Setup TNS
     - Hold WNS before / after (ps)
     - Added / moved / resized
     - Equivalence
     - Paths
   * - mod_slice, 1
     - +46.8 / +47.1
     - 0 / 0
     - +10.4 / +10.4
     - 0 / 0 / 0
     - EQUIVALENT, 10 s
     - none under the margins
   * - mod_engine, 1
     - +48.0 / +42.8
     - 0 / 0
     - +9.8 / +10.2
     - 1 / 0 / 0
     - EQUIVALENT, 7 s
     - hold at the scan input of ``u_link2_first.out_data[24]`` (+9.8 ps)
       mended by one hold buffer; after the round the worst setup path is
       ``u_header_builder.d3_header[368]`` to
       ``u_egress_output.egr_data[446]``, +42.8 ps on the round's own
       extraction, against +48.0 ps for ``u_slice2`` to ``adm2_grant[4]``
       before it on sign-off's

Lines from the top's round log::

    round round1 before: setup WNS 48.0 ps, TNS 0.0 ps at SS; hold WNS 9.8 ps at FF, 31.6 ps at SS
    round round1: 1 added, 0 removed, 0 resized, 0 threshold swaps, 0 moved, 6 nets to route
    round round1: 0 routing violations left, 0 nets over the antenna ratio
    round round1 after: setup WNS 42.8 ps, TNS 0.0 ps at SS; hold WNS 10.2 ps at FF, 32.4 ps at SS

The cells added or moved are 0 of 43,849 (slice) and 1 of 55,170 (top)
instances, taps and fill left out. The SLVT share is 2.0% (slice) and 3.5%
(top) by count. The slice's revision is its base layout unchanged, and its
``final.def`` equals the base's; the consequence for sign-off's frozen check
is in ``signoff/pending``. The whole sign-off runs of the revision on this
base are run r10.

On the base of run r11
----------------------

Run r11 rebuilt the top with the grid at the deck's limits, so the top's base
layout changed; the slice's is that of r05 again, byte for byte. The rounds
ran within run r11's ``make signoff`` at commit a5f7a9f, from an empty build
folder, at 8 threads: the slice's on the parasitics of the base slice's
whole sign-off run, the top's on those of sign-off's parasitics check of the
base top (``make signoff-parasitics-top``).

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS before / after (ps)
     - Setup TNS
     - Hold WNS before / after (ps)
     - Added / moved / resized
     - Equivalence
     - Paths
   * - mod_slice, 1
     - +46.8 / +47.1
     - 0 / 0
     - +10.4 / +10.4
     - 0 / 0 / 0
     - EQUIVALENT, 19 s
     - none under the margins
   * - mod_engine, 1
     - +35.0 / +31.2
     - 0 / 0
     - +9.9 / +11.1
     - 1 / 0 / 0
     - EQUIVALENT, 19 s
     - hold at the scan input of ``u_link1_first.out_data[121]`` (+9.9 ps)
       mended by one hold buffer; the worst setup path before the round is
       ``adm3_verdict[17]`` to ``u_slice3`` (+35.0 ps on sign-off's
       parasitics), after it ``egr_ready`` to
       ``u_egress_output.egr_data[85]`` (+31.2 ps on the round's own
       extraction)

Lines from the top's round log::

    round round1 before: setup WNS 35.0 ps, TNS 0.0 ps at SS; hold WNS 9.9 ps at FF, 31.8 ps at SS; shift setup 483.1 ps, hold 9.9 ps
    round round1: 1 added, 0 removed, 0 resized, 0 threshold swaps, 0 moved, 6 nets to route
    round round1: 0 routing violations left, 0 nets over the antenna ratio
    round round1 after: setup WNS 31.2 ps, TNS 0.0 ps at SS; hold WNS 11.1 ps at FF, 31.9 ps at SS; shift setup 469.1 ps, hold 11.1 ps

``make eco-equiv`` proved both rounds' netlists against the frozen RTL, 19 s
each. ``make eco-touched`` counted 0 of 43,849 slice instances and 1 of
54,893 top instances added or moved, taps and fill left out, against 3%.
``make eco-vt-share`` gave SLVT shares of 2.0% (slice) and 4.2% (top) by
count. The whole sign-off runs of the revision are in run r11.

Run r12's ``make signoff`` at commit b670c60 ran both rounds again from an
empty build folder on the same base layouts. Their logs give the figures
above line for line, and the revision's DEFs equal run r11's, byte for
byte. ``make eco-equiv`` proved both netlists again (11 s and 10 s).

On the base of run r14
----------------------

Run r14 rebuilt the top with a delay buffer on ``u_slice0``'s clock pin, so
that the port registers of both levels meet within 30 ps
(``runs/r14_port_registers.rst``); the slice's layout equals that built at
commit 6a9077d, byte for byte. The rounds ran within run r14's ``make signoff`` at commit
17357af, from an empty build folder, at 8 threads. Both read the parasitics
of a parasitics-only sign-off run of their base level (``make
signoff-parasitics-slice`` and ``make signoff-parasitics-top``), whose
extraction is that of a whole run, so the revision's runs no longer wait for
the base slice's whole run. The round scripts are unchanged.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS before / after (ps)
     - Setup TNS
     - Hold WNS before / after (ps)
     - Added / moved / resized
     - Equivalence
     - Paths
   * - mod_slice, 1
     - +46.8 / +47.1
     - 0 / 0
     - +10.4 / +10.4
     - 0 / 0 / 0
     - EQUIVALENT
     - none under the margins
   * - mod_engine, 1
     - +28.2 / +24.3
     - 0 / 0
     - +10.9 / +11.0
     - 0 / 0 / 0
     - EQUIVALENT
     - none under the margins

Lines from the top's round log::

    round round1 before: setup WNS 28.2 ps, TNS 0.0 ps at SS; hold WNS 10.9 ps at FF, 31.8 ps at SS; shift setup 501.9 ps, hold 10.9 ps
    round round1: 0 added, 0 removed, 0 resized, 0 threshold swaps, 0 moved, 0 nets to route
    round round1: 0 routing violations left, 0 nets over the antenna ratio
    round round1 after: setup WNS 24.3 ps, TNS 0.0 ps at SS; hold WNS 11.0 ps at FF, 32.0 ps at SS; shift setup 489.8 ps, hold 11.0 ps

Neither round changed a cell, so both revised DEFs and GDS files equal the
base's, byte for byte. ``make eco-touched`` counted 0 of 43,849 slice
instances and 0 of 55,234 top instances added or moved, taps and fill left
out, and ``make eco-vt-share`` gave SLVT shares of 2.0% (slice) and 4.6%
(top) by count. Sign-off's frozen check now stops at the top as it does at
the slice (``signoff/pending``).
