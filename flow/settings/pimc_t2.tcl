# derivative pimc_t2: make appends this file to each stage's settings in the derivative's flow
# folder (t2-flow), so that the same stage scripts build it with these values in place of pimc's
set design pimc_t2

# outline derived by the floorplan stage from the synthesis of the RTL frozen after the trial
# placement (72,000 cells), and frozen with it
set frozen_die {187.056 116.910}
set frozen_core {184.356 114.210}

# the timing ECO places its buffers with one free site to either side. In the first pass the 93
# hold buffers it put among the receive delay line's flip-flops left a scan enable pin without
# access, and the incremental route ended with 252 violations.
set eco_padding_sites 1

# the incremental global router stopped pimc_t2's repair at the global-route stage with a usage
# count wrapped below zero (GRT-0229, usage 65535), so its repair runs on the placement estimate
# and the design is routed again afterwards. The offset is the worst path's difference between the
# two estimates on the tree's database of run 24: setup -14.1 ps on the placement estimate and
# -38.2 ps on global routes.
set route_repair_parasitics placement
set route_placement_estimate_offset_ps 24

# The area recovery has run only inside the incremental router's session, which pimc_t2's ECO no
# longer starts (eco_full_route), so its ECO runs without the recovery, as in run 22. In run 24
# the recovery removed 1,389 placement buffers and merged 224 ties (113.2 um2 of a 294.5 um2 goal),
# which leaves pimc_t2 outside the utilization target either way.
set eco_area_recovery 0

# In run 24 a resized register of pimc_t2 found no site among the locked cells (DPL-0036), so the
# decap cells move in its ECO's legalization.
set eco_move_decap 1

# The ECO repairs pimc_t2 on the placement estimate ahead of routing every net again. In run 24
# its worst endpoint went from +5.1 ps of setup on that estimate to -5.8 ps on the extracted routes
# (scan_in[0] to u_csr.coef_index[0]_reg), so its setup margin adds the 10.9 ps between the two.
set eco_setup_margin_ps 16
