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
  # Before routing the gap is read on the platform's clock estimate. Without
  # the T2 banks the extraction read it 11.8 to 17.4 ps smaller than the
  # estimate (tops of ebf915a, 4eaf8ba and 6ee0ad9). With the T2 banks, whose
  # 576 registers sit halfway along the spine, the registers' mean drops less
  # from estimate to extraction than the ports' clock pins do, and on the top
  # of a7e1478 the gap read 331.7 ps less the insertion on the estimate and
  # 369.9 ps on the extraction: the routing stage counted 9.0 ps after its
  # old 15 ps correction, and the ECO read 64.7 ps and put 3 delay buffers
  # ahead of the trunk, whose hold repair then took 297 buffers and 607 nets.
  # So this stage counts the gap 38 ps larger, the shift measured on the last
  # build with the present floor plan.
  if {$stage eq "route"} { set gap [expr {$gap + 38e-12}] }
  set buffers [expr {int(round(abs($gap) / $step))}]
  # On the extraction a buffer goes in only when it takes at least a third of
  # a stage off the gap, since each one there costs a hold repair with 15 ps
  # of margin over the whole top: for a gap of 12.9 ps one buffer of 24.4 ps
  # brought 135 hold buffers (ECO of ebf915a, scratch run).
  if {$stage eq "eco"} { set buffers [expr {int(floor(abs($gap) / $step + 1.0 / 3))}] }
  set ahead [expr {$gap > 0 ? $trunk_root : $register_root}]
  set delayed [$ahead getName]
  lassign [$ahead getLocation] x y
  for {set count 0} {$count < $buffers} {incr count} {
    set ahead [delay_ahead $ahead clkbuf_${stage}_delay_$count $x $y]
  }
  utl::info FLW 34 "$stage: port pins [format %.1f [expr {$gap * 1e12}]] ps from the registers' mean less the view's insertion of [format %.1f [expr {$insertion * 1e12}]] ps; $buffers delay buffers of [format %.1f [expr {$step * 1e12}]] ps ahead of $delayed"
}

# STRIP BRANCHES
# The strip branches are measured before the trunk's delay buffers go in,
# because an arrival read behind their unextracted nets takes each buffer at a
# fraction of its stage. Branches tapped from the trunk were once 22 ps later
# after routing than counted here, behind two such buffers.
proc strip_sink {index} {
  set strip [[ord::get_db_block] findInst clkbuf_strip_$index]
  foreach term [[[$strip findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { return $term }
  }
  error "strip branch $index drives no flop"
}
proc strip_arrivals {} {
  global block
  set arrivals {}
  for {set index 0} {[$block findInst clkbuf_strip_${index}_spine] ne "NULL"} {incr index} {
    lappend arrivals [term_arrival [strip_sink $index]]
  }
  return $arrivals
}

# A branch within one delay stage of the registers' mean keeps its chain. An
# early branch gets more delay buffers, spread from its spine buffer toward
# the strip so that the legalizer never stacks them on one site. A late branch
# loses buffers, and one still late with an empty chain is reported. The
# trunk's delay buffers above shift a branch that hangs below them, and the
# registers' mean when they went ahead of the register tree.
proc below {inst ahead} {
  while {1} {
    if {[$inst getName] eq $ahead} { return 1 }
    set term [$inst findITerm A]
    if {$term eq "NULL"} { return 0 }
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
}
proc balance_strips {register_arrival strip_arrivals stage} {
  global block step buffers gap delayed eco_nets
  set shift [expr {$buffers * $step}]
  set target [expr {$register_arrival + ($gap > 0 ? 0 : $shift)}]
  set index 0
  while {[set spine [$block findInst clkbuf_strip_${index}_spine]] ne "NULL"} {
    set strip [$block findInst clkbuf_strip_$index]
    set arrival [lindex $strip_arrivals $index]
    if {[below $spine $delayed]} { set arrival [expr {$arrival + $shift}] }
    set error [expr {$arrival - $target}]

    # The chain from the spine buffer back to its tap.
    set chain {}
    set head $spine
    while {1} {
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp "^clkbuf_strip_${index}_(delay|eco|route)_" [$inst getName]]} break
      lappend chain $inst
      set head $inst
    }

    # A chain's own stage delay counts its routed wires. Two branches were once
    # 201 and 249 ps late with 15 and 17 buffers, against 24.4 ps a stage on the
    # chain ahead of the register tree.
    set chain_length [llength $chain]
    set branch_step $step
    if {$chain_length} {
      set chain_delay [expr {[term_arrival [$spine findITerm A]] - [term_arrival [[lindex $chain end] findITerm A]]}]
      set branch_step [expr {$chain_delay / $chain_length}]
    }
    set change_step [expr {$error > 0 ? $branch_step : $step}]
    # Rounded, since truncation once left a branch a whole stage late.
    set change [expr {int(round(-$error / $change_step))}]
    if {$change > 0} {
      lassign [$spine getLocation] spine_x spine_y
      lassign [$strip getLocation] strip_x strip_y
      set ahead $spine
      for {set count 0} {$count < $change} {incr count} {
        set x [expr {$spine_x + ($strip_x - $spine_x) * ($count + 1) / ($change + 2)}]
        set ahead [delay_ahead $ahead clkbuf_strip_${index}_${stage}_$count $x $spine_y]
      }
    } elseif {$change < 0} {
      set removed 0
      while {$removed < -$change && [llength $chain]} {
        # On the routed top the buffer beside the spine buffer goes, so that
        # its loads move to a net of the branch's own. The one at the tap
        # moved them to the trunk's net: on the tree of a7e1478 the ECO route
        # then held 3 rect-only markers on M4 of clkbuf_trunk_0_1_net, where
        # the new wire met the trunk's held one, round after round.
        if {$stage eq "eco" && [llength $chain] > 1} {
          set last [lindex $chain 0]
          set chain [lrange $chain 1 end]
        } else {
          set last [lindex $chain end]
          set chain [lrange $chain 0 end-1]
        }
        set input_net [[$last findITerm A] getNet]
        set output_net [[$last findITerm Y] getNet]
        set loads {}
        foreach term [$output_net getITerms] {
          if {[$term isInputSignal]} { lappend loads $term }
        }
        odb::dbInst_destroy $last
        foreach term $loads {
          $term connect $input_net
        }
        odb::dbNet_destroy $output_net
        lappend eco_nets $input_net
        incr removed
      }
      if {$removed < -$change} {
        utl::warn FLW 35 "$stage: strip branch $index is [format %.1f [expr {$error * 1e12}]] ps late with no delay buffer left"
      }
    }
    utl::info FLW 32 "$stage: strip branch $index was [format %.1f [expr {$error * 1e12}]] ps from the registers' mean with $chain_length delay buffers of [format %.1f [expr {$branch_step * 1e12}]] ps; change of $change"
    incr index
  }
}
