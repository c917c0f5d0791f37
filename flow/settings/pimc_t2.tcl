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
