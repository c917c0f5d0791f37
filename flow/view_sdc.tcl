foreach stage {common synth floorplan pdn place cts route finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/9_final.odb
source $::env(FLOW_DIR)/liberty.tcl
foreach corner [dict keys $liberty_corners] {
  read_spef -corner $corner $build/views/$design.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# hand-off copy
# The committed text is kept with its comments, so that every exception keeps its reason. The
# port budgets' reference to the mean clock arrival, which the sign-off helper finds at run time,
# is replaced by the register clock pin that it chose on this database.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file

regsub {\n+source /opt/signoff/sdc\.tcl\n} $text "\n" text
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n *(set_propagated_clock \[all_clocks\])\n\}} \
  $text {\1} text
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set reference [at_mean_arrival $clock]
  if {[lindex $reference 2] ne "-reference_pin"} {
    error "$clock has no propagated arrival on this database"
  }
  set pin [get_full_name [lindex $reference 3]]
  set text [string map [list "\[at_mean_arrival $clock\]" \
    "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text line]} {
  error "unresolved sign-off helper in the hand-off SDC: $line"
}

set output [open $build/views/[file tail $::env(VIEW_SDC)] w]
puts $output "# written by flow/view_sdc.tcl from $::env(VIEW_SDC) on the final database"
puts -nonewline $output $text
close $output
