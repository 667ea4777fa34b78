r07: power grid trials for the top's drop and the 1.0 GHz margin
===============================================================

Run r06 left the top's static drop at 7.21% (VDD) and 7.08% (VSS) against
its 1.6% share. Sign-off's drop check draws a hardened block's power at one
node of each of its pin straps, the point nearest the block's centre, so each
slice's 56.2 mW (80 mA) enters the top's grid on the slice's centre column.
The top's own cells read 1.33% and 1.57% in the same solution. At 1.000 ns
the power rises by about 3%, so the base grid also had too little margin for
the clock raise. Each trial below was laid out from the floorplan and
netlist of run r06 (RTL of d9723a5) at 4 threads in a folder of its own,
and judged by ``signoff run signoff/mod_engine.toml -D layout=FOLDER
--only power,ir`` at 960 MHz, with each slice at the 56.16 mW of its run r05.
``make ir-top-cells`` and ``make ir-top-landing`` read each trial's solution.
Only the folder and the grid settings differed between trials.

Top trials
----------

The lumped node is the slice's node in sign-off's solution. The landing
nodes are the top's ends of the vias onto the slices' pin straps, as the
router's own analysis solves them with the same workload and sources; that
analysis spreads each slice's current over its pin straps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid change from r06
     - Setup at 1.000 / 1.0416 ns (flow), hold
     - Lumped node, VDD / VSS
     - Own cells in sign-off's solution
     - Landing nodes, router's analysis
   * - r06
     - none
     - +17.7 / +59.3, +12.1 ps
     - 7.211 / 7.081%
     - 1.332 / 1.573%
     - 1.131 / 1.936% (fails)
   * - A
     - an M7 pair of 0.544 um on each slice's centre column
     - +33.6 / +75.2, +11.4 ps
     - 5.565 / 5.702%
     - 1.312 / 1.571%
     - 1.116 / 1.929% (fails)
   * - B
     - the same pair at 2.0 um, whose VDD vias land on the node
     - +19.5 / +61.1, +10.9 ps
     - 4.917 / 5.261%
     - 1.296 / 1.580%
     - 1.105 / 1.918% (fails)
   * - C
     - slice pin straps on M6 at 0.576 um (slice trial C)
     - +41.3 / +82.9, +10.3 ps
     - 5.122 / 4.784%
     - 1.326 / 1.521%
     - not run
   * - D
     - a second M8 and M9 pair between the mesh lines over the whole core
     - +13.8 / +55.4, +10.7 ps
     - 4.294 / 5.199%
     - 1.178 / 1.553%
     - 0.606 / 1.100%
   * - E
     - D and B together, with the mesh lines at 2.0 um
     - +22.7 / +64.3, +10.2 ps
     - 1.659 / 2.862%
     - 1.052 / 1.381%
     - 0.538 / 0.965%

Every trial routed with no violation. Trial E is the committed grid.

In E the VDD vias land on the node, and the node reads 1.50 to 1.66%. The
VSS node sits 0.1 um west of its feed strap, and the M6 stretch that carries
most of each pin strap's current drops 0.12 to 0.43%; the via ends of those
stretches read 1.97 to 2.74% (worst at ``u_slice3``). So the rest of the VSS
drop lies in the top's grid, which carries a slice's whole current from one
column to VSS bumps 12 to 27 um away (the VSS bump columns stand at x = 66.08
and 106.08, the VDD column at 89.68). With the same workload spread over the
pins, the same grid delivers the slices at 0.54 and 0.97%.

At VSS, trials A to C left the worst landing node at ``u_slice3``'s south
edge (34.48, 2.745), 40 um below the first row of VSS bumps, and the denser
mesh of D cured it. The worst own cell in sign-off's solution stays a top-row
filler between the two counter macros (126.3, 443.9); the 2.0 um mesh brought
it from 11.0 to 9.7 mV.

Slice trials
------------

The slice's own run put its drop at 0.377% at 960 MHz and 0.388% (VDD) and
0.385% (VSS) at 1.000 ns (``signoff/mod_slice_raise.toml`` with the base
layout, 57.8 mW), against 95% of its 0.4% share (0.38%). The worst nodes are
the register-file macros, where two V4 cuts at each crossing of an M4 pin by
an M5 strap carry the current (5.97 ohm a crossing). Judged with
``signoff run signoff/mod_slice.toml -D layout=FOLDER --only power,ir``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router violations
     - Setup at 1.000 ns, hold
     - Drop VDD / VSS at 960 MHz
   * - r05
     - none
     - 0
     - +46.6, +10.4 ps
     - 0.377 / 0.375%
   * - C
     - M6 pins at 0.576 um, M5 at 0.216 um over the SRAMs
     - 48 (M5 and V4, at the register files' west pins)
     - +49.4, +6.8 ps
     - 0.303 / 0.384%
   * - C2
     - M6 pins at 0.576 um, M5 at 1.35 um pitch over the SRAMs
     - 45
     - +48.6, +9.2 ps
     - 0.340 / 0.386%
   * - C3
     - C2 with the SRAMs' straps starting inside the macro
     - 45
     - +36.2, +10.1 ps
     - not run
   * - C4
     - M5 at 1.35 um pitch over the SRAMs, M6 pins as r05
     - 0
     - +44.5, +10.3 ps
     - 0.303 / 0.462% (fails)

The wider M6 pin straps broke routing at the register files' west pins in
every trial that had them. The finer M5 over the SRAMs cut the drop at the
macros to 1.5 mV, but the macro grid that carries it replaces the core's M5
straps over the macro and its halo and has no cut down to the rails, so the
rows beside ``bank0_high`` lost their nearest straps. A clock buffer there
(145.8, 85.32) read 0.462%. The slice therefore keeps the grid of r05, and
its drop at 1.000 ns stays 0.008 points over the 95% margin, inside the share.

Not run: the router's analysis on trial C, and the drop of trial C3. The
trials' folders are not kept.
