source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc steps {positions} {
  set differences [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {expr {$b - $a}}]
  return [join [lmap step [lsort -unique -integer $differences] {format %.3f [um $step]}] ,]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# signal pins by edge, position along it and track centre
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      if {$edge in {west east}} {
        set low [$box yMin]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set low [$box xMin]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set size [format "%.3f x %.3f" [um [$box getDX]] [um [$box getDY]]]
      lappend pins [list [$bterm getName] $edge [[$box getTechLayer] getName] $low $centre $size]
    }
  }
}
set sizes {}
foreach pin $pins {
  dict incr sizes [lindex $pin 5]
}
puts "signal pins [llength $pins], shapes (um, count): $sizes"

# pin groups by interface
set grouped 0
foreach patterns {{rx_*} {tx_*} {out_*} {clk rst_n scan_*} {cfg_clk cfg_rst_n csr_*}} {
  set members {}
  foreach pin $pins {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $pin 0]]} {
        lappend members $pin
        break
      }
    }
  }
  incr grouped [llength $members]
  set members [lsort -integer -index 3 $members]
  set edges [lsort -unique [lmap pin $members {lindex $pin 1}]]
  set positions [lmap pin $members {lindex $pin 3}]
  puts [format "%-24s %3d  %-5s %-3s %s %.3f to %.3f, pitch %s, %s to %s" $patterns [llength $members] $edges \
    [lsort -unique [lmap pin $members {lindex $pin 2}]] [expr {$edges in {west east} ? "y" : "x"}] \
    [um [lindex $positions 0]] [um [lindex $positions end]] [steps $positions] \
    [lindex $members 0 0] [lindex $members end 0]]
}
puts "pins outside these groups: [expr {[llength $pins] - $grouped}]"

# M4 and M5 tracks at 12 nm offset and 48 nm pitch
set offset [expr {round(0.012 * $dbu)}]
set pitch [expr {round(0.048 * $dbu)}]
set off_track 0
foreach pin $pins {
  if {([lindex $pin 4] - $offset) % $pitch != 0} {
    incr off_track
  }
}
puts "pins off the tracks: $off_track"

# supply pins
foreach name {VDD VSS} {
  set shapes {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName] \
          [format %.3f [um [$box getDX]]] [format "%.3f to %.3f" [um [$box yMin]] [um [$box yMax]]]]
      }
    }
  }
  set shapes [lsort -integer -index 0 $shapes]
  set centres [lmap shape $shapes {lindex $shape 0}]
  puts [format "%s %d straps on %s, width %s um, y %s um, x %.3f to %.3f um, pitch %s um" $name [llength $shapes] \
    [lsort -unique [lmap shape $shapes {lindex $shape 1}]] [lsort -unique [lmap shape $shapes {lindex $shape 2}]] \
    [join [lsort -unique [lmap shape $shapes {lindex $shape 3}]] ,] \
    [um [lindex $centres 0]] [um [lindex $centres end]] [steps $centres]]
}
