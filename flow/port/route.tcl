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
