# edca power grid

source flow/load.tcl

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 straps over the whole die, ring and pins on TopMetal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAMs
# The memories' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 and
# nothing of the core grid reaches them, so Metal5 straps cross them and
# carry them up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $::env(MACROS) -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DIR)/edca.odb
