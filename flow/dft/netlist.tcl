# Netlist of a stitched database

read_db $::env(DFT_DATABASE)

# Leave out cells without function, which the kit's models do not hold
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(DFT_NETLIST)
puts "dft: wrote $::env(DFT_NETLIST)"
