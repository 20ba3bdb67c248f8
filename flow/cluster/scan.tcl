# CHAINS
# Chains 0 to 7 pass through the ports. The top's own flops form chains 8 to
# 11, three on core_clk and one on ring_clk.
set scan_plan {{core_clk 3 8} {ring_clk 1 11}}
set scan_bands 60
set max_chain_flops 1100

# The top is 827 um tall and its scan pins are mid-height on the west edge, so
# each chain loops back to them.
set scan_loop 1

# The clamp enables of the tx clamps stand in the east strip, beyond the port
# column, and take one stretch of a chain between them.
set scan_east_apart 1

# The top's own chains leave through an AND with test_mode, so that scan_out
# is 0 outside test. Chains 0 to 7 pass port 7's scan clamp.
set scan_out_gate test_mode

# The port buffer of each of these chains stands beside its scan_out pin. At
# the chain's end it drove 29.6 fF over 128 um to scan_out[11] and sign-off
# read 340.4 ps of slew at SS against 320 ps (top of a7e1478).
set scan_out_at_pin 1
