source [file dirname [info script]]/load_design.tcl
read_timing_views
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "  $message"
  incr failures
}

# every name in the SDC matches an object
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matched nothing|no .* matched} $line]} {
    fail "constraint: $line"
  }
}

# every endpoint constrained, every register clocked, no loop
# With scan_en held at 1 OpenSTA passes no edge through the clock gates, so the registers behind
# them and everything they feed show as unconstrained; that mode is left to signoff run --early.
set sdc_file [open $::env(CHECK_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp {set_case_analysis 1 \[get_ports scan_en\]} $sdc_text]} {
  puts "note: check_setup not run with scan_en at 1"
} else {
  utl::teeStringBegin
  check_setup -verbose
  set setup [utl::teeStringEnd]
  foreach line [split $setup "\n"] {
    if {[string trim $line] ne ""} {
      fail "check_setup: $line"
    }
  }
}

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "the design has no macro"
}

# every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not connected"
}

# before legalization the cells sit off the rows, so only the grid itself is traced
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_bottom [[$block getCoreArea] yMin]
set off_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getOrigin] 1] - $core_bottom) % $row_height} {
    incr off_rows
  }
}
set grid_only [expr {$off_rows ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    fail "power grid $net: $message"
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "$verdict: constraints [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_INPUT)]: $failures problems"
exit [expr {$failures ? 1 : 0}]
