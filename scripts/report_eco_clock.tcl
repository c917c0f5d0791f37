source [file dirname [info script]]/load_design.tcl

# one corner a session, so that no clock arrival mixes corners
set process $::env(CHECK_CORNER)
foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(CHECK_SPEF)]} {
  puts "FAIL: $::env(CHECK_SPEF) does not exist"
  exit 1
}
read_spef $::env(CHECK_SPEF)

# cells from the clock port to a clock pin, through buffers, inverters and clock gates
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [concat $path UNDRIVEN]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[string map {\\ ""} [$inst getName]]:$master"
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return [concat $path UNKNOWN]
    }
    set net [[$inst findITerm $input] getNet]
  }
  if {$net eq "NULL"} {
    return [concat $path UNCONNECTED]
  }
  return [concat [list [[lindex [$net getBTerms] 0] getName]] [lreverse $path]]
}

set block [ord::get_db_block]
set output [open $::env(CLOCK_TSV) w]
puts $output "pin\tclock\tarrival_ps\tpath"
set sinks 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL: no arrival at [get_full_name $pin]"
      exit 1
    }
    set name [get_full_name $pin]
    set cell [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$cell eq "NULL"} {
      puts "FAIL: no instance behind $name"
      exit 1
    }
    set iterm [$cell findITerm [get_property $pin lib_pin_name]]
    puts $output "$name\t$clock\t[format %.2f $arrival]\t[join [clock_path $iterm] { }]"
    incr sinks
  }
}
close $output
puts "clock sinks at $process: $sinks written to $::env(CLOCK_TSV)"
