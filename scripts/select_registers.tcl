yosys -import

# clock gate cell and macro as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeregfile_128x64.lib

# elaboration as in synthesis
read_slang -D SYNTHESIS --ignore-assertions --best-effort-hierarchy --top $::env(SELECT_TOP) --blackboxed-module fakeregfile_128x64 {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(SELECT_TOP)

# synthesis up to its technology mapping, with multipliers kept whole
synth -top $::env(SELECT_TOP) -noabc -noalumacc -run begin:fine
opt -fast -full
memory_map
opt -full

# register names as synthesis writes them
simplemap t:\$*dff* t:\$*dlatch*
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

flatten
opt_clean
write_json $::env(SELECT_NETLIST)
