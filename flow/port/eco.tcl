# SLEW
# The stage's slew repair stays on. Two nets of the west strip (BUFx24 with
# 148 loads, BUFx10 with 97) read up to 330.2 ps at FF against 320 ps. The 5
# buffers that it puts on them route against the held wires, because a
# blockage that a touched net cannot pass is dropped and its held nets are
# routed again.

# SPLIT LOADS
# A net on a BUFx24 whose loads read over 300 ps of slew on the extraction is
# split. The half of its loads beyond their median, along the longer side,
# moves to a second buffer of the same master at their centre, fed from the
# driver's input. repair_design rebuffers long wires and leaves such a short
# net alone (148 AND2 inputs within 8 x 23 um read up to 330.2 ps at FF at
# 22 pins after its repair). The 300 ps leave 20 ps below the 320 ps limit.
set split_limit 300.0
set splits 0
proc centre {loads axis} {
  expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load $axis}]] / double([llength $loads])}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUFx24_* [$master getName]]} continue
  set loads {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [get_pins [$term getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
    lappend loads [list {*}[lrange [$term getAvgXY] 1 2] $term]
  }
  if {$worst <= $split_limit || [llength $loads] < 4} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  lassign [$inst getLocation] driver_x driver_y
  set near [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  set origin [expr {$axis ? $driver_y : $driver_x}]
  if {abs([centre $near $axis] - $origin) > abs([centre $far $axis] - $origin)} {
    lassign [list $far $near] near far
  }
  set name split_$splits
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {int([centre $far 0])}]
  set y [expr {int([centre $far 1])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  set input_net [[$inst findITerm A] getNet]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  foreach load $far {
    set term [lindex $load 2]
    $term disconnect
    $term connect $new_net
  }
  lappend eco_nets $net $new_net $input_net
  utl::info FLW 63 "eco: [$net getName] ([llength $loads] loads, [format %.1f $worst] ps) split, [llength $far] loads onto $name"
  incr splits
}

# CLOCK LEAVES ACROSS A MACRO
# A leaf whose clock pins still read over 100 ps at SS and whose flops fall in
# two groups more than 10 um apart is split at that gap: the group farther
# from the leaf moves to a second leaf of the same master at its centre, fed
# from the leaf's input. The tree clusters flops without seeing the SRAMs, and
# on the port of e33b6d5 clkbuf_leaf_9 drove 14 flops at x 63 to 68 um and 6
# at x 95 to 99 um, east of the high payload SRAM, and read 199.4 ps as SLVT
# and 195.0 ps as BUFx12f SLVT.
set leaf_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [get_pins [$term getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
    lappend loads [list {*}[lrange [$term getAvgXY] 1 2] $term]
  }
  if {$worst <= 100.0 || [llength $loads] < 4} continue
  set gap 0
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $loads]
    for {set k 1} {$k < [llength $sorted]} {incr k} {
      set step [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
      if {$step > $gap} { set gap $step; set cut [list $axis $k $sorted] }
    }
  }
  if {$gap <= 10 * [$block getDbUnitsPerMicron]} continue
  lassign $cut axis k sorted
  set near [lrange $sorted 0 [expr {$k - 1}]]
  set far [lrange $sorted $k end]
  lassign [$inst getLocation] driver_x driver_y
  set origin [expr {$axis ? $driver_y : $driver_x}]
  if {abs([centre $near $axis] - $origin) > abs([centre $far $axis] - $origin)} {
    lassign [list $far $near] near far
  }
  set name clkbuf_split_$leaf_splits
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  $buffer setLocation [expr {int([centre $far 0])}] [expr {int([centre $far 1])}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set input_net [[$inst findITerm A] getNet]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  foreach load $far {
    set term [lindex $load 2]
    $term disconnect
    $term connect $new_net
  }
  lappend eco_nets $net $new_net $input_net
  utl::info FLW 83 "eco: [$inst getName] ([llength $loads] flops, [format %.1f $worst] ps) split at a gap of [format %.1f [expr {$gap / double([$block getDbUnitsPerMicron])}]] um, [llength $far] flops onto $name"
  incr leaf_splits
}

# CLOCK LEAVES
# A leaf already swapped to SLVT that still reads over 63 ps at SS at its
# clock pins takes a BUFx12f. On the port of dfb6602 the swapped
# clkbuf_leaf_6 drove 20 flops spread over 34 by 14 um and read 61.9 ps at TT
# at sign-off against 60 ps. The larger leaf moves, so its nets are routed
# again.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} continue
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set slew [get_property [get_pins [$term getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= 63} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  lappend eco_nets $net [[$inst findITerm A] getNet]
  utl::info FLW 64 "eco: [$inst getName] to BUFx12f_ASAP7_75t_SL, [format %.1f $worst] ps at its clock pins"
}
