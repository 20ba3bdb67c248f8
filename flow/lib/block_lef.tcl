source flow/lib/session.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN ABSTRACT
# The LEF is written once from the floor plan, whose outline, pins and supply
# straps never change later, so the top can be laid out beside the port's own
# routing. Cells and wires that come later may reach the die edge, so every
# obstruction covers the whole outline.
file mkdir $out/views
set draft $out/views/$design.floorplan.lef
write_abstract_lef -bloat_occupied_layers $draft
set handle [open $draft]
set text [read $handle]
close $handle
file delete $draft

set die [$block getDieArea]
set outline [format "RECT  %g %g %g %g ;" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "block_lef: no obstruction section in the abstract" }
set obstructions [regsub -all {RECT[^;]*;} [string range $text $start $end] $outline]

set top_index [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
for {set level 1} {$level <= $top_index} {incr level} {
  if {![regexp "LAYER M$level ;" $obstructions]} { error "block_lef: M$level has no obstruction" }
}

set handle [open $out/views/$design.lef w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
close $handle
utl::info FLW 40 "block_lef: $out/views/$design.lef written from the floor plan, obstructions at $outline"
