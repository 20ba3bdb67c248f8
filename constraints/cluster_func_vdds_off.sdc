# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# TEST CONTROLS
# Scan off, so the clamps of ports 4 to 7 follow their ring registers, which
# hold them closed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# POWER STATE
# VDDS is off, so ports 4 to 7 drive nothing and their clamps are closed
# (CLAMP_OPEN and RING_INCLUDE clear, test_mode low). The case analysis sits on
# the ports' output pins, the only leaf pins on the off rail, so it removes
# every path out of the off ports and holds each clamp output at 0.
foreach port {4 5 6 7} {
  set off_pins {}
  foreach pin {tx_valid tx_data[*] in_credit ring_out_valid ring_out_data[*] scan_out[*]} {
    lappend off_pins [get_pins "u_port$port/$pin"]
  }
  set_case_analysis 0 $off_pins
}

# PINS
source constraints/cluster_drivers.sdc
source constraints/cluster_pins.sdc
