# Flat netlist of a flow database for the scan shift simulation. The
# database is only read.
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
