source flow/lib/session.tcl
read_corner_libs slow
read_db $out/final.odb
set mode $::env(MODE)
set ::clock_tree_built 1
read_checked_sdc constraints/$::env(LEVEL)_$mode.sdc

# MODE CONSTRAINTS
# Written back by the timer, so that each port budget stands with its
# reference pin resolved and the file reads alone.
file mkdir $::env(VIEWS)/sdc
write_sdc -no_timestamp $::env(VIEWS)/sdc/${design}_$mode.sdc
