# DESIGN
set design rtx_cluster
set design_json designs/cluster.json

# CONSTRAINTS
set flow_sdc constraints/cluster_flow.sdc
set report_sdc constraints/cluster_func.sdc
set async_inputs {core_rst_n ring_rst_n}

# SYNTHESIS
# No SLVT, because ABC maps the 1,260 clamps to SLVT AND2x4 and the top would
# exceed the 28% share.
set vt_list {LVT RVT}
set blackboxes {rtx_port}
set blocks {rtx_port}
# Each stage names the port's views of its own step, the final views by default
set block_views build/flow/port/views
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
  set block_views $::env(BLOCK_VIEWS)
}
set clock_period 853.3334
# No clock gates, because the tree builder puts them on the macro tree with the
# ports and the top's 1,870 flops then reached from 335 to 965 ps at SS. With
# every flop on the register tree, the ports' insertion delay balances them.
set clock_gate_min_flops 0

# The clamps stay a module of their own, so that synthesis never merges a clamp
# into the logic behind it and each switched pin keeps exactly one load.
set kept_modules {cluster_clamp}

# FLOOR PLAN
# Sizes in um. The port column is set by the port's abstract; the rest follows.
set core_margin 1.08
set spine_width 35.1                    ;# west input, issue, spine root, ring root
set column_channel 4.32                 ;# between spine and column
set port_channel 4.32                   ;# between ports
set end_channel 4.32                    ;# above port 0 and below port 7
set east_strip 10.8                     ;# tx buffers and clamps
set port_halo 1.08
set macro_orientations {R0}
set max_routing_layer M7
set clock_min_routing_layer M4
set tap_distance 25
set supply_nets {VDD VDDS VSS}
set switched_ports {4 5 6 7}
# The top's ECO repairs at the typical corner too: the top of e79cde1 missed
# hold by 3.8 ps at TT (scan_in[10] to north_data[195]_reg/SI) where its ECO,
# at SS and FF only, saw none.
set eco_corners {slow typical fast}
# Its hold repair keeps 2 ps: on the tree of a7e1478 with the routing stage of
# 253226b the ECO left u_port4/ack_selective[13] at +0.03 ps behind a new
# hold buffer, and once routed it read -0.1 ps at FF (scratch finish).
set eco_hold_margin 2

# PINS
set west_pins {west_* ring_in_* ring_out_* scan_* test_mode}
set clock_pins {core_clk ring_clk core_rst_n ring_rst_n}

# PLACEMENT
set place_density 0.55

# CLOCK WIRES
# Clock wires estimated per um as the extraction reads them. On the routed top
# of ebf915a the four strip crossings, each routed about 321 um (219 um across
# the column and about 51 um down to the port channel below its flops and
# back, as their routing guides show), read 6.2 to 7.0 kohm and 24.2 to
# 27.6 fF (19.3 to 21.8 ohm/um, 0.075 to 0.086 fF/um). The tree's M5 estimate takes 0.172 fF/um,
# under which the registers' mean read 723.7 ps against 669.4 ps on the
# extraction; at 0.115 fF/um it read 690.3 ps, so the extraction lies where
# the capacitance is about 0.08 fF/um.
set clock_wire_rc {2.06e-02 8.1e-02}
