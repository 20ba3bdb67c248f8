# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# TEST CONTROLS
# Scan off: the flops take D, every clock gate follows its enable and the
# clamps follow their ring registers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PINS
source constraints/cluster_drivers.sdc
source constraints/cluster_pins.sdc
