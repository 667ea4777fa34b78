p02: placement with 48 classes, timed at 1.000 ns
================================================

With 48 sampler classes the slice synthesized to 37,395 cells (7,446 flops),
still 70% above the estimate, and its die shrank from 180.9 x 90.5 um to
176.0 x 88.0 um at 52% utilization. The flow now times ``clk_core`` at
1.000 ns, so the path classes that an ECO cannot restructure meet the clock
raise from the start.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at 1.000 ns
     - WNS at 1.0416 ns
     - TNS at 1.000 ns
     - Utilization placed
   * - mod_slice
     - +85.0 ps
     - +126.6 ps
     - 0
     - 58%
   * - mod_engine
     - -63.4 ps
     - -21.8 ps
     - -487.4 ps
     - 75%

The top's worst paths run from the template word registers to the template
sum of the checksum (d2_template to d3_template_sum). The template macros
stand at the north-east corner while the sum logic was placed in the north
band, and one buffer drives 28 fF of wire for 122 ps. The top is within 5% of
the period at 960 MHz (-21.8 ps against -52 ps) but not at 1.000 ns, so the
header builder's registers are placed beside the template macros in the next
run.

The floorplan check failed one item: counter macro
``u_copy_counters.g_counter[0]`` stands just west of the die's centre line,
not in the north-east corner.
