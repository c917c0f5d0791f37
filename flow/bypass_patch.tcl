foreach stage {common synth floorplan pdn place cts route finish eco bypass} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $bypass_start_dir/9_final.odb
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/8_patch.rpt w]
source $::env(FLOW_DIR)/bypass_place.tcl
set removed_decap {}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

# fill comes back at the end; every start cell keeps its place
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [$block getNets]

# each net's pins, to find the nets that the patch touches
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net $start_nets {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# new cells and nets; each cell waits at a target point until legalization
set added {}
set targets {}
proc add_cell {kind name pins x y} {
  global block db bypass_gates added targets
  set master [$db findMaster [dict get $bypass_gates $kind]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  dict set targets [$inst getName] [list $x $y]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc gate {kind name inputs x y} {
  set output [new_net $name]
  set pins [dict create Y $output]
  dict for {pin net} $inputs {
    dict set pins $pin $net
  }
  add_cell $kind eco_$name $pins $x $y
  return $output
}

# the true level of a register output: an inverter that the start database already has on
# its QN net, else a new one
proc true_net {register name x y} {
  set inverted [pin_net $register QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INVx} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return [gate inv $name [dict create A $inverted] $x $y]
}

# flip-flops of the patch take the residual register's master; clock and scan come later
proc add_flop {name master x y} {
  global block added targets
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
  dict set targets [$inst getName] [list $x $y]
  set output [new_net [regsub {_reg$} $name ""]_n]
  [$inst findITerm QN] connect $output
  return $inst
}

set flop_master [[find_inst [format $bypass_residual_register 0]] getMaster]

# output register, next to the residual register of its bit
set output_flops {}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < $bypass_width} {incr bit} {
  lassign [inst_center [find_inst [format $bypass_residual_register $bit]]] x y
  incr sum_x $x
  incr sum_y $y
  lappend output_flops [add_flop [format $bypass_output_register $bit] $flop_master $x $y]
}
set center_x [expr {$sum_x / $bypass_width}]
set center_y [expr {$sum_y / $bypass_width}]

# CONTROL bit 2 sits with the output register it steers
set control [add_flop $bypass_control_register $flop_master $center_x $center_y]
set bypass_n [[$control findITerm QN] getNet]

# beat selects, shared by the 32 bits
set valid_n [pin_net $bypass_valid_register QN]
set reset [pin_net $bypass_reset_register QN]
set valid [true_net $bypass_valid_register bypass_valid $center_x $center_y]
set bypass [gate inv bypass [dict create A $bypass_n] $center_x $center_y]
set not_reset [gate inv bypass_not_reset [dict create A $reset] $center_x $center_y]
set select_receive [gate and3 bypass_select_receive [dict create A $valid B $bypass C $not_reset] $center_x $center_y]
set select_residual [gate nor2 bypass_select_residual [dict create A $valid_n B $bypass] $center_x $center_y]
set select_hold [gate nor2 bypass_select_hold [dict create A $valid B $reset] $center_x $center_y]

# per bit: receive sample, residual or held value, and the port's buffer on the new register
set ports_moved 0
for {set bit 0} {$bit < $bypass_width} {incr bit} {
  set flop [lindex $output_flops $bit]
  lassign [dict get $targets [$flop getName]] x y
  set residual_d [pin_net [format $bypass_residual_register $bit] D]
  set receive [true_net [format $bypass_receive_register [expr {$bypass_receive_offset + $bit}]] \
    "bypass_receive\[$bit\]" $x $y]
  set output [gate inv "u_fir.stage20_out\[$bit\]" [dict create A [[$flop findITerm QN] getNet]] $x $y]
  set next [gate ao222 "bypass_next\[$bit\]" [dict create A1 $select_receive A2 $receive \
    B1 $select_residual B2 $residual_d C1 $select_hold C2 $output] $x $y]
  [$flop findITerm D] connect $next

  # the port's first buffer whose input net reaches only the port
  set net [[$block findBTerm [format $bypass_output_port $bit]] getNet]
  set moved ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set moved $driver
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
      break
    }
  }
  if {$moved eq ""} {
    error "no buffer in front of [format $bypass_output_port $bit]"
  }
  set buffer_input [[$moved getInst] findITerm A]
  set old [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $output
  puts $report "[format $bypass_output_port $bit]: [plain_name [[$moved getInst] getName]]/A from [plain_name [$old getName]] to [plain_name [$output getName]], [expr {[llength [$old getITerms]] - 1}] loads left"
  incr ports_moved
}

# CONTROL write and read of bit 2, next to the read data register
lassign [inst_center [find_inst $bypass_read_register]] read_x read_y
set address_n {}
foreach register $bypass_address_registers {
  lappend address_n [pin_net $register QN]
}
set zero_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {!(($bypass_control_address >> $bit) & 1)} {
    lappend zero_bits [lindex $address_n $bit]
  }
}
set one_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {($bypass_control_address >> $bit) & 1} {
    lappend one_bits [lindex $address_n $bit]
  }
}
if {[llength $zero_bits] != 15 || [llength $one_bits] != 1} {
  error "the CONTROL decode expects one address bit set"
}
set groups {}
foreach {first last} {0 4 5 9 10 14} {
  set inputs {}
  foreach pin {A B C D E} net [lrange $zero_bits $first $last] {
    dict set inputs $pin $net
  }
  lappend groups [gate and5 "bypass_address_zero\[[llength $groups]\]" $inputs $read_x $read_y]
}
set zero_n [gate nand3 bypass_address_zero_n [dict create A [lindex $groups 0] B [lindex $groups 1] \
  C [lindex $groups 2]] $read_x $read_y]
set control_address [gate nor2 bypass_control_address [dict create A $zero_n B [lindex $one_bits 0]] $read_x $read_y]

set done [true_net $bypass_done_register bypass_done $read_x $read_y]
set start [gate nor3 bypass_start [dict create A [pin_net $bypass_request_register QN] B $done C $reset] \
  $read_x $read_y]
set write [true_net $bypass_write_register bypass_access_write $read_x $read_y]
set read_bit [gate and4 bypass_read [dict create A $start B [pin_net $bypass_write_register QN] \
  C $control_address D $bypass] $read_x $read_y]
set read_register [find_inst $bypass_read_register]
set read_d [[$read_register findITerm D] getNet]
[$read_register findITerm D] disconnect
set read_next [gate or2 bypass_read_next [dict create A $read_d B $read_bit] $read_x $read_y]
[$read_register findITerm D] connect $read_next

set write_n [gate nand3 bypass_control_write_n [dict create A $start B $control_address C $write] $center_x $center_y]
set write_control [gate inv bypass_control_write [dict create A $write_n] $center_x $center_y]
set write_bit [true_net $bypass_write_data_register bypass_write_data $center_x $center_y]
set control_next [gate ao32 bypass_control_next [dict create A1 $write_n A2 $bypass A3 $not_reset \
  B1 $write_control B2 $write_bit] $center_x $center_y]
[$control findITerm D] connect $control_next

# scan: the new flip-flops form strings of at most bypass_scan_string flip-flops, each a
# nearest-neighbour path through their target points, and each string goes in front of the
# nearest clk flip-flop of a chain of its own, never between a synchronizer's two stages. The
# flip-flops of a string share one clock buffer, so only its head, whose scan input comes from a
# release 1.0 flip-flop, takes a buffer's delay at the branch point against hold.
set chains {}
set file [open $bypass_start_dir/reports/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name master clock
  dict lappend chains $chain [list $name $master $clock]
}
close $file
set new_flops [concat $output_flops [list $control]]
set string_count [expr {int(ceil(double([llength $new_flops]) / $bypass_scan_string))}]
if {$string_count > [dict size $chains]} {
  error "[llength $new_flops] new flip-flops need more strings than there are chains"
}

# one path through every new flip-flop, from the one with the smallest x + y, cut into strings
# of near-equal length
set left $new_flops
set first ""
foreach flop $left {
  lassign [dict get $targets [$flop getName]] x y
  if {$first eq "" || $x + $y < $first_sum} {
    set first $flop
    set first_sum [expr {$x + $y}]
  }
}
set tour [list $first]
set left [lsearch -all -inline -not -exact $left $first]
while {[llength $left]} {
  lassign [dict get $targets [[lindex $tour end] getName]] x y
  set best ""
  foreach flop $left {
    lassign [dict get $targets [$flop getName]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend tour $best
  set left [lsearch -all -inline -not -exact $left $best]
}
set strings {}
set begin 0
for {set index 0} {$index < $string_count} {incr index} {
  set size [expr {([llength $tour] - $begin) / ($string_count - $index)}]
  lappend strings [lrange $tour $begin [expr {$begin + $size - 1}]]
  incr begin $size
}

set taken {}
set insert_before {}
foreach string $strings {
  # the string's tail goes in front of the nearest free clk flip-flop
  lassign [dict get $targets [[lindex $string end] getName]] x y
  set best ""
  set best_distance 0
  dict for {chain members} $chains {
    if {[dict exists $taken $chain]} {
      continue
    }
    foreach member $members {
      lassign $member name master clock
      if {$clock ne $core_clock || ![string match SDF* $master] || [string match "*.[lindex $sync_stage_names 1]" $name]} {
        continue
      }
      lassign [inst_center [find_inst $name]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $name]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no chain position for the string from [[lindex $string 0] getName]"
  }
  lassign $best chain name
  dict set taken $chain 1
  dict set insert_before $name [lmap flop $string {$flop getName}]
  set next [find_inst $name]
  set scan_input [$next findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[[lindex $string end] findITerm QN] getNet]
  foreach flop $string following [lrange $string 1 end] {
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    if {$following ne ""} {
      [$following findITerm SI] connect [[$flop findITerm QN] getNet]
    }
  }

  # the string's clock comes from its own buffer, so its head's scan input takes a buffer's
  # delay at the branch point against hold
  set head [lindex $string 0]
  set driver [$previous getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [inst_center [$driver getInst]] scan_x scan_y
  } else {
    lassign [dict get $targets [$head getName]] scan_x scan_y
  }
  set scan_net [new_net "[regsub {_reg$} [plain_name [$head getName]] ""]_si"]
  set scan_buffer [odb::dbInst_create $block [$db findMaster $bypass_scan_buffer] \
    [db_name "eco_scan_[regsub {_reg$} [plain_name [$head getName]] ""]"]]
  [$scan_buffer findITerm A] connect $previous
  [$scan_buffer findITerm Y] connect $scan_net
  [$head findITerm SI] connect $scan_net
  lappend added $scan_buffer
  dict set targets [$scan_buffer getName] [list $scan_x $scan_y]
  puts $report [format "scan string of %d in chain %s in front of %s, from %s to %s" [llength $string] $chain \
    $name [plain_name [$head getName]] [plain_name [[lindex $string end] getName]]]
}

set tsv [open $build/reports/scan_chains.tsv w]
puts $tsv "chain\tposition\tinstance\tmaster\tclock"
set lengths {}
dict for {chain members} $chains {
  set position 0
  set flops 0
  foreach member $members {
    lassign $member name master clock
    if {[dict exists $insert_before $name]} {
      foreach flop_name [dict get $insert_before $name] {
        set flop [$block findInst $flop_name]
        puts $tsv "$chain\t$position\t[plain_name [$flop getName]]\t[[$flop getMaster] getName]\t$core_clock"
        incr position
        incr flops
      }
    }
    puts $tsv "$chain\t$position\t$name\t$master\t$clock"
    incr position
    if {[string match SDF* $master]} {
      incr flops
    }
  }
  lappend lengths $flops
}
close $tsv
puts $report "scan chains: [join $lengths { }] flip-flops"

# clock: one new buffer on the parent of the nearest leaf that reaches clk without a clock gate
proc gated_path {net} {
  global bypass_clock_gate_masters
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp $bypass_clock_gate_masters $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 0
}

set best ""
set best_distance 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [inst_center [$driver getInst]] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$best ne "" && $distance >= $best_distance} {
    continue
  }
  if {[gated_path $net]} {
    continue
  }
  set best $driver
  set best_distance $distance
}
if {$best eq ""} {
  error "no ungated clock leaf"
}
set leaf [$best getInst]
set leaf_net [[$leaf findITerm Y] getNet]
set parent_net [[$leaf findITerm A] getNet]
set clock_net [new_net bypass_clock]
set clock_buffer [odb::dbInst_create $block [$db findMaster [lindex $bypass_clock_buffers 0]] bypass_clock_buffer]
[$clock_buffer findITerm A] connect $parent_net
[$clock_buffer findITerm Y] connect $clock_net
lappend added $clock_buffer
dict set targets [$clock_buffer getName] [list $center_x $center_y]
foreach flop $new_flops {
  [$flop findITerm CLK] connect $clock_net
}
global_connect

set farthest [place_new $added]
puts $report [format "placed %d cells, the farthest %.1f um from its target (with the decap cost)" [llength $added] $farthest]

# new loads far from a start net's driver hang behind a new buffer at the driver, so that the
# start net keeps its load and slew
set patch_cells {}
foreach inst $added {
  dict set patch_cells $inst 1
}
set branch_buffers {}
foreach net $start_nets {
  if {$net eq $parent_net || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $patch_cells [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {![llength $loads] || $driver eq "NULL"} {
    continue
  }
  lassign [inst_center [$driver getInst]] driver_x driver_y
  set reach 0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] load_x load_y
    set reach [expr {max($reach, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
  }
  if {$reach <= $bypass_branch_um * $dbu} {
    continue
  }
  set name eco_branch_[llength $branch_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $bypass_branch_buffer] $name]
  set output [new_net ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added $buffer
  lappend branch_buffers $buffer
  dict set targets $name [list $driver_x $driver_y]
  puts $report [format "branch buffer %s on %s: %d new loads up to %.1f um from its driver" $name \
    [plain_name [$net getName]] [llength $loads] [expr {double($reach) / $dbu}]]
}
place_new $branch_buffers

# the clock buffer's size: insertion delay at the new flip-flops nearest the leaf's
estimate_parasitics -placement
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set leaf_pins {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set new_pins [lmap flop $new_flops {string cat [$flop getName] /CLK}]
set leaf_arrival [mean_arrival $leaf_pins]
set best_master ""
set best_difference 0
foreach master $bypass_clock_buffers {
  $clock_buffer swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  set difference [expr {abs([mean_arrival $new_pins] - $leaf_arrival)}]
  if {$best_master eq "" || $difference < $best_difference} {
    set best_master $master
    set best_difference $difference
  }
}
$clock_buffer swapMaster [$db findMaster $best_master]
place_new [list $clock_buffer]
estimate_parasitics -placement
puts $report [format "clock: %s (%s) on %s, beside leaf %s (%s, %d sinks); mean insertion %.1f ps at the leaf's sinks, %.1f ps at the new flip-flops (placement estimate, slow corner)" \
  [$clock_buffer getName] $best_master [plain_name [$parent_net getName]] [plain_name [$leaf getName]] \
  [[$leaf getMaster] getName] [llength $leaf_pins] $leaf_arrival [mean_arrival $new_pins]]

# slew, load and fanout of the new nets; every start cell and net stays as it stands, and timing
# is repaired once the new nets are routed and extracted
set untouched [concat $start_nets [lmap name [dict keys $start_status] {$block findInst $name}]]
foreach object $untouched {
  $object setDoNotTouch 1
}
repair_design -max_utilization $max_repair_utilization
foreach object $untouched {
  $object setDoNotTouch 0
}
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    lappend repair_buffers $inst
    dict set targets [$inst getName] [inst_center $inst]
  }
}
place_new $repair_buffers
puts $report "decap removed: [llength $removed_decap] ([join [lmap name $removed_decap {plain_name $name}] { }])"
global_connect
check_placement -verbose

# nets whose pins changed, and every net on a new cell, lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
foreach inst $added {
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
while {[catch {detailed_route -output_drc $build/reports/8_patch.drc.rpt -verbose 1} message]} {
  incr attempt
  if {$attempt > $bypass_route_retries || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set found 0
  foreach line [split [exec cat $build/logs/8_patch.log] \n] {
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
set file [open $build/reports/8_patch.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# the cells of the patch, for the repair after extraction
set file [open $build/reports/8_patch.cells w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file

puts $report "cells added: [llength $added], output ports moved to the new register: $ports_moved"
puts $report "[dict size $touched] nets routed, $attempt retries, router violations $markers"
puts $report [utilization_line]
close $report
puts [exec cat $build/reports/8_patch.rpt]
if {$markers} {
  error "$markers router violations after the patch"
}
write_db $build/8_route.odb
