source flow/lib/session.tcl
read_corner_libs slow
read_db $out/5_global_route.odb
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $out/5_route_drc.rpt -save_guide_updates -verbose 1
check_antennas

save_stage 5_route

# PARASITICS FOR THE ECO
# Extracted after the database is written, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
