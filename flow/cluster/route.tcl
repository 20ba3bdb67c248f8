# REPAIR ROUNDS
# One round of repair on the global routes. A second round on the top put 891
# more hold buffers into the spine, which the legalizer moved up to 106 um,
# and setup on the global routes went from -57.9 to -223.6 ps.
set repair_rounds {{5 15}}

# PORT TRUNK
# The trunk is balanced against the routed port's views here, before global
# routing, so that detailed routing routes its delay buffers with the rest
# (flow/cluster/trunk.tcl). The tree stage balances it against the clock-tree
# views, whose insertion lies tens of ps from the routed port's: on the top of
# a19dc12 the ECO stage found the port pins 55.8 ps from their place against
# the views' 305.0 ps (the tree had counted 360.5 ps), put 2 delay buffers at
# the trunk's root, and their routed wires then moved the ports' clock pins by
# 12.8 ps after its hold repair.
set block [ord::get_db_block]
estimate_parasitics -placement
source flow/cluster/trunk.tcl
balance_trunk [register_mean] route
# The estimate again, so that no net that the buffers changed is left marked
# invalid for the repair on global routes (EST-0104).
estimate_parasitics -placement
