r03: first routed pass of both levels
=====================================

Both levels went through the clock tree, routing and GDS at commit 76cbacd's
flow, with the RTL of commit 83acc6a. The slice was routed first and its
routed views were written one corner per session for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - mod_slice
     - mod_engine
   * - setup WNS at SS, 1.0416 ns / 1.000 ns
     - +86.6 / +45.0 ps
     - +63.0 / +21.4 ps
   * - hold WNS at SS / FF
     - +25.2 / +8.1 ps
     - +32.8 / +10.8 ps
   * - router violations after detailed routing
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - utilization after routing
     - 61%
     - 76% (slices counted as macros)

The first routed top missed 1.000 ns by 49 ps and 960 MHz by 7 ps. Its worst
paths were the grants from each slice to the west pins, which carried eight
hold buffers (about 200 ps) each:

::

    u_slice2/adm_grant[0] (mod_slice)    329.33  597.10
    hold13812/Y (BUFx2_ASAP7_75t_L)       21.19  639.51
    ...                                              (six more)
    adm2_grant[0] (out)                           819.94     slack -49.03

Hold repair at FF had used the slice's early views, which come from the
placed slice without a clock tree, so the slice's clock-to-output at FF was
too short and the grants looked like hold misses. With the routed slice's
views the top was routed again and the grants met both periods.

Flat timing across the hierarchy (both levels' sign-off netlists and
parasitics linked, the slices annotated by path) gave:

::

    period 1.0416 ns: setup wns 60.9 ps, hold wns 32.2 ps     (SS)
    period 1.0000 ns: setup wns 19.3 ps                        (SS)
      credit_loop    93.8 ps   free_list 408.7 ps   template_read 378.1 ps
      admission_in   32.3 ps   grants_out 19.3 ps   egress_in      33.1 ps
    hold wns at FF 10.2 ps
    port registers: 1037 clock pins, arrival 484.3 to 496.1 ps, spread 11.9 ps

Every path class that an ECO cannot restructure keeps at least 19.3 ps at
1.000 ns, which is 60.9 ps at 960 MHz, above the 55 ps that the clock raise
needs. The registers at the ports of both levels meet within 12 ps.

The slice's first sign-off timing run missed hold in ``shift`` by 37 ps, from
``scan_in[5]`` straight into the scan input of a port register, because the
flow repaired hold in ``func`` only. After the flow also repaired hold in
``shift``, sign-off's slack, clocks, electrical, placement and routing checks
passed on the slice:

::

    setup_slack_func_SS_ns   0.058653    hold_slack_func_FF_ns   0.010888
    setup_slack_shift_SS_ns  0.98757     hold_slack_shift_FF_ns  0.010888
    clock_skew_ns 0.0183   port_skew_ns 0.0073   clock_slew_ps 27.6   router_violations 0

Not run in this pass: DRC and LVS decks, power and IR drop, gate-level
simulation, equivalence of the routed netlists in sign-off.

The top's sign-off timing run on the same layout passed slack, electrical,
placement and routing (setup +67.6 ps and hold +10.2 ps over both modes and
three corners, 52,348 placed cells, 75.6% utilization, no router
violation). Its clock check did not finish: the clock audit walks every data
pin, and at the default patience it was stopped after 60 minutes

::

    clocks open   run | openroad had not finished after 60 minutes (patience = 3
                  triples every time-out); see timing/func/SS/audit.log

The top's configuration now sets a patience of 8, and the check is to be run
again.
