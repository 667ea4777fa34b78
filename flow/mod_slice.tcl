# Slice settings

set blocks {}

# Floorplan
set utilization 0.52
set die_aspect 2.0
set core_margin 1.08
set halo_x 2.0
set halo_y 2.0
# The macros stand 34 um from the west core edge, so the 30 um band stays free with the halo
set west_band 34.0
set table_gap 10.0
set column_gap 10.0

# Pins by edge, north to south and west to east
set pin_layer(west) M4
set pin_layer(east) M6
set pin_layer(north) M5
set pin_layer(south) M5
set pin_ports(west) {adm_valid adm_verdict adm_grant deq_valid deq_record deq_time}
set pin_ports(east) {mq_valid mq_desc mq_ready clk_core rst_core_n clk_ring rst_ring_n scan_en scan_in scan_out crd_valid crd_cells}
set pin_ports(north) {ring_in_valid ring_in_data}
set pin_ports(south) {ring_out_valid ring_out_data}

# Power grid
# M5 straps run at half the M6 pitch, so that two of each rail cross every descriptor macro's M4 supply pins
set strap_pitch 5.4
set m5_strap_pitch 2.7

# Clock tree and timing repair
# A path that meets 1.000 ns with the setup margin keeps the 55 ps that the base needs at 960 MHz.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20
set setup_margin 15
set hold_margin 10

# Hold is repaired to 0 ps on estimated wires and to the full margin on extracted ones, as at the top
set early_hold_margin 0

# Routing
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25

# Scan
set scan_chains 12
set scan_max_length 800

# Placement
set place_density 0.62
set tap_distance 25

# Pictures
set image_resolution 0.1
