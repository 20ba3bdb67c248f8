set faults 0

proc give_up {text} {
  puts "ERROR $text"
  puts "ABSTRACT FAIL: the check did not run"
  exit 1
}

proc fault {text} {
  global faults
  incr faults
  if {$faults <= 40} { puts "FAIL $text" }
}

foreach name {DATABASE LEF} {
  if {![file exists $::env($name)]} { give_up "no file $::env($name)" }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width [$die dx]
set height [$die dy]
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# The abstract is read as a library beside the database's own.
if {[catch {read_lef $::env(LEF)} message]} { give_up "$::env(LEF) does not read: $message" }
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[file tail [$lib getName]] ne [file rootname [file tail $::env(LEF)]]} continue
  set master [$lib findMaster $design]
}
if {$master eq "" || $master eq "NULL"} { give_up "no macro $design in $::env(LEF)" }

# OUTLINE
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "outline [um [$master getWidth]] x [um [$master getHeight]] um, the die is [um $width] x [um $height] um"
}
if {[$master getType] ne "BLOCK"} { fault "class [$master getType], not BLOCK" }

proc side_of {x0 y0 x1 y1} {
  global width height
  set sides {}
  if {$x0 == 0} { lappend sides west }
  if {$x1 == $width} { lappend sides east }
  if {$y0 == 0} { lappend sides south }
  if {$y1 == $height} { lappend sides north }
  return [expr {[llength $sides] ? [join $sides +] : "inside"}]
}

# Shapes as {layer xmin ymin xmax ymax side}, relative to the die's corner.
proc database_shapes {term} {
  global origin_x origin_y
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set corners [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$corners [side_of {*}$corners]]
    }
  }
  return [lsort $shapes]
}

proc abstract_shapes {mterm} {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$corners [side_of {*}$corners]]
    }
  }
  return [lsort $shapes]
}

proc describe {shapes} {
  join [lmap shape [lrange $shapes 0 1] {
    lassign $shape layer x0 y0 x1 y1 side
    format "%s %s at (%s %s)" $layer $side [um $x0] [um $y0]
  }] ", "
}

# SIGNAL PINS
# Names, directions, layers and sides as placed, shape for shape.
set signals 0
set abstract_terms {}
foreach mterm [$master getMTerms] {
  dict set abstract_terms [$mterm getName] $mterm
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signals
  if {![dict exists $abstract_terms $name]} { fault "pin $name is missing"; continue }
  set mterm [dict get $abstract_terms $name]
  dict unset abstract_terms $name
  if {[$mterm getIoType] ne [$term getIoType]} {
    fault "pin $name is [$mterm getIoType], the database has [$term getIoType]"
  }
  set placed [database_shapes $term]
  set written [abstract_shapes $mterm]
  if {$placed ne $written} {
    fault "pin $name is [describe $written], the database places it [describe $placed]"
  }
}

# SUPPLY PINS
# Every supply pin lies on M9 and is one of the final database's M9 straps of
# its net.
set supplies {}
foreach name $::env(SUPPLIES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fault "no supply net $name in the database"; continue }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list M9 [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
        [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  set straps [lsort $straps]
  if {![dict exists $abstract_terms $name]} { fault "supply pin $name is missing"; continue }
  set mterm [dict get $abstract_terms $name]
  dict unset abstract_terms $name
  if {[$mterm getSigType] ne [$net getSigType]} { fault "supply pin $name is [$mterm getSigType], the net is [$net getSigType]" }
  set written [lsort [lmap shape [abstract_shapes $mterm] {lrange $shape 0 4}]]
  set off [lsearch -all -inline -not -regexp $written {^M9 }]
  if {[llength $off]} { fault "supply pin $name has [llength $off] shapes off M9, first [lindex $off 0]" }
  if {$written ne $straps} {
    fault "supply pin $name has [llength $written] M9 shapes, the database has [llength $straps] M9 straps"
  }
  lappend supplies "$name [llength $written]"
}
dict for {name mterm} $abstract_terms {
  fault "pin $name is in the abstract and not in the database"
}

# OBSTRUCTIONS
# Each routing layer through M9 is blocked over everything the database holds.
set extent [$block getBBox]
set obstructed {}
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] $box
}
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $::env(TOP_LAYER_LEVEL)} continue
  set name [$layer getName]
  lappend layers $name
  set covered 0
  foreach box [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] : {}}] {
    if {[$box xMin] <= [$extent xMin] - $origin_x && [$box yMin] <= [$extent yMin] - $origin_y &&
        [$box xMax] >= [$extent xMax] - $origin_x && [$box yMax] >= [$extent yMax] - $origin_y} { set covered 1 }
  }
  if {!$covered} {
    fault "$name is not blocked over the design's extent ([um [$extent xMin]] [um [$extent yMin]] [um [$extent xMax]] [um [$extent yMax]])"
  }
}

puts "INFO $::env(LEF): [um [$master getWidth]] x [um [$master getHeight]] um, $signals signal pins, supplies [join $supplies {, }], blocked [lindex $layers 0] to [lindex $layers end]"
if {$faults} {
  puts "ABSTRACT FAIL: [expr {$faults == 1 ? "1 fault" : "$faults faults"}] in $::env(LEF) against $::env(DATABASE)"
  exit 1
}
puts "ABSTRACT PASS: outline, $signals signal pins by name, direction, layer and side, supply pins on the M9 straps, obstructions through [lindex $layers end]"
