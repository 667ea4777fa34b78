r04: whole sign-off run of the routed slice
===========================================

The first whole ``signoff run`` of ``mod_slice`` read the layout of run r03.
Every check of its own passed except static IR drop, and the run record,
which needs a run with ``--record``. The checks marked FAIL below failed only
because rows of the pending list still named them (sign-off fails a row under
which nothing fails), and those rows have since been removed.

::

    PASS   lock, design, bench, coverage, mutants, size, placement, routing,
           slack, clocks, electrical
    FAIL   gatesim equiv rtl structure crossings macros grid antenna power drc
           lvs corners parasitics sdc constrained exceptions:
           "nothing fails under the pending row ...: remove the row"
    OPEN   ir      drop/VDD 0.70729 % (at most 0.4), 4.95 mV at
                   u_descriptor_path.u_lists.u_bank0_high.u_macro (152.944, 70.416)
                   drop/VSS 0.79857 % (at most 0.4), 5.59 mV at
                   u_descriptor_path.u_lists.u_bank0_high.u_macro (152.944, 70.032)
    OPEN   record  runs/signoff.csv has no row for mod_slice

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +58.7 ps
   * - hold slack, worst mode and corner
     - +10.9 ps
   * - clock skew, port skew
     - 18.3 ps, 7.3 ps
   * - synthesized cells, placed cells
     - 37,405, 45,066
   * - power at TT on the workload
     - 56.2 mW, of which 42.6 mW the six SRAM macros
   * - static IR drop
     - 0.80% (VSS), 0.71% (VDD)
   * - mutants caught
     - 96.7% of all, 95.0% of control
   * - router violations, DRC and LVS
     - 0, clean, clean

The drop is worst at the descriptor macros on the east edge, which draw
2.5 mW each while the slice is fed only over its M5 and M6 strap pins. The
slice's share of the 2% budget is 0.4%, so the straps over the east macro
columns must be made denser, and the run repeated, before the share is met.
That change reopens the slice's layout from the power grid on, so it was not
made in this pass.
