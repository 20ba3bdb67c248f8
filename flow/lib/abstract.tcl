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

# CLOCK PIN SLEW
# The port's views take the slew that the routed top gives the ports' clock
# pins at each corner (ps, mean over the eight ports), so that their
# clock-to-output and checks see the root buffer as the top drives it. With
# ideal edges the views read up to 13.4 ps early at SS at the top's tx and
# ring outputs against the flat layout. These slews move the port's arcs by
# 8.7 ps on core_clk and 27.5 ps on ring_clk at SS.
array set clock_pin_slew {
  slow    {core_clk 32 ring_clk 108}
  typical {core_clk 23 ring_clk 91}
  fast    {core_clk 19 ring_clk 84}
}
if {$design eq "rtx_port"} {
  foreach {clock slew} $clock_pin_slew($corner) {
    set_input_transition $slew [get_ports $clock]
  }
}

# VIEWS
# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
