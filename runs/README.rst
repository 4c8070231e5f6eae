Runs
====

Each row is one run that decided something, newest last. Setup is at SS with 5% OCV and 30 ps of uncertainty, hold at FF. Placed figures are in the ``func`` sign-off mode where the row says so, and otherwise in the flow's own mode, which leaves the test controls free. Overflow counts global-route markers after repair, and DRC the router's markers. Area is standard-cell area without fill. A record of each decision is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - f8ed507
     - map-cache
     - place
     - -141.0
     - -5,959
     -
     -
     -
     - 2,276 at synthesis
     - 2026-12-22_map_cache_address_path.rst
   * - 593e5a4
     - map-cache
     - place
     - +32.0
     - 0
     -
     -
     -
     -
     - 2026-12-22_map_cache_address_path.rst
   * - 73ad7b4
     - lane
     - final
     - -193.4
     - -83,569
     - +4.5
     - 0
     - 0
     - 6,479
     - 2026-12-22_lane_port_paths.rst
   * - 5290421
     - lane
     - final
     - +8.5
     - 0
     - +7.1
     - 5
     - 0
     -
     - 2026-12-22_lane_port_paths.rst
   * - ff384ca, rows only
     - top
     - final
     - -39.9
     -
     - +4.1
     - 160
     - 0
     -
     - 2026-12-22_top_channels.rst
   * - ff384ca
     - top
     - final
     - +24.7
     - 0
     - +12.1
     - 0
     - 0
     - 4,096
     - 2026-12-22_top_channels.rst
   * - 11473df
     - lane
     - place, ``func``
     - +4.3
     - 0
     -
     -
     -
     - 5,914
     - this table
   * - 11473df
     - lane
     - final
     - +21.9
     - 0
     - +6.1
     - 1
     - 0
     - 6,315
     - this table
   * - 11473df
     - map-cache
     - place, ``func``
     - -17.2
     - -80
     -
     -
     -
     - 2,092
     - this table
   * - 11473df
     - map-cache
     - final
     - +5.7
     - 0
     - +7.2
     - 16
     - 0
     - 2,312
     - this table
   * - 11473df
     - top
     - place, ``func``
     - +30.3
     - 0
     -
     -
     -
     - 3,377
     - this table
   * - 11473df
     - top
     - final
     - -20.3
     - -269
     - +10.5
     - 2
     - 0
     - 4,004
     - this table
   * - aa096c8
     - lane
     - final
     - +21.9
     - 0
     - +6.1
     - 1
     - 0
     - 6,315
     - 2026-12-23_freeze_outlines_drop.rst
   * - aa096c8
     - map-cache
     - place, ``func``
     - -73.8
     - -330
     -
     -
     -
     - 2,099
     - 2026-12-23_freeze_outlines_drop.rst
   * - aa096c8
     - map-cache
     - final
     - +3.0
     - 0
     - +8.6
     - 7
     - 0
     - 2,284
     - 2026-12-23_freeze_outlines_drop.rst
   * - aa096c8
     - top
     - place, ``func``
     - +22.8
     - 0
     -
     -
     -
     - 3,384
     - 2026-12-23_freeze_outlines_drop.rst
   * - aa096c8
     - top
     - final
     - +46.6
     - 0
     - +12.8
     - 2
     - 0
     - 3,893
     - 2026-12-23_freeze_outlines_drop.rst
   * - 3432e5d
     - lane
     - place, ``func``
     - +0.5
     - 0
     -
     -
     -
     -
     - 2026-12-23_closure_overflow_margins.rst
   * - 3432e5d
     - lane
     - final
     - +21.5
     - 0
     - +7.5
     - 0
     - 0
     - 6,458
     - 2026-12-23_closure_overflow_margins.rst
   * - 3432e5d
     - map-cache
     - place, ``func``
     - -57.0
     - -211
     -
     -
     -
     -
     - 2026-12-23_closure_overflow_margins.rst
   * - 3432e5d
     - map-cache
     - final
     - +24.0
     - 0
     - +13.6
     - 0
     - 0
     - 2,357
     - 2026-12-23_closure_overflow_margins.rst
   * - 3432e5d
     - top
     - place, ``func``
     - +39.5
     - 0
     -
     -
     -
     -
     - 2026-12-23_closure_overflow_margins.rst
   * - 3432e5d
     - top
     - final
     - +92.8
     - 0
     - +14.6
     - 1
     - 0
     - 4,146
     - 2026-12-23_closure_overflow_margins.rst
   * - fac24c3, trial
     - ECO lane
     - ECO final
     - +1.2
     -
     - +6.5
     - 0
     - 0
     - 6,504
     - 2026-12-23_eco_first_trials.rst
   * - 7d37311
     - ECO lane
     - ECO final
     - +2.9
     - 0
     - +4.2
     - 0
     - 0
     - 6,513
     - 2026-12-23_eco_closure.rst
   * - b5b458d, release 1.0
     - every level, frozen and ECO
     - sign-off, ``--release``
     -
     -
     -
     -
     -
     -
     - 2026-12-23_release_1.0.rst
   * - b5b458d RTL
     - surviving mutants of every level
     - equivalence proofs on the RTL
     -
     -
     -
     -
     -
     -
     - 2026-12-24_survivor_proofs.rst
   * - c04b9a7
     - top
     - final
     - +106.7
     - 0
     - +11.6
     - 0
     - 0
     - 3,907
     - 2026-12-24_top_overflow.rst
   * - e220895, release 1.1
     - every level, frozen and ECO
     - sign-off, ``--release``
     -
     -
     -
     -
     -
     -
     - 2026-12-24_release_1.1.rst
   * - 5036ba7
     - top with every partition, frozen and ECO, flat
     - final, release 1.1's layouts
     - +66.1, ECO +20.4
     - 0
     - +7.5, ECO +4.2
     -
     -
     -
     - 2026-12-24_shift_timing.rst
   * - ac5d485, release 1.2
     - every level, frozen and ECO
     - sign-off, ``--release``
     -
     -
     -
     -
     -
     -
     - 2026-12-24_release_1.2.rst
   * - 7316509
     - every level, frozen, ECO and the 1.1 GHz grade
     - benches, coverage and mutants; no layout
     -
     -
     -
     -
     -
     -
     - 2026-12-24_benches_both_periods.rst
   * - 7c491cf, grade
     - lane
     - final, sign-off
     - +21.5 (sign-off), +20.1 (``func``)
     - 0
     - +6.8 (sign-off), +7.8
     - 0, 0
     - 0
     - 6,521.5
     - 2026-12-25_grade_closure.rst
   * - 7c491cf, grade
     - map-cache
     - place
     - -136.9 (``func``)
     - -1,032
     -
     -
     -
     - 2,071.1
     - 2026-12-25_grade_closure.rst
   * - 7c491cf, grade
     - map-cache
     - final, sign-off
     - +15.5 (sign-off), +19.2 (``func``)
     - 0
     - +2.1 (sign-off), +6.5
     - 7, 6
     - 0
     - 2,375.0
     - 2026-12-25_grade_closure.rst
   * - 7c491cf, grade
     - top
     - final, sign-off
     - +101.4 (sign-off), +99.7 (``func``)
     - 0
     - +9.6 (sign-off), +10.2
     - 0, 0
     - 0
     -
     - 2026-12-25_grade_closure.rst
   * - f975fe0
     - lane
     - final
     - -13.5 (``func``)
     - -
     - +6.8
     - 3, 2
     - 0
     - -
     - 2026-12-25_sram_stand_in.rst
   * - f975fe0, grade
     - map-cache
     - final
     - -54.1 (``func``)
     - -
     - +5.8
     - 2, 0
     - 0
     - -
     - 2026-12-25_sram_stand_in.rst
   * - f975fe0
     - ECO lane
     - final
     - -60.2 (``func``)
     - -
     - +7.4
     - -
     - -
     - -
     - 2026-12-25_sram_stand_in.rst
   * - 9bcaba7, release 1.4
     - lane
     - final, sign-off
     - +20.6 (sign-off), +14.1 (``func``)
     - 0
     - +6.2 (sign-off), +6.4
     - 5, 0
     - 0
     - 6,434.4
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4
     - map-cache
     - final, sign-off
     - +14.3 (sign-off), +14.2 (``func``)
     - 0
     - +13.3 (sign-off), +13.4
     - 0, 5
     - 0
     - 2,384.7
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4
     - top
     - final, sign-off
     - +87.7 (sign-off), +80.2 (``func``)
     - 0
     - +13.1 (sign-off), +13.9
     - 0, 0
     - 0
     - 4,074.4
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4
     - ECO lane
     - final, sign-off
     - +7.0 (sign-off), +1.5 (``func``)
     - 0
     - +6.2 (sign-off), +6.2
     - -
     - 0
     - 6,473.3
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4, grade
     - lane
     - final, sign-off
     - +35.1 (sign-off), +31.9 (``func``)
     - 0
     - +5.6 (sign-off), +5.3
     - 1, 1
     - 0
     - 6,436.3
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4, grade
     - map-cache
     - final, sign-off
     - +12.3 (sign-off), +13.2 (``func``)
     - 0
     - +16.1 (sign-off), +15.1
     - 10, 4
     - 0
     - 2,374.8
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4, grade
     - top
     - final, sign-off
     - +103.8 (sign-off), +103.6 (``func``)
     - 0
     - +11.6 (sign-off), +12.6
     - 0, 0
     - 0
     - 3,881.9
     - 2026-12-25_release_1.4.rst
   * - 9bcaba7, release 1.4
     - ECO top
     - final, sign-off
     - +87.7 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 0, 0
     - 0
     - 4,074.4
     - 2026-12-25_release_1.4.rst

The rows of commit 11473df come from one rebuild of every level (``make final-taiko_ovp``, on 4 threads, about 5 minutes). Its final setup figures are in the flow's own mode. The map-cache's 16 overflow markers are single tracks around x 70 to 104 um, at the channel mouths of ways 1 and 2, and the router cleared them all. The top's two markers lie outside its channels.

The rows of commit aa096c8 come from one rebuild of every level on the frozen RTL and the fixed outlines (4 threads a run). The lane came out the same as at commit 11473df. The top's two overflow markers lie in the north and south channels, each one track over the adjusted capacity with free tracks beneath, and the router cleared both.

A rebuild of every level from an empty build folder on commit 75e4f7f gave every figure of the commit aa096c8 rows again, and is not listed twice (``2026-12-23_bumps_survivors.rst``).

The rows of commit 3432e5d come from the one ``make signoff`` run on a fresh clone (4 router threads a run), whose sign-off gave SIGNOFF PASS at every level. The placed rows were read from that run's layouts with ``flow/mode_timing.tcl``. The top's one overflow marker, on M7 at the map-cache's south edge, is explained in the record. The ECO row is the last of five trials of ``make eco-ovp_lane`` on the same frozen lane, in a scratch build, and is not signed off.

The ECO row of commit 7d37311 is the final ECO layout, signed off with ``--record`` (its figures are in commit 8a90c8f) and again in the release run, which repeated it exactly. The release row is the one ``make signoff`` with the release bars on a fresh clone, which gave SIGNOFF PASS on all five configurations. It repeated every figure of the commit 3432e5d rows and of the commit 7d37311 row, which are not listed twice. Its sign-off figures are in the record.

The survivor row holds no layout. It runs the equivalence proofs of the mutants that sign-off's release sample left, on the RTL of release 1.0 with the scripts of the later commits, and one lane bench run against the top's spare-key mutant.

The top's row of commit c04b9a7 is the one layout of the overflow fix, built with the make flow on the partitions of release 1.0, which came out byte-identical. Its first and repair route both have no overflow, and its sign-off gave +112.4 ps of setup and +10.7 ps of hold. The release 1.1 row is the one ``make signoff`` with the release bars on a fresh clone, which repeated that row and every partition's figure of release 1.0. Its final stage reports the budgets on the extracted tree (commit b3dd51e), so the lane's routed setup reads +18.5 ps and the map-cache's +29.9 ps there, on the same layouts as the rows of commit 3432e5d.

The flat row of this record holds no new layout. It is ``check-flat`` and the timing-view checks on the work build of release 1.1's layouts, with the clock gate views, the resets held in ``shift`` and the ungated hand-off references, and gives each build's worst figure over ``func`` and ``shift`` at SS and FF with every register clocked.

The release 1.2 row is the one ``make signoff`` with the release bars on a fresh clone, followed by ``make handoff``, both exiting 0. It gave SIGNOFF PASS on all five configurations, and every level's netlists, DEF and SPEF came out byte-identical to release 1.1's, so it repeated the release 1.1 row and the flat row of commit 5036ba7, which are not listed twice. Before it, the records of the top, the ECO lane and the ECO top were renewed with ``signoff run --only timing --record`` at commit 6676fd4.

The benches row holds no layout. It is the benches of every level revised to hold at 0.909 ns as well as 1.0 ns, run under sign-off at both periods with the function checks of every released configuration, and the reset runs of every bench at 13 core periods.

The grade rows are the 1.1 GHz grade's first pass at a 0.909 ns ``clk``, on 4 router threads a run. The map-cache's placed row is its first placement, before the setup repair of the placed cones that its settings then asked for, which brought its placed ``func`` WNS to -9.9 ps. The lane and the top were placed once, at +5.1 ps and +0.1 ps. Each finished level was signed off once with ``--record``.

The rows of commit f975fe0 are the first layouts with the SRAM stand-in, in the flow's final report, where three levels missed setup. The release 1.4 rows are the one run of ``make signoff signoff-fast`` with ``--record`` on a fresh clone, whose ECO lane and top were laid out again at commit 9bcaba7 and signed off by hand on the same build (the record says why). The ECO lane has no route stage of its own, so its overflow is not counted, and the ECO top's layout is the frozen top's.
