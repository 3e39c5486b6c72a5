source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_design ""

# outline
# The trial synthesis at 9 lanes gives 789,200 um2 of cells with scan flops, before repair and the
# tree. At 51 % of the core outside the seven SRAMs (518,280 um2) that needs 2,065,700 um2 of core.
# A 3:2 die of 1806 x 1204 um gives 2,057,630 um2 with the core on the site and row grid about 19 um
# inside it, and the second revision's 7.9 % more cells then fill 55 % of the same outline.
set die {0 0 1806.0 1204.0}
set core {19.2 18.9 1786.56 1183.14}
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' own grid, which the core origin keeps
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# macros
# The weight SRAMs stand in two columns flush with the west and east core edges. g0 is flush with
# the core top and g1 is mirrored below it, so that their pin edges face one channel of capture and
# write registers, 21 rows high. g2 stands 5 rows below g1 and faces the product array. The scale
# SRAM is flush with the east edge, 81 rows above the core bottom, over the region of the rescale
# and output transform. Every place follows from the core edges and each SRAM's own size, and every
# bottom edge lies on a row boundary.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set channel_rows 21
set gap_rows 5
set scale_rows 81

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
  set bottom [lindex $::core 1]
  return [expr {$bottom + floor(($y - $bottom) / $::row_height + 1e-6) * $::row_height}]
}

set core_left [lindex $core 0]
set core_bottom [lindex $core 1]
set core_right [lindex $core 2]
set core_top [lindex $core 3]
lassign [macro_size [find_macro *u_wmem_g0_a*]] weight_width weight_height
set g0_y [row_below [expr {$core_top - $weight_height}]]
set g1_y [row_below [expr {$g0_y - $channel_rows * $row_height - $weight_height}]]
set g2_y [row_below [expr {$g1_y - $gap_rows * $row_height - $weight_height}]]
set east_x [expr {$core_right - $weight_width}]
lassign [macro_size [find_macro *u_smem*]] scale_width scale_height
set macro_places [list \
  *u_wmem_g0_a* R0 $core_left $g0_y \
  *u_wmem_g0_b* R0 $east_x $g0_y \
  *u_wmem_g1_a* MX $core_left $g1_y \
  *u_wmem_g1_b* MX $east_x $g1_y \
  *u_wmem_g2_a* R0 $core_left $g2_y \
  *u_wmem_g2_b* R0 $east_x $g2_y \
  *u_smem* R0 [expr {$core_right - $scale_width}] [expr {$core_bottom + $scale_rows * $row_height}]]

foreach {pattern orientation x y} $macro_places {
  set inst [find_macro $pattern]
  puts [format "macro %-14s %s at %.2f %.2f" $pattern $orientation $x $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-out around each SRAM
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

swap_scan_flops

# pins
# the south edge carries the streams in the line buffer's order, west to east, evenly spread
set file [open $flow_dir/pins_south.txt]
set south [split [string trim [read $file]] \n]
close $file
set first [expr {[lindex $core 0] + 10.0}]
set step [expr {([lindex $core 2] - 10.0 - $first) / ([llength $south] - 1)}]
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
set first [expr {[lindex $core 1] + 10.0}]
set step [expr {($columns_bottom - $halo - $first) / ([llength $west] - 1)}]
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
