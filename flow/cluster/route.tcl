# REPAIR ROUNDS
# One round of repair on the global routes. A second round on the top put 891
# more hold buffers into the spine, which the legalizer moved up to 106 um,
# and setup on the global routes went from -57.9 to -223.6 ps.
set repair_rounds {{5 15}}

# PORT TRUNK
# The trunk is balanced against the routed port's views before global routing,
# so that detailed routing routes its delay buffers with the rest. The tree
# stage balanced it against the clock-tree views, whose insertion lies tens of
# ps from the routed port's. Left to the ECO stage, the port pins were 55.8 ps
# from their place against the views' 305.0 ps (the tree had counted
# 360.5 ps), and the 2 delay buffers put at the trunk's root moved the ports'
# clock pins by 12.8 ps once routed.
# The trunk is measured on the platform's clock estimate. On it this stage put
# 2 delay buffers at the trunk's root for a gap of 49.5 ps, and the ECO then
# read the port pins 12.9 ps past their place on the extraction of ebf915a,
# within half a stage. On the clock wires of the tree's strip branches
# (clock_wire_rc) the trunk of the next tree read 73.9 ps and took 3 buffers.
set block [ord::get_db_block]
estimate_parasitics -placement
source flow/cluster/trunk.tcl
set register_arrival [register_mean]
balance_trunk $register_arrival route

# STRIP BRANCHES
# The tree balanced each strip branch on the registers. Delay buffers at the
# trunk's root delay every branch tapped below it, and delay buffers at the
# register tree's root delay the registers, so each branch takes the same
# number of delay buffers off or on, read as branches at the registers' mean.
# Left alone, the 2 buffers at the trunk's root put the branches of ebf915a
# about 50 ps late on the extraction.
set strip_count [llength [strip_arrivals]]
balance_strips $register_arrival [lrepeat $strip_count $register_arrival] route
# The estimate again, so that no net that the buffers changed is left marked
# invalid for the repair on global routes (EST-0104).
estimate_parasitics -placement

# CLAMP ENABLES
# The floor plan sets each clamp enable's cells FIRM beside their clamps, two
# sites apart. The repair below may upsize one of them, and the legalizer
# cannot move a FIRM cell: on a scratch top of 1f60f4b an AND2x4 of
# g_clamp_enable[3].u_tx_enable then overlapped its neighbour (DPL-0033). From
# here they are PLACED, so that the legalizer moves them as little as needed.
foreach inst [$block getInsts] {
  if {[string match {g_clamp_enable*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# HOLD MARGIN AT THE EAST INPUTS
# The input delays count from the register nearest the registers' mean
# arrival, chosen when the SDC is read, and that choice moves between these
# global routes and the extraction. The top of e79cde1 met hold at the ports'
# acknowledgment inputs here and missed it by 16.7 ps at FF on the extraction,
# and the ECO of 6ee0ad9 put 45 hold buffers there, whose 94 nets its ECO
# route could not close. This stage gives those inputs 30 ps of hold margin
# of their own; the ECO and sign-off read the SDC as written.
set east_in [get_ports {port*_credit port*_ack_valid port*_ack_group[*] port*_ack_cumulative[*] port*_ack_selective[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -30 $east_in
