source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/scan.tcl
read_corner_libs slow
read_db $out/3_1_global_place.odb

# SCAN CHAINS
# Stitched before any timing command, because the timing graph keeps pins of
# the tie cells that stitching removes.
set chains [stitch_scan_chains $scan_plan $scan_bands BUFx2_ASAP7_75t_R $scan_loop $scan_out_gate]
write_scan_chains $chains $out/scan_chains.txt

read_checked_sdc $flow_sdc
set_kit_parasitics
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
# Pin swaps are left out: on a clamp they would move a net that may not change.
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_pin_swap
estimate_parasitics -placement

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
# No optimize_mirroring, whose choices differ from run to run (see the port's
# clock stage).
check_legal

# SUPPLIES
# Port and repair buffers join the grid by the stored connection rules.
global_connect

save_stage 3_place
write_verilog $out/3_place.v
