# CLOCKS
create_clock -name core_clk -period 853.3334 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source constraints/clocks.sdc

# PINS
# The port's timing views are written without input drivers, because
# write_timing_model adds the driver's delay to every arc and the top then reads
# its hold too optimistically. The test controls stay free, so the views serve
# every mode of the top.
source constraints/port_pins.sdc

# RESET VIEWS
# write_timing_model turns the bounds on core_rst_n and ring_rst_n into setup
# checks against the clock pins that include the clock insertion delay to the
# reset synchronizers, and keeps no hold check. The top timed on these views
# therefore gives a crossing bound into either pin that insertion delay of
# extra time. The flat timing applies the bounds themselves through the pins
# of every instance.
