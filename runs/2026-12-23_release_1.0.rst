Release 1.0: make signoff with the release bars on a fresh clone
=================================================================

Release 1.0 is commit b5b458d. This record covers the one run that signs it off: every level of the frozen build and of the ECO build rebuilt from an empty build folder, sign-off of all five configurations under ``--release``, and the project's checks of both builds with their bad cases.

The run
-------

- Source: a fresh clone of commit b5b458d in a folder beside the project's checkout, so that sign-off's lock check could compare the locked limits. Its build folder was a link to an empty folder on the cache disk.
- Command: ``make -j 8 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 LAYOUT_CPUS=0-14``, on a machine of 15 cores and 47 GB.
- Started at 22:22 UTC on 2026-12-23 and ended at 00:18 UTC on 2026-12-24 (116 minutes). Memory in use, read a few times during the run, was at most 21 GB.
- The layout runs use a fixed count of router threads, so they repeat exactly. Under ``--release``, sign-off compares each figure with ``runs/signoff.csv`` within 2% and writes nothing. The three partitions' sign-off runs went side by side, then the two tops, and the checks of both builds ran beside them.

An earlier release run of the same commit, in a clone outside the project's folder, was ended by a restart of the machine before its tops had finished. Its lane and map-cache had passed with the lock check not applicable, because that clone could not see the locked limits. It is not counted.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - not applicable
   * - ``signoff/ovp_lane.toml``
     - SIGNOFF PASS (release)
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/ovp_map_cache.toml``
     - SIGNOFF PASS (release)
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/taiko_ovp.toml``
     - SIGNOFF PASS (release)
     - 30
     - frozen, antenna, rebuilt, faults
   * - ``signoff/ovp_lane_eco.toml``
     - SIGNOFF PASS (release)
     - 30
     - antenna, rebuilt, levels, faults
   * - ``signoff/taiko_ovp_eco.toml``
     - SIGNOFF PASS (release)
     - 31
     - antenna, rebuilt, faults

Sign-off's reasons for the checks that were not applicable: antenna, "the kit has no antenna rules"; rebuilt, "no [[rebuilt]] view is listed"; faults, "no [[fault]] is listed for this run"; levels, at a partition, "no macro is a hardened block with a gds and no netlist". The lock check passed in every configuration.

Figures
-------

The last two lines of each sign-off run, as the run printed them (excerpt of the run's log):

::

    figures: bench_mpps=500 bench_lookup_latency_cycles=8 bench_cycles=25402 synth_cells=9786 die_area_um2=23674 core_area_um2=23340 cell_area_um2=2356.9 wire_length_um=3.6651e+05 power_mw=68.46 period_ns=1 setup_slack_ns=0.031896 hold_slack_ns=0.008908 timed_endpoints=15481 exceptions=10 excepted_endpoints=4646 max_delays_ns=1.7
    SIGNOFF PASS ovp_map_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_mpps=125 synth_cells=27449 die_area_um2=15212 core_area_um2=14947 cell_area_um2=6457.6 wire_length_um=3.3019e+05 power_mw=27.789 period_ns=1 setup_slack_ns=0.019163 hold_slack_ns=0.005864 timed_endpoints=41936 exceptions=10 excepted_endpoints=4362 max_delays_ns=1.7
    SIGNOFF PASS ovp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_mpps=125 bench_drop_stream_mpps=125 bench_drops_counted=70002 synth_cells=27834 die_area_um2=15212 core_area_um2=14947 cell_area_um2=6513.5 wire_length_um=3.3579e+05 power_mw=27.687 period_ns=1 setup_slack_ns=0.001624 hold_slack_ns=0.003762 timed_endpoints=42094 exceptions=10 excepted_endpoints=4438 max_delays_ns=1.7
    SIGNOFF PASS ovp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: bench_mpps=500 bench_latency_cycles=25 synth_cells=17255 die_area_um2=1.0306e+05 core_area_um2=39243 cell_area_um2=4145.7 wire_length_um=2.4534e+05 power_mw=190.29 period_ns=1 setup_slack_ns=0.079148 hold_slack_ns=0.014051 timed_endpoints=25771 exceptions=10 excepted_endpoints=1286 max_delays_ns=1
    SIGNOFF PASS taiko_ovp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_mpps=500 bench_latency_cycles=25 synth_cells=17255 die_area_um2=1.0306e+05 core_area_um2=39243 cell_area_um2=4145.7 wire_length_um=2.4534e+05 power_mw=189.86 period_ns=1 setup_slack_ns=0.079148 hold_slack_ns=0.014051 timed_endpoints=25771 exceptions=10 excepted_endpoints=1286 max_delays_ns=1
    SIGNOFF PASS taiko_ovp_eco: 31 passed; not applicable: antenna, rebuilt, faults


.. list-table:: Sign-off figures (setup at SS with 5% OCV and 30 ps of uncertainty, hold at FF, power at TT)
   :header-rows: 1

   * - figure
     - lane
     - map-cache
     - top
     - ECO lane
     - ECO top
   * - setup, hold ps
     - +19.2, +5.9
     - +31.9, +8.9
     - +79.1, +14.1
     - +1.6, +3.8
     - +79.1, +14.1
   * - die area um2
     - 15,211.8
     - 23,674.1
     - 103,055.6
     - 15,211.8
     - 103,055.6
   * - IR drop, VDD
     - 0.430%
     - 0.304%
     - 1.256%
     - 0.430%
     - 1.255%
   * - power mW
     - 27.79
     - 68.46
     - 190.29
     - 27.69
     - 189.86
   * - cells at synthesis
     - 27,449
     - 9,786
     - 17,255
     - 27,834
     - 17,255
   * - coverage, lines and branches
     - 100%, 99.56%
     - 98.62%, 97.59%
     - 99.25%, 99.32%
     - 100%, 99.18%
     - 99.28%, 99.35%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20
   * - bench throughput Mpps
     - 125
     - 500
     - 500, latency 25 cycles
     - 125 (125 on the drop stream, 70,002 drops counted)
     - 500, latency 25 cycles

Repeatability
-------------

The frozen levels came out as in the run of commit 3432e5d (``2026-12-23_closure_overflow_margins.rst``): the same cells at synthesis, the same flow figures in ``final.rpt`` (lane +21.5 ps and +7.5 ps, map-cache +24.0 ps and +13.6 ps, top +92.8 ps and +14.6 ps), the same overflow (0, 0, 0, 0, 1, 1) and the same sign-off slack. This is the run record that shows the frozen lane unchanged after the ECO work landed: 27,449 cells at synthesis, +21.5 ps routed in the flow and +19.2 ps at sign-off, as before the ECO.

The ECO lane came out as in its record (``2026-12-23_eco_closure.rst``): 569 cells added, 76 removed, 618 resized and 267 moved, 466 nets with changed pins, +2.9 ps and +4.2 ps in the flow, and no DRC marker.

Project checks
--------------

``make checks checks-bad`` on the frozen build and ``make checks-eco`` on the ECO build ran inside the same command, and every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - frozen build
     - ECO build
   * - scan shift
     - lane 9,552 and 586 flops; map-cache 2,454 and 586; top's chains and the partitions' pass-through
     - ECO lane 9,591 and 586 flops, the first returned inverted as its odd length requires; top as frozen
   * - four-state reset, control outputs known from the 4th edge
     - lane, map-cache, top
     - ECO lane and top, on the patched RTL
   * - clock insertion and skew at SS and FF
     - every sink within the band at every level
     - the same
   * - SLVT share
     - 0% at every level
     - 0%
   * - outlines and channels
     - lane 58.5%, aspect 1.001; map-cache 57.2%, 1.296; channels 9.774, 9.986 and 9.994 um
     - top's channels as frozen
   * - lookup links
     - 28 links, 704 bits, longest chain 4 cells
     - the same
   * - flat timing, ``func`` and ``shift`` at SS and FF
     - setup +66.1 ps, hold +7.5 ps at worst (both in ``func``)
     - setup +20.4 ps (lane 2, ``u_egress.head[1]`` to ``u_egress.fields[125]``), hold +4.2 ps (lane 0, scan link into ``u_landing.occupied[2]``), both in ``func``
   * - frozen files of the ECO top
     -
     - 5 files equal to the frozen top's
   * - bad cases
     - all 8 rejected with their expected failures
     - ``check-frozen-bad`` rejected

After the run
-------------

These ran on the release run's build once it had finished, and rebuilt nothing:

- ``make handoff`` wrote the views of all five levels into ``build/handoff`` in about 2 minutes, with exit 0. The ECO top's LEF, netlist, SPEF at each corner, SDC of both modes and budgets are identical byte for byte to the frozen top's, and its timing views and GDS differ. The ECO lane's LEF is identical to the frozen lane's.
- ``make equiv-ovp_lane_eco EQUIV_NETLIST=build/ovp_lane_eco/final/final.v``: the ECO lane's final netlist is equivalent to the patched RTL (exit 0, ``tools/README.rst``, Late change).
- The placed timing of each level in ``func`` (``flow/mode_timing.tcl``): lane +0.5 ps, map-cache -57.0 ps (TNS -210.6 ps), top +39.5 ps, as in the run of commit 3432e5d. In ``shift``: +225.4, +214.9 and +17.6 ps.


Continuous integration
----------------------

``.ci/run`` ran on a fresh clone of commit 7af0857, which differs from the release commit in documents only, with an empty build folder and an empty HOME. It passed all 8 items (``ci: 8 passed, 0 failed``) in 922 s of wall time on 15 cores, inside the 20-minute aim: the three frozen levels' benches, coverage and mutants, the lock, design and patched benches of both ECO configurations (the ECO lane's bench alone took 508 s), the placed lane's floorplan and scan check with its bad case, the placed lane's equivalence, and the early sign-off of every level. A second run on a fresh clone of commit 6cf4896, after the tool row was added to ``signoff/pending``, passed all 8 items in 914 s.

Open
----

``signoff/pending`` was empty at the release commit. Commit 5843897 adds one tool row, which no sign-off check reads: sign-off refuses the ECO top's frozen start layout because it equals the final one (``frozen.start is the final layout itself``, seen again with signoff 1.6d on the release run's build), and ``make check-frozen-taiko_ovp_eco`` stands in. ``signoff run signoff/taiko_ovp_eco.toml --release -j 8`` on the release run's build at commit 5843897, with that row in place, gave ``SIGNOFF PASS taiko_ovp_eco: 31 passed; not applicable: antenna, rebuilt, faults`` again, with the same figures, in 33 minutes. What stays open is listed in the README's status table: the ECO lane's thin margins (+1.6 ps setup, +3.8 ps hold), the ECO top's placement held by the project's byte compare in place of sign-off's frozen table, the top's one M7 overflow edge, the map-cache's placed WNS of -57.0 ps against the -50 ps bound, the surviving mutants, and the cell count over the plan.
