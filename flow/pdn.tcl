foreach stage {common synth floorplan pdn} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, mesh on M8 and M9
# pdngen builds no via stack from M6 straps to M8, so thin M7 straps join them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set pdn_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays on M6 to M7 and M8 to M9 break the kit's cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# macros: M5 straps across their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $pdn_m5 width] -spacing [dict get $pdn_m5 spacing] \
  -pitch [dict get $pdn_m5 pitch] -offset [dict get $pdn_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# checks
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set report [open $build/reports/3_pdn.rpt w]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  puts $report "$name: [llength [$net getITerms]] supply pins, [llength [$net getBTerms]] block pins"
}
puts $report "unconnected supply pins: $unconnected"
close $report
puts [exec cat $build/reports/3_pdn.rpt]

if {$unconnected} {
  error "$unconnected supply pins are not connected"
}
write_db $build/3_pdn.odb
