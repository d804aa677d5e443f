# Netlist of a placed or stitched database, for the checks that run before routing
# Usage: NETLIST_ODB=db NETLIST_OUT=file openroad -exit scripts/write_netlist.tcl
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST_OUT)
