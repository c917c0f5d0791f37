# derivative pimc_t2: make appends this file to each stage's settings in the derivative's flow
# folder (t2-flow), so that the same stage scripts build it with these values in place of pimc's
set design pimc_t2

# outline derived by the floorplan stage from the synthesis of the RTL frozen after the trial
# placement (72,000 cells), and frozen with it
set frozen_die {187.056 116.910}
set frozen_core {184.356 114.210}

# hold repair at clock tree and global route aims 25 ps above the hold target in place of 10.
# Extracted hold at FF came out about 15 ps below the global-route estimate on the receive delay
# line, and the hold buffers the routed ECO added there left a pin without access.
set hold_margin_ps 25
