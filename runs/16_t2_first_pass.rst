=====================================================
Run 16: first full pass of the derivative pimc_t2
=====================================================

Run 16 takes ``pimc_t2`` from run 15's frozen placement (commit 6c9a3a9) through the clock tree,
global and detailed routing and the timing ECO, in ``build/pimc_t2`` with 7 threads. It stopped
in the ECO, so there is no final database, GDS or sign-off run of the derivative yet.

::

    6_cts: 752 s       utilization 56.36%, setup wns -0.7 ps; hold 19.5 ps SS, 5.8 ps FF
    7_grt: 981 s       utilization 56.50%, decap 18.86%, setup wns -4.0 ps; hold 13.9 ps SS, 8.5 ps FF
                       overflow 0 on every layer, wire length 397,682 um
    8_route: 3274 s    router violations 0, unrouted nets 0
    8_eco_extract: 32 s
    8_eco              extracted: setup 16.5 ps at SS, hold 7.7 ps SS, -6.6 ps FF (79 endpoints)
                       93 hold buffers added, 186 nets routed again, 2 retries
                       router violations 252
                       Error: eco.tcl, 154 252 router violations after the change

The routed database met setup at SS with 16.5 ps and missed hold at FF by 6.6 ps on 79 endpoints.
The ECO inserted 93 hold buffers, and its incremental detailed route stopped on DRT-1231 (a pin
without access point, ``rx_delay[0][469]_reg/SE``); the retry that strips the wires of those nets
and routes again ended with 252 violations, and the ECO script fails on any. Not run: finish, GDS,
views, ``signoff run signoff/pimc_t2.toml``, and the own scripts on the final database.
