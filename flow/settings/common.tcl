set design pimc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavours {L R SL}
set base_flavour L
set macro_master fakeregfile_128x64
set chain_stages 20
set chain_units {u_farrow u_basis u_fir}
