# Quad power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
# TopMetal1 straps are the quad's supply pins; the top meets them with its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build SRAM grid
# The SRAM supply pins run north to south on Metal4, so Metal5 straps cross them and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 18.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
