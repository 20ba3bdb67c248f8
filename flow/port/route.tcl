# SRAM CLOCK BUFFERS
# The tree stage joined each SRAM clock pin to the nearest flop leaf. The two
# payload macros (25 fF each) then shared a leaf with 20 flops over 75 um of
# wire, whose far clock pins read 107 ps of slew at TT against 60. Each macro
# gets a BUFx8 beside its pin, fed from its leaf's input, so that it stays one
# buffer deep like the flops.
set block [ord::get_db_block]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set term [$inst findITerm clk]
  set leaf_net [$term getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} { error "route: [$inst getName] is clocked from [$leaf getName], not a tree buffer" }
  set parent [[$leaf findITerm A] getNet]
  set name clkbuf_sram_$sram_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  lassign [$term getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $term disconnect
  $term connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $parent
  utl::info FLW 36 "route: [$inst getName] off [$leaf getName] onto $name from [$parent getName]"
  incr sram_buffers
}
detailed_placement
check_placement

# WIDE LEAVES
# A leaf of 16 or more flops whose flops spread over more than 40 um (half
# perimeter of their box, against the tree's cluster diameter of 30 um) takes
# a BUFx12f of its own Vt before routing. On the port of ebf915a
# clkbuf_leaf_6_core_clk_regs drove 20 flops in two groups 30 um apart
# (47.7 um), read 43.2 ps at SS on the tree's estimate and 68.9 ps on the
# extraction, over 82 um of wire on M2 to M6, and its larger buffer at the ECO
# then had to be routed against held wires, which did not converge in six
# rounds. The rule takes 6 leaves of that port, of 40.3 to 52.1 um.
set wide_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![regexp {^BUFx(8|12)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 16} continue
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$spread <= 40} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  utl::info FLW 69 "route: [$inst getName] to BUFx12f_ASAP7_75t_$vt, [llength $xs] flops over [format %.1f $spread] um"
  incr wide_leaves
}
utl::info FLW 70 "route: $wide_leaves wide leaves on BUFx12f"
detailed_placement
check_placement
