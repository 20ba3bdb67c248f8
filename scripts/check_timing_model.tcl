source flow/lib/platform.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set out $::env(OUT)
sta::set_thread_count 2
suppress_msg 1212

# A model arc may differ from the layout by at most 10 ps, under half of the
# 25 ps setup uncertainty. Hold is held to the same figure.
set tolerance 10.0

proc give_up {text} {
  puts "ERROR $text"
  puts "TIMING MODEL FAIL: $::env(SIDE) $::env(CORNER) did not run"
  exit 1
}

foreach name {TOP_NETLIST SDC} {
  if {![file exists $::env($name)]} { give_up "no file $::env($name)" }
}
foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $lib
}

# FLAT DESIGN
# Both levels as netlists with their parasitics, read as flat timing reads
# them. The port's netlist is linked into every u_port instance.
if {$side eq "flat"} {
  foreach name {PORT_NETLIST TOP_SPEF PORT_SPEF} {
    if {![file exists $::env($name)]} { give_up "no file $::env($name)" }
  }
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {[catch {link_design rtx_cluster} message]} { give_up "rtx_cluster does not link: $message" }
  set ports [get_cells -quiet -regexp {u_port[0-9]+}]
  if {[llength $ports] != 8} { give_up "[llength $ports] instances u_port*, 8 expected" }
  foreach port $ports {
    if {![get_property $port is_hierarchical]} { give_up "[get_full_name $port] is not linked to the port netlist" }
  }
}

# MODEL ARC SHIFT
# A case file names one arc of the model and a shift in ps. The shifted copy
# stands in for the model.
proc shift_arc {source target pin timing_type shift} {
  set input [open $source]
  set output [open $target w]
  set in_pin 0
  set group {}
  set shifted 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
    if {$in_pin && [regexp {^(\s*)timing\(\)} $line -> indent]} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {$line ne "$indent\}"} continue
      if {[lsearch -regexp $group "timing_type : $timing_type;"] >= 0} {
        set group [lmap entry $group {
          if {[regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> head numbers tail]} {
            set numbers [join [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $shift}]}] ,]
            incr shifted
            set entry "$head$numbers$tail"
          }
          set entry
        }]
      }
      puts $output [join $group \n]
      set group {}
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $shifted
}

# MODEL IN A WRAPPER
# One instance of the model in a top with the same ports, written from the
# netlist's port declarations, so that the mode SDC reads unchanged.
if {$side eq "model"} {
  set model $::env(MODEL)
  if {![file exists $model]} { give_up "no model $model" }
  # The early library serves min analysis with the earliest clock-to-output.
  set early [file rootname $model]_early.lib
  if {![file exists $early]} { give_up "no early model $early" }
  if {$::env(CASE) ne ""} {
    if {![file exists $::env(CASE)]} { give_up "no case $::env(CASE)" }
    source $::env(CASE)
    set shifted_model $out/[file rootname [file tail $::env(CASE)]].lib
    set tables [shift_arc $model $shifted_model $case_pin $case_timing_type $case_shift]
    if {$tables == 0} { give_up "$::env(CASE): no $case_timing_type arc on $case_pin in $model" }
    puts "INFO $::env(CASE): $case_timing_type of $case_pin moved by $case_shift ps in $tables tables of $shifted_model"
    set model $shifted_model
  }
  read_liberty -max $model
  read_liberty -min $early
  set netlist [open $::env(TOP_NETLIST)]
  set names {}
  set declarations {}
  set in_module 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module rtx_cluster\M} $line]} { set in_module 1; continue }
    if {!$in_module} continue
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $netlist
  if {[llength $names] == 0} { give_up "no port declarations of rtx_cluster in $::env(TOP_NETLIST)" }
  set wrapper $out/wrapper_$corner.v
  set handle [open $wrapper w]
  puts $handle "module rtx_cluster_chip ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  rtx_cluster u_cluster ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  if {[catch {link_design rtx_cluster_chip} message]} { give_up "the model does not link in its wrapper: $message" }
}

# CONSTRAINTS
# The mode SDC is read with ideal clocks and the clocks are propagated after
# it. Its budgets then start at the clock port in both sessions alike, since
# the model has no registers for at_mean_arrival to refer to.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach port $ports {
    read_spef -path [get_full_name $port] $::env(PORT_SPEF)
  }
}

# SLACK AT EACH PORT
# A port's slack is the worst of every path that starts or ends at it. The
# model is compared without derates: write_timing_model sets them aside while
# it writes, so its arcs are nominal at the corner. The derated slack is kept
# beside it for the record.
set boundary {}
foreach port [get_ports *] {
  if {[regexp {^(west_|port\d+_(tx_|credit|ack_)|ring_(in|out)_)} [get_full_name $port]]} { lappend boundary $port }
}
if {[llength $boundary] < 3000} { give_up "[llength $boundary] boundary ports, at least 3000 expected" }

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set row {}
    foreach side {slack_max slack_min} {
      set value [get_property $port $side]
      lappend row [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.1f $value] : "none"}]
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}
set derated [port_slacks $boundary]
unset_timing_derate
set nominal [port_slacks $boundary]

if {$side eq "flat"} {
  set table $out/flat_$corner.slacks
  set handle [open $table.new w]
  dict for {name row} $nominal {
    puts $handle "$name [get_property [get_ports $name] direction] [join $row] [join [dict get $derated $name]]"
  }
  close $handle
  file rename -force $table.new $table
  puts "INFO [dict size $nominal] boundary ports in $table"
  puts "SLACK TABLE DONE: flat $corner"
  exit 0
}

# COMPARISON
set table $::env(FLAT_TABLE)
if {![file exists $table]} { give_up "no flat slack table $table" }
set flat {}
set handle [open $table]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 6} { give_up "unparsed line in $table: $line" }
  dict set flat [lindex $line 0] [lrange $line 2 end]
}
close $handle
if {[dict size $flat] != [dict size $nominal]} {
  give_up "[dict size $flat] ports in $table, [dict size $nominal] in the wrapper"
}

proc group_of {name} {
  regsub {\[\d+\]$} $name {} name
  regsub {^port\d+_} $name {port*_} name
  return $name
}

set faults 0
set silent 0
foreach name [dict keys $nominal] {
  set group [group_of $name]
  set count($group) 0
  set misses($group) 0
  foreach key {setup hold derated_setup derated_hold} { set differences($group,$key) {} }
}
dict for {name row} $nominal {
  if {![dict exists $flat $name]} { give_up "$name is in the wrapper and not in $table" }
  set group [group_of $name]
  incr count($group)
  set model_row [concat $row [dict get $derated $name]]
  set flat_row [dict get $flat $name]
  if {[lsort -unique [concat $model_row $flat_row]] eq "none"} {
    incr silent
    continue
  }
  set found {}
  foreach key {setup hold derated_setup derated_hold} model_value $model_row flat_value $flat_row {
    if {$model_value eq "none" || $flat_value eq "none"} {
      if {$model_value ne $flat_value} { lappend found "$key path only in the [expr {$model_value eq "none" ? "layout" : "model"}]" }
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    lappend differences($group,$key) $difference
    if {$key in {setup hold} && abs($difference) > $tolerance} {
      lappend found [format "%s slack: model %.1f, layout %.1f ps" $key $model_value $flat_value]
    }
  }
  if {[llength $found]} {
    incr faults
    incr misses($group)
    if {$misses($group) <= 3} { puts "FAIL $name: [join $found {, }]" }
  }
}

proc range_of {values} {
  if {![llength $values]} { return "no path" }
  format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts [format "%-22s %6s %7s  %-18s %-18s  %-18s %-18s" group ports beyond setup hold "setup derated" "hold derated"]
foreach group [lsort [array names count]] {
  set ranges [lmap key {setup hold derated_setup derated_hold} { range_of $differences($group,$key) }]
  puts [format "%-22s %6d %7d  %-18s %-18s  %-18s %-18s" $group $count($group) $misses($group) {*}$ranges]
}
puts "INFO model minus layout slack in ps, nominal and derated, func mode at $corner; $silent ports have no path in either"
if {$faults} {
  puts "TIMING MODEL FAIL: $corner, $faults of [dict size $nominal] boundary ports beyond $tolerance ps"
  exit 1
}
puts "TIMING MODEL PASS: $corner, [dict size $nominal] boundary ports within $tolerance ps"
