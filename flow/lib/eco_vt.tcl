source flow/lib/session.tcl
if {![info exists eco_corners]} { set eco_corners {slow fast} }
read_corner_libs {*}$eco_corners
read_db $out/5_route.odb
set ::clock_tree_built 1
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $out/5_route.spef
}
# On the extraction, as in the ECO stage: the SDC's pin delays count from a
# register chosen when it is read.
read_checked_sdc $flow_sdc
set block [ord::get_db_block]

# VT SWAPS FOR SETUP
# Only the list is written, because the resizer takes the wires off every net
# of a cell that it changes. The ECO stage applies it with swapMaster.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# A swap calls global routing's callbacks, which need its data.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_buffer_removal
set stream [open $::env(SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    puts $stream [list $name $master]
  }
}
close $stream
