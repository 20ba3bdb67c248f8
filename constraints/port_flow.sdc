# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# TEST CONTROLS
# The implementation flow leaves test_mode and scan_en free, so that repair
# sees the shift paths into SI and gives them hold buffers. The sign-off modes
# fix both by case analysis.

# PINS
source constraints/port_drivers.sdc
source constraints/port_pins.sdc

# Both controls are static in function and are timed against the 10 ns shift
# clock in the scan_shift mode. They get 8 core periods so that their trees to
# 7,800 flops are not repaired for a path that never runs at speed. A bound
# from the ports, not a multicycle, also replaces the one-period bound into
# ring_clk.
set_max_delay 6826.7 -from [get_ports {scan_en test_mode}]
