source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/scan.tcl
load_design ""

# outline
# A 3:2 die of at most 1,900,000 um2, from the specification's Floorplan section. The core keeps
# release 1.2's offsets from the die, which hold the ring, and ends on the last whole site and row.
lassign $::env(COMPACT_DIE) die_width die_height
set die [list 0 0 $die_width $die_height]
set site_width 0.48
set row_height 3.78
set core_left 19.2
set core_bottom 18.9
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width + 1e-6) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height + 1e-6) * $row_height}]
set core [list $core_left $core_bottom $core_right $core_top]
puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $die_width $die_height {*}$core]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' own grid, which the core origin keeps
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# macros
# The weight SRAMs stand in two columns flush with the west and east core edges. g0 is flush with
# the core top and g1 is mirrored below it, so that their pin edges face one channel of capture and
# write registers. g2 stands right below g1, back to back, and faces the product array. The scale
# SRAM is flush with the east edge over the region of the rescale and output transform.
set block [ord::get_db_block]
set channel_rows $::env(COMPACT_CHANNEL_ROWS)
set gap_rows $::env(COMPACT_GAP_ROWS)
set scale_rows $::env(COMPACT_SCALE_ROWS)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc row_below {y} {
  return [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
}

lassign [macro_size [find_macro *u_wmem_g0_a*]] weight_width weight_height
set g0_y [row_below [expr {$core_top - $weight_height}]]
set g1_y [row_below [expr {$g0_y - $channel_rows * $row_height - $weight_height}]]
set g2_y [row_below [expr {$g1_y - $gap_rows * $row_height - $weight_height}]]
set east_x [expr {$core_right - $weight_width}]
lassign [macro_size [find_macro *u_smem*]] scale_width scale_height
set scale_y [expr {$core_bottom + $scale_rows * $row_height}]
set macro_places [list \
  *u_wmem_g0_a* R0 $core_left $g0_y \
  *u_wmem_g0_b* R0 $east_x $g0_y \
  *u_wmem_g1_a* MX $core_left $g1_y \
  *u_wmem_g1_b* MX $east_x $g1_y \
  *u_wmem_g2_a* R0 $core_left $g2_y \
  *u_wmem_g2_b* R0 $east_x $g2_y \
  *u_smem* R0 [expr {$core_right - $scale_width}] $scale_y]

foreach {pattern orientation x y} $macro_places {
  set inst [find_macro $pattern]
  puts [format "macro %-14s %s at %.2f %.2f" $pattern $orientation $x $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs
# Every SRAM edge keeps a narrow halo, and the pin edge a deep one, where the 266 pins of a weight
# SRAM come out on Metal2 and need room to spread. The deep one ends on a row boundary, so that no
# row is left partly blocked.
set halo $::env(COMPACT_HALO)
set pin_halo $::env(COMPACT_PIN_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_left * $dbu))}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_right * $dbu))}]
  if {[$inst getOrient] eq "MX"} {
    set top [expr {[ord::dbu_to_microns [$box yMax]] + $pin_halo}]
    set y0 [$box yMax]
    set y1 [ord::microns_to_dbu [expr {$core_bottom + ceil(($top - $core_bottom) / $row_height - 1e-6) * $row_height}]]
  } else {
    set y0 [ord::microns_to_dbu [row_below [expr {[ord::dbu_to_microns [$box yMin]] - $pin_halo}]]]
    set y1 [$box yMin]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "pin-edge keep-out of %s to %.2f um" [$inst getName] $pin_halo]
}

swap_scan_flops

# pins
# the south edge carries the streams in the line buffer's order, west to east, evenly spread
set file [open $flow_dir/pins_south.txt]
set south [split [string trim [read $file]] \n]
close $file
set first [expr {$core_left + 10.0}]
set step [expr {($core_right - 10.0 - $first) / ([llength $south] - 1)}]
puts [format "south pins: %d at %.3f um" [llength $south] $step]
set index 0
foreach pin $south {
  set x [expr {round(($first + $index * $step) / 0.48) * 0.48}]
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
  incr index
}

# the west edge below the SRAM columns, south to north: scan pairs, test and register clock pins,
# then the register port
set file [open $flow_dir/pins_west.txt]
set west [split [string trim [read $file]] \n]
close $file
set columns_bottom $core_top
foreach inst [$block getInsts] {
  if {[string match *u_wmem* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set columns_bottom [expr {min($columns_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set first [expr {$core_bottom + 10.0}]
set step [expr {($columns_bottom - $pin_halo - $first) / ([llength $west] - 1)}]
puts [format "west pins: %d at %.3f um" [llength $west] $step]
set index 0
foreach pin $west {
  set y [expr {round(($first + $index * $step) / 0.42) * 0.42}]
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

save_design 1_floorplan
