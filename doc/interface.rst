Interface of the mirror-on-drop engine
======================================

This page gives every port of ``mod_engine`` and ``mod_slice``, their timing
and reset behaviour, and the outcome wherever two requests meet on one
resource. Field layouts and the register map are in Mirror-on-drop engine:
specification.

Top ports
---------

``p`` is the pipe, 0 to 3. Budgets count from the mean clock arrival at the
port registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     -
     -
     - north
     - core clock
   * - ``clk_ring``
     - in
     -
     -
     - north
     - register ring clock
   * - ``rst_core_n``
     - in
     - async
     -
     - north
     - core domain reset of every level
   * - ``rst_ring_n``
     - in
     - async
     -
     - north
     - ring domain reset of every level
   * - ``adm<p>_valid[3:0]``
     - in
     - core
     - input 650 ps
     - west
     - verdict lane valid
   * - ``adm<p>_verdict[383:0]``
     - in
     - core
     - input 650 ps
     - west
     - four 96-bit verdicts
   * - ``adm<p>_grant[5:0]``
     - out
     - core
     - output 650 ps
     - west
     - grant of verdict lanes 0 to 3 and dequeue lanes 0 and 1, four cycles
       after the verdict or record
   * - ``deq<p>_valid[1:0]``
     - in
     - core
     - input 450 ps
     - west
     - dequeue record valid
   * - ``deq<p>_record[179:0]``
     - in
     - core
     - input 450 ps
     - west
     - two 90-bit dequeue records
   * - ``deq<p>_time[39:0]``
     - in
     - core
     - input 450 ps
     - west
     - dequeue time of both records
   * - ``egr_valid``
     - out
     - core
     - output 500 ps
     - east
     - egress word valid
   * - ``egr_data[639:0]``
     - out
     - core
     - output 500 ps
     - east
     - header in [639:128], descriptor in [127:0]
   * - ``egr_ready``
     - in
     - core
     - input 450 ps
     - east
     - egress accepts; a word transfers when valid and ready are 1
   * - ``egr_crd_valid``
     - in
     - core
     - input 450 ps
     - east
     - credit return valid
   * - ``egr_crd_pipe[1:0]``
     - in
     - core
     - input 450 ps
     - east
     - pipe of the return
   * - ``egr_crd_cells[8:0]``
     - in
     - core
     - input 450 ps
     - east
     - cells returned
   * - ``egr_crd_ready``
     - out
     - core
     - output 500 ps
     - east
     - return accepted; 0 while the core domain is in reset
   * - ``ring_in_valid``
     - in
     - ring
     - input 2.0 ns
     - north
     - ring command valid
   * - ``ring_in_data[53:0]``
     - in
     - ring
     - input 2.0 ns
     - north
     - ring command
   * - ``ring_in_ready``
     - out
     - ring
     - output 2.0 ns
     - north
     - command accepted; a command transfers when valid and ready are 1
   * - ``ring_out_valid``
     - out
     - ring
     - output 2.0 ns
     - north
     - ring response valid
   * - ``ring_out_data[53:0]``
     - out
     - ring
     - output 2.0 ns
     - north
     - ring response
   * - ``scan_en``
     - in
     - shift
     -
     - north
     - scan shift enable, 0 in ``func``
   * - ``scan_in[63:0]``
     - in
     - shift
     -
     - north
     - chain inputs: [15:0] the top's, [16+12p+11:16+12p] slice ``p``'s
   * - ``scan_out[63:0]``
     - out
     - shift
     -
     - north
     - chain outputs, numbered as ``scan_in``

Every output is driven from a register, and every input goes to a register
before any logic that its budget does not cover. The admission and dequeue
pins of pipe ``p`` connect straight to the port registers of ``u_slice<p>``,
and its grants straight from that slice's grant registers.

Slice ports
-----------

The slice's ports keep the top's names without the pipe number:
``adm_valid[3:0]``, ``adm_verdict[383:0]``, ``adm_grant[5:0]``,
``deq_valid[1:0]``, ``deq_record[179:0]`` and ``deq_time[39:0]`` on the west
edge, the clocks and resets, ``scan_en``, ``scan_in[11:0]`` and
``scan_out[11:0]``, and the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``mq_valid``
     - out
     - east
     - descriptor valid, from a register
   * - ``mq_desc[127:0]``
     - out
     - east
     - descriptor, from a register
   * - ``mq_ready``
     - in
     - east
     - top accepts; a descriptor transfers when valid and ready are 1
   * - ``crd_valid``
     - in
     - east
     - credit return valid
   * - ``crd_cells[8:0]``
     - in
     - east
     - cells returned
   * - ``ring_in_valid``, ``ring_in_data[53:0]``
     - in
     - north
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[53:0]``
     - out
     - south
     - ring to the next node, from registers

Slice budgets are derived at 1.000 ns: admission and dequeue inputs and grant
outputs keep 190 ps inside the slice, and ``mq_*`` 280 ps.

Resets
------

``rst_core_n`` resets the core domain of every level and ``rst_ring_n`` the
ring domain. Each can be asserted alone while the other domain runs. Counting
rising edges of the domain's clock from the moment its reset pin rises, logic
runs from edge 5 on, and inputs sampled at edge 5 or later are accepted.
After the pin falls, logic runs at edges 1 and 2 and is in reset from edge 3
on. Each level counts its own edges. When a reset pin changes close to a clock
edge, levels can enter or leave reset one edge apart. A ready output that
faces a port (``egr_crd_ready``, ``ring_in_ready``) is loaded one edge ahead
of the reset. It is 0 after edge 2, so no transfer is
sampled at an edge that logic spends in reset, and after a core reset
``egr_crd_ready`` is 1 from edge 4, so the first return transfers at edge 5.
``ring_in_ready`` also waits four ring cycles after the ring domain runs.

While the core domain is in reset:

- verdicts and records are ignored, ``adm_grant`` is 0, and none of them is
  counted;
- ``egr_valid`` is 0 and ``egr_crd_ready`` is 0, so no credit return
  transfers;
- ``mq_valid``, ``mq_ready`` and ``crd_valid`` are 0;
- the credit returns to 0 and return enable to 0, the mirror queues and free
  lists return to empty and full, and every configuration register returns to
  its reset value;
- SRAM contents (thresholds, templates, copy counters) are kept;
- the ring side of each node ends an outstanding command with error status
  and answers commands for itself with error status.

After a core reset, credit returns that egress still delivers are discarded
until software sets return enable. Software first waits for egress to drain,
reclaims every mirror-pool buffer still allocated, then sets return enable and
adds the full pool with ``CREDIT_ADJUST``.

While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
are 0, every command on the ring is dropped, and the core domains keep
running. ``ring_in_ready`` rises four cycles after the ring domain leaves
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several events of one class in one cycle
     - taken in lane order, verdict lane 0 first; each decision uses its rank
   * - More candidates than grants
     - the rotating scan decides; at most two grants a cycle
   * - Two grants and one free slot
     - banks alternate; the grant whose bank is full is refused, and so is
       any later grant of that cycle
   * - A grant and a pop on one bank
     - both happen; the popped slot returns to its free list and can be
       granted again within four cycles
   * - A return, a ring adjustment and grants in one cycle
     - one update adds all of them; a return never races an adjustment
   * - An adjustment beyond the credit range
     - error status, credit unchanged
   * - Back-to-back copies on one counter
     - forwarding; every copy counts once
   * - A ring counter access against copies on that counter
     - the access takes the drain bubble and the counter pipeline; a read
       includes every copy drained before it, a clear loses none after it
   * - A ring template access against a copy waiting at egress
     - the copy's template word is registered at the macro outputs; the
       access never alters a copy in flight
   * - A ring access to ``SNAP_LEN``, ``SEQ`` or ``COUNTER_CMD`` against the
       copy waiting in D1
     - the access does not wait for a stalled egress; the copy in D1 is
       counted before a ``COUNTER_CMD`` access, and it reads ``SNAP_LEN`` and
       ``SEQ`` after an access to them
   * - A ring threshold write against dequeue records
     - both copies written in one cycle; that cycle's records are not
       checked and are counted
   * - A ring write of one threshold or one template field
     - staged in a whole-word register; neighbours are kept when software
       first reads the word into the staging register
   * - Four slices holding descriptors
     - round-robin pick, one copy per cycle; each slice's order is kept

Exact cycles
~~~~~~~~~~~~

Where the table above or the specification gives a bound, the design has one
exact cycle, and the testbench holds its model to it. Edges are counted on
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Event at edge ``t``
     - Exact outcome
   * - A credit return transfers on ``egr_crd_*``
     - ``crd_valid`` of its slice is 1 after edge ``t+2``, the slice samples
       it at edge ``t+3`` and ``CREDIT`` holds it after edge ``t+5``, so the
       grants on ``adm_grant`` after edge ``t+6`` are the first to count it
   * - A slice pops (reads) a descriptor
     - the slot is in its bank's free count after edge ``t+1`` and the
       bank's ready flag counts it from then on, so a grant into that bank can
       be in the grant registers after edge ``t+2``

Between a slice and egress every stage is exact too. A slice pops whenever
its queue holds a descriptor and the read, check and output stages can move,
and its output register and skid entry form a two-entry stage. The read and
check stages each move when the stage after them has room. The two link
stages and the drain buffer of each slice are two-entry stages whose ready is
a flop, 0 only while the stage's skid entry is full. D1 to D3 move together
while the ready flop of the egress register is 1, and that register takes a
word whenever it is empty or ``egr_ready`` is 1. An empty D1 takes a pick
while D2 and D3 wait. The pops of a slice, and so the ready flags of its
banks, therefore follow from the grants and ``egr_ready`` alone, but for the
drain bubbles below.

Outcomes left free
~~~~~~~~~~~~~~~~~~

Each node crosses between ``clk_ring`` and ``clk_core`` through
synchronizers, so the core cycle at which a ring command acts is not fixed by
the pins. These outcomes are therefore free, and the testbench's model follows
the pins for them and counts how often it does:

- The cycle of a credit adjustment. A ``CREDIT_ADJUST`` write is applied
  at one core edge between its transfer on ``ring_in_*`` and its response on
  ``ring_out_*``. Grants in that window may count it or not, and its status is
  judged on the credit of the cycle before it.
- The cycle of a drain bubble. A top access to ``SNAP_LEN``, ``SEQ``,
  ``TEMPLATE_CMD`` or ``COUNTER_CMD`` takes its one-cycle bubble at one core
  edge in the same window. Egress timing and the pops of every slice shift by
  that cycle.

The ring outcomes below are free for the same reason, and the testbench
accepts either outcome without following the pins:

- a write met by a core reset pulse ends in error status or completes, and a
  write dropped by a ring reset leaves the old or the new value;
- a ring read of a copy counter includes every copy drained before the read
  and may include copies drained while the command crosses;
- a copy counter whose copies are still in flight at a core reset may or may
  not have counted them.
