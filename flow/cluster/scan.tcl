# CHAINS
# Chains 0 to 7 pass through the ports. The top's own flops form chains 8 to
# 11, three on core_clk and one on ring_clk.
set scan_plan {{core_clk 3 8} {ring_clk 1 11}}
set scan_bands 60
set max_chain_flops 1100

# The top is 827 um tall and its scan pins are mid-height on the west edge, so
# each chain loops back to them.
set scan_loop 1

# The top's own chains leave through an AND with test_mode, so that scan_out
# is 0 outside test. Chains 0 to 7 pass port 7's scan clamp.
set scan_out_gate test_mode
