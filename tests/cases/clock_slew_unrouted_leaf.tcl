read_db $::env(DATABASE)
set block [ord::get_db_block]

# UNROUTED LEAF
# The leaf net that drives the payload memories' clocks loses its wire, so the
# extraction has nothing for it and the timer would see its pin loads only.
set net [$block findNet clknet_leaf_14_core_clk_regs]
if {$net eq "NULL"} { error "no net clknet_leaf_14_core_clk_regs" }
odb::dbWire_destroy [$net getWire]

write_db $::env(OUT)
