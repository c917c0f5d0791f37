diff --git a/Makefile b/Makefile
index 683c5a0..ca5d0a2 100644
--- a/Makefile
+++ b/Makefile
@@ -45,7 +45,7 @@ DPL_INPUTS := $(B)/4_gpl.odb $(FLOW_DIR)/detail_place.tcl $(COMMON) $(S)/synth.t
 CTS_INPUTS := $(B)/5_dpl.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(SDC_INPUTS)
 GRT_INPUTS := $(B)/6_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/decap.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(SDC_INPUTS)
 ROUTE_INPUTS := $(B)/7_grt.odb $(FLOW_DIR)/detail_route.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(SDC_INPUTS)
-ECO_INPUTS := $(B)/8_route.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(S)/eco.tcl $(SDC_INPUTS)
+ECO_INPUTS := $(B)/8_route.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/area_recover.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(S)/eco.tcl $(SDC_INPUTS)
 FINISH_INPUTS := $(B)/8_eco.odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/physical.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(SDC_INPUTS)
 
 .PHONY: all synth floorplan pdn global_place gpl detail_place dpl place clock_tree cts global_route grt detail_route route eco finish gds clean FORCE
diff --git a/flow/area_recover.tcl b/flow/area_recover.tcl
new file mode 100644
index 0000000..a3d3fe2
--- /dev/null
+++ b/flow/area_recover.tcl
@@ -0,0 +1,198 @@
+set recover_block [ord::get_db_block]
+set recover_scene [sta::find_scene [lindex [dict keys $liberty_corners] 0]]
+set recover_start [clock seconds]
+
+proc input_iterms {net} {
+  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
+}
+
+proc driver_iterm {net} {
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return $iterm
+    }
+  }
+  return NULL
+}
+
+proc iterm_pin {iterm} {
+  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
+}
+
+proc sta_net {net} {
+  return [get_nets [$net getName]]
+}
+
+proc move_iterms {iterms net} {
+  foreach iterm $iterms {
+    $iterm disconnect
+    $iterm connect $net
+  }
+}
+
+# extracted wire capacitance of every net before the change; a net that takes over the loads of
+# a removed buffer gets the sum of both wires as a lumped load until it is routed and extracted
+set recover_wire_cap [dict create]
+foreach net [$recover_block getNets] {
+  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
+    dict set recover_wire_cap [$net getName] \
+      [expr {[[sta_net $net] wire_capacitance $recover_scene max] * 1e15}]
+  }
+}
+
+proc set_wire_load {net} {
+  set_load [dict get $::recover_wire_cap [$net getName]] [sta_net $net]
+}
+
+# placement buffers on data nets, the ones with the most slack through their driver first
+set candidates {}
+foreach inst [$recover_block getInsts] {
+  if {![string match $recover_buffer_pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
+    continue
+  }
+  set input [[$inst findITerm A] getNet]
+  set output [[$inst findITerm Y] getNet]
+  if {[llength [$input getBTerms]] || [llength [$output getBTerms]] || [$input getSigType] eq "CLOCK"} {
+    continue
+  }
+  set driver [driver_iterm $input]
+  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
+    continue
+  }
+  set slack [get_property [iterm_pin $driver] slack_max]
+  if {$slack >= $recover_candidate_slack_ps} {
+    lappend candidates [list $slack $inst]
+  }
+}
+set candidates [lsort -real -decreasing -index 0 $candidates]
+
+# each buffer's loads move to its driver, and the move stays only if every path through the
+# driver keeps its setup and hold slack, its slew and the fanout limit with the merged load
+set removed {}
+set removed_area 0.0
+set rejected [dict create setup 0 hold 0 slew 0 fanout 0]
+foreach candidate $candidates {
+  set inst [lindex $candidate 1]
+  set input [[$inst findITerm A] getNet]
+  set output [[$inst findITerm Y] getNet]
+  set driver [driver_iterm $input]
+  set loads [input_iterms $output]
+  set fanout [expr {[llength [input_iterms $input]] - 1 + [llength $loads]}]
+  if {$fanout > $recover_max_fanout} {
+    dict incr rejected fanout
+    continue
+  }
+  set driver_pin [iterm_pin $driver]
+  set hold_before [get_property $driver_pin slack_min]
+
+  move_iterms $loads $input
+  dict set recover_wire_cap [$input getName] \
+    [expr {[dict get $recover_wire_cap [$input getName]] + [dict get $recover_wire_cap [$output getName]]}]
+  set_wire_load $input
+  set setup [get_property $driver_pin slack_max]
+  set hold [get_property $driver_pin slack_min]
+  set slew [get_property $driver_pin slew_max]
+
+  set verdict ""
+  if {$setup < $recover_setup_slack_ps} {
+    set verdict setup
+  } elseif {$hold < min($hold_before, $recover_hold_slack_ps)} {
+    set verdict hold
+  } elseif {$slew > $recover_max_slew_ps} {
+    set verdict slew
+  }
+  if {$verdict eq ""} {
+    lappend removed $inst
+    set removed_area [expr {$removed_area + [master_area [$inst getMaster]]}]
+    continue
+  }
+  dict incr rejected $verdict
+  move_iterms $loads $output
+  dict set recover_wire_cap [$input getName] \
+    [expr {[dict get $recover_wire_cap [$input getName]] - [dict get $recover_wire_cap [$output getName]]}]
+  set_wire_load $input
+  set_wire_load $output
+}
+
+foreach inst $removed {
+  set output [[$inst findITerm Y] getNet]
+  delete_instance [$inst getName]
+  delete_net [$output getName]
+}
+
+# cells whose outputs drive nothing
+set unloaded 0
+set unloaded_area 0.0
+foreach inst [$recover_block getInsts] {
+  set master [$inst getMaster]
+  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
+    continue
+  }
+  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
+  set loaded 0
+  foreach iterm $outputs {
+    set net [$iterm getNet]
+    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
+      incr loaded
+    }
+  }
+  if {[llength $outputs] && !$loaded} {
+    set nets [lmap iterm $outputs {expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
+    set unloaded_area [expr {$unloaded_area + [master_area $master]}]
+    set names [lmap net $nets {$net getName}]
+    delete_instance [$inst getName]
+    foreach name $names {
+      delete_net $name
+    }
+    incr unloaded
+  }
+}
+
+# tie-high cells of the macros' write masks, one per pin since placement, shared by
+# recover_tie_fanout neighbouring pins
+set ties [dict create]
+foreach inst [$recover_block getInsts] {
+  if {[[$inst getMaster] getName] ne [lindex $synth_tie_high 0]} {
+    continue
+  }
+  set net [[$inst findITerm [lindex $synth_tie_high 1]] getNet]
+  set loads [input_iterms $net]
+  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
+    continue
+  }
+  lassign [$inst getLocation] x y
+  dict lappend ties [[[lindex $loads 0] getInst] getName] [list $y $x $inst $net [lindex $loads 0]]
+}
+set merged_ties 0
+set tie_area 0.0
+dict for {macro entries} $ties {
+  set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
+  for {set first 0} {$first < [llength $entries]} {incr first $recover_tie_fanout} {
+    set group [lrange $entries $first [expr {$first + $recover_tie_fanout - 1}]]
+    set keep [lindex $group [expr {[llength $group] / 2}]]
+    foreach entry $group {
+      if {$entry eq $keep} {
+        continue
+      }
+      lassign $entry y x inst net load
+      move_iterms [list $load] [lindex $keep 3]
+      set tie_area [expr {$tie_area + [master_area [$inst getMaster]]}]
+      delete_instance [$inst getName]
+      delete_net [$net getName]
+      incr merged_ties
+    }
+  }
+}
+
+set recover_line [format "area recovery: %d placement buffers removed (%.1f um2), %d kept by setup, %d by hold, %d by slew, %d by fanout; %d unloaded cells removed (%.1f um2); %d tie cells merged (%.1f um2); %d s" \
+  [llength $removed] $removed_area [dict get $rejected setup] [dict get $rejected hold] [dict get $rejected slew] \
+  [dict get $rejected fanout] $unloaded $unloaded_area $merged_ties $tie_area [expr {[clock seconds] - $recover_start}]]
+puts $recover_line
+set recover_changes [expr {[llength $removed] + $unloaded + $merged_ties}]
+
+# electrical limits with the merged loads estimated
+foreach {check count} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
+  if {[sta::$count] > 0} {
+    error "area recovery left [sta::$count] max $check violations"
+  }
+}
diff --git a/flow/eco.tcl b/flow/eco.tcl
index 18cf9d9..5893119 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -26,22 +26,10 @@ foreach corner [dict keys $liberty_corners] {
 }
 report_stage 8_eco.routed
 report_corners 8_eco.routed
-set setup [worst max]
-set hold [worst min]
-set report [open $build/reports/8_eco.change.rpt w]
-puts $report [format "routed: setup %.1f ps, hold %.1f ps over the corners" $setup $hold]
-close $report
-
-if {$setup >= $eco_setup_floor_ps && $hold >= $eco_hold_floor_ps} {
-  set report [open $build/reports/8_eco.change.rpt a]
-  puts $report "no change: both within their floors"
-  close $report
-  puts [exec cat $build/reports/8_eco.change.rpt]
-  write_db $build/8_eco.odb
-  exit
-}
+set routed_setup [worst max]
+set routed_hold [worst min]
 
-# each net's pins and each cell's master, to find what the repair changed
+# each net's pins and each cell's master, to find what the recovery and the repair changed
 set block [ord::get_db_block]
 proc net_pins {net} {
   return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
@@ -55,9 +43,28 @@ foreach inst [$block getInsts] {
   dict set masters_before [$inst getName] [[$inst getMaster] getName]
 }
 
+global_route -start_incremental
+source $::env(FLOW_DIR)/area_recover.tcl
+
+set setup [worst max]
+set hold [worst min]
+set report [open $build/reports/8_eco.change.rpt w]
+puts $report [format "routed: setup %.1f ps, hold %.1f ps over the corners" $routed_setup $routed_hold]
+puts $report $recover_line
+puts $report [format "recovered: setup %.1f ps, hold %.1f ps over the corners, merged nets estimated" $setup $hold]
+close $report
+
+if {!$recover_changes && $setup >= $eco_setup_floor_ps && $hold >= $eco_hold_floor_ps} {
+  set report [open $build/reports/8_eco.change.rpt a]
+  puts $report "no change: both within their floors"
+  close $report
+  puts [exec cat $build/reports/8_eco.change.rpt]
+  write_db $build/8_eco.odb
+  exit
+}
+
 # repair with routed parasitics; buffer removal and cloning stay off, so that every change is a
 # new buffer or a resized cell
-global_route -start_incremental
 repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $max_repair_utilization
 repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_utilization $max_repair_utilization \
   -skip_buffer_removal -skip_gate_cloning
diff --git a/flow/settings/eco.tcl b/flow/settings/eco.tcl
index e183f13..dfae454 100644
--- a/flow/settings/eco.tcl
+++ b/flow/settings/eco.tcl
@@ -7,3 +7,12 @@ set eco_padding_sites 0
 # pimc_t2's hold buffers in its receive delay line left pins without access in the incremental
 # route of two passes, so its ECO routes the whole design again; pimc's routes only what changed
 set eco_full_route [expr {$design eq "pimc_t2"}]
+
+# area recovery on the routed database, ahead of the timing repair
+set recover_buffer_pattern place*
+set recover_candidate_slack_ps 40
+set recover_setup_slack_ps 30
+set recover_hold_slack_ps 10
+set recover_max_slew_ps 150
+set recover_max_fanout 24
+set recover_tie_fanout 8
