source flow/lib/session.tcl
read_corner_libs slow fast
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_kit_parasitics
set_dont_use $dont_use_cells

# A level's own changes ahead of global routing
if {[file exists flow/$::env(LEVEL)/route.tcl]} {
  source flow/$::env(LEVEL)/route.tcl
}

# GLOBAL ROUTE
# The tree's nets above its leaves keep to the level's clock layers, from M4
# or M5 up, as the tree was estimated on M5.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_iterations 50 -congestion_report_file $out/5_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# Buffer removal is left out, because it stopped the incremental router with
# edge usage 65535 (GRT-0229), a count taken below zero by the removed nets.
# Routing should need no new cell later, since an ECO route against held wires
# breaks corner and end-of-line rules. Two rounds run unless the level sets
# its own. On the port one round met setup and hold on its estimate, and its
# 1,660 hold buffers, legalized up to 24 um away, then left -52 ps of setup
# and -10 ps of hold. The slew margin covers the SE nets of the clock gate
# copies, which read up to 411 ps at SS on the extraction after 10%.
if {![info exists repair_rounds]} {
  set repair_rounds {{5 15} {10 15}}
}
foreach round $repair_rounds {
  lassign $round setup_margin hold_margin
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
  detailed_placement
  check_legal
  global_route -end_incremental -congestion_report_file $out/5_global_route_repair.congestion.rpt
  global_connect
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing.
repair_antennas -iterations 3
check_placement

save_stage 5_global_route
