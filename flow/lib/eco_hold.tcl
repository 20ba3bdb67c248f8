source flow/lib/session.tcl

# EXTRACTION OF THE ECO'S ROUTES
# In a session of its own, since extraction drops the router's patches from
# the database that it runs on.
set ::env(DATABASE) $out/5_eco.odb
set ::env(SPEF) $out/5_eco.spef
if {[catch {exec openroad -no_init -no_splash -exit flow/lib/extract.tcl >@ stdout 2>@ stderr} message]} {
  utl::error FLW 80 "hold pass: the extraction of 5_eco failed ($message)"
}

if {![info exists eco_corners]} { set eco_corners {slow fast} }
read_corner_libs {*}$eco_corners
read_db $out/5_eco.odb
set ::clock_tree_built 1
set_kit_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $out/5_eco.spef
}
read_checked_sdc $flow_sdc
report_worst_slack -max
report_worst_slack -min
report_tns

# NOTHING TO MEND
# The routing of the ECO's own cells moves slack by a few ps. On the top of
# 8b87bb0 one input path that the ECO had left at +2 ps read -0.6 ps of hold
# at FF in the final reports. Only a layout with a negative slack is repaired
# again, and the others pass unchanged.
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set eco_name 5_hold
if {$setup >= 0 && $hold >= 0} {
  set stream [open $out/${eco_name}_nets.txt w]
  close $stream
  save_stage ${eco_name}_open
  utl::info FLW 81 "hold pass: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, nothing to repair"
  exit
}
utl::info FLW 82 "hold pass: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, repaired again"

set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The hold margin is kept small, so that only the endpoints near zero take a
# cell, and the few new nets route against held wires.
if {![info exists eco_final_hold_margin]} { set eco_final_hold_margin 1 }
global_route -start_incremental
set eco_nets {}
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $out/5_eco.spef
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin $eco_final_hold_margin -skip_pin_swap -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

source flow/lib/eco_legalize.tcl
