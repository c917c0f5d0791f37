source [file dirname [info script]]/load_design.tcl

set limit 32.0
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0 || $other} {
  puts "FAIL: Vt mix: $total cells of a known flavour, $other of none"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: Vt mix of %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.0f%%)" $verdict $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
