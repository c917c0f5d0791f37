source [file dirname [info script]]/load_design.tcl

set limit 24
set patterns {*frac_phase* *branch_sel* *coef_round*}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB\d|CKINVDC)} [$master getName]]
}

# cell inputs and output ports reached through buffers and inverters only
proc count_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    # a scan input loads the register's output only while shifting
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr sinks [count_sinks [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  incr sinks [llength [$net getBTerms]]
  return $sinks
}

# registers that the RTL shows reaching a select or a multiplier operand
set list_path $::env(CHECK_SELECT)
if {![file exists $list_path]} {
  puts "FAIL: fanout: register list $list_path does not exist"
  exit 1
}
set block [ord::get_db_block]
set checked {}
set missing 0
set removed 0
set file [open $list_path]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if {![regexp {^(\S+)\t([^\t]+)\t(synthesized|removed in synthesis)$} $line -> rtl_name reached status]} {
    puts "FAIL: fanout: unparsed line in $list_path: $line"
    exit 1
  }
  # the netlist reader escapes the brackets of generate and bit indices
  set inst [$block findInst $rtl_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $rtl_name]]
  }
  if {$inst eq "NULL" && $status eq "removed in synthesis"} {
    puts "  $rtl_name removed in synthesis ($reached)"
    incr removed
    continue
  }
  if {$inst eq "NULL"} {
    puts "  $rtl_name is not in the design"
    incr missing
    continue
  }
  dict set checked [$inst getName] $reached
}
close $file
if {$missing} {
  puts "FAIL: fanout: $missing registers of $list_path are not in the design"
  exit 1
}
if {[dict size $checked] == 0} {
  puts "FAIL: fanout: $list_path lists no register"
  exit 1
}
set listed [dict size $checked]

# copies named for their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [dict exists $checked $name]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      dict set checked $name "named $pattern"
      break
    }
  }
}

set failures 0
set worst 0
set worst_name ""
dict for {name reached} $checked {
  set inst [$block findInst $name]
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [count_sinks [$iterm getNet]]
    }
  }
  if {$sinks > $worst} {
    set worst $sinks
    set worst_name $name
  }
  if {$sinks > $limit} {
    puts "  $name drives $sinks sinks ($reached)"
    incr failures
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "$verdict: fanout of [dict size $checked] registers ($listed found from $list_path, $removed removed in synthesis, the rest named): worst $worst sinks ($worst_name), $failures over $limit"
exit [expr {$failures ? 1 : 0}]
