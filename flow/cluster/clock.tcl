source flow/lib/session.tcl
read_corner_libs slow fast
read_db $out/3_place.odb
read_checked_sdc $flow_sdc
set_kit_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EAST STRIP REGISTERS
# The tx clamp enables stand beside their clamps in the east strip. A dozen
# flops there would stretch the register tree across the port column, whose
# branch points then land on the ports and are legalized up to 100 um away, so
# their clock pins leave the clock while the tree is built.
set strip_edge [[[$block findInst u_port0] getBBox] xMax]
set strip_clocks {}
set strip_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  if {$x < $strip_edge} continue
  set term [$inst findITerm CLK]
  lappend strip_clocks [list $term [[$term getNet] getName] $y]
  dict set strip_flops [$inst getName] 1
  $term disconnect
}
utl::info FLW 23 "clock: [llength $strip_clocks] clock pins in the east strip held off the tree"

# PORT CLOCK PINS
# The builder's macro tree reached the eight ports' core_clk pins between 692
# and 837 ps at SS, whatever its clustering. The pins leave the clock while the
# register tree is built, and a trunk of their own follows.
set port_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm core_clk]
  lappend port_clocks [list [lindex [$term getAvgXY] 2] $term [[$term getNet] getName]]
  $term disconnect
}
set port_clocks [lsort -integer -index 0 $port_clocks]
detailed_placement

# CLOCK TREE
# The register tree of core_clk, and ring_clk with the ports' ring_clk pins as
# the builder's macro sinks. Each of those is a cluster of its own (the default
# clusters four over up to 423 um).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 30
set_propagated_clock [all_clocks]
detailed_placement

# FAR SINKS
# In the crowded spine the legalizer can leave a leaf far from part of its
# cluster. A ring_clk leaf reached flops 160 um away at 167 ps of slew at TT,
# and a core_clk leaf at 148.5 um drove the credit clamp-enable flops of three
# ports at 45.6, 148.2 and 250.8 um, 185.7 ps at TT at the far six. Every sink
# over 40 um from its leaf gets a buffer, one per group of such sinks within
# 30 um. A ring_clk group hangs on its leaf's net through a BUFx4. A core_clk
# group takes a BUFx8 beside the leaf, fed from the leaf's input, so that its
# flops stay one buffer deep like the rest of the register tree.
set far_limit [expr {40 * $dbu}]
set group_size [expr {30 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set ring [string match *ring_clk* [$net getName]]
  if {!$ring && ![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    if {$term eq $driver || ![[[$term getInst] getMaster] isSequential]} continue
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far [list $y $x $term] }
  }
  set groups {}
  foreach item [lsort -integer -index 0 $far] {
    lassign $item y x term
    set last [lindex $groups end]
    if {[llength $last] && abs($y - [lindex $last 0 0]) <= $group_size && abs($x - [lindex $last 0 1]) <= $group_size} {
      lset groups end [concat $last [list $item]]
    } else {
      lappend groups [list $item]
    }
  }
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 0}]
    set name clkbuf_far_$far_buffers
    set master [expr {$ring ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    set feed [expr {$ring ? $net : [[[$driver getInst] findITerm A] getNet]}]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $leaf
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $leaf
    }
    utl::info FLW 31 "clock: [llength $group] sinks of [$net getName] on $name from [$feed getName]"
    incr far_buffers
  }
}
utl::info FLW 22 "clock: $far_buffers buffers for clock sinks far from their leaf"
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ARRIVALS
# Latest arrival of the rising edge at SS, and the mean over the top's own
# registers. The worst arrival of either edge would be the falling one, half a
# period later.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  set arrival [$path arrival]
  if {[string match -nocase *n* $arrival] || abs($arrival) > 1e-6} { return "" }
  return $arrival
}
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::blocks} continue
    if {[dict exists $::strip_flops [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} continue
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}
set spine_edge [expr {[[[$block findInst u_port0] getBBox] xMin] - round(($port_halo + 2.0) * $dbu)}]

# PORT TRUNK
# A balanced binary trunk down the east edge of the spine. Each node stands
# midway between the two that it drives, so both branches of a level have the
# same length, and each port's last buffer faces its clock pin across the
# column channel. Branches longer than one segment get repeaters at equal
# spacing, the same number on both sides of a node. A segment of 105 um of M5
# to M7 on wide wires keeps the slew at a BUFx12's input near 60 ps at SS.
set trunk_segment [expr {round(105.0 * $dbu)}]
proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
proc connect_branch {parent parent_y child child_y x segment} {
  set count [expr {int(ceil(abs($child_y - $parent_y) / double($segment))) - 1}]
  set net [[$parent findITerm Y] getNet]
  for {set step 1} {$step <= $count} {incr step} {
    set y [expr {$parent_y + ($child_y - $parent_y) * $step / ($count + 1)}]
    set repeater [place_buffer [$child getName]_repeater_$step $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  [$child findITerm A] connect $net
  return $count
}
set level {}
set index 0
foreach item $port_clocks {
  lassign $item y term root
  set buffer [place_buffer clkbuf_port_$index $spine_edge $y]
  $term connect [[$buffer findITerm Y] getNet]
  lappend level [list $y $buffer]
  incr index
}
set depth 0
set repeaters 0
while {[llength $level] > 1} {
  set next {}
  set index 0
  foreach {first second} $level {
    set y [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set buffer [place_buffer clkbuf_trunk_${depth}_$index $spine_edge $y]
    foreach child [list $first $second] {
      lassign $child child_y child_buffer
      incr repeaters [connect_branch $buffer $y $child_buffer $child_y $spine_edge $trunk_segment]
    }
    lappend next [list $y $buffer]
    incr index
  }
  set level $next
  incr depth
}
set trunk_root [lindex $level 0 1]
[$trunk_root findITerm A] connect [$block findNet $root]

# TRUNK WIRES
# Double width left 27 width markers on M4 and M5 that the router could not
# clear, because the kit's width table allows only a few widths above the
# minimum. The trunk takes the next allowed width (0.12 um on M4 and M5,
# 0.16 um on M6 and M7, a fifth of the resistance) with the wide-metal spacing
# of 0.072 um.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clkbuf_(trunk|port)_} [$net getName]]} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
utl::info FLW 29 "clock: port trunk of depth $depth with $repeaters repeaters, $trunk_nets nets on wide wires"
detailed_placement
estimate_parasitics -placement

# The ports' registers run the mean of the views' clock-tree delays behind the
# pins. Delay buffers ahead of the trunk, or ahead of the register tree, bring
# the pins that much ahead of the top's registers.
set handle [open $block_views/rtx_port_slow.lib]
set view [read $handle]
close $handle
set start [string first {pin("core_clk")} $view]
set section [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
set delays [regexp -all -inline {cell_rise[^\}]*values\("([0-9.]+)"\)} $section]
set delays [lmap {all value} $delays {set value}]
if {[llength $delays] != 2} { error "clock: [llength $delays] rising clock-tree delays for core_clk in the port's view, not 2" }
set insertion [expr {[tcl::mathop::+ {*}$delays] / 2 * 1e-12}]
proc pins_mean {port_clocks} {
  set sum 0.0
  foreach item $port_clocks {
    set sum [expr {$sum + [pin_arrival [get_pins [[lindex $item 1] getName /]]]}]
  }
  expr {$sum / [llength $port_clocks]}
}
# Each delay buffer is placed on the cell that it precedes and legalized at
# once, so that the next measure sees its real wire.
proc delay_ahead {inst name} {
  set term [$inst findITerm A]
  set net [$term getNet]
  lassign [$inst getLocation] x y
  set buffer [place_buffer $name $x $y]
  [$buffer findITerm A] connect $net
  $term disconnect
  $term connect [[$buffer findITerm Y] getNet]
  return $buffer
}
set register_root ""
foreach term [[$block findNet $root] getITerms] {
  set inst [$term getInst]
  if {$inst ne $trunk_root} { set register_root $inst }
}
if {$register_root eq ""} { error "clock: no register tree on $root beside the port trunk" }
set added 0
set ahead [list $trunk_root $register_root]
for {set count 0} {$count < 40} {incr count} {
  set gap [expr {[register_mean [get_clocks core_clk]] - $insertion - [pins_mean $port_clocks]}]
  utl::info FLW 26 "clock: port pins [format %.1f [expr {$gap * 1e12}]] ps from their place, [llength [[$block findNet $root] getITerms]] loads on $root, register root [$register_root getName]"
  if {abs($gap) < 12e-12} break
  set side [expr {$gap > 0 ? 0 : 1}]
  set buffer [delay_ahead [lindex $ahead $side] clkbuf_delay_$count]
  lset ahead $side $buffer
  detailed_placement
  estimate_parasitics -placement
  incr added
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 25 "clock: port trunk of depth $depth with $added delay buffers; pins at [format %.1f [expr {[pins_mean $port_clocks] * 1e12}]] ps, registers at [format %.1f [expr {[register_mean [get_clocks core_clk]] * 1e12}]] ps, view delay [format %.1f [expr {$insertion * 1e12}]] ps"

# EAST STRIP BRANCHES
# The strip flops of each clamp enable share a branch: a buffer at the east
# edge of the spine drives a wire across the column to a buffer beside the
# flops. The branch is tapped from the tree node whose arrival at SS, plus the
# branch's own delay, comes closest to the mean arrival at the registers.
set groups {}
foreach item $strip_clocks {
  lassign $item term root y
  dict lappend groups [list $root $y] $term
}
# The branches are built on the clock wires as the extraction reads them
# (clock_wire_rc), and the rest of the stage keeps the M5 estimate. On the M5
# estimate the registers' mean stood 54 ps later than on the extraction.
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement

# Each crossing runs through the port channel nearest its flops, since the
# ports block M1 to M6 and M7 runs vertically. Placed at the flops' height,
# the spine buffer left the router a detour of about 100 um down to the
# channel and back that the estimate did not see, and the crossings read 64 to
# 109 ps on the extraction against 68 ps estimated.
set channels {}
set port_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
# Only the channels between two ports: the end channel below port 7 lay
# 109 um from the nearest trunk node, and its branch was hung on the root
# net, which delayed the registers by about 60 ps.
foreach lower [lrange $port_boxes 0 end-1] upper [lrange $port_boxes 1 end] {
  lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
proc nearest_channel {y} {
  set best ""
  foreach channel $::channels {
    if {$best eq "" || abs($channel - $y) < abs($best - $y)} { set best $channel }
  }
  return $best
}
set index 0
dict for {key terms} $groups {
  lassign $key root y
  set channel_y [nearest_channel $y]
  set spine_buffer [place_buffer clkbuf_strip_${index}_spine $spine_edge $channel_y]
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set strip_buffer [place_buffer clkbuf_strip_$index [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] $y]
  [[$spine_buffer findITerm Y] getNet] setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  [$strip_buffer findITerm A] connect [[$spine_buffer findITerm Y] getNet]
  foreach term $terms {
    $term connect [[$strip_buffer findITerm Y] getNet]
  }
  [$spine_buffer findITerm A] connect [$block findNet $root]
  detailed_placement
  estimate_parasitics -placement

  # The tap is the latest tree buffer within 100 um of the spine buffer that
  # leaves room for two delay buffers ahead of the branch, and delay buffers
  # make up the rest. That room lets the ECO move a branch either way. Two
  # branches tapped without it sat 13.8 and 15.4 ps from the mean here but
  # 38.4 and 21.4 ps late on the extracted routes, and the ECO could not take
  # them back. A branch taps the port trunk's nodes at the spine's east edge
  # rather than the root net, which it would stretch across half the die
  # (346 ps at the pin at SS with two branches on it). A port's own leaf net is
  # no tap, so that no branch loads a port's clock pin.
  #
  # The registers' mean is read again at each step. Read once with the new
  # branch hung on the root net, whose load delayed the whole register tree,
  # it stood 27.1 ps later than after the tap, and the branches of the fourth
  # clean run were left 7 to 153 ps late; a tap on the register tree's own
  # nets moves the mean as well (by 20 ps on clknet_0_core_clk).
  set tap_headroom 50e-12
  set sink [get_pins [[lindex $terms 0] getName /]]
  set tap [$block findNet $root]
  for {set pass 0} {$pass < 4} {incr pass} {
    set target [register_mean [get_clocks $root]]
    set branch [expr {[pin_arrival $sink] - [pin_arrival [get_pins clkbuf_strip_${index}_spine/A]]}]
    set best ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      if {[string first $root [$net getName]] < 0 && !($root eq "core_clk" && [regexp {^clkbuf_trunk_} [$net getName]])} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {abs([lindex [[$driver getInst] getLocation] 1] - $channel_y) > 100 * $dbu} continue
      set arrival [pin_arrival [get_pins [$driver getName /]]]
      if {$arrival eq "" || $arrival + $branch > $target - $tap_headroom} continue
      if {$best eq "" || $arrival > [lindex $best 0]} { set best [list $arrival $net] }
    }
    if {$best eq "" && $pass == 0} { utl::error FLW 66 "clock: strip branch $index finds no tap within 100 um of its spine buffer" }
    if {$best eq "" || [lindex $best 1] eq $tap} break
    set tap [lindex $best 1]
    [$spine_buffer findITerm A] disconnect
    [$spine_buffer findITerm A] connect $tap
    estimate_parasitics -placement
  }
  set head $spine_buffer
  for {set count 0} {$count < 20} {incr count} {
    set target [register_mean [get_clocks $root]]
    if {[pin_arrival $sink] > $target - 12e-12} break
    set head [delay_ahead $head clkbuf_strip_${index}_delay_$count]
    detailed_placement
    estimate_parasitics -placement
  }
  set target [register_mean [get_clocks $root]]
  utl::info FLW 24 "clock: strip branch $index at [format %.1f [expr {$y / double($dbu)}]] um on [$tap getName] with $count delay buffers, [format %.1f [expr {([pin_arrival $sink] - $target) * 1e12}]] ps from the registers' mean"
  incr index
}
detailed_placement
estimate_parasitics -placement
dict for {key terms} $groups {
  utl::info FLW 65 "clock: strip flops at [format %.1f [expr {[lindex $key 1] / double($dbu)}]] um [format %.1f [expr {([pin_arrival [get_pins [[lindex $terms 0] getName /]]] - [register_mean [get_clocks [lindex $key 0]]]) * 1e12}]] ps from the registers' mean with every branch built"
}
set_wire_rc -clock -layer M5

# BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_cts

# TIMING REPAIR
# Pin swaps are left out, as at placement. Hold waits for routing, which reads
# the routed port's views. Against the clock-tree views, which ask up to
# 206 ps more hold at the ports' pins, this stage had inserted 2,836 hold
# buffers, 1,250 of them on the acknowledgment paths into the ports.
repair_timing -setup -setup_margin 10 -skip_pin_swap
detailed_placement
# No optimize_mirroring, whose choices differ from run to run (see the port's
# clock stage).
check_legal
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 27 "clock: after repair, port pins at [format %.1f [expr {[pins_mean $port_clocks] * 1e12}]] ps and registers at [format %.1f [expr {[register_mean [get_clocks core_clk]] * 1e12}]] ps, latest arrivals at SS"
dict for {key terms} $groups {
  utl::info FLW 28 "clock: strip flops at [format %.1f [expr {[lindex $key 1] / double($dbu)}]] um at [format %.1f [expr {[pin_arrival [get_pins [[lindex $terms 0] getName /]]] * 1e12}]] ps"
}

save_stage 4_cts
