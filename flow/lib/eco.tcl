source flow/lib/session.tcl
# A level may repair at more corners than slow and fast (eco_corners in its
# setup).
if {![info exists eco_corners]} { set eco_corners {slow fast} }
read_corner_libs {*}$eco_corners
read_db $out/5_route.odb
set ::clock_tree_built 1
set_kit_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
# Nets that the repair changes fall back to placement estimates.
proc read_extraction {} {
  global out
  estimate_parasitics -placement
  foreach corner $::eco_corners {
    read_spef -corner $corner $out/5_route.spef
  }
}
read_extraction
# The SDC is read on the extraction. Its input and output delays count from
# the register clock pin nearest the registers' mean arrival, chosen when the
# SDC is read. Read before the extraction, the choice was made on arrivals
# without wires, and on the top of e79cde1 the ECO read +4.9 ps of hold at FF
# at u_port6/ack_selective[24] where the final report, which reads its SDC on
# the extraction, read -16.7 ps.
read_checked_sdc $flow_sdc
report_worst_slack -max
report_worst_slack -min
report_tns

# VT SWAPS
# The resizer takes the wires off every net of a cell that it changes, Vt
# swaps too, and two swaps made in this session once left three nets open at
# sign-off. So it picks them in a session of its own, and they are applied
# here with swapMaster, which keeps the wires, ahead of any routing command,
# whose callbacks would mark the nets dirty.
set ::env(SWAPS) $out/5_eco_vt.txt
if {[catch {exec openroad -no_init -no_splash -exit flow/lib/eco_vt.tcl >@ stdout 2>@ stderr} message]} {
  utl::error FLW 58 "eco: the Vt swap session failed ($message)"
}
set stream [open $out/5_eco_vt.txt]
set swaps 0
# Size changes in the list are left to the repair below.
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 61 "eco: no cell $name for its Vt swap" }
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} old_base
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
  if {$old_base ne $new_base} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $stream
utl::info FLW 59 "eco: $swaps cells swapped in Vt"

# A level's own Vt swaps, on the extraction
if {[file exists flow/$::env(LEVEL)/eco_vt.tcl]} {
  source flow/$::env(LEVEL)/eco_vt.tcl
}

# SLEW BY VT
# A driver whose loads read over the slew limit on the extraction takes the
# next faster Vt of its own size where the level reads that Vt's library,
# which keeps its pins and wires. On the port of ebf915a two such nets (335.8
# and 329.9 ps against 320 ps, driven by a BUFx2 and a BUFx3 in LVT) took a
# buffer each, whose nets then had to be routed against held wires.
set slew_swaps 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [get_pins [$term getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $max_slew_ps} continue
  set faster ${base}[dict get {R L L SL} $vt]
  if {[llength [get_lib_cells -quiet */$faster]] == 0} continue
  $inst swapMaster [[ord::get_db] findMaster $faster]
  utl::info FLW 67 "eco: [$inst getName] to $faster, [format %.1f $worst] ps at its loads"
  incr slew_swaps
}
utl::info FLW 68 "eco: $slew_swaps drivers swapped in Vt for slew"

# SETUP BY VT ON THE FAILING PATHS
# Each cell that the resizer sizes or clones takes the wires off its nets,
# which then route against held wires: on the port of 67dec57 four resized
# cells and two clones took 13 nets off, up to 139 um long, and their route
# left markers after eight rounds. So what the swaps above left is first taken
# by Vt alone, with swapMaster, which keeps pins and wires. Each cell with an
# output on a path that misses setup goes one Vt faster where the level reads
# that Vt, except clock gates and cells with a pin under the hold floor below,
# since a faster cell takes hold slack from every path through it, and cells
# that drive a clock net: a clock buffer's output reads the setup slack of the
# clock gates' enables behind it, and its Vt is the skew's (above). Up to
# eight passes, each on the cells that still miss.
set vt_hold_floor 8.0
set path_swaps 0
proc pin_slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value > 1e6} { return 1e9 }
  return $value
}
for {set pass 1} {$pass <= 8} {incr pass} {
  if {[sta::worst_slack -max] >= 0} break
  set chosen {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set failing 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      if {[pin_slack $pin slack_max] < 0} { set failing 1 }
    }
    if {!$failing} continue
    set faster ${base}[dict get {R L L SL} $vt]
    if {[llength [get_lib_cells -quiet */$faster]] == 0} continue
    set hold_slack 1e9
    foreach pin [get_pins -of_objects $cell] {
      set hold_slack [expr {min($hold_slack, [pin_slack $pin slack_min])}]
    }
    if {$hold_slack < $vt_hold_floor} continue
    lappend chosen [list $inst $faster]
  }
  if {![llength $chosen]} break
  foreach swap $chosen {
    lassign $swap inst faster
    $inst swapMaster [[ord::get_db] findMaster $faster]
  }
  incr path_swaps [llength $chosen]
  utl::info FLW 78 "eco: Vt pass $pass: [llength $chosen] cells on failing setup paths one Vt faster, setup [format %.1f [sta::worst_slack -max]] ps"
}
utl::info FLW 79 "eco: $path_swaps cells swapped in Vt on failing setup paths"

set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE REPAIR
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The router sees only nets whose wires are taken away, so incremental global
# routing runs around every change. A level's own changes come first and add
# the nets that they touch to eco_nets.
global_route -start_incremental
set eco_nets {}
if {[file exists flow/$::env(LEVEL)/eco.tcl]} {
  source flow/$::env(LEVEL)/eco.tcl
}

# Nets that the level's changes made have no parasitics, which the resizer
# refuses (EST-0104), so every net is estimated again and the extraction read
# over it once more.
read_extraction

# What the Vt swaps left is repaired with new and resized cells, without
# margin: the flow's timing of the finished port read the same slack as
# sign-off (setup +9.0 ps and hold +30.4 ps at SS on the port finished at
# 36f8157), and every new cell has to be routed against held wires. On the
# port of dfb6602 a slew margin of 10% took 4 nets between 288 and 305 ps,
# under the 320 ps limit, and their 10 nets did not route clean in six rounds;
# on the port of ebf915a a setup margin of 5 ps put 2 buffers on paths at
# +3.4 ps, and its 9 nets left 5 markers after six rounds.
if {![info exists eco_slew_repair] || $eco_slew_repair} {
  repair_design -slew_margin 0 -cap_margin 10
}
# A level may keep a hold margin of its own (eco_hold_margin, ps).
if {![info exists eco_hold_margin]} { set eco_hold_margin 0 }
# Setup is repaired by sizing and cloning alone. The resizer's rebuffering
# builds its trees from global routes, which the routed nets do not have here,
# and on the port of 5c0588a it stopped with RSZ-0074 on the first net it
# tried.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal

set eco_name 5_eco
source flow/lib/eco_legalize.tcl
