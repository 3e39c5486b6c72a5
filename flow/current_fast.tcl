# currents of the supply grid on the sign-off workload's activity at one corner, func mode
# The grid is solved as in flow/current_default.tcl, at the hand-off's feed points, with the
# corner's Liberty and supply.
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(CURRENT_CORNER)
set handoff $::env(HANDOFF_DIR)
set signoff $::env(CURRENT_SIGNOFF)
set out $::env(CURRENT_OUT)
file mkdir $out

if {![regexp {_(\d+)p(\d+)V_} $corner -> volts decimals]} {
  error "corner $corner names no supply"
}
set supply [expr {double("$volts.$decimals")}]

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib

# SRAM views for power
# The kit times the read data from A_CLK as a rising_edge arc, past which the timer carries no
# activity, so the read data pins and every pin that they feed up to a register stayed at zero
# activity whatever the workload set (748 pins in the base revision). Each SRAM is read from a
# copy in the output folder whose one such arc is made combinational.
# the SRAMs' fast corner is characterized at -55 C
set sram_corner [string map {m40C m55C} $corner]
foreach sram $srams {
  set channel [open $sram_lib_dir/${sram}_$sram_corner.lib]
  set liberty [read $channel]
  close $channel
  if {[regsub -all {timing_type(\s*):(\s*)rising_edge} $liberty {timing_type\1:\2combinational} liberty] != 1} {
    error "${sram}_$sram_corner.lib has not exactly one rising_edge arc"
  }
  set channel [open $out/${sram}_$sram_corner.lib w]
  puts -nonewline $channel $liberty
  close $channel
  read_liberty $out/${sram}_$sram_corner.lib
}

read_def $::env(CURRENT_DEF)
read_spef $::env(CURRENT_SPEF)

# workload activity, with sign-off's port loads and drivers
# No clock is defined, as in sign-off's power run, since the timer would take a clock's own
# activity for the 3300 pins of its trees (base revision) over the workload's.
# Sign-off's activity file keeps each pin's figures in the namespace ::so, by its full name with
# dots for slashes, and sets them on every pin and port as it is sourced.
read_sdc $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
set pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  error "[llength $missing] of $pins pins have no activity from the workload, the first [lrange $missing 0 4]"
}
puts "activity of the workload on all $pins connected pins"

set power [sta::design_power [sta::cmd_scene]]
puts [format "power %.2f mW on the workload at %s" [expr {[lindex $power 3] * 1e3}] $corner]

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $handoff/reports/ir-$net-func-$corner.vsrc \
    -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
