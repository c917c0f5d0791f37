set build $::env(BUILD_DIR)
set views $build/views
set readback $build/readback
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_DIR)/settings/common.tcl
set processes {slow SS fast FF}
set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FAIL: READBACK_MODE must be func or shift"
  exit 1
}
file mkdir $readback

# largest difference in slack between the block and its model, in ps
# The models are written without the ports' driving cells, so their arcs do not see the
# drivers' slew at the clock pins. On run 09's database the register port outputs read 5 ps
# and the other ports up to 4 ps apart through the model and in the block.
set tolerance 6.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc slack {ends} {
  set worst ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

proc port_slacks {port} {
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  return [list [slack [find_timing_paths $side $port -path_delay max -group_path_count 10]] \
    [slack [find_timing_paths $side $port -path_delay min -group_path_count 10]]]
}

proc signal_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_name $port] ni {clk cfg_clk VDD VSS}} {
      lappend ports $port
    }
  }
  return $ports
}

switch $::env(READBACK_STEP) {
  block {
    # block on its own: final database, its parasitics, one corner
    set corner $::env(READBACK_CORNER)
    set liberty_corners [dict create $corner [dict get $processes $corner]]
    read_db $build/9_final.odb
    source $::env(FLOW_DIR)/liberty.tcl
    read_spef -corner $corner $views/$design.spef
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : "constraints/pimc_$mode.sdc"}]

    set output [open $readback/block_${mode}_$corner.tsv w]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    puts $output [format "outline\t%.3f\t%.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $output [format "pin\t%s\t%s\t%.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }

    # port delays count from the clock arrival at the reference register, which the top level adds
    if {[info commands at_mean_arrival] eq ""} {
      source /opt/signoff/sdc.tcl
    }
    foreach clock {clk cfg_clk} {
      set pin [lindex [at_mean_arrival $clock] 3]
      puts $output [format "reference\t%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    foreach port [signal_ports] {
      puts $output [join [list port [get_name $port] {*}[port_slacks $port]] \t]
    }
    close $output
    puts "block timing in $mode at $corner written to $readback/block_${mode}_$corner.tsv"
  }

  top {
    # four instances, linked against the abstract and the models
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$views/$design.lef has no macro $design"
    }

    set corner $::env(READBACK_CORNER)
    set process [dict get $processes $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach lib [glob $build/lib/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib] {
        read_liberty [string map [list _SS_ _${process}_] $lib]
      }
    }
    # the late model for setup, the early one for hold
    set model [expr {[info exists ::env(READBACK_MODEL)] ? $::env(READBACK_MODEL) : "$views/${design}_${mode}_$corner.lib"}]
    set early [file rootname $model]_early.lib
    foreach file [list $model $early] {
      if {![file exists $file]} {
        fail "no timing model $file"
      }
    }

    # bad inputs for the check itself: a hold arc dropped, a setup arc moved by 20 ps, or the
    # late model read for hold too
    if {[info exists ::env(READBACK_BREAK)]} {
      set broken {}
      foreach file [list $model $early] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        switch $::env(READBACK_BREAK) {
          drop {
            set pin [string first {pin("rx_tvalid")} $text]
            set pattern {timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;[^\}]*\}[^\}]*\}[^\}]*\}}
            set changed [expr {$pin >= 0 && [regexp -indices -start $pin $pattern $text span]}]
            if {$changed} {
              set text [string replace $text {*}$span ""]
            }
          }
          shift {
            set pin [string first {pin("tx_tvalid")} $text]
            set pattern {timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)}
            set changed [expr {$pin >= 0 && [regexp -indices -start $pin $pattern $text -> span]}]
            if {$changed} {
              set text [string replace $text {*}$span [expr {[string range $text {*}$span] + 20.0}]]
            }
          }
          late {
            set changed [expr {$file eq $model}]
            if {!$changed} {
              set channel [open $model]
              set late [read $channel]
              close $channel
              set changed [regsub {^library \(([^)]+)\)} $late {library (\1_early)} text]
            }
          }
          default {
            fail "READBACK_BREAK must be drop, shift or late"
          }
        }
        if {!$changed} {
          fail "$file could not be broken by $::env(READBACK_BREAK)"
        }
        set file $readback/broken_$::env(READBACK_BREAK)_${corner}_[expr {$file eq $early ? "early" : "late"}].lib
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
        lappend broken $file
      }
      lassign $broken model early
      puts "models broken by $::env(READBACK_BREAK): $broken"
    }
    read_liberty -max $model
    read_liberty -min $early
    foreach file [list $model $early] {
      set channel [open $file]
      if {![regexp {^library \(([^)]+)\)} [gets $channel] -> name]} {
        fail "$file does not begin with a library group"
      }
      close $channel
      lappend libraries $name
    }
    lassign $libraries library

    # bus widths from the abstract's pin names
    set buses {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
        dict set buses $bus [list $direction $width]
      } else {
        dict set buses $name [list $direction 0]
      }
    }

    set netlist $readback/${design}_readback.v
    set file [open $netlist w]
    set names {}
    set declarations {}
    set instances {}
    foreach copy {0 1 2 3} {
      set connections {}
      dict for {bus item} $buses {
        lassign $item direction width
        lappend names p${copy}_$bus
        lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] p${copy}_$bus;" : "  $direction p${copy}_$bus;"}]
        lappend connections ".$bus\(p${copy}_$bus\)"
      }
      lappend instances "  $design u_$design$copy ([join $connections {, }]);"
    }
    puts $file "module ${design}_readback ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file [join $instances \n]
    puts $file "endmodule"
    close $file
    read_verilog $netlist
    link_design ${design}_readback

    # abstract against the final database
    set failures 0
    set reference [open $readback/block_${mode}_$corner.tsv]
    set placed {}
    while {[gets $reference line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        outline {
          set outline [lrange $fields 1 2]
        }
        pin {
          dict lappend placed [lindex $fields 1] "[lindex $fields 2] [lindex $fields 3]"
        }
      }
    }
    close $reference
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set size [list [format %.3f [expr {[$master getWidth] / $dbu}]] [format %.3f [expr {[$master getHeight] / $dbu}]]]
    if {$size ne $outline} {
      puts "FAIL: abstract is $size um, the final database $outline um"
      incr failures
    }
    set abstract {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend abstract [$mterm getName] [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }
    foreach name [lsort -unique [concat [dict keys $placed] [dict keys $abstract]]] {
      set want [expr {[dict exists $placed $name] ? [lsort [dict get $placed $name]] : "none"}]
      set have [expr {[dict exists $abstract $name] ? [lsort [dict get $abstract $name]] : "none"}]
      if {$want ne $have} {
        puts "FAIL: pin $name is $have in the abstract, $want in the final database"
        incr failures
      }
    }
    lassign $outline width height
    foreach name [dict keys $abstract] {
      foreach shape [dict get $abstract $name] {
        lassign $shape layer x1 y1 x2 y2
        if {$name in $supplies} {
          if {$layer ne "M9"} {
            puts "FAIL: supply pin $name has a shape on $layer"
            incr failures
          }
        } elseif {$x1 > 0 && $y1 > 0 && $x2 < $width && $y2 < $height} {
          puts "FAIL: pin $name lies off the outline's edges"
          incr failures
        }
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      puts "FAIL: supply pins are [lsort $supplies]"
      incr failures
    }
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] / $dbu >= $width && [$box yMax] / $dbu >= $height} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} {
        puts "FAIL: no obstruction over the whole outline on $layer"
        incr failures
      }
    }

    # model ports against the abstract
    set ports {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$design]] {
      set name [get_name $pin]
      if {!([dict exists $buses $name] && [lindex [dict get $buses $name] 1])} {
        lappend ports $name
      }
    }
    set ports [lsort $ports]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$ports ne $pins} {
      set model_only [lmap name $ports {expr {$name in $pins ? [continue] : $name}}]
      set abstract_only [lmap name $pins {expr {$name in $ports ? [continue] : $name}}]
      puts "FAIL: pins only in $library: [lrange $model_only 0 9], only in the abstract: [lrange $abstract_only 0 9]"
      incr failures
    }
    foreach copy {0 1 2 3} {
      if {[get_property [get_cells u_$design$copy] ref_name] ne $design} {
        fail "u_$design$copy is not linked to $design"
      }
    }
    puts "abstract: [llength [dict keys $abstract]] pins against the final database, models $libraries, $failures failures"

    set block [open $readback/block_${mode}_$corner.tsv]
    set expected {}
    set arrival {}
    while {[gets $block line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        reference {
          dict set arrival [lindex $fields 1] [lrange $fields 3 4]
        }
        port {
          dict set expected [lindex $fields 1] [lrange $fields 2 3]
        }
      }
    }
    close $block

    # top constraints: the block's budgets, counted from its reference arrival
    create_clock -name clk -period [expr {$mode eq "func" ? 1000 : 10000}] [get_ports p*_clk]
    create_clock -name cfg_clk -period 10000 [get_ports p*_cfg_clk]
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_case_analysis [expr {$mode eq "shift"}] [get_ports p*_scan_en]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -early 1.0 -cell_delay [get_cells u_$design*]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_$design*]

    set budgets {
      clk {tx_tdata* tx_tvalid tx_tuser} 400
      clk {rx_tdata* rx_tvalid rx_tuser} 450
      clk {out_tdata* out_tvalid out_tuser} 450
      clk {scan_en scan_in* scan_out*} 450
      clk rst_n 0
      cfg_clk {csr_req csr_we csr_addr* csr_wdata* csr_ack csr_rdata*} 4500
      cfg_clk cfg_rst_n 0
    }
    if {$mode eq "shift"} {
      set budgets {
        clk {tx_* rx_* out_* scan_en scan_in* scan_out*} 4500
        clk rst_n 0
        cfg_clk {csr_req csr_we csr_addr* csr_wdata* csr_ack csr_rdata*} 4500
        cfg_clk cfg_rst_n 0
      }
    }
    foreach {clock names budget} $budgets {
      lassign [dict get $arrival $clock] late early
      foreach name $names {
        foreach port [get_ports p*_$name] {
          if {[get_property $port direction] eq "output"} {
            set_output_delay -clock $clock -max [expr {$budget - $late}] $port
            set_output_delay -clock $clock -min [expr {-$early}] $port
          } else {
            set_input_delay -clock $clock -max [expr {$budget + $late}] $port
            set_input_delay -clock $clock -min $early $port
          }
        }
      }
    }

    # reset bounds as in the block
    # The hold check is kept, so that a hold arc at a reset pin, which the block does not time,
    # shows as a difference.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {p*_rst_n p*_cfg_rst_n}]

    # model against block, port by port
    set groups {
      transmit {tx_*} receive {rx_*} cancelled {out_*} register_in {csr_req csr_we csr_addr* csr_wdata*}
      register_out {csr_ack csr_rdata*} scan_in {scan_en scan_in*} scan_out {scan_out*} reset {rst_n cfg_rst_n}
    }
    # The head of chain 0 is timed in the block against a bound that ignores clock latency, from
    # a clk budget into a cfg_clk register, which a check arc of the model cannot carry.
    set excluded {}
    if {$mode eq "func"} {
      dict set excluded scan_in\[0\] "enters the cfg_clk chain head from a clk budget, a crossing in func mode"
    }
    set worst 0.0
    set summary {}
    set compared 0
    dict for {name want} $expected {
      if {[dict exists $excluded $name]} {
        continue
      }
      incr compared
      set group ""
      foreach {label patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $name] && $group eq ""} {
            set group $label
          }
        }
      }
      foreach copy {0 1 2 3} {
        set have [port_slacks [get_ports p${copy}_$name]]
        foreach check {setup hold} index {0 1} {
          set block [lindex $want $index]
          set model [lindex $have $index]
          if {$block eq "-" && $model eq "-"} {
            continue
          }
          if {$block eq "-" || $model eq "-"} {
            puts "FAIL: $check at $name: block $block ps, model $model ps on u_$design$copy"
            incr failures
            continue
          }
          set difference [expr {$model - $block}]
          set key $group,$check
          foreach {field value} [list block $block model $model] {
            if {![dict exists $summary $key $field] || $value < [dict get $summary $key $field]} {
              dict set summary $key $field $value
            }
          }
          if {![dict exists $summary $key difference] || abs($difference) > abs([dict get $summary $key difference])} {
            dict set summary $key difference $difference
          }
          if {abs($difference) > $tolerance} {
            puts [format "FAIL: %s at %s: block %.2f ps, model %.2f ps on u_%s%d, %+.2f ps" $check $name $block $model $design $copy $difference]
            incr failures
          }
          set worst [expr {max($worst, abs($difference))}]
        }
      }
    }

    puts [format "\n%-14s %-6s %12s %12s %12s" group check block_ps model_ps worst_diff_ps]
    foreach {group patterns} $groups {
      foreach check {setup hold} {
        if {[dict exists $summary $group,$check]} {
          set item [dict get $summary $group,$check]
          puts [format "%-14s %-6s %12.2f %12.2f %+12.2f" $group $check [dict get $item block] [dict get $item model] [dict get $item difference]]
        } else {
          puts [format "%-14s %-6s %12s %12s %12s" $group $check - - -]
        }
      }
    }
    dict for {name reason} $excluded {
      puts "not compared: $name, $reason"
    }
    if {$failures} {
      puts "FAIL: $failures differences in $mode at $corner against $library, tolerance $tolerance ps"
      exit 1
    }
    puts [format "PASS: %d ports of 4 instances in %s at %s within %.1f ps of the block, worst %.2f ps" \
      $compared $mode $corner $tolerance $worst]
  }

  default {
    fail "READBACK_STEP must be block or top"
  }
}
