# CLOCKS
# The tester drives both clock pins at 10 ns while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# TEST CONTROLS
# Shift holds every flop on SI, every clock gate open and every clamp open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PINS
source constraints/cluster_drivers.sdc
source constraints/cluster_pins.sdc
