Timing constraints
==================

The engine runs on two clocks. ``clk_core`` carries the datapath of every
level, and ``clk_ring`` carries the register ring, asynchronous to it. Each
level has one constraint file that synthesis, layout and sign-off all read:
``constraints/mod_slice.sdc`` for the slice and ``constraints/mod_engine.sdc``
for the top. A third file, ``constraints/mod_slice_views.sdc``, is used only
to write the slice's timing views. Times are in ps and loads in fF, as in the
ASAP7 libraries.

Modes and variables
-------------------

The files read their mode and period from the environment, so you select
them without editing anything. Sign-off sets ``SIGNOFF_MODE`` for each mode
that its configuration lists.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``SIGNOFF_MODE``
     - ``func``
     - ``func`` or ``shift``. Any other value stops the file with an error.
   * - ``CORE_PERIOD_PS``
     - 1041.6
     - Period of ``clk_core`` in ``func``. The flow must pass 1000.
   * - ``::clock_tree_built``
     - unset
     - Set to 1 by the flow before it sources the file again after the
       clock tree. Clocks are then propagated and port budgets refer to a
       register near the mean clock arrival.
   * - ``::timing_views``
     - unset
     - Set by ``constraints/mod_slice_views.sdc`` only.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - ``CORE_PERIOD_PS``
     - 10,000 ps
     - 30 ps, 8 ps
   * - ``clk_ring``
     - 5,000 ps
     - 10,000 ps
     - 30 ps, 8 ps

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.
Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and every
output carries 5 fF. Cells and nets are derated by 5% early and late. The
SRAM macros have a typical view only, so their cell delays are derated by
10% (``fakeregfile_128x64`` and ``fakeram_256x64`` in the slice,
``fakeregfile_128x64`` and ``fakeram7_64x256`` at the top).

Period in the flow
------------------

The base revision is signed off at 960 MHz (1041.6 ps), and the second
revision is reached by timing ECO rounds that may only resize, buffer and
swap cells on at most 3% of the instances. The raise takes 41.7 ps from every
setup slack. Four path classes cannot be restructured by such a round, so
they must already meet 1.000 ns in the base:

- the credit loop (credit register, picks and update in one cycle),
- the free-list prefetch that feeds ``bank_ready`` to the arbiter,
- the template read from the ``fakeram7_64x256`` macros into the header,
- every boundary path, whose budgets are derived at 1.000 ns below.

You therefore run synthesis and layout with ``CORE_PERIOD_PS=1000``, which
times these classes, and every other path, against 1.000 ns. Sign-off keeps
the default of 1041.6 ps, the longest period that the limits allow.

Mirror-on-drop engine: specification (section Budgets) asks for at least
55 ps of setup slack on these classes at SS at 960 MHz. A path that just
meets 1.000 ns shows 41.6 ps at 1041.6 ps, so the flow's setup repair needs a
margin of at least 14 ps (55 - 41.6 = 13.4).

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers. The
files get the reference register from ``at_mean_arrival``, which returns the
plain clock before the tree is built. Minimum delays are 0 everywhere, so hold
is closed against data that changes at the mean clock edge. That covers any
positive delay outside.

The top's budgets come straight from the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``adm<p>_valid``, ``adm<p>_verdict``, ``adm<p>_grant``
     - ``clk_core``
     - 650 ps
     - 650 ps
   * - ``deq<p>_valid``, ``deq<p>_record``, ``deq<p>_time``
     - ``clk_core``
     - 450 ps
     -
   * - ``egr_ready``, ``egr_crd_*``, ``egr_valid``, ``egr_data``
     - ``clk_core``
     - 450 ps
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - both
     - 5,000 ps
     - 5,000 ps

The scan budgets give the tester half the shift period on each side. A chain
holds the flops of one clock, and either clock can own any chain, so each
scan port is timed against both clocks. In ``shift`` the functional ports
keep their ``func`` budgets. They reach only the unselected data pins of the
scan flops there.

Slice budgets
-------------

The slice is timed alone, so each of its ports carries the delay that the top
and the outside world take before or after it. All core budgets are derived
at 1.000 ns, so they hold in both revisions. The specification's own
arithmetic for the admission path (1000 - 650 - 30 - 22 - OCV, about 290 ps)
fixes the constants.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Value
     - Meaning
   * - T
     - 1,000 ps (``clk_core``), 5,000 ps (``clk_ring``)
     - derivation period
   * - U
     - 30 ps
     - setup uncertainty
   * - S
     - 22 ps
     - setup time of a capturing register at SS
   * - O
     - 8 ps
     - OCV allowance that leaves the specification's 290 ps

For a share X kept inside the slice, an input's delay at the slice pin is
T - U - S - O - X, and an output's is T - U - O - X. The rest of each period
belongs to the top and, at the top's pins, to the outside.

Admission and dequeue inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Admission
     - Dequeue
   * - slice share, pin to port register
     - 190 ps
     - 190 ps
   * - input delay at the slice pin
     - 750 ps
     - 750 ps
   * - outside budget at the top pin
     - 650 ps
     - 450 ps
   * - left for the top, pin to slice pin
     - 100 ps (90 ps budget, 10 ps reserve)
     - 300 ps

Grants
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slice share, grant register to pin
     - 190 ps
   * - output delay at the slice pin
     - 772 ps
   * - outside budget at the top pin
     - 650 ps
   * - left for the top, slice pin to top pin
     - 122 ps (90 ps budget, 32 ps reserve)

The grant path has no setup time inside the engine, so it keeps 22 ps more
than the admission path.

Mirror queue
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``mq_valid``, ``mq_desc``
     - ``mq_ready``
   * - slice share
     - 280 ps
     - 280 ps
   * - delay at the slice pin
     - 682 ps (output)
     - 660 ps (input)
   * - left for the top
     - 660 ps to its first link register after its setup time (620 ps
       budget, 40 ps reserve)
     - 660 ps from that register (620 ps budget, 40 ps reserve)

Credit returns
~~~~~~~~~~~~~~

``crd_valid`` and ``crd_cells`` leave a top register beside the slice's east
edge. The top's share is 150 ps, which covers the register's clock-to-output
time at SS with its pin buffer (about 60 ps) and the same 90 ps of wire and
buffering as the admission path. The input delay at the slice pin is
therefore 150 ps, and the slice keeps 1000 - 30 - 22 - 8 - 150 = 790 ps for
the credit update that the return feeds.

Register ring
~~~~~~~~~~~~~

Each ring hop is one full ``clk_ring`` period from a node's output register
to the next node's input register. The slice keeps 2,000 ps on each side,
the same as the top's ring pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - input delay at ``ring_in_*`` of the slice
     - 2,940 ps
   * - output delay at ``ring_out_*`` of the slice
     - 2,962 ps
   * - left for the top between two slices
     - 940 ps
   * - left for the top from ``u_slice3`` to ``ring_out_*``
     - 962 ps, for the run north along the slice column

Scan
~~~~

In ``shift`` the top gives 5,000 ps to the tester and keeps 1,000 ps for the
wire to the slice, so the slice's scan ports carry 6,000 ps against both
clocks. That leaves the slice 3,940 ps on the input side, which any chain
meets.

Exceptions
----------

Every exception has its reason in a comment above it in the file. There are
no clock groups and no false paths without a bound, because sign-off requires
every crossing and every asynchronous input to keep a maximum delay.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 or 1
     - both
     - ``func`` times functional data through the scan flops, ``shift``
       times the chains.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_ring_n``, with ``set_false_path -hold``
     - both
     - The pins are asynchronous and reach only reset synchronizers. The
       bound keeps every level's capture within one core cycle of the others.
       Hold has no clock edge to refer to.
   * - ``set_max_delay -ignore_clock_latency`` between ``clk_core`` and
       ``clk_ring``, both ways, with ``set_false_path -hold``
     - both
     - 1,000 ps in ``func`` and 10,000 ps in ``shift`` (see below).
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``scan_in`` (with
       ``set_false_path -hold``) and to ``scan_out``
     - ``func``
     - The chains hold still, so the scan ports behave as asynchronous pins.
       A budget against both clocks would read as a crossing into the other
       clock's chains, and a false path would leave that crossing unbounded.

The ring node is the only place where the clocks meet. Its request and its
two answers (acknowledge and ready) pass two-flop synchronizers. The command
registers load with the request and are held while it is high, and the core
side takes them at least two core cycles after the request reaches its first
synchronizer stage. The result registers load with the acknowledge and are
read at least two ring cycles later. A bound of one core period therefore
leaves at least a full period of the capturing clock to spare, and keeps the
wire into each first synchronizer stage short. In ``shift`` the bound widens
to the shift period, because the scan ports are timed against both clocks and
their 5,000 or 6,000 ps budgets would otherwise break a 1,000 ps bound. The
functional crossings carry no data in ``shift``.

Sign-off holds the netlist to these crossing schemes. The names are flattened
instance names, the same at both levels.

.. list-table::
   :header-rows: 1

   * - Source
     - Direction
     - Scheme
     - Captured by
   * - ``rst_core_n``
     - pin to ``clk_core``
     - reset
     - ``u_core_reset``
   * - ``rst_ring_n``
     - pin to ``clk_ring``
     - reset
     - ``u_ring_reset``
   * - ``rst_core_n``
     - pin to ``clk_ring``
     - reset
     - ``u_core_active_ring`` (the core-reset flag)
   * - ``u_ring_node.request_ring``
     - ring to core
     - synchronizer
     - ``u_ring_node.u_request_sync``
   * - ``u_ring_node.ack_core``
     - core to ring
     - synchronizer
     - ``u_ring_node.u_ack_sync``
   * - ``u_ring_node.ready_core``
     - core to ring
     - synchronizer
     - ``u_ring_node.u_ready_sync``
   * - ``u_ring_node.command_*``
     - ring to core
     - qualified
     - ``access_*`` registers, loaded on the synchronized request
   * - ``u_ring_node.result_*``
     - core to ring
     - qualified
     - ``out_data``, loaded on the synchronized acknowledge

At the top, the reset pins and ``scan_in`` also reach the slices' pins
directly. Sign-off cannot look inside a slice there, so those two entries use
the scheme other, and the slice's own run checks what lies behind the pins.

Timing views
------------

``constraints/mod_slice_views.sdc`` sets ``::timing_views`` and reads the
slice file. In that session no port has a driving cell, because the extracted
model would otherwise add the clock port's driver to every arc and the top
would read hold at the slice pins about 25 ps better than it is. The scan
budgets stay in force in ``func`` there, so that the views carry the scan
arcs through which the top times its shift mode. Write each corner's view in
a session of its own with ``SIGNOFF_MODE`` at ``func``. Derates stay in the
views. The top derates the clock-to-output arcs once more, which can cost up
to about 10 ps on a grant against the 32 ps reserve.

Supply feed points at the top
-----------------------------

Sign-off feeds the top's rails at ``power.sources`` in its configuration.
Both rails have a bump column every 40 um on the slices' centre column, and
the rails' bumps alternate every 20 um along each column. Each 16 um pad is
modelled as five points, 3.5 um apart along the pad, on each M9 strap of its
rail that the pad covers; points that would leave the core are dropped. The
points are computed for the 223.29 by 446.58 um die with the mesh that the
flow builds.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres
     - Bumps
     - M9 straps under each pad
   * - VDD
     - x = 13.714 + 40i, y = 28 + 40j (i = 0 to 5, j = 0 to 10)
     - 66
     - about x = bump - 1.67 um and bump + 5.0 um
   * - VSS
     - x = 13.714 + 40i, y = 8 + 40j (i = 0 to 5, j = 0 to 10)
     - 66
     - about x = bump - 5.0 um and bump + 1.67 um

The mesh's M9 straps are 2.0 um wide with a 1.333 um gap, the rails
alternating on a 6.666 um pitch; their offset puts a strap of each rail
within 1.7 um of each bump column, so every pad covers two straps of its
rail. ``scripts/bump_sources.py`` computes the points from the grid
settings in ``flow/mod_engine.tcl`` and rewrites the block in both of the
top's configurations::

    python3 scripts/bump_sources.py signoff/mod_engine.toml signoff/mod_engine_raise.toml

Run it again after moving the mesh or resizing the die, because a point that
lies on no strap of its rail stops the drop analysis.

Checking the constraints
------------------------

Run the early check on the placed design of each level, for example::

    signoff run signoff/mod_slice.toml --early build/mod_slice/place.def

It reads the files exactly as a whole run does, with ideal clocks. On a
netlist from before scan insertion the ``func`` scan bounds match no path and
the check ``exceptions`` fails, so give it a design whose chains are
stitched.

The early check passes at both levels on the placed designs of the current
RTL, with the slice's views in place at the top. The whole sign-off runs of
both routed levels (run r09) and of the 1.0 GHz revision (run r10) passed
every timing, clock, crossing and constraint check on these files.
