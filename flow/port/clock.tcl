source flow/lib/session.tcl
source flow/lib/clock_gates.tcl
read_corner_libs slow fast
read_db $out/3_place.odb
read_checked_sdc $flow_sdc
set_kit_parasitics
set_dont_use $dont_use_cells

# CLOCK GATE COPIES
# Copies of at most 20 flops within 15 um. Wider clusters straddle the SRAMs,
# and their subtree buffers were then legalized to the macro's edge, up to
# 60 um from their flops. The copies multiply the loads of each enable, which
# repair_design buffers before the tree.
clone_clock_gates 20 15
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The builder would give the four macros a tree of their own, clocked well
# before the registers that feed them. Their pins leave the clock here and join
# the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set term [$inst findITerm clk]
  lappend macro_clocks [list $term [[$term getNet] getName]]
  $term disconnect
}
utl::info FLW 20 "clock: [llength $macro_clocks] macro clock pins held off the tree"
detailed_placement

# CLOCK TREE
# The tree's wires are estimated on M5, because the platform's clock estimate
# overstates their resistance by more than half. Clusters of at most 20 sinks
# within 30 um keep the leaf slew under 60 ps at TT. The clock gates are the
# builder's macro sinks, which it would cluster four at a time over up to
# 168 um. Clusters of ten within 30 um keep the gated branch balanced with the
# ungated flops, and the registers' worst distance from their mean fell from
# 35.6 to 24.8 ps at SS on placement estimates.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 30

# Each SRAM clock pin joins the nearest ungated leaf net that clocks flops. A
# leaf behind a clock gate would stop the macro's clock with the gate, and the
# leaves that clock the gates run some 150 ps early.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    if {![ungated [[$inst findITerm A] getNet]]} continue
    set net [[$inst findITerm Y] getNet]
    foreach term [$net getITerms] {
      if {[regexp {^(SDFH|DFF)} [[[$term getInst] getMaster] getName]]} {
        lappend leaves [list $inst $net]
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_nets $block]
foreach item $macro_clocks {
  lassign $item term root
  lassign [$term getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  $term connect [lindex $best 1]
  utl::info FLW 21 "clock: [[$term getInst] getName] on [[lindex $best 1] getName], [expr {[lindex $best 0] / 1000.0}] um from its buffer"
}

# SCAN CHAINS BY LEAF
# In the placement's order more than half of the shift paths crossed leaves,
# and most of those took a hold buffer.
source flow/lib/scan.tcl
source flow/port/scan.tcl
set chain_list {}
foreach entry $scan_plan {
  lassign $entry clock count first
  for {set k 0} {$k < $count} {incr k} { lappend chain_list [list [expr {$first + $k}] $clock] }
}
write_scan_chains [restitch_scan_chains $chain_list] $out/scan_chains_leaf.txt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# BUDGETS AFTER THE TREE
# The port budgets now count from the mean clock arrival, so the SDC is read
# again with the tree built.
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_cts

# TIMING REPAIR
# At both corners at once. The hold margin leaves room for the few ps that
# flat timing finds worse than the block alone. Every scan flop's SI hangs on
# its neighbour's output, so most of them need a hold buffer, more than the
# default share of 20% of the instances.
repair_timing -setup -setup_margin 10 -skip_pin_swap
# The kit's delay cells, which the platform bars, serve this first repair: a
# third as many cells as BUFx2 for the same hold. On the global routes the
# resizer took none of them where setup was short, so later rounds keep BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -skip_pin_swap -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement
# No optimize_mirroring: on the same placement of the port (tenth clean run,
# 8b87bb0) two runs of this stage mirrored 17,393 and 17,392 cells, three
# delay buffers took other orientations, and the runs diverged from there; in
# two runs without it the database came out byte for byte the same.
check_legal
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
