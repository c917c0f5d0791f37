# the slow corner alone unless a stage lists corners as name and process pairs
if {![info exists liberty_corners]} {
  set liberty_corners {}
}
if {[llength $liberty_corners]} {
  define_corners {*}[dict keys $liberty_corners]
}

foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $::env(BUILD_DIR)/lib/asap7sc7p5t_${group}_${flavour}VT_SS_*.lib] {
      if {![llength $liberty_corners]} {
        read_liberty $lib
      }
      dict for {corner process} $liberty_corners {
        read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
      }
    }
  }
}

# the macro has one view, derated in the SDC
if {![llength $liberty_corners]} {
  read_liberty $lib_dir/${macro_master}.lib
}
dict for {corner process} $liberty_corners {
  read_liberty -corner $corner $lib_dir/${macro_master}.lib
}
