source [file dirname [info script]]/load_design.tcl
read_timing_views

# a routed database is timed with its extracted parasitics and propagated clocks
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$routed} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL: stage balance: $::env(CHECK_SPEF) does not exist"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  puts "timing: SS, parasitics from $::env(CHECK_SPEF), propagated clocks"
} elseif {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED)} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "timing: SS, placement parasitics, ideal clocks"
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "[file dirname [info script]]/../flow"}]
source $flow_dir/settings/common.tcl
set period [get_property [get_clocks clk] period]
set low 55.0
set high 100.0

# stage NN ends at the registers named stageNN_ of the read-to-output chain; stage 00 is the SRAM read edge
set stages {}
foreach cell [get_cells -quiet *stage*] {
  set name [get_full_name $cell]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {![regexp {stage(\d\d)_} $name -> stage] || $master eq "NULL" || ![$master isSequential]} {
    continue
  }
  if {[llength $chain_units] && [lsearch -exact $chain_units [lindex [split $name .] 0]] < 0} {
    continue
  }
  dict lappend stages [scan $stage %d] $cell
}
if {![dict size $stages]} {
  puts "FAIL: stage balance: no register named stageNN_"
  exit 1
}

if {[info exists ::env(CHECK_STAGES)]} {
  set chain_stages $::env(CHECK_STAGES)
}
set last [expr {$chain_stages ? $chain_stages : [tcl::mathfunc::max {*}[dict keys $stages]]}]
set failures 0
puts [format "%-6s %-9s %-10s %-9s %-8s %s" stage registers "slack ps" "used ps" "period" "worst path from"]
for {set stage 1} {$stage <= $last} {incr stage} {
  if {![dict exists $stages $stage]} {
    puts [format "stage%02d no registers" $stage]
    incr failures
    continue
  }
  set ends [find_timing_paths -path_delay max -to [dict get $stages $stage] -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts [format "stage%02d no timed path" $stage]
    incr failures
    continue
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set used [expr {100.0 * ($period - $slack) / $period}]
  set start [get_full_name [get_property $path startpoint]]
  set mark [expr {$used < $low || $used > $high ? "  out of range" : ""}]
  if {$mark ne ""} {
    incr failures
  }
  puts [format "%02d     %-9d %-10.1f %-9.1f %6.1f%%  %s%s" $stage [llength [dict get $stages $stage]] $slack \
    [expr {$period - $slack}] $used $start $mark]
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s: stage balance of %d stages, each between %.0f%% and %.0f%% of %.0f ps: %d out of range" $verdict $last $low $high $period $failures]
exit [expr {$failures ? 1 : 0}]
