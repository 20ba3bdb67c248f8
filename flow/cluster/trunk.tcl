# ARRIVALS
# Rising edge at SS, as in the tree stage.
proc latest_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  set arrival [$path arrival]
  if {[string match -nocase *n* $arrival] || abs($arrival) > 1e-6} { return "" }
  return $arrival
}
proc term_arrival {term} {
  latest_arrival [get_pins [$term getName /]]
}
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::blocks} continue
    set arrival [latest_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}
proc port_pins_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sum [expr {$sum + [term_arrival [$inst findITerm core_clk]]}]
    incr count
  }
  expr {$sum / $count}
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A delay buffer goes ahead of a cell, between it and the net that drove it,
# at a given place. The stage's legalizer moves it to a free site.
proc delay_ahead {inst name x y} {
  global block buffer_master eco_nets
  set term [$inst findITerm A]
  set net [$term getNet]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $term disconnect
  $term connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lappend eco_nets $net $new_net
  return $buffer
}

# The stage delay of one BUFx12 in a delay chain, from the chain that the tree
# stage built ahead of the register tree, on the present routes.
set step 25e-12
set delays {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_delay_* [$inst getName]]} continue
  set input [term_arrival [$inst findITerm A]]
  set output [term_arrival [$inst findITerm Y]]
  if {$input ne "" && $output ne ""} { lappend delays [expr {$output - $input}] }
}
if {[llength $delays]} { set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }

# PORT TRUNK AGAINST THE ROUTED VIEWS
# The trunk was balanced on the views of the port's clock tree, whose
# insertion lies tens of ps from the routed port's. The pins come back in
# place first, by delay buffers at the root of the trunk or of the register
# tree, because every boundary path and the strip branches count from there.
set handle [open $block_views/rtx_port_slow.lib]
set view [read $handle]
close $handle
set start [string first {pin("core_clk")} $view]
set section [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
set delays [regexp -all -inline {cell_rise[^\}]*values\("([0-9.]+)"\)} $section]
set delays [lmap {all value} $delays {set value}]
if {[llength $delays] != 2} { error "eco: [llength $delays] rising clock-tree delays for core_clk in $block_views, not 2" }
set insertion [expr {[tcl::mathop::+ {*}$delays] / 2 * 1e-12}]

set trunk_root ""
set root_depth -1
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_trunk_([0-9]+)_0$} [$inst getName] -> depth] && $depth > $root_depth} {
    set trunk_root $inst
    set root_depth $depth
  }
}
set register_root [$block findInst clkbuf_0_core_clk]
if {$trunk_root eq "" || $register_root eq "NULL"} { error "trunk: no port trunk or register tree root" }


# The port pins against the registers' mean less the views' insertion, in
# delay buffers of one stage at the root of the trunk or of the register tree.
proc balance_trunk {register_arrival stage} {
  global block step insertion trunk_root register_root buffers delayed gap
  set gap [expr {$register_arrival - $insertion - [port_pins_mean]}]
  set buffers [expr {int(round(abs($gap) / $step))}]
  set ahead [expr {$gap > 0 ? $trunk_root : $register_root}]
  set delayed [$ahead getName]
  lassign [$ahead getLocation] x y
  for {set count 0} {$count < $buffers} {incr count} {
    set ahead [delay_ahead $ahead clkbuf_${stage}_delay_$count $x $y]
  }
  utl::info FLW 34 "$stage: port pins [format %.1f [expr {$gap * 1e12}]] ps from the registers' mean less the view's insertion of [format %.1f [expr {$insertion * 1e12}]] ps; $buffers delay buffers of [format %.1f [expr {$step * 1e12}]] ps ahead of $delayed"
}

