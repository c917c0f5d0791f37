set recover_block [ord::get_db_block]
set recover_dbu [$recover_block getDbUnitsPerMicron]
set recover_scene [sta::find_scene [lindex [dict keys $liberty_corners] 0]]
set recover_start [clock seconds]

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sta_net {net} {
  return [get_nets [$net getName]]
}

proc move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# half perimeter of the box around the given pins, in um
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::recover_dbu}]
}

proc wire_cap {net} {
  return [expr {[[sta_net $net] wire_capacitance $::recover_scene max] * 1e15}]
}

# area above the goal, from the same count as the utilization check
set core [$recover_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $recover_dbu / $recover_dbu}]
set used_area 0.0
foreach inst [$recover_block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] \
      || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used_area [expr {$used_area + [master_area $master]}]
}
set recover_goal [expr {$used_area - $recover_utilization / 100.0 * $core_area}]

# cells whose outputs drive nothing. Those on a clock net stay, since they balance the tree's
# branches, and removing one would also leave its net without parasitics until it is extracted.
set unloaded 0
set unloaded_area 0.0
foreach inst [$recover_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clocked
    }
  }
  if {$clocked} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set loaded 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  if {[llength $outputs] && !$loaded} {
    set nets [lmap iterm $outputs {expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    set unloaded_area [expr {$unloaded_area + [master_area $master]}]
    set names [lmap net $nets {$net getName}]
    delete_instance [$inst getName]
    foreach name $names {
      delete_net $name
    }
    incr unloaded
  }
}

# tie-high cells of the macros' write masks, one per pin since placement, shared by
# recover_tie_fanout neighbouring pins
set ties [dict create]
foreach inst [$recover_block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $synth_tie_high 0]} {
    continue
  }
  set net [[$inst findITerm [lindex $synth_tie_high 1]] getNet]
  set loads [input_iterms $net]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend ties [[[lindex $loads 0] getInst] getName] [list $y $x $inst $net [lindex $loads 0]]
}
set merged_ties 0
set tie_area 0.0
dict for {macro entries} $ties {
  set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
  for {set first 0} {$first < [llength $entries]} {incr first $recover_tie_fanout} {
    set group [lrange $entries $first [expr {$first + $recover_tie_fanout - 1}]]
    set keep [lindex $group [expr {[llength $group] / 2}]]
    foreach entry $group {
      if {$entry eq $keep} {
        continue
      }
      lassign $entry y x inst net load
      move_iterms [list $load] [lindex $keep 3]
      set tie_area [expr {$tie_area + [master_area [$inst getMaster]]}]
      delete_instance [$inst getName]
      delete_net [$net getName]
      incr merged_ties
    }
  }
}

# placement buffers on data nets whose driver has recover_candidate_slack_ps of setup slack and
# whose merged net stays within recover_max_span_um, so that its wire resistance adds little
# delay. The largest buffers come first, and among equal ones those with the most slack.
set candidates {}
set far 0
foreach inst [$recover_block getInsts] {
  if {![string match $recover_buffer_pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]] || [$input getSigType] eq "CLOCK"} {
    continue
  }
  set driver [driver_iterm $input]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set slack [get_property [iterm_pin $driver] slack_max]
  if {$slack < $recover_candidate_slack_ps} {
    continue
  }
  set merged [concat [lmap iterm [$input getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}] \
    [input_iterms $output]]
  if {[pin_span $merged] > $recover_max_span_um} {
    incr far
    continue
  }
  lappend candidates [list [master_area [$inst getMaster]] $slack $inst]
}
set candidates [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]]

# each buffer's loads move to its driver, and the merged net takes the extracted wire
# capacitance of both nets as a lumped load. The move stays only if every path through the
# driver keeps recover_setup_slack_ps of setup slack and its hold slack stays at
# recover_hold_slack_ps or above its value before, at both corners.
set removed {}
set removed_area 0.0
set rejected [dict create setup 0 hold 0 slew 0 fanout 0 span 0]
foreach candidate $candidates {
  if {$tie_area + $unloaded_area + $removed_area >= $recover_goal} {
    break
  }
  set inst [lindex $candidate 2]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver [driver_iterm $input]
  set loads [input_iterms $output]
  set fanout [expr {[llength [input_iterms $input]] - 1 + [llength $loads]}]
  if {$fanout > $recover_max_fanout} {
    dict incr rejected fanout
    continue
  }
  if {[pin_span [concat [lmap iterm [$input getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}] $loads]] \
      > $recover_max_span_um} {
    dict incr rejected span
    continue
  }
  set driver_pin [iterm_pin $driver]
  set setup_before [get_property $driver_pin slack_max]
  if {$setup_before < $recover_candidate_slack_ps} {
    dict incr rejected setup
    continue
  }
  set hold_before [tcl::mathfunc::min [get_property $driver_pin slack_min] \
    {*}[lmap iterm $loads {get_property [iterm_pin $iterm] slack_min}]]
  set input_cap [wire_cap $input]
  set output_cap [wire_cap $output]

  move_iterms $loads $input
  set_load [expr {$input_cap + $output_cap}] [sta_net $input]
  set setup [get_property $driver_pin slack_max]
  set hold [get_property $driver_pin slack_min]
  set slew [get_property $driver_pin slew_max]

  set verdict ""
  if {$setup < $recover_setup_slack_ps} {
    set verdict setup
  } elseif {$hold < min($hold_before, $recover_hold_slack_ps)} {
    set verdict hold
  } elseif {$slew > $recover_max_slew_ps} {
    set verdict slew
  }
  if {$verdict eq ""} {
    lappend removed $inst
    set removed_area [expr {$removed_area + [master_area [$inst getMaster]]}]
    continue
  }
  dict incr rejected $verdict
  move_iterms $loads $output
  set_load $input_cap [sta_net $input]
  set_load $output_cap [sta_net $output]
}

foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  delete_instance [$inst getName]
  delete_net [$output getName]
}

set recover_line [format "area recovery: goal %.1f um2; %d placement buffers removed (%.1f um2) of %d candidates, %d beyond the span, %d kept by setup, %d by hold, %d by slew, %d by fanout, %d by span; %d unloaded cells removed (%.1f um2); %d tie cells merged (%.1f um2); %d s" \
  $recover_goal [llength $removed] $removed_area [llength $candidates] $far [dict get $rejected setup] \
  [dict get $rejected hold] [dict get $rejected slew] [dict get $rejected fanout] [dict get $rejected span] $unloaded $unloaded_area \
  $merged_ties $tie_area [expr {[clock seconds] - $recover_start}]]
puts $recover_line
set recover_changes [expr {[llength $removed] + $unloaded + $merged_ties}]

# electrical limits with the merged loads estimated
foreach {check count} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
  if {[sta::$count] > 0} {
    error "area recovery left [sta::$count] max $check violations"
  }
}
