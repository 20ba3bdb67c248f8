# CLOCK GATE CLONES
# A gate that feeds a few hundred flops gets a subtree of its own, and the
# builder then clocks it some 200 ps ahead of its flops, which its enable
# loses. Each gate is cloned so that every copy drives at most max_sinks flops
# within max_extent um, found by halving the sinks along the longer side. A
# cluster that spans a macro would put its copy on the macro, where
# legalization moves it far from its flops.
proc split_sinks {sinks max_sinks max_extent} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set extent [expr {max($width, $height) / 1000.0}]
  if {[llength $sinks] <= $max_sinks && $extent <= $max_extent} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_extent] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_extent]]
}

proc clone_clock_gates {max_sinks {max_extent 1e9}} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$output getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend sinks [list $x $y $term]
    }
    set clusters [split_sinks $sinks $max_sinks $max_extent]
    if {[llength $clusters] == 1} continue
    incr gates
    set index 0
    foreach cluster $clusters {
      set cx [expr {int([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster])}]
      set cy [expr {int([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster])}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master [$gate getName]_copy$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_copy$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
          set term [lindex $sink 2]
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 22 "clock: $gates clock gates over $max_sinks flops cloned into $copies more copies"
}
