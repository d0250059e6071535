# Stock abstract and powered netlist of the routed block

read_db $::env(IQA_VIEW_DB)

# Write the abstract with obstructions over the whole box, which flow/views_lef.py cuts to the L
write_abstract_lef -bloat_occupied_layers $::env(IQA_VIEW_BOX_LEF)
puts "views: stock abstract $::env(IQA_VIEW_BOX_LEF)"

# Keep every instance, taps and fillers too, so that the netlist matches the layout cell for cell
write_verilog -include_pwr_gnd $::env(IQA_VIEW_NETLIST)
puts "views: netlist with supplies $::env(IQA_VIEW_NETLIST)"
