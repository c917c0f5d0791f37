source [file join [file dirname [info script]] pimc_func.sdc]

# scan enable free for the flow, so that it gets a buffer tree and shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# The register port's crossings keep their hold checks in the flow. Shift mode drives both clock
# ports from one tester clock, and the two functional clocks share the edge at time zero, so the
# hold check that the flow sees on these paths is the one that shift mode makes.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
