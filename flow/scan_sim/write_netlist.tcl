# Netlist for scan simulation

read_db $::env(IQA_DB)
write_verilog $::env(IQA_NETLIST)
puts "check-scan: wrote $::env(IQA_NETLIST)"
