# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# PINS
# No input drivers, because write_timing_model adds the driver's delay to
# every arc and the chip would read hold too optimistically. The test controls
# stay free, so the views serve every mode.
source constraints/cluster_pins.sdc
