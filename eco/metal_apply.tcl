# the metal edits on a copy of the routed database, written out as a netlist for the equivalence check
read_db $::env(METAL_DB)
set block [ord::get_db_block]
source $::env(METAL_EDITS)

foreach name $::metal_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "metal: touched net $name is not in the database"
  }
}
puts "metal: [llength $::metal_nets] nets touched"
write_verilog $::env(METAL_NETLIST)
