source flow/lib/session.tcl
set corner $::env(CORNER)
set source $::env(SOURCE)
set views $::env(VIEWS)
read_corner_libs $corner
read_db $out/$source.odb
set ::clock_tree_built 1
read_checked_sdc $abstract_sdc

# PARASITICS
# The clock-tree database has no wires yet, so its views rest on placement
# estimates. The routed and final databases have their extraction.
set spef [expr {$source eq "5_route" ? "$out/5_route.spef" : "$out/$source.spef"}]
if {[file exists $spef]} {
  read_spef $spef
} elseif {$source eq "4_cts"} {
  set_kit_parasitics
  estimate_parasitics -placement
} else {
  error "abstract: no extraction $spef for $source"
}

# CLOCK PIN SLEW
# The port's views take the slew that the routed top gives the ports' clock
# pins at each corner (ps, mean over the eight ports), so that their
# clock-to-output and checks see the root buffer as the top drives it. With
# ideal edges the views read up to 13.4 ps early at SS at the top's tx and
# ring outputs against the flat layout. These slews move the port's arcs by
# 8.7 ps on core_clk and 27.5 ps on ring_clk at SS.
array set clock_pin_slew {
  slow    {core_clk 32 ring_clk 108}
  typical {core_clk 23 ring_clk 91}
  fast    {core_clk 19 ring_clk 84}
}
if {$design eq "rtx_port"} {
  foreach {clock slew} $clock_pin_slew($corner) {
    set_input_transition $slew [get_ports $clock]
  }
}

# VIEWS
# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
file mkdir $views

# CHECKS OVER INPUT SLEW
# write_timing_model gives each setup and hold check one value, at the input
# transition of the session. The port's first cell behind a pin is often a
# hold buffer, whose delay follows its input slew: on the run of e79cde1 the
# top left u_port0/in_data[107] at 264 ps of slew at SS, the buffer took
# 170.7 ps, and the view, written at an ideal edge, read that path 114 ps
# better than flat timing. So the view is written at five transitions on the
# data inputs, and its checks become tables over the pin's transition.
set data_inputs [all_inputs -no_clocks]
set slews {0 50 100 200 320}
set parts {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set part $views/${design}_${corner}_at$slew.lib
  write_timing_model -library_name ${design}_$corner $part
  lappend parts $slew:$part
}

# DERATES INSIDE THE PORT
# write_timing_model leaves the derates out, so each check is nominal inside
# the port while flat timing derates the port's own data path and clock tree
# as well (28 ps at u_port0/in_data[107] on the top of e79cde1). Each check
# takes the change of the pin's slack when the derates are set, measured with
# the pin's input delay counted from its clock's edge, not from the reference
# register. The resets keep their bounds, so their checks are left nominal.
set resets [get_ports {core_rst_n ring_rst_n}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] port_id[*] scan_in[7]}]
set core_inputs {}
foreach port $data_inputs {
  if {[lsearch -exact [concat $resets $ring_inputs] $port] < 0} { lappend core_inputs $port }
}
unset_input_delay [concat $core_inputs $ring_inputs]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set properties {slack_max_rise setup rise slack_max_fall setup fall slack_min_rise hold rise slack_min_fall hold fall}
proc pin_slacks {ports slews properties} {
  set slacks {}
  foreach slew $slews {
    set_input_transition $slew $ports
    foreach port $ports {
      foreach {property check edge} $properties {
        dict set slacks $slew,[get_full_name $port],$check,$edge [get_property $port $property]
      }
    }
  }
  return $slacks
}
set derated [pin_slacks [concat $core_inputs $ring_inputs] $slews $properties]
unset_timing_derate
set nominal [pin_slacks [concat $core_inputs $ring_inputs] $slews $properties]
set stream [open $views/${design}_${corner}_derates.txt w]
foreach key [dict keys $nominal] {
  lassign [split $key ,] slew name check edge
  set late [dict get $derated $key]
  set early [dict get $nominal $key]
  if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20 && abs($early) < 1e20} {
    puts $stream "$name $check $edge $slew [format %.3f [expr {$early - $late}]]"
  }
}
foreach port $resets {
  foreach {property check edge} $properties {
    foreach slew $slews { puts $stream "[get_full_name $port] $check $edge $slew 0" }
  }
}
close $stream
exec python3 flow/lib/check_tables.py $views/${design}_$corner.lib $views/${design}_${corner}_derates.txt {*}$parts >@ stdout 2>@ stderr

# NOMINAL VIEW
# The same tables without the derates, for the top's hand-off model: that
# model is written nominal (write_timing_model sets the derates aside), and
# with the derated port views inside it its east inputs read 17.7 to 28.9 ps
# from the flat layout without derates at SS (top of a7e1478).
set stream [open $views/${design}_${corner}_derates.txt]
set zero [open $views/${design}_${corner}_nominal_derates.txt w]
while {[gets $stream line] >= 0} {
  puts $zero [regsub {\S+$} $line 0]
}
close $stream
close $zero
exec python3 flow/lib/check_tables.py $views/${design}_${corner}_nominal.lib $views/${design}_${corner}_nominal_derates.txt {*}$parts >@ stdout 2>@ stderr
foreach part $parts {
  file delete [lindex [split $part :] 1]
}
