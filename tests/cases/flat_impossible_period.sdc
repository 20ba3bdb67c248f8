# CLOCKS
# The functional clocks with a setup uncertainty of a whole core period, which
# no path can meet. The period itself stays, because the flat run stops at a
# top clock that differs from the port's.
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc
set_clock_uncertainty -setup 853.3334 [all_clocks]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PINS
source constraints/cluster_drivers.sdc
source constraints/cluster_pins.sdc
