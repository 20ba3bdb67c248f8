source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set corner $::env(CORNER)
set placed [expr {$::env(PLACED) eq "1"}]
set_thread_count 4
suppress_message STA 1212

proc give_up {text} {
  puts "ERROR $text"
  exit 1
}

# LIBRARIES
# Every Vt is read, so that a repair cell of a Vt that the level's synthesis
# left out still has its timing.
foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $lib
}
foreach hardened $blocks {
  set views [expr {$::env(BLOCK_VIEWS) ne "" ? $::env(BLOCK_VIEWS) : $block_views}]
  if {![file exists $views/${hardened}_$corner.lib]} { give_up "no view $views/${hardened}_$corner.lib" }
  read_liberty $views/${hardened}_$corner.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# MODE
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# A SPEF from sign-off is read when given. A routed database is extracted with
# the kit's rules, and a placed one is estimated only on request.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { give_up "no SPEF $::env(SPEF)" }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The extraction stays in the database, where the timer never looks, so it
  # is written out and read back; without this every net was timed on its pin
  # loads alone.
  set spef_copy build/layout_checks/session_[pid].spef
  file mkdir build/layout_checks
  write_spef $spef_copy
  read_spef $spef_copy
  file delete $spef_copy
  set parasitics "extracted with rcx_patterns.rules and read back"
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  give_up "$::env(DATABASE) is not routed; give a SPEF, or --placed for estimated wires"
}
puts "INFO $level $corner [file tail $::env(SDC)]: $parasitics"

# CLOCK TREE
# Before the tree a single net carries thousands of clock pins. A built tree
# has small leaf clusters, so a net with more than 64 clock pins means that
# there is no tree and every figure below is of bare wires.
set sinks_per_net [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
set largest [tcl::mathfunc::max 0 {*}[dict values $sinks_per_net]]
puts "FIGURE ${level}_clock_pins_per_net_max $largest"
if {$largest > 64} {
  if {!$placed} { give_up "a net carries $largest clock pins, so no clock tree is built in $::env(DATABASE)" }
  puts "INFO no clock tree: a net carries $largest clock pins, so clock figures are of unbuffered nets"
}
