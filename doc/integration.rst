Integration of the mirror-on-drop engine
========================================

The engine is one hard macro, ``mod_engine``, of 223.29 by 446.58 um. It
holds the four capture slices (``u_slice0`` to ``u_slice3``, one
``mod_slice`` hardened once and placed four times), routes its signals on M1
to M7 and carries power on an M8 and M9 mesh whose M9 straps are its supply
pins. You place it as a block, connect its pins from the edges given below,
bring two clocks, two resets, scan and power to it, and time it with its
Liberty views or flat with its netlists and parasitics.

.. note::

   Insertion delays, pin loads, chain lengths and strap positions below were
   measured on the layouts of run r14 (commit 17357af, both levels and both
   revisions from an empty build folder), by ``make views`` and in the
   layout and sign-off logs of that run; pin positions are the floorplan's,
   unchanged since run r05. Figures that name a run come from that run's
   records.

Hand-off views
--------------

``make views`` writes the views of both levels and both revisions under
``build/views/<revision>/<level>/``, where the revision is ``base`` or
``raise``. ``make views-base`` and ``make views-raise`` build one revision.
Every view is a stamped stage, and a check at the end of each level reads
every view back. The raise revision needs its layouts and sign-off runs from
the ECO rounds and from the revision's sign-off runs. Where those
are missing, ``make views-raise`` stops and names each missing file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``<level>.gds``
     - layout, the slice merged into the top
     - the level's final GDS, the stream that sign-off read
   * - ``<level>.lef``
     - abstract, pins and supply straps, every used layer blocked
     - written from the routed database
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of one corner, with clock tree delays
     - one session a corner, constraints without port drivers, the flow's
       extraction
   * - ``<level>.v``
     - routed netlist with fill and taps
     - the flow's final netlist
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - sign-off's extraction, one for all three corners
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, with drivers, loads and budgets
     - the level's constraint file resolved on its layout, ``clk_core`` at
       1041.6 ps (base) or 1000 ps (raise) in ``func``

The slice's LEF and Liberty files are the ones that the top was built and
signed off against. The check compares their checksums with the inputs
that the top's sign-off run recorded, and compares them with views written
again from the slice's layout, so that a stale copy cannot be handed off.
``make views-check-cases`` shows the check failing on a cut Liberty file, a
LEF that lacks pins and parasitics of another design.

For flat timing, read both netlists, link ``mod_engine``, read the top's
parasitics and each slice's with ``read_spef -path u_slice<p>``, and then the
top's constraints of the mode. Those derate the SRAMs of the top only, so
derate the slices' ``fakeram_256x64`` cell delays by 10% as well.

Pins
----

Pins lie on the die edge, 0.084 by 0.024 um on M4 and 0.024 by 0.084 um on M5.
Pipe ``p`` connects to slice ``u_slice<p>``, and the pipes follow each other
from the north, pipe 0 first, so that each pipe's pins stand directly west of
its slice. Within a group the lowest bit is at the north or west end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - west
     - M4
     - per pipe, north to south: ``adm<p>_valid``, ``adm<p>_verdict``,
       ``adm<p>_grant``, ``deq<p>_valid``, ``deq<p>_record``, ``deq<p>_time``
     - pipe 0 y = 383.0 to 297.0, pipe 1 284.9 to 198.9, pipe 2 186.6 to
       100.6, pipe 3 88.3 to 2.3
   * - east
     - M4
     - north to south: ``egr_valid``, ``egr_data[0]`` to ``[639]``,
       ``egr_ready``, ``egr_crd_valid``, ``egr_crd_pipe``,
       ``egr_crd_cells``, ``egr_crd_ready``
     - y = 393.4 to 223.4
   * - north
     - M5
     - west to east: ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``,
       ``ring_out_valid``, ``ring_out_data``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - x = 1.3 to 108.7
   * - north
     - M5
     - ``clk_core``, above the trunk between the slice column and the east
       column
     - x = 190.0

The south edge has no pins. The ring enters and leaves at the north:
``ring_in_*`` reaches the top's ring node, which is followed by ``u_slice0``
to ``u_slice3``, and ``ring_out_*`` comes straight from ``u_slice3``'s ring
registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Pin load at SS
   * - ``clk_core``
     - 1041.6 ps (base), 1000 ps (raise)
     - 10,000 ps
     - 30 ps, 8 ps
     - 12.1 fF
   * - ``clk_ring``
     - 5,000 ps, asynchronous to ``clk_core``
     - 10,000 ps
     - 30 ps, 8 ps
     - 12.0 fF

Both levels were signed off with this uncertainty, so clock jitter at the
engine's pins must stay within it. Cells and nets are derated by 5% early and
late, and the SRAM macros by 10%. ``clk_core`` must stay faster than
``clk_ring`` in ``func``, because the ring node's reset rules rely on it
(*Mirror-on-drop engine: specification*, section *Register ring*).

Each port budget counts from the mean clock arrival at the registers behind
the ports, so your clock tree should reach the engine's clock pins early by
the insertion delay below. The port registers of the admission, dequeue and
grant pins sit inside the slices, and their delay is the top's tree to the
slice's clock pin plus the slice's own tree. Both parts were measured in the
sessions of ``make views-base`` with the flow's extraction (``clocks_SS.rpt``
and the other corners' beside the logs of each level), and the sums are
therefore approximate.

The rows below come from the views of run r14 (``make views-base`` on that
run's layouts). Flat timing of run r14, with sign-off's extraction, puts the
engine's 3,761 ``clk_core`` port registers (the fanout of every input and
the fanin of every output, through the slices) at 441.9 to 466.7 ps at SS
(spread 24.8 ps) and 275.4 to 300.9 ps at FF (spread 25.4 ps), against the
30 ps that the specification allows. Its 164 ``clk_ring`` port registers
spread 5.2 ps at SS and 5.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - egress and credit returns, the top's own (1,297)
     - 399.7 (389.0 to 405.2)
     - 303.6 (296.7 to 307.9)
     - 247.8 (243.3 to 251.5)
   * - ``clk_core``
     - admission, dequeue and grants, in the slices (750 a slice)
     - about 372 to 397 (193.0 to 206.2 + 178.6 to 190.7)
     - about 288 to 308
     - about 241 to 260
   * - ``clk_ring``
     - the top's ring node (109)
     - 368.4
     - 292.4
     - 248.0
   * - ``clk_ring``
     - ``u_slice3``'s ring outputs
     - about 365 (295.9 + 69.1)
     - about 291
     - about 247

Sign-off's clock check of run r14, with its own extraction, read the mean
``clk_core`` arrival at the top's 1,297 port registers as 426.8 ps at SS
(322.7 at TT, 262.2 at FF) and their spread as 11.6 ps at SS against a limit
of 52 ps; in the slice, 203.7 ps at SS and a spread of 8.0 ps. The raise
revision has the same tree, since neither ECO round changed a cell.

Resets
------

Both resets are active low and asynchronous at the pins. Each level has one
synchronizer per clock domain, which captures the pin asynchronously in two
flops and passes assertion and release through two plain flops. Each level
counts its own edges. When a reset pin changes close to a clock edge, levels
can enter or leave reset one edge apart.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - In reset
     - Running
   * - ``rst_core_n``
     - ``clk_core`` of the top and every slice
     - from the 3rd ``clk_core`` edge after the pin falls
     - from the 5th edge after the pin rises; inputs sampled at that edge are
       accepted
   * - ``rst_ring_n``
     - ``clk_ring`` of every ring node
     - from the 3rd ``clk_ring`` edge after the pin falls
     - from the 5th edge; ``ring_in_ready`` rises four ring cycles later

A reset takes effect only while its clock runs, because the assertion passes
through clocked flops as well. A pulse shorter than a clock period is still
captured. The two resets need no order: each can be asserted alone while the
other domain runs. At power-up you assert both with both clocks running and
release them in either order. After a core reset, egress must drain before
software sets return enable, as *Interface of the mirror-on-drop engine*,
section *Resets*, describes. ``egr_crd_ready`` is 0 during a core reset and 1
from the 4th edge after release.

Power
-----

The supply pins are the M9 straps of the mesh, VDD and VSS, each running the
full height of the die from y = 1.07 to 445.51 um. The supply is 0.7 V at TT
(0.63 V at SS, 0.77 V at FF).

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 straps, 2.0 um wide
     - Bumps assumed by the drop analysis, 16 um pads
   * - VDD
     - x = 5.389 + 6.666k um, k = 0 to 32
     - 66, at x = 13.714 + 40i, y = 28 + 40j um (i = 0 to 5, j = 0 to 10)
   * - VSS
     - x = 8.722 + 6.666k um, k = 0 to 32
     - 66, at x = 13.714 + 40i, y = 8 + 40j um (i = 0 to 5, j = 0 to 10)

The M9 straps of the two rails alternate with a 1.333 um gap, and the bump
columns stand on the slices' centre column, so that every pad covers two
straps of its rail. The M8 straps below run across the die, 2.0 um wide with
a 1.0 um gap, VDD at y = 3.08 + 6k um and VSS at y = 6.08 + 6k um
(k = 0 to 73). Each slice is also fed on its centre column by two M7 pairs,
0.544 um wide (M7's width rule allows at most 0.64 um): VSS at x = 92.61 and
94.082 um, VDD at x = 93.346 and 94.818 um.
The drop analysis fed each bump as five points, 3.5 um apart along the pad,
on each M9 strap of its rail under the pad (sign-off's ``power.sources`` of
the top). Bumps sparser than this, or off these columns, need the drop
analysed again.

The engine draws 273.4 mW at TT on the workload at 960 MHz (run r14), of
which each slice draws 56.2 mW; at 1.0 GHz it draws 281.4 mW, each
slice 57.8 mW (run r14). Its share of the 2% static drop per rail is 1.6% at the
top and 0.4% in the slice.

.. list-table::
   :header-rows: 1

   * - Where
     - Share
     - VDD, 960 MHz (1.0 GHz)
     - VSS, 960 MHz (1.0 GHz)
     - Run
   * - inside the slice
     - 0.4%
     - 0.377% (0.388%)
     - 0.375% (0.385%)
     - r14
   * - sign-off's check of the top, each slice's current at one node of each
       pin strap
     - 1.6%
     - 1.108% (1.141%)
     - 1.088% (1.120%)
     - r14, at ``u_slice3``
   * - the top's own cells and macros in that solution
     - 1.6%
     - 0.644% (0.662%)
     - 0.893% (0.922%)
     - r14, ``make ir-top-cells``
   * - the top's ends of the vias onto the slices' pin straps, with the
       slices' current spread over their pins
     - 1.6%
     - 0.240% (0.247%)
     - 0.202% (0.208%)
     - r14, ``make ir-top-landing``

Scan
----

Scan replaces every flop but the reset synchronizers. Each chain stays in one
clock domain and one level. In ``shift``, ``scan_en`` is 1 and both clocks
run at 10 ns (100 MHz). ``scan_en`` must be 0 in ``func``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - top 0 to 14
     - ``clk_core``
     - 706 to 708
   * - ``scan_in[15]``, ``scan_out[15]``
     - top 15
     - ``clk_ring``
     - 115
   * - ``scan_in[16+12p+10:16+12p]``
     - slice ``p``, 0 to 10
     - ``clk_core``
     - 667 or 668
   * - ``scan_in[16+12p+11]``
     - slice ``p``, 11
     - ``clk_ring``
     - 96

Each ``scan_out`` bit has the number of its ``scan_in`` bit. The 64 chains
shift in at most 708 cycles, 7.08 us at 100 MHz. The tester has 5,000 ps on
each side of the engine's scan pins, against both clocks. The chain lengths
come from the floorplan checks of run r14, and the gate-level shift of all 64
chains passed in that run, in both revisions.

Port budgets
------------

A budget is the part of the period that lies outside the engine, counted from
the mean clock arrival at the port registers (see Clocks). Minimum delays are
0, so hold is met for data that changes at the clock edge or later. Every
input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with
5 fF. The derivation is in *Timing constraints*, section *Port budgets*.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - admission
     - ``adm<p>_valid``, ``adm<p>_verdict``, ``adm<p>_grant``
     - ``clk_core``
     - 650 ps
     - 650 ps
   * - dequeue
     - ``deq<p>_valid``, ``deq<p>_record``, ``deq<p>_time``
     - ``clk_core``
     - 450 ps
     -
   * - egress and credit returns
     - ``egr_ready``, ``egr_crd_*``, ``egr_valid``, ``egr_data``
     - ``clk_core``
     - 450 ps
     - 500 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2,000 ps
     - 2,000 ps
   * - scan, ``shift`` only
     - ``scan_in``, ``scan_out``
     - both
     - 5,000 ps
     - 5,000 ps
   * - resets
     - ``rst_core_n``, ``rst_ring_n``
     - none
     - asynchronous
     -

The core budgets are derived at 1.000 ns, so they hold in both revisions. In
``shift`` the functional ports keep their ``func`` budgets.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Raise
   * - ``clk_core`` in ``func``
     - 1.0416 ns (960 MHz)
     - 1.000 ns (1.0 GHz)
   * - outline, pins, macros, power grid, clock tree
     - as routed
     - frozen, the same as the base
   * - cells
     - as routed
     - resized, buffered or swapped in Vt by ECO rounds, on at most 3% of
       the instances
   * - port budgets, ``clk_ring``, ``shift``
     - as above
     - the same
   * - sign-off, run r14
     - SIGNOFF PASS at both levels
     - slice and top SIGNOFF OPEN on the tool rows (see Open items)
   * - setup / hold slack at sign-off, worst corner and mode
     - slice +88.1 / +10.4 ps, top +59.8 / +10.9 ps
     - slice +46.5 / +10.4 ps, top +18.2 / +10.9 ps
   * - views
     - ``build/views/base``
     - ``build/views/raise``

The raise revision keeps the abstract of the base, which its view check
compares, so it replaces the base with no change to placement, pins or power.
Its GDS, netlist, Liberty, parasitics and ``func`` constraints are new.

Open items
----------

- Every drop figure rests on the SRAMs' Liberty power, so it is an
  estimate.
- Neither level's ECO round at 1.000 ns changed a cell in run r14, so the
  raise revision of each level is its base layout. Sign-off's frozen check
  stops on an unchanged layout, so the frozen check and its cell-count goal
  stay open at both levels, and the top's level check with them
  (``signoff/pending``, rows whose reason starts with ``tool:``); the cell
  count of ``make eco-touched`` stands in. At the slice the check stopped the
  same way in runs r10 to r14. Sign-off of the raise revision is therefore
  not complete, and its release runs fail on those items.
- The SRAM macros (``fakeram_256x64``, ``fakeregfile_128x64``,
  ``fakeram7_64x256``) have no layout, so their cells in the GDS are empty.
  Their layouts must be merged before the chip's GDS can be checked.
- The top's Liberty views are written in ``func``, where the scan ports are
  bounded like asynchronous pins. Time the chip's shift mode with the
  netlists, parasitics and ``shift`` constraints.
- The three parasitics files of a level hold the same extraction, and the
  Liberty views come from the flow's extraction, not from sign-off's.
- Mutants survive the benches, and compare points of the RTL check rest on
  random runs rather than a proof. *titicaca-mod: mirror-on-drop engine*,
  section *Known weaknesses*, lists them.
