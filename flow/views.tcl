foreach stage {common synth floorplan pdn place cts route finish} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}
source $::env(FLOW_DIR)/physical.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/views

read_db $build/9_final.odb
source $::env(FLOW_DIR)/liberty.tcl

# netlists: timing without taps, fill and decap, LVS with every cell and the supplies
write_verilog -remove_cells [physical_only_masters] $build/views/$design.v
write_verilog -include_pwr_gnd $build/views/${design}_lvs.v

# abstract
# The writer's obstructions end at the highest shape, below the top edge, and cover only the
# layers it finds. They are replaced by the whole outline on M1 to M8, so that the top level
# routes nothing through the block on the signal layers or across its M8 mesh. M9 keeps only
# the supply pins.
set lef $build/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "  END\n"
set file [open $lef]
set text [read $file]
close $file
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "no OBS section in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/views/$design.spef
