source flow/lib/session.tcl
read_corner_libs slow
read_db $out/2_floorplan.odb
read_checked_sdc $flow_sdc
set_kit_parasitics
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching pin gets its own buffer, so that the block's pins see one
# known load and driver.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_1_global_place
