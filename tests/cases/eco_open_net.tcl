# Takes the wire off one net of DATABASE, as incremental global routing does
# to a dirty net, and writes OUT.
read_db $::env(DATABASE)
set net [[ord::get_db_block] findNet {ack_cumulative[0]}]
odb::dbWire_destroy [$net getWire]
write_db $::env(OUT)
