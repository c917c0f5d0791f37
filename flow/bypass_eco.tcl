foreach stage {common synth floorplan pdn place cts route finish eco bypass} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/8_route.odb
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner [dict keys $::liberty_corners] {worst_slack -$side -corner $corner}]]
}

foreach corner [dict keys $liberty_corners] {
  read_spef -corner $corner $build/8_eco.routed.spef
}
report_stage 8_eco.routed
report_corners 8_eco.routed
# the patch's cells, and the pins under the hold margin that a patch cell has or drives
set block [ord::get_db_block]
set patch {}
set file [open $build/reports/8_patch.cells]
foreach name [split [string trim [read $file]] \n] {
  dict set patch $name 1
}
close $file
proc patch_hold_pins {} {
  global liberty_corners bypass_hold_margin_ps block patch
  set pins {}
  foreach corner [dict keys $liberty_corners] {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 200 -slack_max $bypass_hold_margin_ps] {
      set pin [get_property $path endpoint]
      if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
      if {$iterm eq "NULL"} {
        continue
      }
      set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
      if {[dict exists $patch [$inst getName]] || ($driver ne "NULL" && [dict exists $patch [[$driver getInst] getName]])} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $pins]
}
set patch_hold [llength [patch_hold_pins]]

set setup [worst max]
set hold [worst min]
set report [open $build/reports/8_eco.change.rpt w]
puts $report [format "routed: setup %.1f ps, hold %.1f ps over the corners; %d pins of the patch under the %d ps hold margin" \
  $setup $hold $patch_hold $bypass_hold_margin_ps]
close $report

if {$setup >= $bypass_setup_floor_ps && $hold >= $bypass_hold_floor_ps && !$patch_hold} {
  set report [open $build/reports/8_eco.change.rpt a]
  puts $report "no change: both within their floors, and no patch pin under the hold margin"
  close $report
  file copy -force $build/reports/8_patch.cells $build/reports/8_eco.cells
  puts [exec cat $build/reports/8_eco.change.rpt]
  write_db $build/8_eco.odb
  exit
}

# each net's pins and each cell's master, to find what the repair changed

set untouched {}
foreach inst [$block getInsts] {
  if {![dict exists $patch [$inst getName]]} {
    lappend untouched $inst
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# a pin under the hold margin that a patch cell has or drives gets a buffer in front of it; setup
# is repaired by sizing the patch's cells alone
global_route -start_incremental
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set pins [patch_hold_pins]
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set name eco_hold_$hold_buffers
    insert_buffer -buffer_cell $bypass_hold_buffer -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
    # the buffer's name has a number appended: it is found as the new driver of the pin
    set load [get_pins $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $load]]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $load lib_pin_name]]}]
    set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
      error "no buffer $name in front of $pin after insert_buffer"
    }
    dict set patch [[$driver getInst] getName] 1
    incr hold_buffers
  }
}
foreach object $untouched {
  $object setDoNotTouch 1
}
repair_timing -setup -setup_margin $bypass_setup_margin_ps -repair_tns 100 -max_utilization $max_repair_utilization \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach object $untouched {
  $object setDoNotTouch 0
}

set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}

# only the new and resized cells move, into free sites near where they stand
source $::env(FLOW_DIR)/bypass_place.tcl
set removed_decap {}
set start_status {}
set targets {}
foreach inst $changed {
  dict set targets [$inst getName] [inst_center $inst]
}
place_new $changed
global_connect
check_placement -verbose

# nets whose pins changed, and every net on a changed cell, lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# the router can lose access to a pin on a net it was not asked to route (DRT-1231): that net
# loses its wire too, and the route is tried again
set attempt 0
while {[catch {detailed_route -output_drc $build/reports/8_eco.drc.rpt -verbose 1} message]} {
  incr attempt
  if {$attempt > $bypass_route_retries || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set found 0
  foreach line [split [exec cat $build/logs/8_eco.log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        puts "route attempt $attempt: $pin lost access, [[$iterm getNet] getName] is routed again"
        incr found
      }
    }
  }
  if {!$found} {
    error $message
  }
}

set file [open $build/reports/8_eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set report [open $build/reports/8_eco.change.rpt a]
puts $report "$added buffers added, $resized cells resized, [dict size $touched] nets routed again, $attempt retries"
puts $report "decap removed: [llength $removed_decap] ([join [lmap name $removed_decap {plain_name $name}] { }])"
puts $report "router violations $markers"
close $report
puts [exec cat $build/reports/8_eco.change.rpt]
if {$markers} {
  error "$markers router violations after the change"
}
set file [open $build/reports/8_eco.cells w]
foreach name [dict keys $patch] {
  puts $file $name
}
foreach inst $changed {
  if {![dict exists $patch [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
write_db $build/8_eco.odb
