# Top settings

set blocks {mod_slice}

# Floorplan
set core_margin 1.08
set channel 10.0
set north_band 60.0
set min_east_column 40.0
set halo_x 2.0

# Rows between the west pins and the slices hold the top's port buffers
set west_strip 4.32

# Slices keep 5 um north and south, so the 10 um channels hold no rows
set halo_y 5.0

# The north-east macros face west, so each gap carries the pins of the macro east of it
set template_gap 9.0
set counter_gap 10.0
set pin_keepout 4.0
set link_region_width 12.0
set egress_region_width 14.0

# Pins by edge, north to south and west to east
set slice_west_ports {adm_valid adm_verdict adm_grant deq_valid deq_record deq_time}
set pin_layer(west) M4
set pin_layer(north) M5
set pin_layer(east) M4
set pin_ports(north) {clk_core clk_ring rst_core_n rst_ring_n ring_in_valid ring_in_data ring_in_ready
                      ring_out_valid ring_out_data scan_en scan_in scan_out}
set pin_ports(east) {egr_valid egr_data egr_ready egr_crd_valid egr_crd_pipe egr_crd_cells egr_crd_ready}
set egress_share 0.5

# Power grid
# M5 runs at half the M6 pitch, so that two straps of each rail cross every counter macro's M4 supply pins
set strap_pitch 5.4
set m5_strap_pitch 2.7
set m7_pitch 10.8
set mesh_width 2.0
set m8_gap 1.0
set m8_offset 2.0
set m9_gap 1.333

# Bump columns of both rails, 40 um apart, on the slices' centre column. The rails' bumps alternate
# every 20 um along each column.
set bump_column_x 93.714

# M7 pairs on each slice's centre column, at the widest M7 strap that the technology allows
set slice_feed_width 0.544
set slice_feed_pairs 2

# Clock tree and timing repair
# A path that meets 1.000 ns with the setup margin keeps the 55 ps that the base needs at 960 MHz.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20
set setup_margin 15
set hold_margin 10

# Hold is repaired to 0 ps on estimated wires and to the full margin on extracted ones, because the
# estimates clock the slices tens of ps early and padding against them costs setup at the grant outputs
set early_hold_margin 0

# The grant outputs leave the slices' port registers through the top alone. On estimated wires their hold
# read 35 to 40 ps worse than on extracted ones, and its padding took the 960 MHz reserve of the grant
# path class below 55 ps, so their hold is repaired on extracted wires alone
set late_hold_ports {adm*_grant*}
set block_clock_buffer BUFx12f_ASAP7_75t_L
set block_clock_step 12

# Routing
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25

# Scan
set scan_chains 16
set scan_max_length 800

# Placement
set place_density 0.62
set tap_distance 25

# Pictures
set image_resolution 0.15
