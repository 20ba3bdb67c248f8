source scripts/layout_session.tcl
set_thread_count 2
set mode $::env(MODE)

# Every driver of a clock net must carry parasitics, or its slew is of the pin
# loads only and far too low.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { give_up "cannot read report_parasitic_annotation" }
set bare [dict create]
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} { dict set bare $name 1 }
}

# CLOCK SLEW LIMIT IN THE SDC
# The constraints are written back as read, so that a limit set in any sourced
# file is seen. A limit on clocks, on clock paths or on the whole design binds
# the tree, and one on data paths alone does not.
set written build/layout_checks/clock_slew_${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set limit ""
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {![string match set_max_transition* $line] || [string match *-data_path* $line]} continue
  if {![regexp {set_max_transition\s+(?:-clock_path\s+)?(?:-rise\s+|-fall\s+)*([\d.]+)\s+(.*)$} $line -> value objects]} {
    give_up "cannot read '$line' in $written"
  }
  if {[string match *-clock_path* $line] || [string match *get_clocks* $objects] || [string match *current_design* $objects] || $objects eq ""} {
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
}
close $handle

# Without an SDC limit, sign-off's own bar applies: at most the limits file's
# clock_slew_ps, or the kit's 60 ps, at registers' clock pins at the typical
# corner. The other corners are reported.
if {$limit ne ""} {
  puts "INFO the $mode SDC limits clock-path slew to $limit ps, checked at every clock tree pin"
  set pins_held tree
} else {
  set limit $::env(SIGNOFF_CLOCK_SLEW)
  puts "INFO no SDC of mode $mode sets a max transition on clock paths, so sign-off's $limit ps at registers' clock pins at the typical corner is checked"
  set pins_held [expr {$corner eq "typical" ? "registers" : "none"}]
}

# CLOCK TREE PINS
# Every leaf pin that carries a clock as a clock: buffers, gates, muxes,
# register and macro clock pins, and the clock pins of hardened blocks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
set slews {}
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} continue
  if {[get_property $pin direction] eq "output" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend drivers [get_full_name $pin]
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { give_up "no slew at [get_full_name $pin]" }
  lappend slews [list [get_full_name $pin] $slew]
}
if {[llength $slews] == 0} { give_up "no clock tree pins found" }
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend drivers [get_full_name $source] }
}
set drivers [lsort -unique $drivers]
set unannotated [lmap name $drivers { if {![dict exists $bare [string map {\\ {}} $name]]} continue; set name }]
puts "FIGURE ${level}_${mode}_${corner}_clock_net_drivers [llength $drivers]"
if {[llength $unannotated]} {
  give_up "[llength $unannotated] of [llength $drivers] clock net drivers have no parasitics, [lindex $unannotated 0] first"
}
set slews [lsort -real -decreasing -index 1 $slews]

# With test_mode held at 1 the timer disables the rising CLK to GCLK arc of
# the kit's clock gates, so the registers behind them see the falling edge
# only. Their nets and drivers are those of the functional mode, which reads
# both edges, so the count is reported and the check goes on.
set falling_only 0
foreach pin [all_registers -clock_pins] {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {![$paths has_next]} { incr falling_only }
  $paths finish
}
if {$falling_only} {
  puts "INFO $falling_only of [dict size $sinks] register clock pins get no rising clock edge in $mode, so their slew is of the falling edge"
}

set report build/layout_checks/clock_slew_${level}_${mode}_$corner.txt
set handle [open $report w]
set over 0
set worst_sink 0.0
foreach item $slews {
  lassign $item name slew
  set sink [dict exists $sinks $name]
  if {$sink && $slew > $worst_sink} { set worst_sink $slew }
  set held [expr {$pins_held eq "tree" || ($pins_held eq "registers" && $sink)}]
  set verdict [expr {$held && $slew > $limit ? "over" : ""}]
  puts $handle [format "%-60s %8.1f %s %s" $name $slew [expr {$sink ? "sink" : "tree"}] $verdict]
  if {$verdict eq "over"} {
    incr over
    if {$over <= 10} { puts [format "FAIL %s slew %.1f ps over %s ps (%s %s)" $name $slew $limit $mode $corner] }
  }
}
close $handle

set prefix ${level}_${mode}_$corner
puts "FIGURE ${prefix}_clock_tree_pins [llength $slews]"
puts "FIGURE ${prefix}_register_clock_pins [dict size $sinks]"
puts [format "FIGURE %s_clock_slew_max_ps %.1f" $prefix [lindex $slews 0 1]]
puts [format "FIGURE %s_clock_pin_slew_max_ps %.1f" $prefix $worst_sink]
puts "INFO slew of every clock tree pin in $report"
if {$over} {
  puts "CLOCK SLEW FAIL: $level $mode $corner, $over pins over $limit ps"
  exit 1
}
puts "CLOCK SLEW PASS: $level $mode $corner"
