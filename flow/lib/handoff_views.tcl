source flow/lib/session.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
read_corner_libs $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_checked_sdc constraints/${::env(LEVEL)}_abstract.sdc
read_spef $out/final.spef

# VIEWS
# One corner a session, as for the port: with several loaded, the fast view
# would get the slow clock-to-output.
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
