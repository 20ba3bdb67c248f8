source flow/lib/session.tcl

# DETAILED ROUTE
# The router, run again on the whole database, rips up and reroutes untouched
# nets around each change: its first pass covered the whole port (27 minutes
# for 187 nets) and it lost access points on untouched SI pins (DRT-1231). So
# the touched nets are routed in a scratch session from DEF in which every
# other net is fixed metal (flow/lib/eco_route.py), and their wires are encoded
# back into this database. Only the touched nets and the few that a marker
# released move.
# A round that leaves markers names held nets to release and exits with 3;
# the next round routes them beside the touched nets.
file delete -force $out/5_eco_released.txt
for {set round 1} {1} {incr round} {
  set ::env(ECO_ROUND) $round
  if {![catch {exec openroad -python -no_splash -exit flow/lib/eco_route.py >@ stdout 2>@ stderr} message]} break
  if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3 && $round < 3} continue
  utl::error FLW 43 "eco: the scratch route failed in round $round ($message)"
}

# The wires go into the repaired database in a Python session, where a wire's
# length reads as a number (flow/lib/eco_wires.py).
set ::env(DATABASE) $out/5_eco_open.odb
set ::env(WIRES) $out/5_eco_wires.txt
set ::env(RESULT) $out/5_eco.odb
if {[catch {exec openroad -python -no_splash -exit flow/lib/eco_wires.py >@ stdout 2>@ stderr} message]} {
  utl::error FLW 50 "eco: the wires were not read back ($message)"
}
