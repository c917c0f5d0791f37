proc scan_master {master} {
  global scan_flop_map
  if {![regexp {^(\w+)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $scan_flop_map $base]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $scan_flop_map $base]_$suffix]
}

# SE on scan_en, SI tied low until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster [lindex $synth_tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $synth_tie_low 1]] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
  set scan [scan_master [$inst getMaster]]
  if {$scan eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

