source flow/lib/session.tcl
set corner $::env(CORNER)
set source $::env(SOURCE)
set views $::env(VIEWS)
read_corner_libs $corner
read_db $out/$source.odb
set ::clock_tree_built 1
read_checked_sdc $abstract_sdc

# PARASITICS
# The clock-tree database has no wires yet, so its views rest on placement
# estimates. The routed and final databases have their extraction.
set spef [expr {$source eq "5_route" ? "$out/5_route.spef" : "$out/$source.spef"}]
if {[file exists $spef]} {
  read_spef $spef
} elseif {$source eq "4_cts"} {
  set_kit_parasitics
  estimate_parasitics -placement
} else {
  error "abstract: no extraction $spef for $source"
}

# VIEWS
# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
