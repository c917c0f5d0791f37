foreach stage {common synth floorplan} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef
source $::env(FLOW_DIR)/liberty.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan_replace.tcl

# area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set placed_area [expr {$cell_area * $placement_growth + $macro_area}]
puts [format "area: cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]

# core height from (aspect * (h + 2m) - 2m) * h = area / utilization
proc outline_for {area} {
  global aspect_ratio core_margin row_height site_width core_utilization
  set m $core_margin
  set a [expr {$area / $core_utilization}]
  set h [expr {(-($aspect_ratio - 1) * 2 * $m + sqrt(pow(($aspect_ratio - 1) * 2 * $m, 2) + 4 * $aspect_ratio * $a)) / (2 * $aspect_ratio)}]
  set h [expr {round($h / $row_height) * $row_height}]
  set die_height [expr {$h + 2 * $m}]
  set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
  return [list $die_width $die_height]
}

# macros found by name: two per branch, bank 0 (west) and bank 1 (east)
proc find_macros {} {
  global macro_master macro_instances macro_branch_regexp macro_west_bank
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master || ![string match $macro_instances $name]} {
      continue
    }
    if {![regexp $macro_branch_regexp $name -> branch]} {
      error "macro $name: no branch index in its name"
    }
    set bank [expr {[string match $macro_west_bank $name] ? 0 : 1}]
    dict set found $branch $bank $inst
  }
  foreach branch {0 1} {
    foreach bank {0 1} {
      if {![dict exists $found $branch $bank]} {
        error "no macro for branch $branch bank $bank matches $macro_instances"
      }
    }
  }
  return $found
}

proc build_outline {die_width die_height} {
  global core_margin platform_dir macro_channel macro_halo macro_pin_strip tap_master tap_distance
  set m $core_margin
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # branch 0 north-west, branch 1 south-west; pin edges face the channel of the pair
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  dict for {branch banks} [find_macros] {
    dict for {bank inst} $banks {
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      set x [expr {$bank == 0 ? $x0 : $x0 + $width + $macro_channel}]
      # place_macro puts the pins on the M4 tracks; a north macro is rounded down to stay inside the core
      set y [expr {$branch == 0 ? floor(($y1 - $height) / 0.048) * 0.048 : ceil($y0 / 0.048) * 0.048}]
      set orient [expr {$bank == 0 ? "MY" : "R0"}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      set box [$inst getBBox]
      if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]} {
        error "macro [$inst getName] lies outside the core"
      }

      # soft blockage along the pin edge for pin access and hold buffers
      set box [$inst getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      set strip [expr {round($macro_pin_strip * $dbu)}]
      if {$bank == 0} {
        set left [expr {[$box xMax] + $halo}]
        set right [expr {$left + $strip}]
      } else {
        set right [expr {[$box xMin] - $halo}]
        set left [expr {$right - $strip}]
      }
      set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
      $blockage setSoft
    }
  }

  # rows are cut around the macros by the halo
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# first pass measures the taps, second pass includes them
lassign [outline_for $placed_area] derived_width derived_height
build_outline $derived_width $derived_height
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
dict for {branch banks} [find_macros] {
  dict for {bank inst} $banks {
    $inst setPlacementStatus NONE
  }
}
lassign [outline_for [expr {$placed_area + $tap_area}]] derived_width derived_height
puts [format "outline derived from the area: die %.3f x %.3f um" $derived_width $derived_height]

# the outline is frozen; the derivation above is only reported beside it
lassign $frozen_die die_width die_height
build_outline $die_width $die_height

# pins by side, in bus order along the edge
proc place_side {side ports low high} {
  global pin_layer_horizontal pin_layer_vertical
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch 0.048
  set count [llength $ports]
  set step [expr {max(1, int(($high - $low) / $pitch / $count)) * $pitch}]
  set start [expr {($low + $high) / 2 - $step * ($count - 1) / 2}]
  set start [expr {0.012 + round(($start - 0.012) / $pitch) * $pitch}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    switch $side {
      west  { set layer $pin_layer_horizontal; set location [list 0 $along]; set size {0.240 0.024} }
      east  { set layer $pin_layer_horizontal; set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size {0.240 0.024} }
      south { set layer $pin_layer_vertical; set location [list $along 0]; set size {0.024 0.240} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set core [$block getCoreArea]
set macro_tops {}
set macro_bottoms {}
set pair_east 0
dict for {branch banks} [find_macros] {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {$branch == 0} { lappend macro_bottoms [expr {[$box yMin] / double($dbu)}] }
    if {$branch == 1} { lappend macro_tops [expr {[$box yMax] / double($dbu)}] }
    if {$branch == 1} { set pair_east [expr {max($pair_east, [$box xMax] / double($dbu))}] }
  }
}
set west_low [expr {[tcl::mathfunc::max {*}$macro_tops] + $macro_halo}]
set west_high [expr {[tcl::mathfunc::min {*}$macro_bottoms] - $macro_halo}]
set west_ports [concat [bus tx_tdata 32] tx_tvalid tx_tuser [bus rx_tdata 32] rx_tvalid rx_tuser]
place_side west [lreverse $west_ports] $west_low $west_high

set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set east_ports [concat [bus out_tdata 32] out_tvalid out_tuser]
place_side east $east_ports [expr {$middle - ($west_high - $west_low) / 2}] [expr {$middle + ($west_high - $west_low) / 2}]

set south_ports [concat clk rst_n scan_en [bus scan_in 16] [bus scan_out 16] \
  cfg_clk cfg_rst_n csr_req csr_we [bus csr_addr 16] [bus csr_wdata 32] csr_ack [bus csr_rdata 32]]
set south_low [expr {$pair_east + $macro_halo + $pin_south_gap}]
place_side south $south_ports $south_low [expr {$south_low + [llength $south_ports] * 0.384}]

# report
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "frozen outline; derived from the area: die %.3f x %.3f um" $derived_width $derived_height]
puts $report [format "taps %.1f um2, scan flip-flops %d" $tap_area $swapped]
dict for {branch banks} [find_macros] {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    puts $report [format "macro %s branch %d bank %d at %.3f %.3f %s" [$inst getName] $branch $bank \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}
puts $report [utilization_line]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
