set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
