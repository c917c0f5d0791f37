foreach stage {common synth floorplan pdn place cts route finish eco} {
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
set routed_setup [worst max]
set routed_hold [worst min]

# each net's pins and each cell's master, to find what the recovery and the repair changed
set block [ord::get_db_block]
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

# pimc routes only the changed nets again, with the incremental router. With eco_full_route
# (pimc_t2) every net is routed again from a new global route, so the incremental router is not
# started, the first route's guides and wires are removed and the resizer estimates the nets that
# it changes from the placement: in run 24 its tree from the global routes of one net reached 2 of its 5 pins
# after the hold repair and stopped pimc_t2's setup repair (RSZ-0074), with the incremental router
# and without it.
if {!$eco_full_route} {
  global_route -start_incremental
} else {
  # the resizer estimates the nets that it changes from the placement, and every other net keeps
  # its extracted parasitics, which are read again over the estimate. The first route's guides and
  # wires go before the repair, since the resizer built its trees from them where they exist.
  foreach net [$block getNets] {
    $net clearGuides
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  estimate_parasitics -placement
  foreach corner [dict keys $liberty_corners] {
    read_spef -corner $corner $build/8_eco.routed.spef
  }
}
if {$eco_area_recovery} {
  source $::env(FLOW_DIR)/area_recover.tcl
} else {
  set recover_changes 0
  set recover_line "area recovery: off for $design"
  puts $recover_line
}

# worst_slack keeps stale endpoints once cells are deleted, so the reading after the recovery
# comes from the worst path of each group
proc worst_path {side} {
  set slacks {}
  foreach corner [dict keys $::liberty_corners] {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
      lappend slacks [get_property $path slack]
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set setup [worst_path max]
set hold [worst_path min]
set report [open $build/reports/8_eco.change.rpt w]
puts $report [format "routed: setup %.1f ps, hold %.1f ps over the corners" $routed_setup $routed_hold]
puts $report $recover_line
puts $report [format "recovered: setup %.1f ps, hold %.1f ps over the corners, merged nets estimated" $setup $hold]
close $report

if {!$recover_changes && $setup >= $eco_setup_floor_ps && $hold >= $eco_hold_floor_ps} {
  set report [open $build/reports/8_eco.change.rpt a]
  puts $report "no change: both within their floors"
  close $report
  puts [exec cat $build/reports/8_eco.change.rpt]
  write_db $build/8_eco.odb
  exit
}

# repair with routed parasitics; buffer removal and cloning stay off, so that every change is a
# new buffer or a resized cell
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $max_repair_utilization
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_utilization $max_repair_utilization \
  -skip_buffer_removal -skip_gate_cloning

set changed {}
set new_insts {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
    lappend new_insts $inst
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}

# only the new and resized cells move, and each new cell keeps a gap of eco_padding_sites to
# either side so that a new buffer never closes the pin access of the cell beside it. Resized
# cells get no gap: with one, two resized registers of pimc_t2 found no site (DPL-0036). The gap
# is set by database instance, since set_placement_padding looks the names up in the timing
# network, which finds no register whose name holds escaped brackets.
if {$eco_padding_sites > 0} {
  foreach inst $new_insts {
    dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
  }
}
# with eco_move_decap the decap cells move too, so that a resized cell finds room among them
set locked {}
foreach inst [$block getInsts] {
  if {$eco_move_decap && [[$inst getMaster] getName] in $decap_cells} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
if {!$eco_full_route} {
  global_route -end_incremental
}

# with eco_full_route every signal net loses its wires and is routed again from a new global route
if {$eco_full_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_report_file $build/reports/8_eco.congestion.rpt
}

# the router can lose access to a pin on a net it was not asked to route (DRT-1231): that net
# loses its wire too, and the route is tried again
set attempt 0
while {[catch {detailed_route -output_drc $build/reports/8_eco.drc.rpt -verbose 1} message]} {
  incr attempt
  if {$attempt > $eco_route_retries || ![regexp {DRT-1231} $message]} {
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
puts $report "$added buffers added, $resized cells resized, [expr {$eco_full_route ? "all" : [dict size $touched]}] nets routed again, $attempt retries"
puts $report "router violations $markers"
close $report
puts [exec cat $build/reports/8_eco.change.rpt]
if {$markers} {
  error "$markers router violations after the change"
}
write_db $build/8_eco.odb
