proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# placement in free sites: each new cell takes the nearest run of sites that no start cell covers,
# and decap comes out only where that saves more than the decap cost in distance
proc row_occupancy {} {
  global block row_count row_height core_y
  set occupancy {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set decap [string match DECAP* [[$inst getMaster] getName]]
    set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
    set last [expr {min($row_count - 1, ([$box yMax] - $core_y - 1) / $row_height)}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend occupancy $row [list [$box xMin] [$box xMax] $decap $inst]
    }
  }
  return $occupancy
}

proc place_cell {inst x y} {
  global segments row_count row_height core_y occupancy dbu bypass_search_um bypass_decap_cost_um removed_decap start_status
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$height != $row_height} {
    error "[$inst getName] is not one row high"
  }
  set target_row [expr {int(round(double($y - $height / 2 - $core_y) / $row_height))}]
  set reach [expr {int($bypass_search_um * $dbu / $row_height)}]
  set best ""
  set best_cost 0
  for {set row [expr {max(0, $target_row - $reach)}]} {$row <= min($row_count - 1, $target_row + $reach)} {incr row} {
    set dy [expr {abs($row - $target_row) * $row_height}]
    if {($best ne "" && $dy >= $best_cost) || ![dict exists $segments $row]} {
      continue
    }
    set cells [expr {[dict exists $occupancy $row] ? [lsort -integer -index 0 [dict get $occupancy $row]] : {}}]
    foreach segment [dict get $segments $row] {
    lassign $segment row_x row_end site orient
    # soft runs lie between cells that are not decap
    set runs {}
    set start $row_x
    set soft {}
    foreach cell $cells {
      lassign $cell low high decap
      if {$high <= $row_x || $low >= $row_end} {
        continue
      }
      if {$decap} {
        lappend soft $cell
        continue
      }
      if {$low > $start} {
        lappend runs [list $start $low $soft]
      }
      set start [expr {max($start, $high)}]
      set soft {}
    }
    if {$row_end > $start} {
      lappend runs [list $start $row_end $soft]
    }
    foreach run $runs {
      lassign $run low high soft
      if {$high - $low < $width} {
        continue
      }
      # free gaps of the run first, then the run as a whole with its decap taken out
      set gaps {}
      set free $low
      foreach cell $soft {
        lassign $cell decap_low decap_high
        if {$decap_low > $free} {
          lappend gaps [list $free $decap_low 0]
        }
        set free [expr {max($free, $decap_high)}]
      }
      if {$high > $free} {
        lappend gaps [list $free $high 0]
      }
      if {[llength $soft]} {
        lappend gaps [list $low $high 1]
      }
      foreach gap $gaps {
        lassign $gap gap_low gap_high with_decap
        set first [expr {$row_x + int(ceil(double($gap_low - $row_x) / $site)) * $site}]
        set last [expr {$row_x + int(floor(double($gap_high - $width - $row_x) / $site)) * $site}]
        if {$last < $first} {
          continue
        }
        set wanted [expr {$row_x + int(round(double($x - $width / 2 - $row_x) / $site)) * $site}]
        set place [expr {min(max($wanted, $first), $last)}]
        set removed {}
        if {$with_decap} {
          foreach cell $soft {
            lassign $cell decap_low decap_high decap decap_inst
            if {$decap_low < $place + $width && $decap_high > $place} {
              lappend removed $decap_inst
            }
          }
          if {![llength $removed]} {
            continue
          }
        }
        set cost [expr {abs($place + $width / 2 - $x) + $dy + ($with_decap ? $bypass_decap_cost_um * $dbu : 0)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $row $place $orient $removed]
          set best_cost $cost
        }
      }
    }
    }
  }
  if {$best eq ""} {
    error "no free sites within $bypass_search_um um of [$inst getName]"
  }
  lassign $best row place orient removed
  foreach decap $removed {
    lappend removed_decap [$decap getName]
    dict unset start_status [$decap getName]
    set box [$decap getBBox]
    set kept {}
    foreach cell [dict get $occupancy $row] {
      if {[lindex $cell 3] ne $decap} {
        lappend kept $cell
      }
    }
    dict set occupancy $row $kept
    odb::dbInst_destroy $decap
  }
  $inst setOrient $orient
  $inst setLocation $place [expr {$core_y + $row * $row_height}]
  $inst setPlacementStatus PLACED
  dict lappend occupancy $row [list $place [expr {$place + $width}] 0 $inst]
  return [expr {double($best_cost) / $dbu}]
}

# rows by index from the bottom of the core, each with its segments beside the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set row_count 0
set segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [[$row getSite] getWidth]
  if {($y - $core_y) % $row_height} {
    error "row [$row getName] is off the row grid"
  }
  set index [expr {($y - $core_y) / $row_height}]
  set row_count [expr {max($row_count, $index + 1)}]
  dict lappend segments $index [list $x [expr {$x + [$row getSiteCount] * $site}] $site [$row getOrient]]
}

# flip-flops first, since they need the longest runs
proc place_new {insts} {
  global targets occupancy
  set occupancy [row_occupancy]
  set order [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $insts]
  set far 0.0
  foreach inst $order {
    $inst setPlacementStatus NONE
  }
  set occupancy [row_occupancy]
  foreach inst $order {
    lassign [dict get $targets [$inst getName]] x y
    set far [expr {max($far, [place_cell $inst $x $y])}]
  }
  return $far
}

