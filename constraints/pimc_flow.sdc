source [file join [file dirname [info script]] pimc_func.sdc]

# scan enable free for the flow, so that it gets a buffer tree and shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# The register port's crossings keep their hold checks in the flow. Shift mode drives both clock
# ports from one tester clock, and the two functional clocks share the edge at time zero, so the
# hold check that the flow sees on these paths is the one that shift mode makes.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The lockup latch hands chain 0 from its cfg_clk flip-flops to its first clk flip-flop. Only the
# shift mode uses that path, and there the latch opens on the falling edge of the one tester
# clock, half a shift period away from every rising clk edge. The flow would time it against
# the clk edge that the functional periods put under that falling edge, so its hold check is
# dropped here; the shift mode's constraints keep it.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -hold -through $lockup_outputs -to [get_clocks clk]
}
