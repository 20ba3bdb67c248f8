# CHAINS
# Seven chains of about 1,100 flops on core_clk and one on ring_clk, ordered
# along 28 bands of about 3.4 um. The bound leaves room for the status word's
# two pipeline registers (78 flops), which took the core chains from 1,091
# to 1,103 flops (e33b6d5).
set scan_plan {{core_clk 7 0} {ring_clk 1 7}}
set scan_bands 28
set max_chain_flops 1110

# The port's scan pins are within 200 um of every flop, so chains run straight.
set scan_loop 0

# The port's scan outputs pass the top's clamps or the next port's chains.
set scan_out_gate ""
