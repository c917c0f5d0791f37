=====================================================
Run 21: area recovery on the routed database
=====================================================

Run 21 takes run 17's routed database of ``pimc`` through the timing ECO with the area recovery
of ``flow/area_recover.tcl`` at its start, then through the final stage, with 4 threads. The
utilization check passes at 55.99%, but the slow corner ends at -11.6 ps of setup slack, so the
settings are not fit for a release and the step is not part of the flow.

The step and its settings are ``eco/area_recover.patch``, outside the build and CI. It applies
with ``patch -p1`` at commit d4abcd4 and adds ``flow/area_recover.tcl``, which ``flow/eco.tcl``
then sources after ``global_route -start_incremental``. The run copied run 17's ``8_route.odb``
and ``lib/`` into an empty build folder and ran ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and
``flow/finish.tcl`` with ``BUILD_DIR=build/pimc``, ``SDC_FILE=constraints/pimc_flow.sdc`` and
``THREADS=4``, then ``scripts/check_utilization.tcl`` on the final database.

.. image:: 21_layout.png

Method
======

Every placement buffer whose driver has at least 40 ps of setup slack through it, read from the
timing graph with routed parasitics at both corners, is tried in order of that slack. Its loads
move to the driver, the merged net gets the extracted wire capacitance of both nets as a lumped
load, and the move stays only if the driver keeps 30 ps of setup slack through it, its hold slack
stays at 10 ps or no worse than before, its slew stays under 150 ps and the merged net has 24 loads
or fewer. The tie-high cells of the write masks are shared by eight neighbouring pins, and cells
whose outputs drive nothing are removed. The ECO's hold and setup repair and its incremental route
follow in the same session.

Results
=======

::

    area recovery: 2524 placement buffers removed (189.1 um2), 587 kept by setup, 16 by hold,
    312 by slew, 233 by fanout; 12 unloaded cells removed (0.6 um2); 224 tie cells merged (9.8 um2)
    103 buffers added, 0 cells resized, 2702 nets routed again, 0 retries
    router violations 0
    slow: setup wns -11.6 ps, tns -29.4 ps; hold wns 23.0 ps, tns 0.0 ps
    fast: setup wns 246.5 ps, tns 0.0 ps; hold wns 5.5 ps, tns 0.0 ps

=====================  ==========  ==========
figure                 run 17      run 21
=====================  ==========  ==========
utilization            57.10%      55.99%
cells                  71,599      68,837
setup, slow            +14.2 ps    -11.6 ps
hold, fast             +5.8 ps     +5.5 ps
router violations      0           0
slew, cap, fanout      0           0
=====================  ==========  ==========

The vt, floorplan and fanout checks pass on the final database (fanout worst 24 sinks). The ECO
stage took 2,324 s, of which the recovery took 258 s and the detailed route most of the rest
(5,058 violations after its first iteration, none after its fourth).

Cause of the setup miss
=======================

The worst path runs through ``_093713_`` (NAND2x2), which drives 4.7 fF in 114.0 ps with an output
slew of 76.9 ps after one of its placement buffers was removed. The lumped estimate used for the
selection has no wire resistance, so a merged net routed longer than the two nets it replaced is
slower than the estimate. The estimate of the whole design right after the recovery also read
-315.2 ps, while the repair that followed found no setup violation; that reading was not
explained. Not run: tighter selection margins, an estimate with wire resistance (global route
parasitics of the merged nets) before a move is kept, and the derivative ``pimc_t2``.
