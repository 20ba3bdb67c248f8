source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set stage $::env(STAGE)
set database $::env(DATABASE)
set spef $::env(SPEF)
set_thread_count 2
suppress_message STA 1212

proc give_up {text} {
  puts "ERROR $text"
  exit 1
}

# LIBRARIES
# Liberty is needed only for the slack figures. Every Vt is read, because
# repair uses Vts that synthesis left out.
set views [expr {$::env(BLOCK_VIEWS) ne "" || ![llength $blocks] ? $::env(BLOCK_VIEWS) : $block_views}]
if {$spef ne ""} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
    foreach hardened $blocks {
      if {![file exists $views/${hardened}_$corner.lib]} { give_up "no view $views/${hardened}_$corner.lib" }
      read_liberty -corner $corner $views/${hardened}_$corner.lib
    }
  }
}

# DESIGN
if {[string match *.v $database]} {
  read_lef $tech_lef
  foreach lef [concat [cell_lefs {LVT RVT SLVT}] [macro_lefs]] {
    read_lef $lef
  }
  foreach hardened $blocks {
    read_lef $views/$hardened.lef
  }
  read_verilog $database
  link_design $design
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# CELL CLASSES
# Resizer buffers are told apart by the name prefix each step gives them.
set repair_kinds {
  place      placement
  wire       design
  load_slew  design
  max_cap    design
  max_length design
  rebuffer   timing
  split      timing
  clone      timing
  input      port
  output     port
}

proc cell_class {inst} {
  global repair_kinds
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} { return macros }
  if {[string match *WELLTAP* $type] || [string match *ENDCAP* $type]} { return taps }
  if {[string match *SPACER* $type] || [regexp {^(DECAP|FILLER)} $cell]} { return "fill and decap" }
  if {[string match *TIE* $type] || [string match TIE* $cell]} { return ties }
  if {[string match ICG* $cell]} {
    return [expr {[string match *__copy* $name] ? "clock gate copies" : "clock gates"}]
  }
  if {[regexp {^(clkbuf|delaybuf)} $name]} { return "clock tree" }
  if {[string match clkload* $name]} { return "clock tree loads" }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { return sequential }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^([a-z_]+?)[0-9]+$} $name -> prefix] && [dict exists $repair_kinds $prefix]} {
    return "repair [dict get $repair_kinds $prefix]"
  }
  if {[regexp {^scan_(in|out)_(buffer|gate)_} $name]} { return scan }
  return logic
}

set classes {sequential logic "clock gates" "clock gate copies" "clock tree" "clock tree loads" hold "repair port" "repair placement"
  "repair design" "repair timing" scan ties taps macros "fill and decap"}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set class_of [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict set class_of [$inst getName] $class
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [area_of $inst]}]
}
foreach class $classes {
  puts [format "CLASS %s %s|%d|%.1f" $stage $class [dict get $count $class] [dict get $area $class]]
}
set core [$block getCoreArea]
if {[$core dx] > 0} {
  puts [format "CORE %s %.1f" $stage [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
}

# HOLD BUFFER LOADS
# Each hold buffer is followed through the hold buffers after it to the pins
# they end at: scan inputs only, a macro input, or other data pins.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc hold_ends {inst} {
  set ends {}
  foreach term [[[output_term $inst] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend ends {*}[hold_ends $load]
    } elseif {[[$load getMaster] isBlock]} {
      lappend ends macro
    } elseif {[[$term getMTerm] getName] eq "SI"} {
      lappend ends scan
    } else {
      lappend ends data
    }
  }
  return [lsort -unique $ends]
}

foreach kind {scan macro data} {
  dict set hold_count $kind 0
  dict set hold_area $kind 0.0
}
foreach inst [$block getInsts] {
  if {[dict get $class_of [$inst getName]] ne "hold"} continue
  set ends [hold_ends $inst]
  set kind [expr {$ends eq "scan" ? "scan" : ("macro" in $ends ? "macro" : "data")}]
  dict incr hold_count $kind
  dict set hold_area $kind [expr {[dict get $hold_area $kind] + [area_of $inst]}]
}
foreach kind {scan macro data} {
  puts [format "HOLD %s %s|%d|%.1f" $stage $kind [dict get $hold_count $kind] [dict get $hold_area $kind]]
}

if {$spef eq ""} exit

# SLACK
# The flow's own SDC leaves scan_en and test_mode free, so it holds the
# functional and the shift paths at the core period together. A cell with
# slack here has at least as much in either sign-off mode. The shift mode's
# SDC is not used because with test_mode held at 1 the kit's clock gate model
# loses the rising clock edge below every gate, which leaves the registers
# behind the gates untimed.
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $spef
set setup_margin $::env(SETUP_SLACK_PS)
set hold_margin $::env(HOLD_SLACK_PS)
puts "INFO slack from $flow_sdc at slow and fast with $spef; setup slack above $::env(SETUP_SLACK_PS) ps and hold slack above $::env(HOLD_SLACK_PS) ps count as spare"

proc pin_slack {inst side} {
  set term [output_term $inst]
  if {$term eq "NULL"} { return INF }
  set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
  if {$pin eq ""} { return INF }
  return [get_property $pin slack_$side]
}

# Taking a buffer out speeds its path and slows its driver, so both slacks
# must be spare. A smaller cell only slows its path.
proc spare {inst checks} {
  global setup_margin hold_margin
  foreach side $checks {
    set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
    set slack [pin_slack $inst $side]
    if {$slack eq "INF" || $slack <= $margin} { return 0 }
  }
  return 1
}

proc report_waste {kind found area} {
  puts [format "WASTE %s|%d|%.1f" $kind $found $area]
}

# HOLD BUFFERS ON SCAN INPUTS
# A chain is the run of hold buffers, each with one load, that ends at one SI
# pin. With its delay taken out, the hold slack left at the pin gives how many
# of the chain's buffers the pin needs, at the chain's mean delay a buffer.
set chains 0
set chain_buffers 0
set kept 0
set freed_area 0.0
foreach pin [get_pins -hierarchical */SI] {
  set chain {}
  set current $pin
  while 1 {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} { set driver $other }
    }
    if {$driver eq "" || [llength [get_pins -of_objects $net]] != 2} break
    set inst [get_cells -of_objects $driver]
    if {![regexp {^hold[0-9]+$} [get_full_name $inst]]} break
    lappend chain $inst
    set on_chain([get_full_name $inst]) 1
    set current [get_pins [get_full_name $inst]/A]
  }
  if {![llength $chain]} continue
  set slack [get_property $pin slack_min]
  set end [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  set start [sta::vertex_worst_arrival_path [lindex [$current vertices] 0] min]
  if {$end eq "NULL" || $start eq "NULL" || $slack eq "INF"} { give_up "no hold timing at [get_full_name $pin] or [get_full_name $current]" }
  set delay [sta::time_sta_ui [expr {[$end arrival] - [$start arrival]}]]
  if {$delay <= 0} { give_up "no chain delay ahead of [get_full_name $pin]" }
  set each [expr {$delay / [llength $chain]}]
  set needed [expr {max(0, int(ceil(($delay - $slack + $::env(HOLD_SLACK_PS)) / $each)))}]
  set needed [expr {min($needed, [llength $chain])}]
  incr chains
  incr chain_buffers [llength $chain]
  incr kept $needed
  foreach inst [lrange $chain $needed end] {
    set freed_area [expr {$freed_area + [area_of [sta::sta_to_db_inst $inst]]}]
  }
}
set chain_area 0.0
foreach inst [$block getInsts] {
  if {[dict get $class_of [$inst getName]] eq "hold" && [info exists on_chain([$inst getName])]} {
    set chain_area [expr {$chain_area + [area_of $inst]}]
  }
}
puts "INFO $chains SI pins behind $chain_buffers hold buffers of their own, $kept of them still needed"
report_waste "hold buffers on SI chains" $chain_buffers $chain_area
report_waste "hold buffers on SI chains, not needed" [expr {$chain_buffers - $kept}] $freed_area

# REPAIR BUFFERS WITH SLACK
foreach kind {placement design timing} {
  set found 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {[dict get $class_of [$inst getName]] ne "repair $kind" || ![spare $inst {max min}]} continue
    incr found
    set total [expr {$total + [area_of $inst]}]
  }
  report_waste "repair $kind buffers with slack" $found $total
}

# OVERSIZED CELLS WITH SLACK
# Each logic cell with slack is compared with the smallest usable cell of its
# function and Vt.
set smallest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [$master getName]
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+[a-zA-Z]*)_ASAP7_75t_([A-Z]+)$} $cell -> function drive vt]} continue
    set usable 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell]} { set usable 0 }
    }
    if {!$usable} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set key $function/$vt
    if {![dict exists $smallest $key] || $size < [dict get $smallest $key]} { dict set smallest $key $size }
  }
}
foreach class {logic "repair placement" "repair design" "repair timing"} {
  set found 0
  set saved 0.0
  foreach inst [$block getInsts] {
    if {[dict get $class_of [$inst getName]] ne $class} continue
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+[a-zA-Z]*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> function drive vt]} continue
    if {![dict exists $smallest $function/$vt]} continue
    set excess [expr {[area_of $inst] - [dict get $smallest $function/$vt]}]
    if {$excess <= 1e-6 || ![spare $inst max]} continue
    incr found
    set saved [expr {$saved + $excess}]
  }
  report_waste "$class cells above the smallest size, with slack" $found $saved
}
