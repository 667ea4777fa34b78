Register ring node
==================

Every level has one ring node (``ring_node``) between its ring ports and its
register block. The node is one register stage of the ring on ``clk_ring``.
A command with hop count 0 is taken by the node and executed in the core
domain, and every other word is passed on in the next ring cycle. A command
has its hop count decremented on the way, and a response passes unchanged. The
word layout is given in *Mirror-on-drop engine: specification*, section
*Register ring*.

Commands and responses
----------------------

The node sends a command of its own into ``clk_core`` with a four-phase
request and acknowledge handshake. It holds write, address and data in ring
registers while the request is high, and raises the request only while the
synchronized acknowledge is 0. The core side copies the command into its own
registers, pulses ``access_valid`` and waits for ``access_done``. It then
holds the read data and status and raises the acknowledge. The ring side takes
them, lowers the request and sends the response. The core side lowers the
acknowledge when it sees the request fall.

The response keeps the command's write bit and address, has hop count 0,
response bit 1 and the error bit from ``access_error``. Its data field holds
the read data of a successful read and is 0 for a write and for every error
response.

The response leaves in a cycle in which the node forwards nothing. If a word
arrives in the cycle in which the response is ready, the word is forwarded
and the response leaves one cycle later. Only one command is outstanding on
the ring, so you will not see this in normal traffic. A command for the node
that arrives while it still has one of its own is answered with an error
response at once, and the first command carries on.

The table counts rising edges of the named clock, each from the event in the
row above. One more edge is possible wherever a synchronizer's first flop
resolves late.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Edges
   * - Word on ``in_*`` to ``out_*`` (forwarded, or an error answered at once)
     - ring
     - 1
   * - Own command sampled to request high, with the handshake idle
     - ring
     - 0 (the same edge)
   * - Request high to ``access_valid`` high
     - core
     - 3
   * - ``access_valid`` to ``access_done``
     - core
     - 0 or more, set by the register block
   * - ``access_done`` sampled to acknowledge high
     - core
     - 0 (the same edge)
   * - Acknowledge high to response on ``out_*``
     - ring
     - 3, plus 1 for each cycle that forwards a word
   * - Response sent to acknowledge low
     - core
     - 3
   * - Acknowledge low to the next request allowed
     - ring
     - 3

With the clocks of the specification (5.0 ns ring, 1.0416 ns core) and
``access_done`` in the cycle of ``access_valid``, a command on ``in_*`` in
ring cycle ``n`` has its response on ``out_*`` in cycle ``n+4``. Each further
core cycle before ``access_done`` adds about a fifth of a ring cycle. After a
core reset a command waits longer, until the core side is ready for a request
(see Resets). A command for the node that arrives before its previous
handshake has returned to idle is not refused. It waits in the node until
the acknowledge is low.

Resets
------

While ``core_active_ring`` is 0, the core domain is in reset. The flag is 0
from the third ring edge after ``rst_core_n`` falls until the fourth after it
rises. A command sampled from the third ring edge after the fall to the fourth
after the rise, both included, sees the flag at 0. At the first edge that
samples it at 0, an outstanding command of the node ends with an error
response and its request falls. A command for the node that arrives while
the flag is 0 is answered with an error response in the next cycle, as if it
had been forwarded. A command that ends in error has
not been executed after the reset, because the core side, once out of reset,
executes a request only after it has sampled the request at 0. This sample
must be taken after its synchronizer has refilled. After a core reset the
core side is ready for a request only from the 29th core edge after
``rst_core_n`` rises, 24 cycles after it runs. The ring side raises its
request once that ready has crossed, so a command that arrives earlier waits
in the node.

A ring reset alone (``ring_rst_n``) clears ``out_valid`` and puts the ring
side into idle from the third ring edge after ``rst_ring_n`` falls. The node's
own command is dropped without a response and its request falls. The core
side keeps running. If it has already issued the access, it waits for
``access_done`` and raises no acknowledge, so a dropped write still takes
effect. The node runs again from the fifth ring edge after ``rst_ring_n``
rises. It takes a command in that cycle but holds its request until its
synchronizers have fresh samples, which is two edges later at the earliest.

The reset cases rely on the core clock being the faster one, as it is in this
design. After a core reset, the core side must be in reset by the time the
flag ends the command, which holds for a core clock period up to the ring
period. After a ring reset, the core side must see the request fall before the
node takes its next command. For a command in the first cycle after the reset
this holds up to two thirds of the ring period, and with the four cycles for
which ``ring_in_ready`` stays 0 up to about twice the ring period. Normal
traffic works at any ratio of the two clocks.
