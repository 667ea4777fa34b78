bench_mutants: the surviving mutants and an exact bench model
==============================================================

The last whole sign-off runs of both levels left five mutants that every
bench run survived, two of the slice's draw and three of the top's. None of
them can change an output of the design. Two are proved equivalent to the RTL
by the equivalence checker. The other three lie in the free lists, where the
proof ran out of its budget, so they stay survivors, each with the reason
below. In the same work the bench's model lost most of its tolerance. It
held credit returns, ring adjustments and full banks to a range of cycles and
then followed the pins; it is now held to the exact cycles of the design and
follows the pins only for the two outcomes that the clock crossing of the
ring leaves free, as the section Outcomes left free of Interface of the
mirror-on-drop engine lists them.

Surviving mutants
-----------------

Each mutant was first applied to a copy of the RTL in the build folder, on
the drawn instance alone (``tests/mutants/mutate.py``), and the bench was run
on it (``tests/mutants/run_bench.sh``, into ``build/mut-final``). All five
pass every one of the 11 runs with the bench of this work, as they did before
it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Change
     - Verdict
   * - slice, all 3
     - ``from_return`` of bank 0's free list never set: a returned slot goes
       through the list instead of straight into the prefetch
     - survivor: no answer from the proof after 1,414 s
   * - slice, control 92
     - the same on bank 1's free list
     - survivor: no answer after 1,410 s
   * - top, all 7
     - bit 1 of ``adjust_sum`` inverted in ``u_slice0``
     - proved equivalent, 4 s
   * - top, all 18
     - ``write_command`` of the copy counters loads in every cycle
     - proved equivalent, 5 s
   * - top, control 101
     - on a take, bank 1's first prefetch entry of ``u_slice1`` always takes
       the second entry, even when that is not valid
     - survivor: no answer after 1,415 s, nor after 6,734 s

Mutant 7 changes ``adjust_sum`` by two, and its only use is the range check
against -65,536 and 65,535. Both bounds are multiples of four, so no sum
crosses a bound when bit 1 flips, and the check gives the same answer.
Mutant 18 loads ``write_command`` while the write stage is empty, and every
use of it (``command_done``, the written value, the captured count) waits for
``write_valid``, which follows ``read_valid`` one cycle later.

The three free-list mutants cannot change an output either, for reasons that
the proof would have to find across the whole slice:

- Mutants 3 and 92 hold a returned slot one cycle in the list before it
  enters the prefetch. A take needs a ready bank two cycles earlier, and the
  ready flag keeps one slot in hand while the last cycle's grant may still
  take one, so the prefetch never runs dry in that cycle. The order of the
  slots handed out stays that of the returns.
- Mutant 101 loads a stale index only on a take with one slot prefetched and
  a returned slot arriving, when the index that the list saw one cycle before
  differs from the returned one. Both banks hand out their slots in the same
  order, and grants alternate between them, so every bank 1 slot follows the
  bank 0 slot of the same index in the mirror queue. The index that the list
  saw one cycle before a bank 1 return is therefore always the returned one.
  On bank 0 the same change is caught.

The proofs (``tests/mutants/prove.sh``) take mutants 7 and 18 at their own
modules and the free-list mutants at the arbiter and descriptor path joined
(``tests/mutants/proof/grant_path.sv``), because the arbiter alone decides
which bank each grant takes. The macro wrapper of the proofs passes address
and data pins only while their enable is 1, as the macro model reads them.
The three bad cases that must be refuted are refuted:

.. list-table::
   :header-rows: 1

   * - Bad case
     - Verdict
   * - bit 16 of ``adjust_sum`` inverted
     - not equivalent, 9 s
   * - ``write_command`` never loaded
     - not equivalent, 3 s
   * - mutant 101 on both free lists of the slice
     - not equivalent, 114 s, with a difference on bank 0's write address
       446 cycles after reset

One free list alone, with the slots given back in the order they were taken
(``tests/mutants/proof/free_list_alone.sv``, run by hand with the same
wrapper), gave no answer for mutant 3 after 517 s either, nor in 480 s each
with the registers that no reset sets coupled between the two designs or
chosen after the reset.

Random comparison (``tests/mutants/compare.sh``, three seeds of 800,000
cycles each, with densities from idle to flooded and ``mq_ready`` from 0 to
100%) found no cycle in which an output of the arbiter and descriptor path
differs for mutants 3, 92 and 101. In each seed the unchanged design sent
125,000 to 163,000 returned slots of each bank straight into the prefetch, the
case in which mutants 3 and 92 act. It made 39,679 to 56,681 takes on bank 0,
but none on bank 1, in which the change of mutant 101 would load another
index. The same mutant on both lists differs in 795,978 to 799,447 cycles of
each seed.

The backpressure run gained a phase in which each pipe alone fills its banks
and egress then takes a word every cycle, so that every returned slot meets
the next grant of its bank, the case that the free-list mutants touch.

Sign-off's mutant check drew the same mutants again from the RTL of this
branch (``signoff run signoff/mod_slice.toml --only mutants -j 4 --out
build/mut-slice``, and ``signoff/mod_engine.toml`` into ``build/mut-top``).
Both draws hold the same mutants, number by number and change by change, as
the last whole runs: 50 of the slice, and 51 of the top, one of which the
command proved equivalent and replaced. The survivors are the same five:

.. list-table::
   :header-rows: 1

   * - Level
     - all, caught or hung
     - control, caught or hung
     - survivors
     - time
   * - slice (``build/mut-slice``)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 3, 92
     - 365 s
   * - top (``build/mut-top``)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 7, 18, 101
     - 735 s

The only verdict that moved is the top's mutant 14 (``!ring_slot`` stuck at 0
in the pick enable, so that no copy is ever picked), which hung the ecc run
before and now fails run ``random, seed 1`` at the first egress word that the
drain model expects and that never comes::

    ERROR at 9834.4 ns: egr_valid 0 (pipe 3) after edge 9438 is not what the drain model allows

Mutant 29 of the top
--------------------

One whole sign-off run of the top let this mutant survive, and another run of
the same RTL and bench caught it::

    survivor 29 (all): rtl/session_table.sv:67: u_session_table.sequence_table[1497] inverted in 'if (read_select[session]) begin', in the logic of u_session_table.sequence_table (Yosys's $mux, pin A, bit 25 of 32)

Bit 1497 is bit 25 of the sequence number of session 46. Pin A of the mux is
the value that a row keeps while ``read_select`` does not select it, so the
mutant inverts that bit at every core edge at which session 46 is not
selected. ``read_select`` is loaded from the session that D1 reads next, and
while no copy is picked it keeps the session of the last copy. A read of the
row, by a copy at D1 or by a ring access to ``SEQ``, therefore sees the bit
inverted when an odd number of unselected edges has passed since the row was
last selected.

No run had sent a copy of sessions 8 to 62 through egress, so session 46 was
read only by the register sweep of the counters run, once after its write and
once after a core reset. Both reads come through the ring, and the core edge
at which each one acts is set by the crossing, so the verdict depends on the
clock period. On the bench before this change the counters run fails on the
mutant at 1.0416 ns and passes at 1.0 ns.

The counters run now ends with a sequence sweep. Every session gets a
template, a snap length of ``session + 1`` bytes and a sequence number of
``{session, 26'h3FF_FFFC}``, so that its copies carry through bit 25. Pipe 0
then sends one 100-byte drop a cycle on classes 1 to 47, mapped first onto
sessions 0 to 46 and then onto sessions 17 to 63, with each class alternating
with the next one as ``a b a b a a b b``, while egress is always ready. Two
copies of one session on consecutive edges check the increment. Two copies
two edges apart, with another session's copy between them, leave exactly one
edge at which the row is not selected, so a bit that flips there shows in the
second header whatever the parity of the earlier ring accesses. The model
predicts every header exactly. The run counts both kinds of pair for each
session and fails a session that misses either, which keeps the check from
being lost quietly if the drain timing changes. Every session had at least 2
of the first kind and 3 of the second. All 64 ``SEQ`` registers are then read
through the ring.

.. list-table::
   :header-rows: 1

   * - Clock period
     - counters run, bench before
     - counters run, this bench
   * - 1.0416 ns
     - fails, 2 errors (register sweep)
     - fails, 11 errors (8 of them in egress headers)
   * - 1.0 ns
     - passes
     - fails, 16 errors (15 of them in egress headers)

The first error of the sweep at 1.0 ns, where nothing else catches the
mutant, is the second copy of session 46 in a split pair::

    ERROR at 107286.0 ns: egress word 623 (pipe 0, lane 0, granted at edge 107274) differs, seen/expected: byte38=b9/bb

The mutant was applied with ``tests/mutants/mutate.py top-all-29 --out
build/rtl-mut29`` and the bench run on the copy with
``tests/mutants/run_bench.sh --rtl build/rtl-mut29 --out build/mut29-final``.
The run at 1.0 ns used the same binary with ``+test=counters +period_ns=1.0``.
On the unchanged RTL all 11 runs pass (``run_bench.sh --out
build/bench-final``), and so does the counters run at 1.0, 1.05 and 1.2 ns.
The counters run in the simulator, with the options of ``tools/sim.sh`` and
``+test=counters``, passes on the RTL at 1.0416 ns and fails on the mutant at
1.0 ns with the same first error. Sign-off's bench check passes with 15 of 15 items
(``signoff run signoff/mod_engine.toml --only bench -j 3 --out
build/bench-check``, 10.5 s of simulation).

The sweep adds 23,172 core cycles to the counters run (87,324 before, 110,496
after, 91 us and 115 us simulated), most of them in ring writes. The run took
2.5 to 2.8 s of processor time before and 3.2 to 4.1 s after, on a machine
shared with other work.

Sign-off's mutant check of the revision's draw, which had kept mutant 29 in
run r10, then ran alone with this bench (``signoff run
signoff/mod_engine_raise.toml --only mutants -j 3``). It caught 28 of 30 (one
more proved equivalent) and 19 of 20, and the survivors are 7, 18 and 101
again. The whole runs r09 and r10 used the bench before the sweep.

Weaknesses found in the bench:

- Copies used sessions 0 to 7 only, so the sequence numbers, snap lengths and
  templates of sessions 8 to 62 never reached an egress header. The sweep now
  sends copies of all 64.
- The register sweep reads each ``SEQ`` and ``SNAP_LEN`` once a pass through
  the ring, at an edge parity that the crossing chooses, so it cannot catch a
  stored bit that flips at every unselected edge. The same fault on snap
  length (bit 9 of session 46, applied by hand to a copy in
  ``build/rtl-snap46``, not in the mutant script) passes the register sweep
  at 1.0 ns and fails the sequence sweep at its first split pair, with
  ``byte17=96/61`` in the IPv4 total length. Each snap length of the sweep is
  below the packet length, so that any change of it reaches the header.
- The sweep covers rows read by copies at D1. Rows selected by a ring slot
  between two copies still act at an edge that the crossing chooses, and the
  other tables that hold their value under a write enable (``SESSION_MAP``,
  the slice registers) were not reviewed for the same blind spot.

Bench model
-----------

A credit return that transfers at edge ``t`` now counts for the grants after
edge ``t+6``, which the design has, instead of anywhere after edges ``t+4`` to
``t+7``. A drain model steps each slice's queue, read, check and output
stages, the two link stages and the drain buffer, the round-robin pick, D1 to
D3 and the egress register, from the grants and ``egr_ready``. It gives each
bank's ready flag exactly, so a refusal for a full bank is predicted rather
than allowed, and ``egr_valid`` and the pipe of each egress word are checked
every cycle. A top ring access that takes a drain bubble branches the model
into every cycle of its window, and egress and the grants prune the branches;
no run needed more than seven at once. An access that is answered without
error must have had its bubble in one of them.

The model followed the pins in these slice cycles with candidates, before
(the bench of commit c74805e, whose runs printed the cycles with candidates and
those with one allowed outcome) and after (the sign-off bench run
``build/bench-top``, which ``run_bench.sh`` matches):

.. list-table::
   :header-rows: 1

   * - Run
     - before
     - after
     - after, of which adjustment / bubble
   * - workload
     - 0 of 3,776
     - 0 of 3,776
     - 0 / 0
   * - arbiter
     - 2,391 of 8,281
     - 54 of 8,281
     - 54 / 0
   * - random, seed 1
     - 885 of 5,576
     - 43 of 5,576
     - 43 / 0
   * - random, seed 2
     - 1,180 of 6,136
     - 29 of 6,136
     - 29 / 0
   * - core_reset
     - 3,138 of 7,269
     - 0 of 7,263
     - 0 / 0
   * - ring_reset
     - 8,375 of 19,349
     - 0 of 19,349
     - 0 / 0
   * - ecc
     - 0 of 20
     - 0 of 20
     - 0 / 0
   * - counters
     - 0 of 130
     - 0 of 130
     - 0 / 0
   * - templates
     - 115 of 775
     - 0 of 775
     - 0 / 0
   * - limits
     - 0 of 916
     - 0 of 916
     - 0 / 0
   * - backpressure
     - 13,654 of 15,325
     - 0 of 17,356 (new phase included)
     - 0 / 0

Every run now prints its count, and the drain model's bubble cycles, largest
number of states and cycles of disagreement with egress, at its end. No
tightening found a miss of the design: every run passes.

Each new check was seen to fail on a bad model (``tests/mutants/model_cases.sh``):

.. list-table::
   :header-rows: 1

   * - Bad model
     - Run
     - First failure
   * - return counted after edge ``t+5``
     - arbiter
     - ``adm_grant 000000 ... model allows 001001``
   * - return counted after edge ``t+7``
     - arbiter
     - ``adm_grant 001000 ... model allows 000000``
   * - ready flag without the one-slot caution
     - backpressure
     - ``adm_grant 000000 ... model allows 000010``
   * - two-entry stages that never fill their skid entry
     - random, seed 1
     - ``egr_valid 1 (pipe 1) after edge 9456 is not what the drain model allows``
   * - a drain bubble that never falls
     - counters
     - ``top access to 023f answered, yet the drain model saw no cycle for its bubble``

The sign-off command's bench and coverage checks pass on both levels with the
bench of this branch (``signoff run signoff/mod_engine.toml --only
bench,coverage -j 4 --out build/bench-top``, and ``signoff/mod_slice.toml``
into ``build/bench-slice``). Every run ends with ``BENCH PASS``, and the
figures of the workload run are unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - top, last whole run
     - top, this branch
     - slice, last whole run
     - slice, this branch
   * - all runs in the simulator
     - 19.8 s
     - 19.9 s
     - 16.8 s
     - 17.8 s
   * - line coverage
     - 99.5%
     - 99.5%
     - 99.3%
     - 99.3%
   * - branch coverage
     - 99.2%
     - 99.2%
     - 98.9%
     - 98.9%
   * - ``bench_cycles`` (workload)
     - 25,232
     - 25,232
     - 25,232
     - 25,232
   * - ``egress_per_kcycle``
     - 1,000
     - 1,000
     - 1,000
     - 1,000

Not run
-------

Gate simulation was not run here, because this build folder holds no
netlists. The drain model starts from its reset value at the edges that the
bench counts as reset and judges egress only from the fifth of them, as the
rest of the bench does. As a stand-in, the sign-off bench binary of
``build/bench-top`` ran all 11 runs on the RTL from all ones and from three
random starts (Verilator's reset values 1 and 2 with seeds 1 to 3, logs in
``build/randstart``): all 44 end with ``BENCH PASS``.

Sign-off's mutant check was not run again after the sequence sweep, so the
draw's own verdict for mutant 29 is not confirmed, and which clock period
each of the two whole runs applied was not looked up. The sweep was not run
on a netlist.

The proofs of mutants 3 and 92 were given 1,500 s each. Mutant 101 was given
1,500 s and then 7,200 s, and both times the checker used up its budget
without finding a relation between the registers of the two designs. The
proofs keep their job files beside the scripts, which therefore hold the
checker's options; the job kept for mutant 101 is that of the longer run.
