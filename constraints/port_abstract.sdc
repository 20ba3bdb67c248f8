# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# PINS
# No input drivers, because write_timing_model adds the driver's delay to
# every arc and the top would read hold too optimistically. The test controls
# stay free, so the views serve every mode.
source constraints/port_pins.sdc

# RESET VIEWS
# write_timing_model turns the bounds on core_rst_n and ring_rst_n into setup
# checks against the clock pins, including the insertion delay to the reset
# synchronizers, and drops the hold check. A top timed on these views gives a
# crossing bound into either pin that much extra time. Flat timing applies
# the bounds through the pins of every instance.
