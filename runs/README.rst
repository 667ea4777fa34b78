Runs
====

Each row is one flow run that decided something. Timing is at SS with the
team's constraints (setup WNS and TNS in ps, at the flow's 1.000 ns period and
at the base 1.0416 ns); hold, overflow and DRC count appear once the clock tree
and routing exist. Cells are standard cells placed, macros aside. The record
of each run is in this folder under the run's name. From run r05 on, the
WNS at 1.0416 ns and the hold WNS are sign-off's, and the WNS at 1.000 ns is
the flow's last report.

``signoff.csv`` holds the figures of the last whole sign-off run of each
level. The sign-off command writes it with ``--record``; it is not edited by
hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS 1.000 / 1.0416
     - TNS 1.000
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - p01
     - 562e697 (64 classes, flow at 1.0416 ns)
     - mod_slice
     - detailed placement
     - +46.3 / +87.9
     - 0
     - not built
     - not routed
     - not routed
     - 44,289
     - 16,362 die
   * - p01
     - 562e697
     - mod_engine
     - detailed placement
     - -37.7 / +3.9
     - -745.7
     - not built
     - not routed
     - not routed
     - 45,167
     - 103,612 die
   * - p02
     - b177ec0 (48 classes, flow at 1.000 ns)
     - mod_slice
     - detailed placement
     - +85.0 / +126.6
     - 0
     - not built
     - not routed
     - not routed
     - 37,395 synthesized
     - 15,495 die
   * - p02
     - b177ec0
     - mod_engine
     - detailed placement
     - -63.4 / -21.8
     - -487.4
     - not built
     - not routed
     - not routed
     - 36,895 synthesized
     - 99,233 die
   * - r03
     - 76cbacd
     - mod_slice
     - routed, GDS
     - +45.0 / +86.6
     - 0
     - +25.2 SS, +8.1 FF
     - 0
     - 0
     - 45,066 placed
     - 15,590 die
   * - r03
     - 76cbacd
     - mod_engine
     - routed, GDS
     - +21.4 / +63.0
     - 0
     - +32.8 SS, +10.8 FF
     - 0
     - 0
     - see sign-off
     - 99,717 die
   * - r04
     - 76cbacd
     - mod_slice
     - whole sign-off run
     - +58.7 at 1.0416
     - 0
     - +10.9
     - 0
     - clean
     - 45,066 placed
     - 15,590 die
   * - r05
     - 2ac24ad flow, d9723a5 RTL
     - mod_slice
     - whole sign-off run, SIGNOFF PASS
     - +46.6 / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r06
     - 2ac24ad flow, d9723a5 RTL
     - mod_engine
     - whole sign-off run
     - +17.7 / +69.3
     - 0
     - +11.0
     - 0
     - clean
     - 53,517 placed
     - 99,717 die
   * - r07
     - grid trials on r06's netlists
     - mod_engine
     - power and drop checks of six layouts
     - +13.8 to +41.3 / +55.4 to +82.9 (flow)
     - 0
     - +10.2 to +11.4 (flow)
     - 0
     - 0 router violations
     - as r06
     - 99,717 die
   * - r07
     - grid trials
     - mod_slice
     - power and drop checks of four layouts
     - +36.2 to +49.4 (flow)
     - 0
     - +6.8 to +10.3 (flow)
     - 0
     - 0 to 48 router violations
     - as r05
     - 15,590 die
   * - r08
     - 12bbed5, from an empty build folder
     - mod_slice
     - whole sign-off run
     - +46.6 / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r08
     - 1c4b032
     - mod_engine
     - whole sign-off run, cut off by a machine stop (no verdict)
     - +19.7 / +61.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - clean
     - not read
     - 99,717 die
   * - r09
     - 0031399, from an empty build folder
     - mod_slice
     - whole sign-off run, SIGNOFF PASS
     - +46.6 / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r09
     - 0031399, from an empty build folder
     - mod_engine
     - whole sign-off run, SIGNOFF OPEN (drop)
     - +37.5 / +76.8
     - 0
     - +9.8
     - 0
     - clean
     - 55,162 placed
     - 99,717 die
   * - r10
     - 0031399, ECO round 1 on r09
     - mod_slice
     - revision's whole sign-off run, see the record
     - +46.5 (sign-off) / none
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r10
     - 0031399, ECO round 1 on r09
     - mod_engine
     - revision's whole sign-off run, see the record
     - +35.2 (sign-off) / none
     - 0
     - +10.0
     - 0
     - clean
     - 55,163 placed
     - 99,717 die
   * - r11, trial F
     - e719ad3's mesh with one M7 pair and other bump rows, trial folder
     - mod_engine
     - routed, drop check only (1.420 / 1.546%)
     - +53.1 / not read (flow)
     - 0
     - +10.1 (flow)
     - 0
     - clean
     - not read
     - 99,717 die
   * - r11
     - a5f7a9f, from an empty build folder
     - mod_slice
     - whole sign-off run, SIGNOFF PASS
     - +46.6 / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r11
     - a5f7a9f, from an empty build folder
     - mod_engine
     - whole sign-off run, no verdict at hand-in (20 checks passed, none failed)
     - +20.6 (flow) / slack check passed, figure not read (run unfinished)
     - 0
     - passed, not read
     - 0
     - clean
     - 54,885 placed
     - 99,717 die
   * - r11
     - a5f7a9f, ECO round 1 on r11's base
     - mod_slice
     - revision's whole sign-off run, SIGNOFF OPEN (tool rows)
     - +46.5 (sign-off) / none
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r11
     - a5f7a9f, ECO round 1 on r11's base
     - mod_engine
     - revision's whole sign-off run, no verdict at hand-in (25 checks passed, none failed)
     - slack check passed, figure not read (run unfinished) (sign-off) / none
     - 0
     - passed, not read
     - 0
     - clean
     - 54,886 placed
     - 99,717 die
   * - r12
     - b670c60, from an empty build folder
     - mod_slice
     - whole sign-off run, SIGNOFF PASS; release run PASS
     - +46.6 / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r12
     - b670c60, from an empty build folder
     - mod_engine
     - whole sign-off run, SIGNOFF PASS; release run PASS
     - +20.6 (flow) / +66.2
     - 0
     - +9.9
     - 0
     - clean
     - 54,885 placed
     - 99,717 die
   * - r12
     - b670c60, ECO round 1 on r12's base
     - mod_slice
     - revision's whole sign-off run, SIGNOFF OPEN (tool rows); release run FAIL on them
     - +46.5 (sign-off) / none
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r12
     - b670c60, ECO round 1 on r12's base
     - mod_engine
     - revision's whole sign-off run, SIGNOFF OPEN (level check, tool row); release run stopped
     - +24.6 (sign-off) / none
     - 0
     - +10.8
     - 0
     - clean
     - 54,886 placed
     - 99,717 die
   * - r13
     - 26565d0, from an empty build folder, steps called one by one
     - mod_slice
     - base whole run SIGNOFF PASS; revision's whole run SIGNOFF OPEN (tool rows, fourth attempt)
     - +46.5 (sign-off) / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r13
     - 26565d0, ECO round 1 on r13's base
     - mod_engine
     - revision's release run SIGNOFF FAIL, 30 passed, failed: levels (tool row)
     - +24.6 (sign-off) / none
     - 0
     - +10.8
     - 0
     - clean
     - 54,886 placed
     - 99,717 die
   * - r14
     - 17357af, from an empty build folder
     - mod_slice
     - base whole run SIGNOFF PASS; revision's whole run SIGNOFF OPEN (tool rows)
     - +46.5 (sign-off) / +88.1
     - 0
     - +10.4
     - 0
     - clean
     - 43,843 placed
     - 15,590 die
   * - r14
     - 17357af, from an empty build folder, a delay buffer on ``u_slice0``'s clock pin
     - mod_engine
     - base whole run SIGNOFF PASS; revision's whole run SIGNOFF FAIL on the frozen check, listed as a tool row afterwards
     - +18.2 (sign-off) / +59.8
     - 0
     - +10.9
     - 0
     - clean
     - 55,226 placed
     - 99,717 die
