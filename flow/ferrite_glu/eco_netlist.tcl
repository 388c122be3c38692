# Netlist of a routed database without its physical-only cells, for the
# flat timing session that the ECO's skew round reads, in a session that
# never writes the database

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_NETLIST_ODB)
write_verilog $::env(ECO_NETLIST) -remove_cells [find_physical_only_masters]
