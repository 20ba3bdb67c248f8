# FLOW CHECKS

# An SDC whose get_ports, get_pins or get_cells matches nothing fails.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "sdc: $file: $message" }
  set misses [regexp -all -line -inline {^.*STA-\d+.*not found.*$} $text]
  if {[llength $misses]} {
    error "sdc: $file names objects that do not exist:\n[join $misses \n]"
  }
}

# Every endpoint is constrained, every register clocked, and every input has a
# delay unless it is one of the asynchronous inputs that a bound covers.
proc check_constrained {async_inputs} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} { error "constraints: check_setup reports problems" }
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set text [utl::teeStringEnd]
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $async_inputs} { lappend missing $port }
  }
  if {[llength $missing]} { error "constraints: inputs without a delay: $missing" }
  utl::info FLW 10 "constraints: check_setup is clean"
}

# Macros are placed and fixed, inside the core, on the manufacturing grid,
# apart from each other, and in an orientation that keeps their pins on track.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin ($x $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} { error "macros:\n[join $faults \n]" }
  utl::info FLW 11 "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on a supply net, and each supply net
# passes check_power_grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is not on a supply net"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, first:\n[join [lrange $faults 0 19] \n]"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message] || !$message} {
      error "supplies: check_power_grid fails on $net $message"
    }
  }
  utl::info FLW 12 "supplies: every supply pin connected, grid of [join $nets {, }] in one piece"
}

# Legal placement of every instance.
proc check_legal {} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} { error "placement: $violations violations" }
  utl::info FLW 13 "placement: check_placement is clean"
}
