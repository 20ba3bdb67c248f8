# DESIGN
set design rtx_port
set design_json designs/port.json

# CONSTRAINTS
# The flow repairs against its own SDC, with the test controls free, and reports
# against the functional mode.
set flow_sdc constraints/port_flow.sdc
set report_sdc constraints/port_func.sdc
set abstract_sdc constraints/port_abstract.sdc
set async_inputs {core_rst_n ring_rst_n}

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT.
set vt_list {LVT RVT SLVT}
set blackboxes {}
set blocks {}
set clock_period 853.3334
set clock_gate_min_flops 8
set kept_modules {}

# FLOOR PLAN
# Sizes in um. The core is a whole number of sites (0.054) and rows (0.27).
# The first full synthesis gave 5,016 um2 of cells with 7,394 flops. Scan
# flops, the tree and repair take them to about 6,100 um2, which with the
# macros' 4,716 um2 fills 54% of a core 209.5 um wide.
set core_width 209.52
set core_height 96.12
set core_margin 1.08
set west_strip 16.2                     ;# ingress, ring and scan logic
set datapath_channel 42.12              ;# FIFO and SRAM input registers
set macro_halo 2.0
set macro_orientations {R0 MY}
set max_routing_layer M6
# The tree's nets above its leaves keep to M5 and M6, over the SRAMs. From M4
# up, global routing took the branch clkbuf_4_1__f of ef356ce around two SRAMs
# on M3 and M4 (174.7 um of wire for 50 um of distance), and its flops read
# 46.9 ps from the port registers' mean at FF against 42.7 ps. From M5 up
# it crosses them on M5 and M6.
set clock_min_routing_layer M5
set tap_distance 25
set supply_nets {VDD VSS}

# PINS
set west_pins {in_* ring_in_* ring_out_* scan_* test_mode port_id*}
set clock_pins {core_clk ring_clk core_rst_n ring_rst_n}
set east_pins {tx_valid tx_data* tx_credit ack_*}

# PLACEMENT
set place_density 0.62

# FLOOR PLAN AND SCAN TARGETS
# Utilization is 54% on the final database. After placement it must lie a few
# points lower, because the tree, repair and hold buffers add 5 to 10 points.
set utilization_range {0.44 0.56}
set macro_facing {*u_payload.u_ram_low MY *u_payload.u_ram_high R0 *u_wheel.u_ram MY *u_header.u_ram MY}
set scan_chains 8
set non_scan_masters {DFFASRHQNx1_ASAP7_75t_*}   ;# reset synchronizers, asynchronous clear
