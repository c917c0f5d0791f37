include = "signoff/pimc_eco.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/pimc_eco/1_synth.v"
odb = "build/pimc_eco/9_final.odb"
gds = "build/pimc_eco/9_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the cfg_clk flip-flops at the head of scan chain 0 and its clk flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_reg"]
modes = ["func"]
reason = "core reset port, asserted and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta_reg"]
modes = ["func"]
reason = "register port reset, asserted and released through a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_reg", "u_csr.done_reg"]
reason = "request level of the register port into clk and done level back into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.address[*]_reg", "u_csr.coef_index[*]_reg", "u_csr.coef_wdata[*]_reg", "u_csr.write_reg", "u_csr.write_data[*]_reg"]
reason = "access held on cfg_clk from the request until done, and read on clk only once the request synchronizer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_read_data[*]_reg"]
to = ["u_csr.csr_rdata[*]_reg"]
reason = "read data held on clk from done, and captured on cfg_clk only once the done synchronizer has passed it"

[power]
workload = "test=workload"

[frozen]
start = "build/pimc/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the 27 decap cells that the patch takes out where its scan flip-flops need the sites are not
# listed: [frozen] counts no decap as a start cell, and an except entry for one fails as matching
# no change (run 12); flow/bypass_patch.tcl names them in 8_patch.rpt
except = ["bypass_clock_buffer", "u_fir.stage20_out*", "u_csr.bypass_reg"]
reason = "the bypass patch adds one clock buffer beside an ungated leaf of the clk tree, and the 32 output flip-flops and the CONTROL bit that it clocks are new sinks of that tree"

# the changed RTL's synthesis adds 131 cells to release 1.0's 60,588; the patch may take half as many
# again for the buffers that its repair adds
[[goal]]
figure = "cells_added"
max = 196

[[goal]]
figure = "cells_moved"
max = 0
