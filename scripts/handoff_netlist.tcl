# Routed netlists of one level

read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST)"
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_SUPPLY_NETLIST) with supply pins"
