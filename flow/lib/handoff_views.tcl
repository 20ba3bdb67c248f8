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
# clock slew, and the clock slew moves its inputs and outputs in opposite
# directions. check-timing-model on the top of a7e1478, against the flat
# layout driven by the mode SDCs' BUFx4 (57 ps at core_clk and 38 ps at
# ring_clk at SS), read the model's outputs 3.3 to 10.6 ps early and its
# inputs 0.9 to 3.2 ps late at an ideal edge, and with the driver's own slews
# the outputs 4.0 to 10.7 ps late and the inputs 8.2 to 12.8 ps early. The
# model is written where both sides come nearest: about 0.3 of the driver's
# slew on core_clk and 0.6 on ring_clk, at each corner (ps). With these and the
# port's nominal views the check read every boundary port of that top within
# 8.5 ps at SS and 7.4 ps at FF.
array set clock_pin_slew {
  slow    {core_clk 16 ring_clk 22}
  typical {core_clk 12 ring_clk 15}
  fast    {core_clk 10 ring_clk 11}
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
