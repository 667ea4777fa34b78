Design review
=============

The plan was reviewed twice before design work, by reading the requirements
and the plan and working concrete cases through them. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Test names are the testbench's ``+test=``
runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A credit-loop path closed at 960 MHz with 40 ps of reserve is at
       -1.7 ps at 1.0 GHz, and an admission split of 230 + 100 ps needs
       330 ps where 290 ps remain at 1.000 ns. The ``mq_*`` split of
       300 + 700 ps fails at 960 MHz.
     - high
     - Every boundary budget is derived at 1.000 ns (admission and grants
       190 + 90 ps, ``mq_*`` 280 + 620 ps with the top's first register
       beside the slice). The flow times the path classes that an ECO cannot
       restructure against 1.000 ns and keeps at least 55 ps at SS. SLVT
       stays at or below 25% in the base.
     - flat timing script at both periods; placed timing of each level
   * - R2
     - With credit at 600 of a 2,000-cell pool and 900 cells at egress, a
       core reset loses the returns sent during it and the queued
       descriptors. No restart value is right.
     - high
     - ``egr_crd_ready`` is 0 during a core reset, the credit resets to 0 and
       changes only by returns and signed adjustments through one adder.
     - ``core_reset`` run
   * - R3
     - A core reset clears the synchronizer of a raised request, the ring
       answers with an error, and the core then executes the write late and
       leaves a stale acknowledge.
     - high
     - Four-phase handshake. The core-reset flag ends the command with
       error status, and after its reset the core side executes a request
       only after it has seen it low with a refilled synchronizer.
     - ``core_reset`` and ``ring_reset`` runs; ring node unit test
   * - R4
     - A double error in pointer and length bits is flagged and sent, and
       egress frees another packet's buffer and returns the wrong cells.
     - high
     - A flagged copy is for counting only. Recovery is by drain and full
       reclaim, see the second review's case 4.
     - ``ecc`` run
   * - R5
     - A ring clear or read of a counter collides with a copy's read,
       increment and write on the only write port.
     - high
     - The ring access takes the drain bubble, travels down the counter
       pipeline and joins the forwarding compare.
     - ``counters`` run
   * - R6
     - One feed point per bump at a 40 um pitch gives about 2.4% drop at the
       top against its share.
     - high
     - Sources along the M9 straps across each 16 um pad, shares of 0.4% in
       the slice and 1.6% at the top; the top's M8 and M9 mesh at the deck's
       widest straps and closest spacing, bump columns of both rails on the
       slices' centre column, two M7 pairs on that column.
     - sign-off ``ir`` at both levels: the slice meets 0.4% (runs r11, r12 and r14), the
       top meets 1.6% at the slices' lumped nodes with 1.108% (VDD) and
       1.088% (VSS) in the base (runs r11, r12 and r14)
   * - R7
     - With ``egr_ready`` low, a waiting copy's template word lives only on
       the macro outputs, and a ring read of another session changes it.
     - medium
     - The template word is registered at the macro outputs.
     - ``templates`` run
   * - R8
     - A 32-bit ring write into a 256-bit template word or a 64-bit threshold
       word overwrites the rest of the word, as neither macro has a mask.
     - medium
     - Whole-word staging registers, loaded by a read command and committed
       in one cycle.
     - ``templates`` run
   * - R9
     - Two threshold tables stacked need 84 um in a 76 um core, and
       staggered they block the west pins.
     - medium
     - Both tables side by side against the south edge, with a macro-free
       band of at least 30 um along the west edge.
     - floorplan check script in CI; slice congestion map
   * - R10
     - A raw 40-bit sojourn does not fit the 20 bits left in the descriptor.
     - low
     - The sojourn is stored shifted by the scale and saturated to 20 bits.
     - ``limits`` run
   * - R11
     - A 65,535-byte copy with a large snap length gives an IPv4 total length
       of 50 + 65,535, which wraps.
     - low
     - The copy length is the least of length, snap length and 65,485.
     - ``limits`` run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Asynchronously asserted resets reach flops that use reset
       synchronously. Near a clock edge, the ring's busy flop and
       response flop can see the core-reset flag differently, so no response
       is sent, and SRAM enable and address flops can be partly reset.
     - high
     - Each ``reset_sync`` captures the pin asynchronously and passes both
       assertion and release through two plain flops of the receiving clock.
       The core-reset flag in the ring domain is made the same way. Ring read
       data sit in flops without reset.
     - sign-off ``crossings`` (reset scheme); ring node unit test with a core
       reset near a ring edge. RTL simulation cannot show metastability.
   * - 2
     - Credit returns from before a core reset arrive afterwards and
       overcommit the pool, or cells are lost for good.
     - high
     - Return enable (``CONTROL[8]``) resets to 0, and returns are discarded
       and counted until software sets it. Software drains egress, reclaims
       the pool's buffers, sets return enable and adds the full pool.
     - ``core_reset`` run
   * - 3
     - Removing credit during traffic can take an unsigned count below zero,
       where it wraps, or loses cells when clamped.
     - high
     - The credit is signed (-65,536 to 65,535). Grants need the credit to
       cover the candidate, returns repay a negative count, and an
       adjustment beyond the range ends in error status.
     - ``arbiter`` run
   * - 4
     - The raw word of an uncorrectable descriptor cannot identify its
       buffer, and only the last such descriptor is kept.
     - medium
     - Recovery no longer rests on the raw word: software stops sampling,
       drains slice and egress, reclaims every mirror-pool buffer and
       restores the full credit. The raw word and slot are for diagnosis.
     - ``ecc`` run (flags, counters and diagnosis registers)
   * - 5
     - The bank of a single grant was open, so bank 0 could fill while bank 1
       stays empty and a later pair gets only one grant.
     - medium
     - Grants alternate strictly between banks in grant order, across single
       and double grants.
     - ``arbiter`` and ``backpressure`` runs
   * - 6
     - A ring command in the first cycle after ring reset is dropped by a
       node still in reset, and the host waits forever.
     - medium
     - A registered ``ring_in_ready`` output, 0 until every node has left
       reset and while a command is outstanding.
     - ``ring_reset`` run
