yosys -import
foreach stage {common synth} {
  source $::env(FLOW_DIR)/settings/$stage.tcl
}

set build $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set seq_lib $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/${macro_master}.lib

set cell_libs {}
foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $build/lib/asap7sc7p5t_${group}_${flavour}VT_SS_*.lib]
  }
}

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $seq_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

# elaboration
read_slang -D SYNTHESIS --ignore-assertions --best-effort-hierarchy --top $design --blackboxed-module $macro_master {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, kept hierarchical so that ABC maps one module at a time
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# register names follow the RTL
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# flip-flops stay DFFHQN so that scan can swap them
dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

# combinational mapping
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $synth_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
set libs {}
foreach lib $cell_libs {
  lappend libs -liberty $lib
}
# ABC crashes on one flavour alone (segmentation fault in the mapper), so it maps
# with all three and every cell then moves to its twin in the base flavour.
# the stock script's fraig and scorr passes take tens of minutes on the multiplier arrays
abc -D $synth_period_ps -script $::env(FLOW_DIR)/abc_speed.script {*}$libs {*}$dont_use
foreach lib $cell_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {-> cell} [regexp -all -inline {cell \((\w+)_ASAP7_75t_(?:R|SL)\)} $text] {
    chtype -map ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_$base_flavour
    chtype -map ${cell}_ASAP7_75t_SL ${cell}_ASAP7_75t_$base_flavour
  }
}

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean -purge

# reports
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$libs -liberty $seq_lib -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
