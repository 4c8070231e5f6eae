Release 1.3: the 1.1 GHz grade beside the released block, make signoff and make signoff-fast on a fresh clone
============================================================================================================

Release 1.3 is commit 930439d. It adds the 1.1 GHz grade, whose first pass is in ``runs/2026-12-25_grade_closure.rst``, and changes no source, constraint or layout of the five released configurations. The flow scripts gained a settings name for the grade (``SETTINGS``), a setup repair that only the grade's settings call, and a synthesis constraint name (``SYNTH_SDC``). These changed the input hashes of every released stage, so each released stage ran again; their netlists, DEF and SPEF came out byte-identical to release 1.2's, which ``make check-released`` now holds.

The run
-------

- Source: a fresh clone of commit 930439d beside the project's checkout, so that sign-off's lock check could compare the locked limits. Its build folder was a link to an empty folder on the cache disk.
- Commands: ``make -k -j 6 signoff signoff-fast SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 LAYOUT_CPUS=0-14``, then ``make -k -j 4 handoff handoff-fast LAYOUT_CPUS=0-14``, on a machine of 15 cores and 47 GB. One make runs both targets, so that the shared steps (the patched sources, the clock gate views, the hand-off sets) are made once.
- Started at 04:44 UTC on 2026-12-25. A CI run on a second fresh clone ran beside it, at a lower priority, for its first 64 minutes.
- Layout runs use 4 router threads each, so they repeat exactly. Under ``--release``, sign-off compares each figure with ``runs/signoff.csv`` within 2% and writes nothing.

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
   * - ``signoff/ovp_lane_fast.toml``
     - SIGNOFF PASS (release)
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/ovp_map_cache_fast.toml``
     - SIGNOFF PASS (release)
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/taiko_ovp_fast.toml``
     - SIGNOFF PASS (release)
     - 30
     - frozen, antenna, rebuilt, faults

The eight sign-offs ended by 07:59 UTC, 195 minutes after the start. Every ``record`` check passed, so every figure lies within 2% of ``runs/signoff.csv``. The grade's figures repeated the first pass exactly::

    ovp_map_cache_fast  bench_mpps=550 bench_lookup_latency_cycles=7 power_mw=74.942 period_ns=0.909 setup_slack_ns=0.015477 hold_slack_ns=0.002109
    ovp_map_cache       bench_mpps=500 bench_lookup_latency_cycles=8 power_mw=68.437 period_ns=1 setup_slack_ns=0.031896 hold_slack_ns=0.008908
    ovp_lane            bench_mpps=125 power_mw=27.823 period_ns=1 setup_slack_ns=0.019163 hold_slack_ns=0.005864

Project checks
--------------

- ``check-released``: ``PASS released: all 21 files equal the record``, and its bad case, a build with the map-cache's netlist changed by one line, was rejected (``FAIL released: ... ovp_map_cache/synth/synth.v differs from the record``).
- The released block's checks (``make checks``, ``checks-bad``, ``checks-eco``) in the release run gave the figures of release 1.2: flat timing of the frozen top ``func`` setup +66.1 ps at SS and hold +7.5 ps at FF, of the ECO top +20.4 ps and +4.2 ps, every view within its tolerance, and every bad case rejected.
- The grade's checks (``make checks-fast``) in the release run, and then ``make handoff handoff-fast``, were still running at 08:05 UTC, when this record was written. Their figures here come from the work build of the same layouts, recorded in ``runs/2026-12-25_grade_closure.rst``: scan, reset at 0.909 ns, clock, SLVT, outline and channels, lookup links, flat timing (49,094 of 49,094 clock pins clocked in both modes, ``func`` setup +55.5 ps at SS and hold +7.8 ps at FF), the lane's and the map-cache's views, the lane-pin lookup (7 cycles, no cycle added by a link), margins and the compare of the grade top's 1,344 pins with the released top's in its DEF and LEF all pass. The grade top's own view fails at FF on ``rst_n`` and ``ring_rst_n`` (``views-fast-reset-pins`` in ``signoff/pending``).

CI
--

``.ci/run`` on a fresh clone of commit 930439d, with an empty HOME and at a lower priority beside the release run, passed all 12 items in 3,827 s. It exceeds the 20-minute aim because it shared the machine with five sign-off runs; the last idle clone run took 1,069 s.

What was not run or is open
---------------------------

- The release run's ``make checks-fast`` and ``make handoff handoff-fast`` had not ended when this record was written, so their exit codes are not recorded here. The grade top's view check is expected to fail there as in the work build (``views-fast-reset-pins``), which makes ``make signoff-fast`` exit non-zero. ``make handoff-fast`` exited 0 on the work build, with every grade set read back.
- The survivors' equivalence proofs (``make mutants-prove``) were not run.
