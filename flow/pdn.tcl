source [file join [file dirname [info script]] setup.tcl]
load_design 1_floorplan

# supplies
# both SRAM supplies, periphery and array, run from the one core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Metal1 rails are strapped by upright TopMetal1 stripes, which are also the block's supply pins.
# Metal5 carries only the ring here and stays free for signals. TopMetal2 is left to the chip, which
# also keeps the kit's spacing rule for wide parallel TopMetal2 lines out of this block.
define_pdn_grid -name core -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Level Metal5 stripes cross the upright Metal4 supply pins. At a 25 um pitch, R0 and MX alike get
# stripes over both the periphery and the array pins of VDD.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0 -spacing 10.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_design 2_pdn
