source [file dirname [info script]]/load_design.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "[file dirname [info script]]/../flow"}]
foreach stage {common synth floorplan pdn place} {
  source $flow_dir/settings/$stage.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  $message"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($height - $width / $aspect_ratio) > $row_height} {
  fail [format "outline %.3f x %.3f um is not %.1f:1 within a row" $width $height $aspect_ratio]
}
foreach {what box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set size [list [um [$box dx]] [um [$box dy]]]
  if {abs([lindex $size 0] - [lindex $frozen 0]) > 0.0005 || abs([lindex $size 1] - [lindex $frozen 1]) > 0.0005} {
    fail [format "%s %.3f x %.3f um is not the frozen %.3f x %.3f um" $what {*}$size {*}$frozen]
  }
}

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 100.0 * $core_utilization) > 1.0} {
  fail [format "utilization %.2f%% is not %.0f%% within one point" $utilization [expr {100.0 * $core_utilization}]]
}

# macros: two per branch, west corners, pin edges facing the channel of the pair
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp $macro_branch_regexp [$inst getName] -> branch]} {
      fail "macro [$inst getName] has no branch index"
      continue
    }
    dict lappend macros $branch $inst
  }
}
set pair_east 0
set macro_tops {}
set macro_bottoms {}
foreach branch {0 1} {
  if {![dict exists $macros $branch] || [llength [dict get $macros $branch]] != 2} {
    fail "branch $branch does not have two macros"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $macros $branch]]
  lassign $pair west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "branch $branch macros are [$west getOrient] and [$east getOrient], not MY and R0 with pins facing"
  }
  foreach inst $pair {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
    set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    if {$north != ($branch == 0)} {
      fail "macro [$inst getName] of branch $branch is in the wrong half"
    }
    if {[um [expr {[$box xMin] - [$core xMin]}]] > 2 * ([um [[$inst getMaster] getWidth]] + $macro_channel)} {
      fail "macro [$inst getName] is not in a west corner"
    }
    if {$branch == 1} {
      set pair_east [expr {max($pair_east, [um [$box xMax]])}]
      lappend macro_tops [um [$box yMax]]
    } else {
      lappend macro_bottoms [um [$box yMin]]
    }
  }
}

# keep-out: no standard cell within the halo of a macro
# cells that global placement's repair left off the rows are legalized later, so they are counted apart
set row_site [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_site getHeight]
set core_bottom [[$block getCoreArea] yMin]
set unlegalized 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      if {([lindex [$other getOrigin] 1] - $core_bottom) % $row_pitch} {
        incr unlegalized
      } else {
        fail "[$other getName] lies within the keep-out of [$inst getName]"
      }
    }
  }
}
if {$unlegalized} {
  puts "note: $unlegalized cells off the rows, not yet legalized, lie within a keep-out"
}

# pins by side and layer
set top_signal 7
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [string range $layer 1 end]
      if {$signal && $level > $top_signal} {
        fail "pin $name is on $layer"
      }
      if {!$signal && $layer ni {M8 M9}} {
        fail "supply pin $name is on $layer"
      }
      if {!$signal} {
        continue
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {$x <= [um [$die xMin]] + 0.5 ? "west" : $x >= [um [$die xMax]] - 0.5 ? "east" : $y <= [um [$die yMin]] + 0.5 ? "south" : "north"}]
      if {[string match tx_* $name] || [string match rx_* $name]} {
        set wanted west
        if {[llength $macro_tops] && ($y < [tcl::mathfunc::max {*}$macro_tops] || $y > [tcl::mathfunc::min {*}$macro_bottoms])} {
          fail "pin $name is not between the macro pairs"
        }
      } elseif {[string match out_* $name]} {
        set wanted east
      } else {
        set wanted south
        if {$x < $pair_east} {
          fail "pin $name is not east of the south-west macros"
        }
      }
      if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
      }
    }
  }
  if {$signal && ![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
  }
}

# signal wires and the flow's layer settings
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      if {[string range $layer 1 end] > $top_signal} {
        fail "net [$net getName] is routed on $layer"
        break
      }
    }
  }
}
foreach layers [list $signal_layers $clock_layers] {
  if {[string range [lindex [split $layers -] 1] 1 end] > $top_signal} {
    fail "the flow routes signals on $layers"
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s: floorplan %.3f x %.3f um, utilization %.2f%%, %d failures" $verdict $width $height $utilization [llength $failures]]
exit [expr {[llength $failures] ? 1 : 0}]
