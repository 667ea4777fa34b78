# Top round 1: setup and hold margins

source eco/round.tcl
open_round
freeze_structure
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Aim at the flow's margins
set round_setup_margin $setup_margin
set round_hold_margin $hold_margin

# Time the start
report_round before
write_endpoints $out/setup_ends_before.txt $round_setup_margin max -corner SS
write_endpoints $out/hold_ends_before.txt $round_hold_margin min -corner FF

# Repair by sizing, threshold swaps and buffers alone
remove_fillers
set before [instance_state]
global_route -start_incremental
repair_setup_in_place $round_setup_margin
repair_hold_in_place $round_hold_margin
report_round repaired

finish_round $before
write_endpoints $out/setup_ends_after.txt $round_setup_margin max -corner SS
write_endpoints $out/hold_ends_after.txt $round_hold_margin min -corner FF
