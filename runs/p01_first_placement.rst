p01: first placement of both levels
===================================

The first full-size synthesis gave 41,602 cells for the slice with 64 sampler
classes, against an estimate of 22,000, and 37,058 cells of the top's own
logic against 16,000. About a fifth of each level is flops (7,938 and 10,716),
and ASAP7 has no flop with an enable, so every held bit costs a flop and a
multiplexer. The sampler array alone took 15,500 cells and the descriptor
lists 12,000 (the 2,048 link flops).

Both levels placed on their floorplans. The slice met 1.000 ns with 46 ps to
spare. The top missed 1.000 ns by 38 ps on three path groups:

::

    u_ring_node.access_address -> u_top_registers.access_rdata      -38 ps
    drain buffer -> u_session_table.read_select                       -32 ps
    u_header_builder.d2_template -> d3_template_sum                   -31 ps

Two placement faults were found from the paths and the picture and fixed in
the flow. The top's west port buffers had no rows between the pins and the
slices, so they landed in the east column and grants missed by 163 ps: a
4.3 um strip of rows along the west edge fixed it. Legalization left 14 slew
violations at the top, which a second repair pass cleared (-60 ps to -32 ps).
Fencing the second link stages and the drain buffers made the top worse
(-175 ps and -958 ps) and was backed out.

The top's own flops need 15 chains of at most 800 in ``clk_core``, but the
plan gave it 8 chain ports. The specification now gives the top 16 chains of
its own.

Following the cell count, ``SAMPLED_CLASSES`` was set to 48, the lowest value
accepted, which is nearest the estimate.

Not run: clock tree, routing, sign-off timing.
