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

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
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
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while the
# legalizer runs and keeps its wires. A fixed cell that the repair sized up (a
# clamp of the top, say) may overlap its neighbour, so it is freed for the
# legalizer and fixed again after.
proc base_master {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {}
}
proc same_footprint {placed inst} {
  set name [$inst getName]
  if {![dict exists $placed $name]} { return 0 }
  return [expr {[base_master [lindex [dict get $placed $name] 0]] eq [base_master [[$inst getMaster] getName]]}]
}
set freed {}
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  if {[same_footprint $placed $inst]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {$status eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
# New and resized cells keep one site clear on each side, because one placed
# against a locked neighbour left an SI pin without an access point (DRT-1231).
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} { lappend moving [$inst getName] }
}
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
check_placement

# TOUCHED NETS
# Every net on a cell that is new, resized or moved loses its wires. A cell
# that only changed its Vt keeps the same pins, so its wires stay.
proc footprint {master location} {
  list [base_master $master] $location
}
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [footprint [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [footprint {*}[dict get $placed $name]] eq $now} continue
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net $eco_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 30 "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets to route again"

# Incremental global routing also takes the wires off every net that the
# repair made dirty, Vt swaps and moved loads among them. When the scratch
# route missed them, 11 such nets were left open at LVS, so every net with
# pins to join and no wire is routed. With nothing to route, incremental
# routing is not closed, so that every wire stays.
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
if {[dict size $touched] || $open_nets} {
  global_route -end_incremental -congestion_report_file $out/5_eco.congestion.rpt
  write_guides $out/5_eco.guides
  set dirty 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
    incr dirty
  }
  utl::info FLW 39 "eco: $dirty more nets lost their wires in incremental global routing, [dict size $touched] nets to route"
}
global_connect

# SCRATCH ROUTE INPUTS
# The next stage routes the touched nets in a scratch session from DEF, on the
# guides of this incremental global routing.
set stream [open $out/5_eco_nets.txt w]
if {[dict size $touched]} {
  puts $stream [join [dict keys $touched] \n]
}
close $stream
write_def $out/5_eco_open.def
save_stage 5_eco_open
