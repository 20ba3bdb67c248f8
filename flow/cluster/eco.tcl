source flow/cluster/trunk.tcl

set register_arrival [register_mean]
set strip_arrivals [strip_arrivals]
balance_trunk $register_arrival eco
balance_strips $register_arrival $strip_arrivals eco

# HOLD AT THE PORTS' PINS
# New delay buffers at the trunk's root are estimated from placement until
# they are routed, and the ports' clock pins then move. Behind two of them the
# stage's hold repair met +5.4 ps on its estimate, and the routed ECO read
# -7.4 ps at FF at the ports' acknowledgment inputs (TNS -142.8 ps), 12.8 ps
# less. So hold is repaired here once more with 15 ps of margin when the trunk
# gets delay buffers, ahead of the stage's own repair with 5 ps. With 15 ps on
# every endpoint that ECO had 291 hold buffers and 692 nets to route and did
# not converge in six rounds, which is why the routing stage now balances the
# trunk on the routed views.
if {$buffers > 0} {
  read_extraction
  repair_timing -hold -hold_margin 15 -skip_pin_swap -skip_buffer_removal
}
