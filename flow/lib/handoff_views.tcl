source flow/lib/session.tcl
source flow/lib/early_model.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
read_corner_libs $corner
# The hardened blocks' early views serve min analysis, so that the top's
# earliest clock-to-output counts the ports' own.
foreach block $blocks {
  read_liberty -min $::env(BLOCK_EARLY)/${block}_${corner}_early.lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_checked_sdc constraints/${::env(LEVEL)}_abstract.sdc
read_spef $out/final.spef

# CLOCK PIN SLEW
# The model's arcs are tables over output load alone, taken at the session's
# clock slew. The top's model takes the slew that the input driver of the
# mode SDCs (BUFx4) gives its clock pins at each corner (ps, the routed top of
# a7e1478 with the func SDC), as the port's views take the top's. At an ideal
# edge the model's ring outputs read 10.3 to 10.6 ps early at SS against the
# flat layout (check-timing-model on that top).
array set clock_pin_slew {
  slow    {core_clk 56 ring_clk 38}
  typical {core_clk 41 ring_clk 26}
  fast    {core_clk 33 ring_clk 19}
}
if {$design eq "rtx_cluster"} {
  foreach {clock slew} $clock_pin_slew($corner) {
    set_input_transition $slew [get_ports $clock]
  }
}

# VIEWS
# One corner a session, or the fast view would get the slow clock-to-output.
# The port's model is its sign-off view, copied as it is.
file mkdir $views
set model $views/${design}_$corner.lib
if {$blocks eq {}} {
  file copy -force $::env(BLOCK_VIEWS)/${design}_$corner.lib $model
} else {
  write_timing_model -library_name ${design}_$corner $model
}
if {$corner eq "slow" && $blocks ne {}} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_early_model $model [file rootname $model]_early.lib ${design}_${corner}_early
