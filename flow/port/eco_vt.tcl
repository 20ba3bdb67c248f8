# CLOCK LEAVES
# A leaf buffer whose register clock pins read over 68 ps at SS is swapped to
# SLVT, which keeps its wires. One leaf read 71.7 ps at SS and 60.3 ps at TT
# against the 60 ps that sign-off allows at TT, and 58.0 ps at TT as SLVT.
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set worst 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set slew [get_property [get_pins [$term getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= 68} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}SL]
  utl::info FLW 60 "eco: [$inst getName] to ${base}SL, [format %.1f $worst] ps at its clock pins"
  incr leaves
}
