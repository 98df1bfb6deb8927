read_db $::env(VGU_SCAN_DB)
write_verilog $::env(VGU_SCAN_NETLIST)
