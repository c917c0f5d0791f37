source [file dirname [info script]]/load_design.tcl

set target 56.0
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL: utilization: the design has no core area"
  exit 1
}

set used 0.0
set decap 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    set decap [expr {$decap + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set measured [expr {100.0 * $used / $core_area}]
set verdict [expr {abs($measured - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s: utilization %.2f%% (target %.1f%% within %.1f points; cells, taps and macros %.1f um2 over core %.1f um2; decap %.1f um2 apart)" \
  $verdict $measured $target $tolerance $used $core_area $decap]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
