foreach stage {common synth floorplan pdn place cts route finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# one corner a session: with several loaded, the fast model takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set liberty_corners [dict create $corner [dict get $liberty_corners $corner]]
set mode [file rootname [file tail $::env(VIEW_SDC)]]

read_db $build/9_final.odb
source $::env(FLOW_DIR)/liberty.tcl
read_spef -corner $corner $build/views/$design.spef

# the model is written without the ports' driving cells, since write_timing_model
# would count the clock port's driver into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -scene $corner -library_name ${mode}_$corner -cell_name $design \
  $build/views/${mode}_$corner.lib

# input constraints from the session's own timing
# write_timing_model's setup and hold constraints follow neither the derates nor the clock
# uncertainty, and read 20 to 31 ps of setup and 16 to 21 ps of hold too good at SS. Each one is
# replaced by the worst path of the port and edge here, with the uncertainty taken out, since
# the top level applies its own: a setup constraint is the capture edge less the port's arrival
# and the slack, a hold constraint the port's arrival less the slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Only paths between clocks of one period count, since a crossing between the functional
# clocks is bounded by set_max_delay, which no check arc carries.
proc worst_end {port edge side {direction from} {capture ""}} {
  set worst ""
  foreach end [find_timing_paths -${edge}_$direction $port -path_delay $side -group_path_count 10] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || [get_property $clock period] != [get_property [get_property $end startpoint_clock] period]} {
      continue
    }
    if {$capture ne "" && [get_name $clock] ne $capture} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# the span of a pin's group in the model's text
proc pin_span {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "no pin $name in the model"
  }
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set other [string first "    bus(" $text [expr {$start + 1}]]
  if {$end < 0 || ($other >= 0 && $other < $end)} {
    set end $other
  }
  if {$end < 0} {
    set end [string length $text]
  }
  return [list $start [expr {$end - 1}]]
}

set constraint_pattern {related_pin : "([^"]*)";\s*timing_type : CHECK;\s*rise_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([^"]*)"\)}
set file [open $build/views/${mode}_$corner.lib]
set text [read $file]
close $file
set replaced 0

# reset bounds
# Each reset port is bounded by set_max_delay -ignore_clock_latency and has no hold check, so
# its setup arc is written against that bound instead of the period: the bound less the port's
# arrival and the slack. A top level that bounds its reset net by the same set_max_delay then
# reads the block's own slack.
set file [open $::env(VIEW_SDC)]
set sdc [read $file]
close $file
set resets {rst_n cfg_rst_n}
foreach name $resets {
  if {![regexp "\nset_max_delay (\[0-9.\]+) -ignore_clock_latency -from \\\[get_ports \\\{\[^\}\]*\\m$name\\M" $sdc -> bound($name)]} {
    error "no set_max_delay -ignore_clock_latency from $name in $::env(VIEW_SDC)"
  }
}

foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  lassign [pin_span $text $name] start end
  set group [string range $text $start $end]
  foreach side {max min} check {setup_rising hold_rising} {
    set found [regexp -indices [string map [list CHECK $check] $constraint_pattern] $group -> related rise fall]
    if {!$found} {
      if {[worst_end $port rise $side] ne "" || [worst_end $port fall $side] ne ""} {
        error "the model has no $check arc at $name, which the block times"
      }
      continue
    }
    if {$name in $resets && $side eq "min"} {
      error "the model has a $check arc at $name, which the block does not time"
    }
    set capture [string range $group {*}$related]
    set values {}
    foreach edge {rise fall} {
      set path [worst_end $port $edge $side from $capture]
      if {$path eq ""} {
        continue
      }
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      if {$name in $resets} {
        dict set values $edge [format %.5f [expr {$bound($name) - $arrival - $slack}]]
      } elseif {$side eq "max"} {
        set period [get_property [get_property $path endpoint_clock] period]
        dict set values $edge [format %.5f [expr {$period - $arrival - $slack}]]
      } else {
        dict set values $edge [format %.5f [expr {$arrival - $slack}]]
      }
    }
    if {[dict size $values] < 2} {
      if {$name in $resets} {
        error "$check at $name: no path from both edges to $capture"
      }
      puts "$check at $name kept as written: no path from both edges to $capture within one period"
      continue
    }
    foreach edge {fall rise} {
      lassign [set $edge] first last
      set group [string replace $group $first $last [dict get $values $edge]]
    }
    incr replaced
  }
  set text [string replace $text $start $end $group]
}

# clock-to-output tables
# The writer's tables are moved by a constant, so that each one gives the session's own
# clock-to-output at the load of the SDC, where they were up to 8 ps off. The writer gives the
# late clock-to-output alone, which reads hold at the outputs up to 62 ps too good, so a second
# library, for -min, takes the tables moved to the early one.
proc table_at {index values load} {
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] first [lrange $values 0 end-1] second [lrange $values 1 end] {
    if {$load <= $high || $high == [lindex $index end]} {
      return [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
    }
  }
}

proc move_tables {text side} {
  set pattern {(cell_EDGE)\(template_[0-9]+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}
  set moved 0
  foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    lassign [pin_span $text $name] start end
    set group [string range $text $start $end]
    if {![regexp {capacitance : ([0-9.]+);} $group -> capacitance]} {
      error "no capacitance at $name in the model"
    }
    set load [expr {$capacitance + [sta::port_ext_pin_cap $port $side] * 1e15}]
    foreach edge {fall rise} {
      set path [worst_end $port $edge $side to]
      if {$path eq ""} {
        continue
      }
      if {![regexp -indices [string map [list EDGE $edge] $pattern] $group -> label index values]} {
        error "the model has no clock-to-output table for the $edge edge at $name"
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set table [split [string map {" " ""} [string range $group {*}$values]] ,]
      set offset [expr {$arrival - [table_at [split [string map {" " ""} [string range $group {*}$index]] ,] $table $load]}]
      set group [string replace $group {*}$values [join [lmap value $table {format %.5f [expr {$value + $offset}]}] ,]]
      incr moved
    }
    set text [string replace $text $start $end $group]
  }
  return [list $text $moved]
}

lassign [move_tables $text max] late moved
incr replaced $moved
lassign [move_tables $text min] early moved
if {![regsub "^library \\(${mode}_$corner\\)" $early "library (${mode}_${corner}_early)" early]} {
  error "the model does not begin with library (${mode}_$corner)"
}

set file [open $build/views/${mode}_$corner.lib w]
puts -nonewline $file $late
close $file
set file [open $build/views/${mode}_${corner}_early.lib w]
puts -nonewline $file $early
close $file
puts "$replaced constraints and tables replaced in $build/views/${mode}_$corner.lib"
puts "$moved clock-to-output tables moved to the early arrival in $build/views/${mode}_${corner}_early.lib"
