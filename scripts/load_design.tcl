set platform_dir $::env(FLOW_HOME)/platforms/asap7
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
  puts "FAIL: $input does not exist"
  exit 1
}

switch [file extension $input] {
  .odb {
    read_db $input
  }
  .def - .v {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    if {[file extension $input] eq ".def"} {
      read_def $input
    } else {
      read_verilog $input
      link_design [file rootname [file tail $input]]
    }
  }
  default {
    puts "FAIL: $input is neither a database, a DEF nor a netlist"
    exit 1
  }
}

proc read_timing_views {} {
  global platform_dir
  foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}
