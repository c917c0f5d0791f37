====
Runs
====

Each run of the flow that decided something has a record here. Setup is at the SS corner with
5% OCV and 30 ps uncertainty. Runs 01 to 03 stop at placement, with ideal clocks and placement
parasitics, so hold, overflow and DRC are not measured. Run 04 builds the clock tree and the
global route on run 02's placement, and its hold column is the worse of SS and FF. Run 05 is
the first placement with scan chains, and its outline growth was still 1.11. Run 06 is the
first routed database, and its figures are the whole sign-off run's, with extracted parasitics,
in the func mode; its shift-mode hold misses are in its record. Run 07 is an ECO on run 06's
routed database that stopped in detailed routing.

=====  =======  ============  =========  ==========  ====  ========  ===  ==========  ============  ================================
run    commit   stage         WNS ps     TNS ps      hold  overflow  DRC  cells       utilization   record
=====  =======  ============  =========  ==========  ====  ========  ===  ==========  ============  ================================
01     c6218f0  detail place  -1.1       -7.3        --    --        --   73,460      59.28%        ``01_first_placement.rst``
02     fb1990e  detail place  0.9        0.0         --    --        --   73,258      55.58%        ``02_sized_outline.rst``
03     601b7e5  detail place  -0.1       -0.1        --    --        --   73,585      55.49%        ``03_fanout_copies.rst``
04     e333ce2  global route  -43.8      -10857.5    8.6   0         --   74,284      56.48%        ``04_clock_tree.rst``
05     00a1d83  detail place  0.8        0.0         --    --        --   68,968      54.58%        ``05_scan_chains.rst``
06     1b459ef  routed        16.7       0.0         6.3   0         0    70,665      56.65%        ``06_first_routed.rst``
07     ef5f722  ECO           --         --          --    --        --   --          --            ``07_clock_eco.rst``
08     128d8ba  routed        16.1       0.0         -3.2  0         0    70,707      56.66%        ``08_clean_build.rst``
09     57f67cf  ECO, routed   16.1       0.0         7.8   0         0    70,784      56.69%        ``09_timing_eco.rst``
10     6ddaec9  routed        15.1       0.0         5.7   0         0    71,041      56.85%        ``10_release.rst``
11     a863174  bypass ECO    15.1       0.0         0.3   0         0    71,230      57.00%        ``11_bypass.rst``
12     f2d13d3  bypass ECO    15.1       0.0         2.6   0         0    71,235      57.01%        ``12_hold_margin.rst``
13     a505e23  bypass ECO    15.1       0.0         2.4   0         0    71,189      56.98%        ``13_scan_strings.rst``
14     8035236  release 1.1   15.1       0.0         2.4   0         0    71,189      56.98%        ``14_release.rst``
15     6c9a3a9  detail place  10.0       0.0         --    --        --   80,721      55.23%        ``15_t2_trial_placement.rst``
16     2d7c5be  ECO, failed   16.5       0.0         -6.6  0         252  --          56.50%        ``16_t2_first_pass.rst``
17     d087ab9  release 1.2   14.2       0.0         5.8   0         0    71,599      57.10%        ``17_release_1_2.rst``
18     d846001  routed        1.3        0.0         5.0   0         0    85,154      57.51%        ``18_t2_second_pass.rst``
19     738aa83  trials        --         --          --    --        --   --          57.05% grt    ``19_utilization_trials.rst``
20     e394c57  make signoff  14.2       0.0         5.8   0         0    71,599      57.10%        ``20_make_signoff.rst``
20t2   e394c57  make signoff  12.9       0.0         7.5   0         0    85,246      57.70%        ``20_make_signoff.rst``
21     d4abcd4  ECO, routed   -11.6      -29.4       5.5   --        0    68,837      55.99%        ``21_area_recovery.rst``
22     d4abcd4  make signoff  14.2       0.0         5.8   0         0    71,599      57.10%        ``22_make_signoff.rst``
22t2   d4abcd4  make signoff  10.1       0.0         6.2   0         0    84,298      57.24%        ``22_make_signoff.rst``
23     56a2425  ECO, routed   14.3       0.0         6.0   --        0    70,164      56.54%        ``23_area_recovery.rst``
24     8d6ec0c  make signoff  17.5       0.0         9.9   0         0    70,244      56.88%        ``24_make_signoff.rst``
24t2   ed6ee67  ECO, routed   -5.8       -5.8        6.4   0         0    85,672      57.93%        ``24_make_signoff.rst``
25     f914aab  make signoff  16.8       0.0         8.2   0         0    70,456      56.99%        ``25_make_signoff.rst``
25t2   f914aab  make signoff  7.9        0.0         3.6   0         0    85,603      57.91%        ``25_make_signoff.rst``
=====  =======  ============  =========  ==========  ====  ========  ===  ==========  ============  ================================

Runs 15 and 16 build the derivative ``pimc_t2``, with two memory taps per term, in its own outline.
Run 15 is its trial placement, which froze its RTL and outline. Run 17 is release 1.2 of ``pimc``,
laid out from synthesis with the bypass and the branch-tag copies in its source. Run 18 is the
derivative's second pass, from its source with the update for memory taps. Run 19 is five trials
against the utilization miss on run 17's databases. Run 20 is one ``make signoff`` from a clean
checkout, with ``pimc`` (row 20) and ``pimc_t2`` (row 20t2). Run 24 is one ``make signoff`` from a
clean checkout of release 1.3, whose ``pimc`` lane passed (row 24) and whose derivative lane
stopped in global route on a tool error and was resumed by hand (row 24t2, the flow's final
report of the resumed lane, before its sign-off).

Cells count every placed instance but the taps and the macros; for runs 06, 08, 09 and 10 the count
is that of the routed database, before fill, and runs 10 and 11 leave out their decap. Run 11 is
release 1.1, the bypass patch on run 10's database rebuilt. Hold is the worst
over both modes and all corners.