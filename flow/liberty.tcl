foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $::env(BUILD_DIR)/lib/asap7sc7p5t_${group}_${flavour}VT_SS_*.lib] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/${macro_master}.lib
