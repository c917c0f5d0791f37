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

# registers that the RTL shows on a branch-tag, phase or coefficient net, and the other registers
# that reach a select or a multiplier operand
set list_path $::env(CHECK_SELECT)
if {![file exists $list_path]} {
  puts "FAIL: fanout: register list $list_path does not exist"
  exit 1
}
set block [ord::get_db_block]
set judged {}
set others {}
set missing 0
set removed 0
set file [open $list_path]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if {![regexp {^(\S+)\t(branch tag|phase or coefficient|select or operand)\t([^\t]+)\t(synthesized|removed in synthesis)$} $line -> rtl_name kind reached status]} {
    puts "FAIL: fanout: unparsed line in $list_path: $line"
    exit 1
  }
  # the netlist reader escapes the brackets of generate and bit indices
  set inst [$block findInst $rtl_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $rtl_name]]
  }
  if {$inst eq "NULL" && $status eq "removed in synthesis"} {
    puts "  $rtl_name removed in synthesis ($kind, $reached)"
    incr removed
    continue
  }
  if {$inst eq "NULL"} {
    puts "  $rtl_name is not in the design"
    incr missing
    continue
  }
  if {$kind eq "select or operand"} {
    dict set others [$inst getName] "$kind, $reached"
  } else {
    dict set judged [$inst getName] "$kind, $reached"
  }
}
close $file
if {$missing} {
  puts "FAIL: fanout: $missing registers of $list_path are not in the design"
  exit 1
}
if {[dict size $judged] + [dict size $others] == 0} {
  puts "FAIL: fanout: $list_path lists no register"
  exit 1
}
set listed [dict size $judged]

# copies named for their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [dict exists $judged $name]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      dict set judged $name "named $pattern"
      dict unset others $name
      break
    }
  }
}
if {[dict size $judged] == 0} {
  puts "FAIL: fanout: no branch-tag, phase or coefficient register in $list_path or by name"
  exit 1
}

proc register_sinks {block name} {
  set sinks 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [count_sinks [$iterm getNet]]
    }
  }
  return $sinks
}

set failures 0
set worst 0
set worst_name ""
dict for {name reached} $judged {
  set sinks [register_sinks $block $name]
  if {$sinks > $worst} {
    set worst $sinks
    set worst_name "$name, [lindex [split $reached ,] 0]"
  }
  if {$sinks > $limit} {
    puts "  $name drives $sinks sinks ($reached)"
    incr failures
  }
}

# the other select and operand registers are outside the specification's limit and only counted
set others_over 0
set others_worst 0
set others_worst_name ""
dict for {name reached} $others {
  set sinks [register_sinks $block $name]
  if {$sinks > $others_worst} {
    set others_worst $sinks
    set others_worst_name $name
  }
  if {$sinks > $limit} {
    incr others_over
  }
}
puts "INFO: outside the target: $others_over of [dict size $others] other select or operand registers drive more than $limit sinks, worst $others_worst ($others_worst_name)"

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "$verdict: fanout of [dict size $judged] branch-tag, phase and coefficient registers ($listed found from $list_path, the rest named, $removed listed bits left out by synthesis): worst $worst sinks ($worst_name), $failures over $limit"
exit [expr {$failures ? 1 : 0}]
