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
set block [ord::get_db_block]
estimate_parasitics -placement
source flow/cluster/trunk.tcl
balance_trunk [register_mean] route
# The estimate again, so that no net that the buffers changed is left marked
# invalid for the repair on global routes (EST-0104).
estimate_parasitics -placement
