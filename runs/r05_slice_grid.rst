r05: denser slice grid and the slice's whole sign-off runs
==========================================================

Run r04 left the slice's static IR drop at 0.80% (VSS) and 0.71% (VDD)
against its 0.4% share, worst at the descriptor macros on the east edge. Each
fakeregfile takes its supply on 45 horizontal M4 pins per rail, and with M5
straps on the 5.4 um M6 pitch only one strap of each rail crossed a macro's
8.36 um width. The M5 straps now run at 2.7 um, half the M6 pitch, so that two
straps of each rail cross every macro. The change was rebuilt from the power
grid on at commit 2ac24ad's flow, on the RTL of commit d9723a5.

The same rebuild split the hold margin by stage: hold is repaired to 0 ps on
estimated wires (after the clock tree and at global routing) and to 10 ps on
extracted ones. The slice was rebuilt twice at 8 threads from the same inputs
and gave the same DEF, so the thread count is now pinned and part of the stage
stamps, and the GDS is written without time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - static IR drop, VDD / VSS (share 0.4%)
     - 0.71% / 0.80%
     - 0.377% / 0.375%
   * - setup slack, worst mode and corner
     - +58.7 ps
     - +88.1 ps
   * - hold slack, worst mode and corner
     - +10.9 ps
     - +10.4 ps
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The first whole run on this layout failed only on the rows of the pending
list that still named ir and record; every check of its own passed. With the
rows removed, the second whole run (with ``--record``) gave::

    SIGNOFF PASS mod_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

    PASS  ir       drop/VDD 0.37729 % (at most 0.4), 2.64 mV at
                   u_descriptor_path.u_lists.u_bank0_low.u_macro (171.28, 70.416)
                   drop/VSS 0.37471 % (at most 0.4), 2.62 mV at
                   u_descriptor_path.u_lists.u_bank0_high.u_macro (152.944, 70.032)
    PASS  slack    setup/func/SS 0.088127 ns, deq_record[1] to deq_record_port[1]
                   hold/func/FF 0.010364 ns, u_deflect_arbiter.lane_grant[2] to
                   u_deflect_arbiter.grant_body[65]/SI
    PASS  clocks   port_skew/func/SS/clk_core 0.008 ns (at most 0.052),
                   0 of 750 port registers over
    PASS  mutants  two survivors, both in rtl/free_list.sv line 43
                   (the from_return select of a free list)
    N/A   record   18 figures were written to runs/signoff.csv

The whole run took 51 minutes with ``-j 5``, beside the top's run. Its
figures stand in ``runs/signoff.csv``, which the sign-off command writes with
``--record``.

The worst drop now sits at the low descriptor bank
(``u_descriptor_path.u_lists.u_bank0_low.u_macro``, 2.64 mV on VDD), 0.02
points inside the share. Any further rise in the SRAMs' power or a move of
the east macro column needs the drop measured again.
