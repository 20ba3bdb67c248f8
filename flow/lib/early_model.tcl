# EARLIEST CLOCK-TO-OUTPUT
# write_timing_model gives each output one clock-to-output arc, from its
# latest path, but the chip's hold check needs the earliest. The top's ring
# outputs leave up to 350 ps sooner than its model says at FF, and the port's
# tx outputs up to 11 ps. A second library of the same cell, read with
# read_liberty -min, has each clock-to-output table less the gap between the
# latest and earliest arrival at the pin, per edge. Two arcs of one kind
# between the same pins would not do, because OpenSTA times min and max on
# the first. The gap is taken without derates, as the model is written.
proc write_early_model {model early library} {
  unset_timing_derate
  set launch [all_registers -clock_pins]
  foreach inst [get_cells -quiet -filter "ref_name==rtx_port"] {
    lappend launch {*}[get_pins -quiet [get_full_name $inst]/core_clk] {*}[get_pins -quiet [get_full_name $inst]/ring_clk]
  }
  # Latest and earliest arrival per output and edge
  set arrivals {}
  foreach edge {rise fall} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -from $launch -${edge}_to [all_outputs] -path_delay $min_max \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set arrivals [get_full_name [get_property $end endpoint]],$edge,$min_max [$end data_arrival_time]
      }
    }
  }
  set gaps {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set row {}
    foreach edge {rise fall} {
      if {![dict exists $arrivals $name,$edge,max] || ![dict exists $arrivals $name,$edge,min]} { set row {}; break }
      lappend row [expr {([dict get $arrivals $name,$edge,max] - [dict get $arrivals $name,$edge,min]) * 1e12}]
    }
    if {[llength $row]} { dict set gaps $name $row }
  }

  set input [open $model]
  set output [open $early w]
  set pin ""
  set group {}
  set shifted 0
  set worst 0.0
  while {[gets $input line] >= 0} {
    if {[regexp {^library\s*\(} $line]} {
      set line "library ($library) \{"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
    if {[regexp {^(\s*)timing\(\)} $line -> indent]} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {$line ne "$indent\}"} continue
      if {[lsearch -regexp $group {timing_type : (rising|falling)_edge;}] >= 0} {
        if {![dict exists $gaps $pin]} { error "early model: no earliest arrival at output $pin" }
        lassign [dict get $gaps $pin] rise_gap fall_gap
        set worst [expr {max($worst, $rise_gap, $fall_gap)}]
        set table ""
        set group [lmap entry $group {
          regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table
          if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> head numbers tail]} {
            set gap [expr {$table eq "cell_rise" ? $rise_gap : $fall_gap}]
            set numbers [join [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] - $gap}]}] ,]
            set entry "$head$numbers$tail"
          }
          set entry
        }]
        incr shifted
      }
      puts $output [join $group \n]
      set group {}
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  utl::info FLW 62 "early model: $shifted outputs with their earliest clock-to-output in $early, gaps up to [format %.1f $worst] ps"
}
