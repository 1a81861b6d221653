source $::env(FLOW_SETTINGS)

set database $::env(PLACED_DB)
set netlist $::env(PLACED_NETLIST)
if {![file readable $database]} {
  error "no database at $database"
}
read_db $database
write_verilog -remove_cells $fill_cells $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "netlist of $database in $netlist, [llength [[ord::get_db_block] getInsts]] instances with fill"
