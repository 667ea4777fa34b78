Mirror-on-drop engine: specification
=====================================

The engine sits beside the four pipes of a 12.8 Tb/s traffic manager. Each
pipe feeds one capture slice (``mod_slice``) with four admission verdicts and
two dequeue records every cycle. A slice samples dropped packets by drop
reason and dequeued packets whose sojourn exceeds their queue's threshold,
grants up to two of them per cycle a place in the reserved mirror pool, and
queues a SEC-DED protected descriptor for each grant. The top
(``mod_engine``) drains the four mirror queues round-robin, prepends a 64-byte
encapsulation header built from a per-session template and sends one header
plus descriptor per cycle to the egress mirror port.

The design is implemented in ASAP7. The base revision is signed off at
960 MHz and the second revision at 1.0 GHz by timing ECO rounds on the frozen
base. The port names and register map below are what you verify against.
The companion document, Interface of the mirror-on-drop engine, gives every
port's timing, reset behaviour and the outcome wherever requests meet on one
resource.

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``mod_engine``
     - one instance
   * - Partition
     - ``mod_slice``
     - hardened once, placed as ``u_slice0`` to ``u_slice3``
   * - Core clock
     - ``clk_core``
     - 1.0416 ns (960 MHz) base, 1.000 ns after the clock raise
   * - Ring clock
     - ``clk_ring``
     - 5.0 ns, asynchronous to ``clk_core``
   * - Resets
     - ``rst_core_n``, ``rst_ring_n``
     - active low, asynchronous at the pins
   * - Modes
     - ``func``, ``shift``
     - in ``shift`` both clocks run at 10 ns and ``scan_en`` is 1
   * - Corners
     - SS, TT, FF
     - setup at SS (0.63 V, 100 C), hold at SS and FF, power and IR drop at TT

Every flop that has a reset uses it synchronously, because no ASAP7 scan flop
has an asynchronous reset. Each level has one ``reset_sync`` per clock domain.
It captures the pin asynchronously in two flops and then passes both
assertion and release through two plain flops of the receiving clock, so
synchronous logic never sees a reset edge between its clock edges. Counting
the rising edges of a clock from the moment its reset pin rises, logic is
still in reset at edge 4 and runs from edge 5 on. Inputs sampled at edge 5 or
later are accepted. After the pin falls, logic runs normally at edges 1 and 2
and is in reset from edge 3 on. A pulse shorter than one clock period is still
captured.

The ``reset_sync`` flops are the only flops with an asynchronous reset, and
the only flops left out of the scan chains.

Slice
-----

A slice can never stall its inputs. A verdict or record on the pins in cycle
``t`` (sampled at the rising edge that ends cycle ``t``) has its grant bit on
``adm_grant`` in cycle ``t+4``, or no grant at all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Verdict lanes 0 to 3
     - Dequeue lanes 0 and 1
   * - E0
     - port registers hold ``adm_valid`` and ``adm_verdict``
     - port registers hold ``deq_valid``, ``deq_record`` and ``deq_time``
   * - 1
     - the sampler of the verdict's reason class decides
     - threshold table read (one copy per lane), sojourn subtract and shift
   * - 2
     - candidate held, cells computed
     - compare with the threshold, class 0 sampler decides, cells computed
   * - 3
     - deflect arbiter picks up to two of the six candidates; grant registers load
     - same
   * - 4
     - descriptor built and SEC-DED encoded
     - same
   * - 5
     - descriptor written into its bank and linked at the mirror-queue tail
     - same

Verdict and dequeue record
~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``i`` of ``adm_verdict`` is ``adm_verdict[96*i+95:96*i]`` and lane ``j``
of ``deq_record`` is ``deq_record[90*j+89:90*j]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Verdict bits
     - Record bits
   * - buffer pointer
     - [23:0]
     - [23:0]
   * - length in bytes
     - [39:24]
     - [39:24]
   * - queue
     - [49:40]
     - [49:40]
   * - drop reason
     - [55:50]
     - none
   * - enqueue timestamp
     - [95:56]
     - [89:50]

``deq_time[39:0]`` is the dequeue time of both record lanes in that cycle.

Reason 0 means that the packet was admitted. It is never a candidate and is
not counted. A reason of ``SAMPLED_CLASSES`` or more is counted in
``HIGH_REASON_COUNT`` and never mirrored.

Samplers
~~~~~~~~

The slice has ``SAMPLED_CLASSES`` samplers (a parameter, 48 to 64). It is
set to 48, the value that brings the slice nearest its cell estimate. Sampler 0 samples late dequeues and sampler ``r`` samples drop reason
``r``. Each has a 16-bit rate ``N`` (register ``SAMPLER_RATE``) and a 16-bit
countdown ``C``.

- ``N = 0``: the sampler is off. Events are ignored and ``C`` holds.
- ``N >= 1``: events of the class are numbered in arrival order. An event is
  selected when ``C = 0`` at its turn, and ``C`` then reloads ``N - 1``.
  Otherwise ``C`` decrements. ``N = 1`` selects every event.
- A write of ``SAMPLER_RATE`` sets ``C`` to ``N - 1`` (0 for ``N = 0``), so the
  ``N``-th event after the write is the first selected. Reset sets ``N`` and
  ``C`` to 0.

Within one cycle the events of a class are taken in lane order (verdict lane 0
first). An event's turn is its rank among that cycle's events of its class.
For a class with ``k`` events in the cycle and countdown ``C``, the event of
rank ``r`` is selected when ``r >= C`` and ``(r - C) mod N = 0``, and the
countdown afterwards is ``C - k`` when ``k <= C``, else
``N - 1 - ((k - C - 1) mod N)``. Class 0 has at most two events a cycle, in
dequeue lane order.

A sampler's decision is final whether or not the candidate is then granted.
A rate write in a cycle with events of its class leaves that cycle's
decisions to the old state and then loads ``N`` and ``N - 1``.

Latency checker
~~~~~~~~~~~~~~~

Each dequeue lane has its own copy of the threshold table: 256 words of four
16-bit thresholds in a ``fakeram_256x64``. Queue ``q`` has its threshold in
word ``q[9:2]``, bits ``16*q[1:0]+15`` to ``16*q[1:0]``.

The sojourn is ``deq_time - timestamp`` modulo 2^40. The record is late when
``sojourn >> SCALE`` is at least the threshold and the threshold is not 0
(``SCALE`` is ``CONTROL[3:0]``, 0 to 15). A late record is an event of
class 0.

The descriptor stores ``min(sojourn >> SCALE, 2^20 - 1)``.

The tables have no reset. Software must write all 256 words before it
enables sampler 0, because an unwritten word reads as garbage.

A ring write of a threshold word writes both copies in one cycle, and a ring
read uses copy 0. Records whose table read falls in such a cycle are not
checked: they are counted in ``THRESH_SKIP_COUNT`` (a write skips valid
records of both lanes, a read valid records of lane 0) and are never late.

Deflect arbiter and pool credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pool credit is counted in 256-byte cells. A candidate needs
``cells = max(1, ceil(length / 256))``. The credit is a signed count from
-65,536 to 65,535 and resets to 0.

In stage 3 the arbiter scans the six lanes in rotating order, starting at the
lane held in its pointer (verdict lanes 0 to 3 are lanes 0 to 3, dequeue lanes
0 and 1 are lanes 4 and 5). It grants the first candidate whose cells do not
exceed the credit, and then the first later candidate whose cells do not
exceed the credit less the first grant's cells. At most two are granted. A
candidate that does not fit is skipped, and a later smaller one can still be
granted. The pointer resets to 0, and after a cycle with grants it moves to
the lane after the last lane granted.

Grants go to the two descriptor banks strictly alternately, in grant order
across cycles, starting with bank 0 after reset. A grant whose bank has no
free slot is refused, together with any later grant of that cycle. Because
descriptors leave in grant order, the banks' occupancies differ by at most
one.

A candidate that is not granted, for lack of credit, for the two-grant limit
or for a full bank, is counted in ``DENY_COUNT`` and is not mirrored, so
``GRANT_COUNT`` plus ``DENY_COUNT`` is the number of candidates. A refused
grant moves neither the pointer nor the bank alternation.

The credit register, the picks and the update close in one cycle, so a
candidate sees the grants of the cycle before. In each cycle::

    credit_next = credit - cells(grant 1) - cells(grant 2) + return + adjust

``return`` is a credit return from the top (``crd_valid``, ``crd_cells``),
taken only while ``CONTROL[8]`` (return enable) is 1, and reaches the credit
two cycles after the slice samples it. Returns that the slice samples
while it is 0 are discarded and counted in ``RETURN_DISCARD_COUNT``. Return
enable resets to 0. A ``CONTROL`` write at a core edge applies to the credit
returns and dequeue records that the slice samples at that edge or later.
``adjust`` is a ring write of ``CREDIT_ADJUST``: a signed
17-bit number of cells. The write ends in error status and changes nothing
when ``credit + adjust`` lies outside -65,536 to 65,535, judged on the credit
of the cycle before the update. Otherwise it is applied in the same update as
that cycle's grants and return. Because grants never take more than the
credit, the count cannot fall below -65,536. A sum above
65,535 saturates there and increments ``CREDIT_OVERFLOW_COUNT``.

A negative credit grants nothing until returns have repaid it. Software can
therefore remove cells during traffic without a race.

Descriptor and SEC-DED code
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - buffer pointer
   * - [39:24]
     - packet length in bytes
   * - [49:40]
     - queue
   * - [89:50]
     - enqueue timestamp
   * - [90]
     - kind: 0 drop, 1 late dequeue
   * - [96:91]
     - class: the drop reason, or 0 for a late dequeue
   * - [116:97]
     - sojourn, shifted by ``SCALE`` and saturated (0 for a drop)
   * - [119:117]
     - ingress lane, 0 to 5

The stored word is 128 bits: data ``d[119:0]`` in bits [119:0], the Hamming
check bits ``c[6:0]`` in bits [126:120] and the overall parity in bit 127.
Data bit ``i`` takes the ``i``-th Hamming position, counting from 1, that is
not a power of two (data bit 0 is position 3, bit 1 is 5, bit 2 is 6, bit 3
is 7, bit 4 is 9). Check bit ``c[j]`` is the XOR of the data bits whose
position has bit ``j`` set. The overall parity is the XOR of all 127 other
bits.

On a read the syndrome is the recomputed check bits XOR the stored ones, and
``p`` is the XOR of all 128 stored bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - ``p``
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error: the bit at the syndrome's position is flipped (syndrome
       0 names the parity bit), ``corrected`` set
   * - not 0
     - 0
     - double error: data passed uncorrected, ``uncorrectable`` set

Register ``ECC_INJECT`` flips one or two bits of the next 128-bit word written
into a bank after it is encoded, and then clears itself. With two grants in
one cycle it hits the first in grant order. A bit named twice is flipped
twice and so stays unchanged. With neither flip bit set, nothing flips and
the register keeps its value.

Descriptor lists
~~~~~~~~~~~~~~~~

Bank ``b`` is two ``fakeregfile_128x64`` macros side by side (low and high 64
bits of the stored word) and holds slots ``128*b`` to ``128*b+127``. A flop
array of 256 eight-bit links holds the next slot of every slot. It serves two
free lists, one per bank, and one mirror queue that keeps grant order across
both banks. Each free list keeps its next two free slots prefetched, so a
grant takes a slot without a lookup. After reset a bank hands out its slots
in ascending order, then freed slots in the order they were freed. Two
grants in one cycle are linked at the tail in grant order.

Because the grant registers stand between the arbiter and the lists, a bank
reports itself ready from flops with one cycle of caution. A bank that was
ready in the previous cycle is ready when it has at least two free slots,
otherwise when it has at least one. A grant takes its slot from the free
count at the edge after its grant registers load. With exactly one free slot
left and no grant taking it, the bank is therefore ready every other cycle. A
descriptor can be popped three cycles after its grant registers load, one
cycle after its bank write. The slot of a popped descriptor is ready for a
grant again two cycles after its read.

A pop reads the head slot, decodes and corrects it, returns the slot to its
bank's free list and offers the descriptor to the top on ``mq_*`` through a
two-entry buffer. One slice alone sustains one descriptor per cycle.

The descriptor offered on ``mq_desc`` is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [119:0]
     - data, corrected where possible
   * - [120]
     - corrected: a single error was corrected
   * - [121]
     - uncorrectable: a double error was found, data as read
   * - [127:122]
     - reserved, 0

No field of an uncorrectable descriptor can be trusted. It is still sent, for
counting only, and egress releases neither its buffer nor its credit. The
slice counts it in ``ECC_UNCORRECTABLE_COUNT`` and keeps the slot and raw word
of the last one in ``ECC_LAST_SLOT`` and ``ECC_LAST_RAW``. These are for
diagnosis only, because a double error can hit the pointer and length. The
slice counts a SEC-DED outcome, and loads ``ECC_LAST_SLOT`` and
``ECC_LAST_RAW``, when the descriptor enters the output register or its skid
entry. These two registers have no reset. They are undefined until the first
uncorrectable descriptor and keep their value through a core reset. To
recover, software sets every sampler rate to 0, waits for the slice and egress
to drain, reclaims every mirror-pool buffer still allocated, and restores the
credit to the full pool with ``CREDIT_ADJUST``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - link
     - two registered two-entry stages per slice on ``mq_*``, the first beside
       the slice's east edge
   * - D0
     - a two-entry buffer per slice; round-robin pick of one slice per cycle,
       session lookup of every buffer head, template macros addressed
   * - D1
     - template word on the macro outputs; snap length and sequence number
       read, sequence number incremented; counter read
   * - D2
     - template word registered at the macro outputs; counter write
   * - D3
     - copy length, IPv4 total length, fields written, template word sum
   * - D4
     - 640-bit egress register with the checksum inserted, and a skid buffer
       on ``egr_ready``

A descriptor that transfers on ``mq_*`` at edge ``m`` reaches the egress
register at edge ``m+6`` when nothing waits ahead of it.

The round-robin pick takes the first slice, after the one picked last, whose
buffer holds a descriptor. After reset, slice 0 is first. Each slice's
descriptors leave in their queue's order.

For each copy the top looks up the session of its class (``SESSION_MAP``),
the session's snap length (``SNAP_LEN``) and sequence number (``SEQ``). The
header carries the sequence number before the increment, and ``SEQ`` then
increments by one modulo 2^32. The copy length is the least of the packet
length, the snap length and 65,485 bytes, so the IPv4 total length cannot pass
65,535.

Egress word and header
~~~~~~~~~~~~~~~~~~~~~~

``egr_data[127:0]`` is the descriptor as received on ``mq_desc`` and
``egr_data[639:128]`` is the 64-byte header, byte 0 in
``egr_data[639:632]`` and byte ``k`` in ``egr_data[639-8k:632-8k]``. Multi-byte
fields are most significant byte first. The template of session ``s`` gives
every byte that is not written. Its first 32 bytes are word ``s`` of template
macro 0, bit 255 being the first bit of byte 0, and the last 32 bytes are word
``s`` of template macro 1.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 13
     - Ethernet header, template
   * - 14 to 33
     - IPv4 header, template except the two fields below
   * - 16, 17
     - IPv4 total length: 50 + copy length
   * - 24, 25
     - IPv4 header checksum, recomputed
   * - 34 to 37
     - GRE header, template
   * - 38 to 41
     - sequence number
   * - 42 to 46
     - enqueue timestamp
   * - 47
     - ``{kind, 0, class[5:0]}``
   * - 48, 49
     - ``{pipe[1:0], 0000, queue[9:0]}``
   * - 50 to 63
     - template

The checksum is the ones' complement of the ones' complement sum of the ten
16-bit words of bytes 14 to 33, with bytes 24 and 25 taken as 0 and the total
length as written.

Copy counters
~~~~~~~~~~~~~

Two ``fakeregfile_128x64`` macros hold a 64-bit count of drained copies for
each pipe and class. Counter ``{pipe, class}`` lies in macro ``pipe[1]`` at
row ``{pipe[0], class}``. Every drained copy counts, including an
uncorrectable one under the class that it carries. The update is a read,
increment and write over two cycles, with forwarding when consecutive copies
hit the same counter. A ring access (``COUNTER_CMD``) takes a one-cycle bubble
from the drain, as every ring access to ``SNAP_LEN``, ``SEQ`` or a template
does, and travels down the counter pipeline in it, reading at the read
stage, writing at the write stage and taking part in the forwarding compare.
A ring read therefore includes every copy drained before it, and a clear loses
none drained after it. The counters are not cleared by reset.

Credit returns
~~~~~~~~~~~~~~

A credit return on ``egr_crd_valid``, ``egr_crd_pipe`` and ``egr_crd_cells``
transfers when ``egr_crd_ready`` is also 1. It is registered and passed to
the slice of its pipe on ``crd_valid`` and ``crd_cells`` within four cycles.
``egr_crd_ready`` is 0 while the top's core domain is in reset and 1
otherwise, so one return can transfer every cycle.

Register ring
-------------

The ring is a parallel bus on ``clk_ring`` with one register stage per node,
in the order top node, ``u_slice0``, ``u_slice1``, ``u_slice2``,
``u_slice3``, and back to the top's ``ring_out_*``. A command transfers on
``ring_in_valid`` when ``ring_in_ready`` is 1. ``ring_in_ready`` is 0 while
the ring domain is in reset, for four cycles after it leaves reset (so every
node has left reset) and while a command is outstanding, which is from its
transfer until its response leaves on ``ring_out_valid``. It is 1 again in
the cycle after the response's cycle on ``ring_out_valid``. After a ring reset
it is 1 from the eighth ring edge after ``rst_ring_n`` rises.

.. list-table::
   :header-rows: 1

   * - Bits of ``ring_*_data``
     - Field
   * - [31:0]
     - data: write data, or read data in a response
   * - [47:32]
     - register address
   * - [50:48]
     - hop count: 0 top, 1 to 4 ``u_slice0`` to ``u_slice3``
   * - [51]
     - write
   * - [52]
     - response
   * - [53]
     - error status, in a response

A node that receives a command with hop count 0 executes it and then forwards
it as a response, with the read data (0 for a write) and the status. Every
other node forwards a command with its hop count decremented, and forwards a
response unchanged. A command with a hop count above 4 leaves ``ring_out``
as a command, unexecuted.

A node crosses into ``clk_core`` with a four-phase request and acknowledge
handshake through two-flop synchronizers, and holds address and data stable
while the request is high. The ring side raises a request only while the
synchronized acknowledge is 0. An unmapped address, a read of a write-only
register and a write of a read-only one end in error status.

Resets and the ring:

- A reset of the core domain sets a flag in the ring domain, captured
  asynchronously and passed through two ring-clock flops on both edges. While
  the flag is set a node ends an outstanding command with error status and
  answers new commands for itself with error status at once.
- After its own reset the core side executes a request only after it has seen
  the request at 0, in a sample taken once its synchronizer has refilled. A
  request raised before the reset is therefore never executed late. The core
  side is ready for a request only from the 29th core edge after
  ``rst_core_n`` rises, and a command that arrives earlier waits in the node.
- A command that ends in error status has changed no register. It may have
  written an SRAM word, because a core reset does not clear the SRAMs, so
  software repeats such a write.
- A reset of the ring domain alone brings the ring side to idle and drops
  every command on the ring. The core side drops a half-finished handshake
  when the request falls. A write that the core side had already started
  still completes, without a response.

An error response carries the command's address and write bit, hop count 0
and data 0. A write response carries data 0. The reset rules above rely on
``clk_core`` running faster than ``clk_ring``, as it does in ``func`` (a core
period of at most the ring period after a core reset, and at most twice the
ring period after a ring reset, given the four-cycle ``ring_in_ready``
hold-off). Normal traffic works at any ratio.

Slice registers
~~~~~~~~~~~~~~~

Addresses are word addresses. Unused bits read 0. Counters are 32 bits, wrap,
and are cleared by a write of any value. A clear in the same cycle as events
leaves the count at that cycle's number of events.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x534C0001
   * - 0x0001
     - ``CONTROL``
     - RW
     - [3:0] ``SCALE``, [8] return enable
   * - 0x0002
     - ``CREDIT``
     - R
     - credit, sign-extended to 32 bits
   * - 0x0003
     - ``CREDIT_ADJUST``
     - W
     - [16:0] signed number of cells added
   * - 0x0004
     - ``ECC_INJECT``
     - RW
     - [6:0] first bit, [7] flip first, [14:8] second bit, [15] flip second
   * - 0x0005
     - ``ECC_LAST_SLOT``
     - R
     - [7:0] slot of the last uncorrectable descriptor
   * - 0x0008 to 0x000B
     - ``ECC_LAST_RAW``
     - R
     - raw stored word of that descriptor, bits [31:0] first
   * - 0x0010
     - ``GRANT_COUNT``
     - RW
     - grants
   * - 0x0011
     - ``DENY_COUNT``
     - RW
     - sampled candidates refused
   * - 0x0012
     - ``HIGH_REASON_COUNT``
     - RW
     - valid verdicts with a reason of ``SAMPLED_CLASSES`` or more
   * - 0x0013
     - ``THRESH_SKIP_COUNT``
     - RW
     - valid records not checked
   * - 0x0014
     - ``CREDIT_OVERFLOW_COUNT``
     - RW
     - saturated credit updates
   * - 0x0015
     - ``RETURN_DISCARD_COUNT``
     - RW
     - credit returns discarded
   * - 0x0016
     - ``ECC_CORRECTED_COUNT``
     - RW
     - descriptors corrected
   * - 0x0017
     - ``ECC_UNCORRECTABLE_COUNT``
     - RW
     - uncorrectable descriptors
   * - 0x0100 + c
     - ``SAMPLER_RATE``
     - RW
     - [15:0] rate of class ``c`` (``c`` below ``SAMPLED_CLASSES``)
   * - 0x0200 to 0x0203
     - ``THRESH_STAGE``
     - RW
     - [15:0] threshold ``k`` of the staged word
   * - 0x0204
     - ``THRESH_CMD``
     - W
     - [7:0] word, [8] 1 writes the staged word into both copies, 0 reads
       copy 0 into the staging register

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x4D4F4401
   * - 0x0010
     - ``COPY_COUNT``
     - RW
     - copies transferred on ``egr_*`` (clear by write)
   * - 0x0011
     - ``RETURN_COUNT``
     - RW
     - credit returns transferred on ``egr_crd_*``, also those that a slice
       discards (clear by write)
   * - 0x0100 + c
     - ``SESSION_MAP``
     - RW
     - [5:0] session of class ``c``
   * - 0x0200 + s
     - ``SNAP_LEN``
     - RW
     - [15:0] snap length of session ``s``
   * - 0x0300 + s
     - ``SEQ``
     - RW
     - next sequence number of session ``s``
   * - 0x0400 to 0x040F
     - ``TEMPLATE_STAGE``
     - RW
     - staged 64-byte template, word ``k`` holding bytes ``4k`` to ``4k+3``
       (byte ``4k`` in [31:24])
   * - 0x0410
     - ``TEMPLATE_CMD``
     - W
     - [5:0] session, [8] 1 writes the staged template, 0 reads it into the
       staging register
   * - 0x0500
     - ``COUNTER_CMD``
     - W
     - [7:0] counter ``{pipe, class}``, [9:8] 0 read, 1 read and clear, 2 clear
       (3 ends in error status at once, without a drain bubble)
   * - 0x0501, 0x0502
     - ``COUNTER_LO``, ``COUNTER_HI``
     - R
     - count captured by the last read

A ``THRESH_CMD``, ``TEMPLATE_CMD`` or ``COUNTER_CMD`` response is sent only
once its macro access is done, so a read of the staging or counter registers
that follows sees the result. Configuration registers are in the core domain
and return to 0 at a core reset. So do the slice's event counters,
``COPY_COUNT``, ``RETURN_COUNT``, ``COUNTER_LO``, ``COUNTER_HI``,
``THRESH_STAGE`` and ``TEMPLATE_STAGE``.

Planned size
------------

The planned size of each level is what synthesis makes of it at
``SAMPLED_CLASSES`` = 48. It replaces the first estimates of 22,000 cells per
slice and 16,000 for the top's own logic. The flow lays out the flat netlist
of each level. To show where the cells go, ``make unit-sizes`` synthesizes
both levels a second time with every module kept in place with its own
ports, and counts the flops, logic cells and cell area of each unit, a unit
being one RTL module under its parent. Nothing is optimized across a module
border in that run, so it has more cells than the flat one for almost the
same area. Use the flat counts as the size of a level and the unit counts to
compare units. The engine is four slices and the top's own logic, and its
counts leave out the SRAM macros, which are listed apart.

.. include:: unit_sizes.rst

Layout adds buffers and the clock trees. The routed counts below are those of
run r09, one ``make signoff`` from an empty build folder on the same RTL. The
top grows far more than the slice, mostly by hold buffers (10,707 for its
10,721 flops) and by a buffer on each of its 3,246 port bits.

.. list-table:: Routed size
   :header-rows: 1

   * - Figure
     - Slice (run r09)
     - Top own logic (run r09)
     - Engine
   * - standard cells, routed
     - 43,843
     - 55,162
     - 230,534
   * - against the flat synthesis
     - +17.2%
     - +50.0%
     - +23.7%
   * - hold buffers
     - 3,872
     - 10,707
     - 26,195
   * - timing and slew repair buffers
     - 1,481
     - 3,842
     - 9,766
   * - port buffers
     - 881
     - 3,246
     - 6,770
   * - clock tree buffers
     - 200
     - 532
     - 1,332

What the units hold
~~~~~~~~~~~~~~~~~~~

Each bit that a unit holds costs more than its flop. ASAP7 has no flop with an
enable, so a register that keeps its value has a multiplexer in front of
every bit. The one flop that synthesis may use (``DFFHQN``, because the
others have no scan twin) has an inverted output, so in the flat netlists
4,001 of the slice's 6,785 inverters and 5,680 of the top's 8,089 stand
directly behind a flop. The tables give the flops of each large unit as the
RTL defines them, and what its logic does.

.. list-table:: Large units of the slice
   :header-rows: 1

   * - Unit
     - Flops
     - Logic
   * - ``sampler_array``
     - A 16-bit rate and a 16-bit countdown for each of the 48 classes (1,536).
     - For each class, the countdown after up to four events in a cycle, the
       lanes it selects and the load multiplexers. This part repeats for every
       class and holds most of the logic. The rest is the 48-way readback of
       ``SAMPLER_RATE``.
   * - ``descriptor_lists``
     - The link array of 256 slots of 8 bits (2,048), the output register and
       its skid entry (2 x 122), ``ECC_LAST_RAW`` and ``ECC_LAST_SLOT`` (136),
       queue head, tail and count and the slots of the write and read stages
       (90).
     - Mostly the link array: a queue write and a free-list write into each
       half, and three reads (the queue head over 256 slots, each free-list
       head over 128).
   * - ``deflect_arbiter``
     - The fields of the six candidates held for stage 3 (4 x 96 + 2 x 90 +
       2 x 20 = 604), the two grant registers (2 x 119), the cells of each lane
       and of each of the 15 lane pairs (6 x 9 + 15 x 10 = 204), and the credit,
       pending return and adjustment, pointer and event flags (64).
     - The next credit of all 22 outcomes (no grant, six single grants, 15
       pairs) side by side, so that the picks only select one and the credit
       loop closes in a cycle. The fit compares, the rotating scan and the
       two 6-way selects of a 120-bit descriptor.
   * - ``descriptor_builder`` and ``secded_encoder``
     - The two encoded 128-bit bank words (256).
     - Two encoders of 120 data bits, the mask of ``ECC_INJECT`` applied to
       either word, and the steering to the banks.
   * - ``slice_registers``
     - Eight 32-bit event counters (256), the threshold staging register (64),
       the read data (32), ``CONTROL``, ``ECC_INJECT`` and the handshake (25).
     - The counter adders, the address decode and the read multiplexer.
   * - ``mod_slice``
     - The port registers of the verdicts, records, dequeue time and credit
       return (620).
     - The inverters behind the port registers and their reset gates.
   * - ``latency_checker``
     - Both records held for stage 2 (2 x 90), the scaled sojourns (2 x 21)
       and control (5).
     - Two 40-bit subtracts, two shifts by ``SCALE`` and the threshold
       compares.
   * - ``verdict_intake``
     - The four verdicts held for stage 2 (4 x 96) and their valid bits.
     - Mostly inverters behind the held verdicts.

.. list-table:: Large units of the top
   :header-rows: 1

   * - Unit
     - Flops
     - Logic
   * - ``session_table``
     - ``SEQ`` (64 x 32), ``SNAP_LEN`` (64 x 16), ``SESSION_MAP`` (64 x 6) and
       the one-hot row select decoded a cycle ahead (64).
     - The load multiplexer of every table bit, the read of one row of 48 bits
       over 64 rows, the four class lookups and the ring read of the map, and
       the sequence increment.
   * - ``header_builder``
     - ``TEMPLATE_STAGE`` (512), the template in D2 and the held template of
       a stalled D1 copy (384 each, the template bits that no written field
       covers), the header in D3 (496), the descriptor in D1 to D3 (3 x 128)
       and the session, pipe, sequence number, snap length, template sum and
       valid bits (80).
     - The load multiplexers of these registers, the copy length clip, the
       two checksum sums and the staging read.
   * - ``mq_link_stage`` (eight links, four drain buffers)
     - Two 128-bit entries and three control flops in each (259).
     - The output entry's choice of the skid entry, the input or itself, and
       the skid load, for every bit.
   * - ``egress_output``
     - The 640-bit egress register and its 640-bit skid entry (1,280), and
       control (4).
     - The same choice as a link stage, for 640 bits.

Cells that no function needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two groups of flops at the top hold nothing that the engine uses. They are
reasons for an RTL change in a later revision. The RTL of this one is frozen,
so they stay in its layout.

- The reserved descriptor bits [127:122] are 0, but the top carries them in
  174 flops: both entries of the eight link stages (96) and of the four drain
  buffers (48), the descriptor in D1 to D3 of the header builder (18), and
  the egress register and its skid entry (12). Each of these flops also has
  the gates that load it. Links, buffers and header stages of 122 bits, with
  ``egr_data[127:122]`` tied to 0, would remove them.
- ``SESSION_MAP`` holds 64 classes, but at ``SAMPLED_CLASSES`` = 48 no copy
  carries a class above 47, so the 96 flops of classes 48 to 63, their load
  multiplexers and a quarter of the inputs of each class lookup serve no copy.
  A map bounded by ``SAMPLED_CLASSES``, as ``SAMPLER_RATE`` is, would remove
  them.

The slice holds no such flops in its flat netlist. Its ring node keeps the
32-bit write data of a command in both clock domains, but the slice's
registers read only bits 16 to 0, so flat synthesis removes the 30 unread
flops. That is the one unit whose flops differ between the two runs.

Floorplan
---------

The slice is a 1:2 rectangle with its long side east to west. Its core is
sized at first synthesis so that cells and macros fill 52% of it, with a
1.08 um margin to the die on every side. At 48 classes the slice synthesizes
to about 7,785 um2 of cells and macros, so the core is 173.9 by 85.9 um and
the die 176.0 by 88.0 um (run p02). That is larger than the plan's 152 by 76
um, because the slice has 37,000 cells against a first estimate of 22,000.

Its west edge carries the admission, grant and dequeue pins on M4, its east
edge ``mq_*``, ``crd_*``, the clocks, resets and scan pins, its north edge
``ring_in_*`` and its south edge ``ring_out_*``, so the ring runs straight
down the column. The two threshold tables stand side by side against the
south edge, east of the dequeue port registers. The macros stand at least
34 um from the west core edge, so a band of 30 um stays free of macros and
their 2 um halos, and the west pins escape on M2 and M4. The four descriptor
macros stand in two columns against the east edge with their pins facing west
toward the lists. The samplers and the arbiter fill the middle. Signals route
on M1 to M6.

The top is twice as tall as it is wide. Its height is the slice column
(four slices of 88.0 um and three 10 um channels), a 60 um band across the
north and the margins, which gives 445.5 um, and its width is half of that,
222.8 um. That leaves a 4.3 um strip of rows west of the slices for the port
buffers and an east column of about 40 um. The slices stand against the west
edge with ``u_slice0`` at the north, so each pipe's pins lie directly west of
its slice. The template and counter macros stand in the north-east corner and
the egress pins occupy the northern half of the east edge. Each slice's first
``mq_*`` link stage is placed beside its east edge, and the second in the
north band. The top routes signals on M1 to M7, and M8 and M9 carry only
power.

Clocking and power
------------------

``clk_core`` enters at the north edge and runs down a trunk between the slice
column and the east column, with a tap at each slice's clock pin and at the
top's register groups. The top's tree is balanced against the slices'
insertion delay from their timing views, so registers at both levels meet
within 30 ps. A slice whose registers are clocked early gets delay buffers
(``BUFx12f_ASAP7_75t_L``, about 12 ps each at SS) on its clock pin until they
lie within half a buffer of the mean arrival at the top's registers. SRAM
clock pins hang on the register tree.

Each slice has M1 followpins, M2 rails and M5 and M6 straps, which are also
its power pins. The top reaches them with M7 straps, with two M7 pairs at
M7's widest strap on each slice's centre column, and runs a mesh on M8 and M9
at the deck's widest straps and closest spacing, 2.0 um straps of the two
rails alternating. Bump columns of both rails stand every 40 um, one of them
on the slices' centre column, with the rails' bumps alternating every 20 um
along each column; the drop analysis models each 16 um pad as source points
along the two M9 straps of its rail that it covers. The 2% static drop per rail is
shared as 0.4% in the slice and 1.6% at the top. Macro power for the analysis
is 2.5 mW per 128x64, 3 mW per 256x64 and 4 mW per 64x256 macro.

Budgets
-------

Every boundary budget is derived at 1.000 ns so that it holds in both
revisions. At 1.000 ns an admission input leaves
``1000 - 650 - 30 (uncertainty) - 22 (setup) - OCV`` or about 290 ps, shared
as 190 ps in the slice and 90 ps at the top. Grants use the same split. The
``mq_*`` link gives 280 ps to the slice and 620 ps to the top, whose first
register stands beside the slice's east edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top own
   * - SRAM macros
     - 6
     - 4
   * - admission in, pin to slice port register
     - 190 ps
     - 90 ps
   * - grants, slice register to pin
     - 190 ps
     - 90 ps
   * - ``mq_*``, slice register to the top's first register
     - 280 ps
     - 620 ps
   * - static IR drop per rail
     - 0.4%
     - 1.6%
   * - SLVT share in the base
     - at most 25%
     - at most 25%

The clock raise takes 41.7 ps from every setup slack. The base flow therefore
times the path classes that an ECO cannot restructure (the credit loop, the
free-list prefetch, the template read and the boundary paths) against
1.000 ns, and leaves at least 55 ps of setup slack on them at SS at 960 MHz.

Scan replaces every flop but the reset synchronizers with ``SDFH`` cells, in
chains of at most 800 flops that each stay in one clock domain and one level.
A slice has 12 chains on its own ``scan_in[11:0]`` and ``scan_out[11:0]``.
The top has 16 chains of its own on ``scan_in[15:0]`` and ``scan_out[15:0]``
(about 10,500 flops, so 15 chains in ``clk_core`` and one in ``clk_ring``),
and passes slice ``p``'s chains through ``scan_in[16+12p+11:16+12p]`` and
``scan_out[16+12p+11:16+12p]``.
