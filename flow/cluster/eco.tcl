source flow/cluster/trunk.tcl

# The strip branches are measured before the trunk's delay buffers go in,
# because an arrival read behind their unextracted nets takes each buffer at a
# fraction of its stage. Branches tapped from the trunk were once 22 ps later
# after routing than counted here, behind two such buffers.
proc strip_sink {index} {
  set strip [[ord::get_db_block] findInst clkbuf_strip_$index]
  foreach term [[[$strip findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { return $term }
  }
  error "eco: strip branch $index drives no flop"
}
set register_arrival [register_mean]
set strip_arrivals {}
for {set index 0} {[$block findInst clkbuf_strip_${index}_spine] ne "NULL"} {incr index} {
  lappend strip_arrivals [term_arrival [strip_sink $index]]
}


balance_trunk $register_arrival eco

# STRIP BRANCHES ON THE EXTRACTED ROUTES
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
    if {![regexp "^clkbuf_strip_${index}_(delay|eco)_" [$inst getName]]} break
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
      set ahead [delay_ahead $ahead clkbuf_strip_${index}_eco_$count $x $spine_y]
    }
  } elseif {$change < 0} {
    set removed 0
    while {$removed < -$change && [llength $chain]} {
      set last [lindex $chain end]
      set chain [lrange $chain 0 end-1]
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
      utl::warn FLW 35 "eco: strip branch $index is [format %.1f [expr {$error * 1e12}]] ps late with no delay buffer left"
    }
  }
  utl::info FLW 32 "eco: strip branch $index was [format %.1f [expr {$error * 1e12}]] ps from the registers' mean with $chain_length delay buffers of [format %.1f [expr {$branch_step * 1e12}]] ps; change of $change"
  incr index
}

# HOLD AT THE PORTS' PINS
# New delay buffers at the trunk's root are estimated from placement until
# they are routed, and the ports' clock pins then move. Behind two of them the
# stage's hold repair met +5.4 ps on its estimate, and the routed ECO read
# -7.4 ps at FF at the ports' acknowledgment inputs (TNS -142.8 ps), 12.8 ps
# less. So hold is repaired here once more with 15 ps of margin when the trunk
# gets delay buffers, ahead of the stage's own repair with 5 ps. With 15 ps on
# every endpoint that ECO had 291 hold buffers and 692 nets to route and did
# not converge in six rounds, which is why the routing stage now balances the
# trunk on the routed views.
if {$buffers > 0} {
  read_extraction
  repair_timing -hold -hold_margin 15 -skip_pin_swap -skip_buffer_removal
}
