source flow/lib/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set with_spef [expr {$::env(TOP_SPEF) ne ""}]
sta::set_thread_count 2
suppress_msg 1212

proc give_up {text} {
  puts "ERROR $text"
  exit 1
}

# DESIGN
# The port is read as its netlist, so that its registers and wires are timed
# with the top's, and every instance of it must link to that netlist.
foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $lib
}
foreach netlist [list $::env(PORT_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} { give_up "no netlist $netlist" }
  read_verilog $netlist
}
if {[catch {link_design rtx_cluster} message]} { give_up "rtx_cluster does not link: $message" }

# Tie cells for the port_id straps are named after their port, so the match
# is on the whole name.
set ports [get_cells -quiet -regexp {u_port[0-9]+}]
if {[llength $ports] != 8} { give_up "[llength $ports] instances u_port*, 8 expected" }
foreach port $ports {
  if {[get_property $port ref_name] ne "rtx_port" || ![get_property $port is_hierarchical]} {
    give_up "[get_full_name $port] is not linked to the rtx_port netlist"
  }
}

# Taps, fill and decap cells have no timing view and stand as black boxes.
# Any other cell without a library cell is a missing module or library.
set unbound {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {NULL ""}} continue
  set reference [get_property $cell ref_name]
  if {[string match TAPCELL_* $reference] || [string match FILLER* $reference] || [string match DECAP* $reference]} {
    incr physical
  } else {
    lappend unbound "[get_full_name $cell] ($reference)"
  }
}
if {[llength $unbound]} { give_up "[llength $unbound] cells without a library cell, first: [lrange $unbound 0 4]" }
puts "INFO linked rtx_cluster with u_port0 to u_port7 from $::env(PORT_NETLIST), $physical tap and fill cells left untimed"

# PORT SDC
# Every line of the port's sign-off SDC is sorted. Budgets, drivers and loads
# give way to the top's real paths, clocks must be the top's, case analysis
# must already hold at the port's pins, and exceptions from a port pin are
# applied through that pin of every instance. A line that fits none of these
# stops the run, so that no constraint of the port is dropped unread.
array set port_mode {func func func_vdds_off func scan_shift scan_shift}
if {![info exists port_mode($mode)]} { give_up "no port mode for the top's mode $mode" }
set port_clocks {}
set port_cases {}
set port_exceptions {}

proc read_port_sdc {file} {
  global port_clocks port_cases port_exceptions
  if {![file exists $file]} { give_up "no port SDC $file" }
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex [split $line] 0] in {set_load set_driving_cell set_input_delay set_output_delay}} continue
    if {[regexp {^set \w+ } $line] || $line in {"source /opt/signoff/sdc.tcl" "source constraints/clocks.sdc"}} continue
    if {[regexp {^source (constraints/port_\w+\.sdc)$} $line -> inner]} {
      read_port_sdc $inner
    } elseif {[regexp {^create_clock -name (\w+) -period ([0-9.]+) \[get_ports (\w+)\]$} $line -> name period pin]} {
      lappend port_clocks [list $name $period $pin]
    } elseif {[regexp {^set_case_analysis ([01]) \[get_ports (\w+)\]$} $line -> value pin]} {
      lappend port_cases [list $pin $value]
    } elseif {[regexp {^(set_max_delay|set_false_path) (.*) -from \[get_ports (\w+)\]$} $line -> command options pin]} {
      lappend port_exceptions [list $command $options $pin]
    } else {
      give_up "$file: no rule for the line '$line'"
    }
  }
}
read_port_sdc constraints/port_$port_mode($mode).sdc
if {![llength $port_clocks]} { give_up "constraints/port_$port_mode($mode).sdc creates no clock" }

# The port's exceptions are bounds on its reset inputs in place of a budget,
# and they rest on the structure of reset_sync. The pin clears both flops at
# once without a clock, and at release the second flop loads the first one's
# 0, so only the first can go metastable and the second takes the release
# again one cycle later. The run stops unless the pin of every instance
# reaches, through buffers, nothing but the asynchronous clear of such flops.
proc reset_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[reset_loads [get_nets -of_objects $output]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

foreach pin [lsort -unique [lmap exception $port_exceptions { lindex $exception 2 }]] {
  foreach port $ports {
    set net [get_nets -quiet [get_full_name $port]/$pin]
    if {$net eq ""} { give_up "no net [get_full_name $port]/$pin inside the port" }
    set loads [reset_loads $net]
    if {![llength $loads]} { give_up "[get_full_name $port]/$pin drives nothing" }
    foreach load $loads {
      set reference [get_property [get_cells -of_objects $load] ref_name]
      if {![string match DFFASRHQNx1_ASAP7_75t_* $reference] || [get_property $load lib_pin_name] ne "RESETN"} {
        give_up "[get_full_name $port]/$pin has a port exception but reaches [get_full_name $load] ($reference), not a reset synchronizer's clear"
      }
    }
  }
  puts "INFO $pin of every port reaches only the RESETN pins of its reset synchronizer ([llength $loads] in [get_full_name $port])"
}

# PARASITICS
# Read ahead of the SDC, as the top's sign-off does, because the SDC measures
# the clock arrival that its pin budgets are set against.
set ::clock_tree_built $with_spef
if {$with_spef} {
  foreach spef [list $::env(TOP_SPEF) $::env(PORT_SPEF)] {
    if {![file exists $spef]} { give_up "no SPEF $spef" }
  }
  read_spef $::env(TOP_SPEF)
  foreach port $ports {
    read_spef -path [get_full_name $port] $::env(PORT_SPEF)
  }
  puts "INFO parasitics from $::env(TOP_SPEF), and $::env(PORT_SPEF) in each port"
} else {
  puts "INFO no parasitics and ideal clocks: placed netlists without wires"
}

# TOP SDC
# The top's pin budgets are set against the mean clock arrival of the top's
# own registers, which its sign-off measures with the ports as blocks. The
# ports' clock pins are cut while the SDC is read, so that the registers of
# the ports do not move that mean to a register inside a port.
if {![file exists $::env(SDC)]} { give_up "no SDC $::env(SDC)" }
set handle [open $::env(SDC)]
set top_text [read $handle]
close $handle
if {![regexp -line {^source constraints/clocks.sdc$} $top_text]} {
  give_up "$::env(SDC) does not read constraints/clocks.sdc, which the port's clocks rest on"
}
set port_clock_pins {}
foreach port $ports {
  foreach clock $port_clocks {
    lappend port_clock_pins [get_pins [get_full_name $port]/[lindex $clock 2]]
  }
}
set_disable_timing $port_clock_pins
read_sdc $::env(SDC)
unset_disable_timing $port_clock_pins

# Port exceptions on every instance
foreach exception $port_exceptions {
  lassign $exception command options pin
  set through [lmap port $ports { get_pins [get_full_name $port]/$pin }]
  $command {*}$options -through $through
  puts "INFO $command $options through $pin of every port"
}

# Reference registers of the pin budgets
set resolved $out/$mode-$corner.sdc
write_sdc $resolved
set handle [open $resolved]
set resolved_text [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $resolved_text] {
  if {[string match u_port* $pin]} { give_up "pin budgets of $clock are set against $pin, a register inside a port" }
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  puts "INFO pin budgets of $clock against [join [dict keys $pins] {, }]"
}
if {$with_spef && [dict size $references] == 0} { give_up "no pin budget in $resolved names a reference register" }

# Same clocks on the same pins
foreach clock $port_clocks {
  lassign $clock name period pin
  set top_clock [get_clocks -quiet $name]
  if {$top_clock eq ""} { give_up "the port's clock $name is not a clock of the top" }
  if {abs([get_property $top_clock period] - $period) > 0.001} {
    give_up "the port's $name has period $period, the top's [get_property $top_clock period]"
  }
  foreach port $ports {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]/$pin]] {
      if {[get_property $load is_hierarchical]} continue
      set reaching [lsort [lmap found [get_property $load clocks] { get_name $found }]]
      if {$reaching ne [list $name]} {
        give_up "[get_full_name $load] is reached by '$reaching', where the port has $name"
      }
    }
  }
}

# Case analysis of the port's mode
foreach case $port_cases {
  lassign $case pin value
  foreach port $ports {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]/$pin]] {
      if {[get_property $load is_hierarchical]} continue
      set flat_value [sta::pin_sim_logic_value $load]
      if {$flat_value ne $value} {
        give_up "[get_full_name $load] is '$flat_value' in $mode, where the port's $port_mode($mode) mode holds $pin at $value"
      }
    }
  }
  puts "INFO $pin is $value at every port, as in the port's $port_mode($mode) mode"
}

# SLACK
set report $out/$mode-$corner.paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
set faults 0
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "FAIL $name: no constrained path"
    incr faults
    continue
  }
  set slack [sta::format_time $slack 1]
  set total [sta::format_time [sta::total_negative_slack_cmd $side] 1]
  puts "FIGURE flat_${name}_slack_${mode}_${corner}_ps $slack"
  puts "FIGURE flat_${name}_tns_${mode}_${corner}_ps $total"
  if {$slack < 0} {
    puts "FAIL $name slack $slack ps in $mode at $corner"
    incr faults
  }
}
puts "INFO worst paths in $report"
if {$faults} {
  puts "FLAT TIMING FAIL: $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
