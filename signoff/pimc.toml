include = "signoff/pimc.limits.toml"
design = "design.json"

[files]
synth = "build/pimc/1_synth.v"
odb = "build/pimc/6_final.odb"
gds = "build/pimc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after synthesis"

[power]
workload = "test=workload"
