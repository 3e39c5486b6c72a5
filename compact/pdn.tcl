source [file join [file dirname [info script]] .. flow setup.tcl]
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
# Metal1 rails are strapped by upright TopMetal1 stripes, which are also the block's supply pins,
# each net every 75.6 um as in release 1.2, so that a rail's run to its stripe is the same. The
# pattern is centred on the core, so that both ends of the rails have the same run to a stripe.
# Metal5 carries only the ring here and stays free for signals. TopMetal2 is left to the chip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set stripe_pitch 75.6
set stripe_width 2.2
set stripe_step [expr {$stripe_pitch / 2.0}]
set stripe_count [expr {int(floor(($core_width - 20.0 - $stripe_width) / $stripe_step)) + 1}]
set stripe_offset [format %.2f [expr {($core_width - ($stripe_count - 1) * $stripe_step - $stripe_width) / 2.0}]]
puts "TopMetal1 stripes: $stripe_count at $stripe_step um from $stripe_offset um"

define_pdn_grid -name core -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset \
  -extend_to_core_ring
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
