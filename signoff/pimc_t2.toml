include = "signoff/pimc_t2.limits.toml"
design = "build/t2/design.json"

[files]
synth = "build/pimc_t2/1_synth.v"
odb = "build/pimc_t2/9_final.odb"
gds = "build/pimc_t2/9_final.gds"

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
