set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ROUTED NETS AND TILES
# The scratch router checks spacing against held special wires but not corner
# spacing or end-of-line rules, so the router's checker runs on the copied
# wires over the 40 um tiles that they reach. The whole port at once took
# 28 GB. Each tile is checked 1 um wider on every side, and a marker counts
# only in the tile that holds its centre.
set die [$block getDieArea]
set size [expr {40 * [$block getDbUnitsPerMicron]}]
set margin [$block getDbUnitsPerMicron]
proc tile_of {value low} {
  global size
  return [expr {($value - $low) / $size}]
}
set routed {}
set tiles {}
set stream [open $::env(WIRES)]
while {[gets $stream line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net { dict set routed [lindex $fields 1] 1 }
    path { set last {} }
    point {
      set point [lrange $fields 1 2]
      if {$last eq {}} { set last $point }
      foreach column [lsort -integer -unique [list [tile_of [lindex $last 0] [$die xMin]] [tile_of [lindex $point 0] [$die xMin]]]] {
        foreach row [lsort -integer -unique [list [tile_of [lindex $last 1] [$die yMin]] [tile_of [lindex $point 1] [$die yMin]]]] {
          dict set tiles $column,$row 1
        }
      }
      set last $point
    }
  }
}
close $stream
# A segment that crosses more than one tile between its ends fills the gap.
dict for {tile -} $tiles {
  lassign [split $tile ,] column row
  foreach other [dict keys $tiles] {
    lassign [split $other ,] other_column other_row
    if {$other_column == $column && abs($other_row - $row) > 1} {
      for {set between [expr {min($row, $other_row) + 1}]} {$between < max($row, $other_row)} {incr between} { dict set tiles $column,$between 1 }
    }
    if {$other_row == $row && abs($other_column - $column) > 1} {
      for {set between [expr {min($column, $other_column) + 1}]} {$between < max($column, $other_column)} {incr between} { dict set tiles $between,$row 1 }
    }
  }
}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 53 "eco check: routed net $name has no wire" }
}

# MARKERS
set kept {}
set index 0
dict for {tile -} $tiles {
  lassign [split $tile ,] column row
  set x1 [expr {[$die xMin] + $column * $size}]
  set y1 [expr {[$die yMin] + $row * $size}]
  set x2 [expr {min($x1 + $size, [$die xMax])}]
  set y2 [expr {min($y1 + $size, [$die yMax])}]
  set file $::env(REPORT).tile
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $file -marker_name eco_check_[incr index]
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {all type sources left bottom right top layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set centre_x [expr {($left + $right) / 2.0 * [$block getDbUnitsPerMicron]}]
    set centre_y [expr {($bottom + $top) / 2.0 * [$block getDbUnitsPerMicron]}]
    if {$centre_x < $x1 || $centre_x >= $x2 || $centre_y < $y1 || $centre_y >= $y2} continue
    # Only a marker on a routed net belongs to the ECO. The checker alone also
    # marks pairs of unchanged nets (496 of 593 markers on one port), while
    # each of sign-off's 86 routing markers there named a rerouted net.
    # The sources are split as words, not read as a Tcl list, which would
    # take the backslashes out of an escaped name: a corner-spacing marker
    # between u_payload.ram_wdata\[124\], routed, and a held net was
    # dropped so on the port of 44ee3ef, and sign-off's routing check found it.
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      lassign [split $source :] kind name
      if {$kind eq "iterm"} {
        set term [$block findITerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set name [[$term getNet] getName]
      } elseif {$kind ne "net"} continue
      lappend nets $name
    }
    if {![llength [lmap name $nets { expr {[dict exists $routed $name] ? 1 : [continue]} }]]} continue
    lappend kept [list $type $nets $left $bottom $right $top $layer]
  }
}

# BLOCKAGES
# Releasing the held nets that a marker names only moved the markers (98, 98
# and 77 in three rounds on the port). Instead each marker's box, 20 nm wider
# on every side, blocks its layer in the next round, so the touched nets keep
# away from that corner or line end. The held nets are kept with the box, and
# a box that a touched net cannot route around is dropped and its nets
# released.
set grow [expr {int(round(0.02 * [$block getDbUnitsPerMicron]))}]
set stream [open $::env(BLOCKAGES) a]
foreach marker $kept {
  lassign [lrange $marker 2 6] left bottom right top layer
  set box [lmap value [list $left $bottom $right $top] { expr {round($value * [$block getDbUnitsPerMicron])} }]
  lassign $box x1 y1 x2 y2
  set held [lmap name [lindex $marker 1] { expr {[dict exists $routed $name] ? [continue] : $name} }]
  puts $stream "$layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}] [join $held ,]"
}
close $stream
set stream [open $::env(REPORT) w]
foreach marker $kept { puts $stream [join $marker "  "] }
close $stream
utl::info FLW 54 "eco check: [dict size $tiles] tiles, [llength $kept] markers on routed nets, each a blockage for the next round"
if {[llength $kept] == 0} { exit 0 }
exit 3
