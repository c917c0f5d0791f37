foreach stage {common synth floorplan pdn place cts} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/5_dpl.odb
source $::env(FLOW_DIR)/liberty.tcl
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the tree builder gives macros a tree of their own, clocked well ahead of the registers,
# so their clock pins leave the net here and join the register tree after it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -dont_use_dummy_load \
  -repair_clock_nets

# the first cell above a clock net that is no tree buffer, or the port
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [[[$driver getInst] getMaster] getName] in $::cts_buffers} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# leaf buffers of the free-running core tree: they clock registers, and tree buffers alone lead
# up to the port
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_buffers} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    incr registers [regexp $register_masters [[[$iterm getInst] getMaster] getName]]
  }
  if {$registers && [clock_source [[$inst findITerm A] getNet]] eq $core_clock} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf buffers on $core_clock"
}

# each macro gets a buffer of its own at its clock pins, fed from higher up the tree than the
# nearest leaf, since its two clock pins load that buffer as much as a hundred registers
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pins {}
  foreach pin $macro_clock_pins {
    lappend pins [$inst findITerm $pin]
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set tap $nearest
  for {set level 0} {$level < $macro_clock_tap_level} {incr level} {
    set parent [[$tap findITerm A] getNet]
    set tap [[$parent getFirstOutput] getInst]
  }
  foreach iterm $pins {
    $iterm connect $parent
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net [$parent getName] \
    -load_pins [lmap pin $macro_clock_pins {string cat [$inst getName] / $pin}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_[$inst getId] -net_name clknet_macro_[$inst getId]
  puts "[$inst getName] from [$parent getName]"
}

# port budgets follow the tree from here
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches come out early: delay a gate by whole buffers while its registers' mean
# latency at the slow corner is ahead of the free-running registers' by more than the margin
proc mean_latencies {} {
  set latencies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::register_masters [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      dict lappend latencies [clock_source [[$inst findITerm CLK] getNet]] [get_property $pin arrival_max_rise]
    }
  }
  dict for {source values} $latencies {
    dict set latencies $source [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $latencies
}

set latencies [mean_latencies]
foreach gate [dict keys $latencies] {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    continue
  }
  set count 0
  while {[dict get $latencies $core_clock] - [dict get $latencies $gate] > $gate_balance_margin_ps} {
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $gate/CLK \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_gate_[$inst getId]_$count -net_name clknet_gate_[$inst getId]_$count
    estimate_parasitics -placement
    set latencies [mean_latencies]
  }
  puts [format "%s: %d buffers, registers %.1f ps against %.1f ps" $gate $count \
    [dict get $latencies $gate] [dict get $latencies $core_clock]]
}

# The register port's crossings are timed together in shift mode, where one tester clock drives
# both ports, and the flow SDC keeps their hold checks. Each direction's worst hold slack moves
# by the cfg_clk tree's latency against the core tree's, so the cfg_clk root is delayed by whole
# buffers while the crossings into the core are worse off than those out of it; hold repair
# then mends what is left in either direction with the fewest buffers.
proc crossing_hold {from to} {
  set paths [find_timing_paths -path_delay min -from [all_registers -edge_triggered -clock $from] \
    -to [get_clocks $to]]
  if {![llength $paths]} {
    error "no hold paths from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}
set root [[lindex [[$block findNet $crossing_delay_clock] getITerms] 0] getInst]
lassign [$root getLocation] x y
set count 0
while {[set into [crossing_hold $crossing_delay_clock $core_clock]] < \
       [set out_of [crossing_hold $core_clock $crossing_delay_clock]]} {
  if {$count == $crossing_delay_limit} {
    error "$crossing_delay_clock crossings still unbalanced after $count buffers"
  }
  puts [format "%s crossings: into %s %.1f ps, out of it %.1f ps" $crossing_delay_clock $core_clock $into $out_of]
  insert_buffer -buffer_cell $crossing_delay_buffer -net $crossing_delay_clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_${crossing_delay_clock}_delay_$count -net_name clknet_${crossing_delay_clock}_delay_$count
  incr count
  estimate_parasitics -placement
}
puts [format "%s: %d delay buffers at the root; crossings into %s %.1f ps, out of it %.1f ps" \
  $crossing_delay_clock $count $core_clock $into $out_of]

report_stage 6_cts_tree
report_corners 6_cts_tree

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_repair_utilization
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_corners 6_cts
write_db $build/6_cts.odb
