r06: the top's power grid over its macros and its whole sign-off run
====================================================================

The whole run of the top on the layout before this one stopped at four
checks. The bench runs failed in gate simulation from random and all-ones
starts, because the slice's assertion ``tail_and_pair_apart`` fired in the
two cycles before the slice's reset reached the descriptor lists. The crossing
check found the slices' reserved descriptor bits (``mq_desc[127:122]``),
driven by tie cells with no timing arc in the slice's view, entering the top's
first link registers as asynchronous. The 11 constant-output allowances for
``egr_data`` matched nothing, because scan flops keep those bits live. Static
IR drop was 1.85% (VDD) and 2.02% (VSS) against the top's 1.6% share, worst at
counter macro 0 in the north-east corner::

    FAIL  ir  drop/VDD 1.8487 % (at most 1.6), 12.9 mV at
              u_copy_counters.g_counter[0].u_counter.u_macro (115.072, 428.736)
              drop/VSS 2.0209 % (at most 1.6), 14.1 mV at
              u_copy_counters.g_counter[0].u_counter.u_macro (115.072, 428.352)

The assertion now waits for a flag that the reset sets, and the top takes the
reserved bits as 0 ahead of its link registers (RTL commit d9723a5). From a
random start the RTL bench failed at seeds 2 and 3 and from all ones before
the change, and passed at all of them after it.

The counter macro draws 7.8 mW, a sixth of the top's power, through its 8.36
by 33.6 um outline. The currents that the drop analysis wrote per via showed
where the drop arises: over the macro, 132 M4-M5 vias carried 11.1 mA, but
only 35 M5-M6 and 14 M6-M7 vias did, at up to 0.66 and 0.83 mA each. The grid
therefore got M6 and M7 straps halfway between the regular ones over the
north-east macros (commit 2ac24ad), which doubles those via layers there and
leaves the rest of the top's routing layers as they were. Judged on its own
(``--only ir``) before the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - with the band straps
   * - static IR drop, VDD (share 1.6%)
     - 1.85%
     - 1.17%
   * - static IR drop, VSS
     - 2.02%
     - 1.44%
   * - setup WNS at SS, 1.0416 / 1.000 ns (flow)
     - +50.1 / +8.5 ps
     - +59.3 / +17.7 ps
   * - hold WNS at FF (flow)
     - +10.5 ps
     - +12.1 ps
   * - router violations
     - 0
     - 0

The last VSS bump row then moved from y = 440 um, where its pads overhung the
die edge, to y = 438 um, with all three points per pad on the straps.

The whole run of the rebuilt top (``--record``) passed 26 checks, among them
slack, clocks, electrical, crossings, structure, gate simulation, equivalence,
the RTL check, routing, DRC, LVS, mutants and coverage::

    PASS  slack     setup/func/SS 0.069319 ns, counter macro 0 rdata_out[0] to
                    counter macro 1 wdata_in[58]
                    hold/func/FF 0.011035 ns, u_link0_first.skid_data[104] to
                    u_link0_first.skid_data[54]/SI
    PASS  clocks    port_skew/func/SS/clk_core 0.012 ns (at most 0.052),
                    0 of 1297 port registers over; clock skew 22.7 ps
    PASS  crossings 0 crossings with no [[crossing]] entry
    PASS  mutants   28 of 30 and 19 of 20, survivors in rtl/deflect_arbiter.sv
                    line 163, rtl/copy_counters.sv line 78 and rtl/free_list.sv
                    line 63
    ERROR power, ir, levels: there is no file
                    build/mod_slice/signoff-full/report.json

The three errors are a fault of the run, not of the design. The slice's
second whole run (run r05) was started beside the top's and had emptied its
folder when the top's run read the slice's report, which gives the top the
power of each slice copy and the slice's verdict. Run again on the same
layout once the slice's report stood, with ``--only power,ir,levels``::

    PASS  power   273.33 mW at TT on the workload, each mod_slice with the
                  56.16 mW of its own run
    FAIL  ir      drop/VDD 7.2111 % (at most 1.6), 50.5 mV at u_slice3 (93.458, 44.972)
                  drop/VSS 7.081 % (at most 1.6), 49.6 mV at u_slice3 (93.304, 44.888)
    PASS  levels  mod_slice passed its own run on the same GDS and RTL

The drop arises inside the slices' own pin straps. The currents of the
solution (``ir/VDD.current.csv``) show that the command draws each slice's
80 mA at one node of each of its 16 M6 pin straps, all at the slice's centre
column (x = 93.71 um). Along the strap at y = 30.13 um, for example, the
segments from the M7 straps on either side into that node carry 4.6 and
2.6 mA, while every other segment of the strap carries under 0.7 mA. No top
grid gets 5 mA into each of 16 points through the vias of one M6 crossing
within the 11.2 mV share, and the slice's real current is spread over its
rows, which its own run judges at 0.377%. The item stands in the pending list
with a reason that starts with 'tool:'.

In the same solution the top's own cells and macros, slices left out, see at
most::

    PASS  power:  1.332 % (at most 1.6), 9.32 mV at
                  u_copy_counters.g_counter[0].u_counter.u_macro (115.072, 428.736)
    PASS  ground: 1.573 % (at most 1.6), 11.01 mV at FILLER_1640_2318 (126.279, 443.880)

``make ir-top-cells`` reads those two figures from the top's sign-off
solution and stands in for the top's drop check. It fails on a solution with
a cell over the share (``make ir-cells-bad-case``). The ground margin is
0.03 points, so any change to the north-east macros or the top's bump map
needs it measured again.

Flat timing across the hierarchy on the netlists and parasitics of runs r05
and r06::

    period 1.0416 ns: setup wns 57.4 ps, hold wns 31.9 ps     (SS)
    period 1.0000 ns: setup wns 15.8 ps                        (SS)
      credit_loop    99.8 ps   free_list 406.7 ps   template_read 363.4 ps
      admission_in   41.4 ps   grants_out 15.8 ps   egress_in      59.7 ps
    hold wns at FF 10.4 ps
    port registers: 1037 clock pins, arrival 478.8 to 490.4 ps, spread 11.6 ps

A second whole run of the top (``--record``), started once the slice's report
stood, took 127 minutes with ``-j 9`` and gave::

    SIGNOFF FAIL mod_engine (not signed off): 28 passed; failed: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the first run came out the same, ir included (7.2111% and
7.081%), and levels and power passed. The only miss is the one listed under
'tool:' in the pending list, and the run's figures stand in
``runs/signoff.csv``.
