# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt under the same name,
# with SE on scan_en. SI is tied low in groups until the chains are stitched.
# swapMaster refuses masters with more pins, so each flop is rebuilt.
proc insert_scan_flops {scan_enable tie_master tie_pin group_size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} { error "scan: no net $scan_enable" }
  set tie [$db findMaster $tie_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list [$inst getName] $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  }
  set flops [lsort -index 0 $flops]

  set count 0
  foreach flop $flops {
    lassign $flop name old scan_name
    if {$count % $group_size == 0} {
      set tie_name scan_tie_[expr {$count / $group_size}]
      set tie_inst [odb::dbInst_create $block $tie $tie_name]
      set tie_net [odb::dbNet_create $block $tie_name]
      [$tie_inst findITerm $tie_pin] connect $tie_net
    }
    $old rename ${name}_plain
    set new [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach term [$old getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        [$new findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $old
    [$new findITerm SE] connect $enable_net
    [$new findITerm SI] connect $tie_net
    incr count
  }
  utl::info FLW 1 "scan: $count flops replaced by scan flops, SI tied low"
  return $count
}

# CLOCK GATE TEST ENABLE
# Synthesis ties each ICG's SE low. It is moved to test_mode, so that shift and
# capture see every gated branch running; ties left without a load go.
proc connect_clock_gate_test {test_enable} {
  set block [ord::get_db_block]
  set test_net [$block findNet $test_enable]
  if {$test_net eq "NULL"} { error "scan: no net $test_enable" }
  set count 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL"} { lappend old_nets $net }
    $se disconnect
    $se connect $test_net
    incr count
  }
  foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 2 "scan: $count clock gates take SE from $test_enable"
  return $count
}

# CHAIN STITCHING
# Flops are found by the clock port that their CLK traces back to, through
# buffers, inverters and clock gates.
proc clock_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_buffer {block name master_name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A looped chain starts at its flop nearest the scan pins, runs out over every
# second flop and returns over the others, so both ends lie beside the pins.
# Without it a chain of the top began 600 um from scan_in.
proc loop_chain {chain pin {tail {}}} {
  set box [[lindex [$pin getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  lassign [$first getLocation] fx fy
  lassign [$last getLocation] lx ly
  if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
    set chain [lreverse $chain]
  }
  set chain [concat $chain $tail]
  set out {}
  set back {}
  foreach {even odd} $chain {
    lappend out $even
    if {$odd ne ""} { lappend back $odd }
  }
  return [concat $out [lreverse $back]]
}

# The point of the core nearest a pin.
proc core_point_near {block bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# A port's net reaches its loads through the port buffer.
proc buffered_net {net} {
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set inst [[lindex $terms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

# Each clock's flops are ordered along bands of alternating direction and cut
# into that clock's chains. A synchronizer's first stage never ends a chain,
# or its scan_out path would start at a metastable flop. With a gate net, each
# chain leaves through an AND with it in place of the output buffer, so
# scan_out stays 0 outside test.
proc stitch_scan_chains {plan bands buffer_master {loop 0} {gate_net ""}} {
  set block [ord::get_db_block]
  if {$gate_net ne "" && [$block findNet $gate_net] eq "NULL"} { error "scan: no net $gate_net" }
  array set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    lappend flops($clock) $inst
  }
  foreach clock [array names flops] {
    if {[lsearch -index 0 $plan $clock] < 0} { error "scan: [llength $flops($clock)] flops on clock '$clock', which has no chain" }
  }

  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set chains {}
  foreach entry $plan {
    lassign $entry clock count first
    set ordered {}
    foreach inst $flops($clock) {
      lassign [$inst getLocation] x y
      set band [expr {int(($y - [$core yMin]) / $band_height)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set ordered [lmap item $ordered {lindex $item 2}]

    # FLOPS EAST OF THE MACROS
    # Where a level sets scan_east_apart, the flops east of every hard macro
    # join the end of the clock's first chain, in order of height, so that the
    # chain crosses the macro column only there and back. In band order each
    # such flop took two crossings of some 215 um, whose repair buffers landed
    # over the macros (top of ef356ce).
    set apart {}
    if {[info exists ::scan_east_apart] && $::scan_east_apart} {
      set macro_east ""
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set east [[$inst getBBox] xMax]
        if {$macro_east eq "" || $east > $macro_east} { set macro_east $east }
      }
      if {$macro_east ne ""} {
        set kept {}
        foreach inst $ordered {
          lassign [$inst getLocation] x y
          if {$x >= $macro_east} { lappend apart [list $y $inst] } else { lappend kept $inst }
        }
        set ordered $kept
        set apart [lmap item [lsort -integer -index 0 $apart] {lindex $item 1}]
      }
    }

    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
      set start [expr {$k * $total / $count}]
      set end [expr {($k + 1) * $total / $count - 1}]
      set chain [lrange $ordered $start $end]
      set tail [expr {$k == 0 ? $apart : {}}]
      if {$loop} {
        set chain [loop_chain $chain [$block findBTerm "scan_in\[[expr {$first + $k}]\]"] $tail]
      } else {
        set chain [concat $chain $tail]
      }
      if {[llength $tail]} {
        utl::info FLW 7 "scan: chain [expr {$first + $k}] takes [llength $tail] flops east of the macros at its far end"
      }
      if {[string match *meta* [[lindex $chain end] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
      }
      lappend chains [list [expr {$first + $k}] $clock $chain]
    }
  }

  set ties {}
  foreach item $chains {
    lassign $item index clock chain
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: no scan_in/scan_out pin for chain $index" }

    # Input buffer at the first flop, output buffer at the last.
    set head [lindex $chain 0]
    lassign [$head getLocation] x y
    set in_buffer [scan_buffer $block scan_in_buffer_$index $buffer_master $x $y]
    set in_net [$input getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_$index]
      $input connect $in_net
    }
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain_${index}_head]
    [$in_buffer findITerm Y] connect $previous

    foreach flop $chain {
      set si [$flop findITerm SI]
      set tie [$si getNet]
      if {$tie ne "NULL"} { lappend ties $tie }
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${index}_[$flop getId]]
        $qn connect $previous
      }
    }

    set tail [lindex $chain end]
    lassign [$tail getLocation] x y
    if {$gate_net eq ""} {
      set out_buffer [scan_buffer $block scan_out_buffer_$index $buffer_master $x $y]
      [$out_buffer findITerm A] connect $previous
    } else {
      # The gate is followed by the port buffer, since sign-off wants a buffer
      # between every port and its logic.
      set gate [scan_buffer $block scan_out_gate_$index AND2x2_ASAP7_75t_R $x $y]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [buffered_net [$block findNet $gate_net]]
      set gated [odb::dbNet_create $block scan_out_gated_$index]
      [$gate findITerm Y] connect $gated
      # A level may put the port buffer beside its pin instead, so that the
      # wire from the chain's end is the gate's, which the repair can buffer.
      if {[info exists ::scan_out_at_pin] && $::scan_out_at_pin} {
        lassign [core_point_near $block $output] x y
      }
      set out_buffer [scan_buffer $block scan_out_buffer_$index $buffer_master $x $y]
      [$out_buffer findITerm A] connect $gated
    }
    set old [$output getNet]
    $output disconnect
    set out_net [odb::dbNet_create $block scan_out_$index]
    $output connect $out_net
    [$out_buffer findITerm Y] connect $out_net
    if {$old ne "NULL"} { lappend ties $old }
    utl::info FLW 4 "scan: chain $index on $clock, [llength $chain] flops"
  }

  # Tie cells and nets left without a load go.
  foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $net
    }
  }
  return $chains
}

# CHAINS BY CLOCK LEAF
# After the tree each chain is reordered so that consecutive flops share a
# leaf, because a shift path between two leaves carries their skew and the
# derate of both branches into hold. Every chain keeps its flops, ends and
# length.
proc scan_next {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^scan_out_(buffer|gate)_} [$inst getName]]} {
      lappend found [list end $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_next $output] }
    }
  }
  return $found
}

proc trace_scan_chain {block index} {
  set head [$block findInst scan_in_buffer_$index]
  if {$head eq "NULL"} { error "scan: no scan_in_buffer_$index" }
  set net [[$head findITerm Y] getNet]
  set chain {}
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} { error "scan: chain $index forks or stops after [llength $chain] flops" }
    lassign [lindex $next 0] kind inst
    if {$kind eq "end"} { return [list $chain $inst] }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan: [$inst getName] has no QN net" }
  }
}

proc leaf_changes {chain} {
  set count 0
  set previous ""
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr count }
    set previous $leaf
  }
  return $count
}

proc restitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set stitched {}
  foreach item $chains {
    lassign $item index clock
    lassign [trace_scan_chain $block $index] chain tail
    set leaves {}
    set members [dict create]
    foreach flop $chain {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $members $leaf]} { lappend leaves $leaf }
      dict lappend members $leaf $flop
    }
    set ordered {}
    foreach leaf $leaves { lappend ordered {*}[dict get $members $leaf] }
    if {[string match *meta* [[lindex $ordered end] getName]]} {
      set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
    }

    set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
      }
      set previous [[$flop findITerm QN] getNet]
    }
    set input [$tail findITerm A]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
    }
    utl::info FLW 5 "scan: chain $index, [llength $ordered] flops, leaf changes [leaf_changes $chain] before and [leaf_changes $ordered] after"
    lappend stitched [list $index $clock $ordered]
  }

  # Repair buffers left without a load go.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} continue
      set loads 0
      if {$net ne "NULL"} {
        foreach term [$net getITerms] {
          if {![$term isOutputSignal]} { incr loads }
        }
      }
      if {$loads > 0} continue
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  utl::info FLW 6 "scan: $removed buffers left without a load removed"
  return $stitched
}

proc write_scan_chains {chains file} {
  set handle [open $file w]
  foreach item $chains {
    lassign $item index clock chain
    puts $handle "chain $index $clock [llength $chain] [lmap flop $chain {$flop getName}]"
  }
  close $handle
}
