# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# TEST CONTROLS
# The implementation flow leaves test_mode and scan_en free, so that repair
# sees the shift paths into SI and gives them hold buffers. The sign-off modes
# fix both by case analysis.

# PINS
source constraints/cluster_drivers.sdc
source constraints/cluster_pins.sdc

# test_mode is budgeted on core_clk but also opens the ring and scan clamps
# into ring_clk logic and pins, where the crossing bound would hold a static
# level to one core period less the ring budget. It changes only with the
# clocks stopped, and the sign-off modes fix it by case analysis.
set_false_path -from [get_ports test_mode] -to [get_clocks ring_clk]

# Both controls are static in function and are timed against the 10 ns shift
# clock in the scan_shift mode. They get 8 core periods so that their trees are
# not repaired for a path that never runs at speed. A bound from the ports, not
# a multicycle, also replaces the one-period bound into ring_clk.
set_max_delay 6826.7 -from [get_ports {scan_en test_mode}]
