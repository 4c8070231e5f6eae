Release 1.1: hand-off acceptance, make signoff with the release bars on a fresh clone
=====================================================================================

Release 1.1 is commit e220895. It carries the block through its hand-off acceptance: the top laid out again without global-route overflow, the timing views compared with flat timing, the hand-off folders read back, and the surviving mutants taken to the equivalence tool and the benches. This record covers the one run that signs it off, every level of the frozen and the ECO build rebuilt from an empty build folder, sign-off of all five configurations under ``--release``, the project's checks of both builds with their bad cases, and ``make handoff`` on the same build.

The run
-------

- Source: a fresh clone of commit e220895 beside the project's checkout, so that sign-off's lock check could compare the locked limits. Its build folder was a link to an empty folder on the cache disk.
- Commands: ``make -k -j 8 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 LAYOUT_CPUS=0-14``, then ``make -k -j 4 handoff LAYOUT_CPUS=0-14``, on a machine of 15 cores and 47 GB. ``-k`` lets every check run to its verdict, since the timing-view check was expected to fail (below).
- ``make signoff`` ran from 07:04 to 09:09 UTC on 2026-12-24 (125 minutes), beside a CI run for part of it. ``make handoff`` then took under 2 minutes, since the check runs had written every set.  Its exit code was 2, from the timing-view check alone.
- The layout runs use a fixed count of router threads, so they repeat exactly. Under ``--release``, sign-off compares each figure with ``runs/signoff.csv`` within 2% and writes nothing. The top's and the ECO top's records had been renewed with ``--record`` at commit e220895's parent after the overflow fix (``runs/2026-12-24_top_overflow.rst``).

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

Every ``record`` check passed, so every figure lies within 2% of ``runs/signoff.csv``.

Repeatability
-------------

The lane's, the map-cache's and the ECO lane's final DEF and netlists came out byte-identical to release 1.0's, and their sign-off figures repeated. The top's route report repeated the overflow fix's run exactly: 0 and 0 overflow markers, 0 DRC markers, setup +106.7 ps and hold +11.6 ps in the flow. Placed timing in ``func`` before the tree, read from the run's layouts with ``flow/mode_timing.tcl``: lane +0.5 ps, map-cache -57.0 ps (over the -50 ps bound, as before), top -5.7 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - frozen build
     - ECO build
   * - scan, reset, clock, SLVT, outline, lookup links
     - pass
     - pass
   * - flat timing (``check-flat``)
     - pass, setup +66.1 ps and hold +7.5 ps at worst
     - pass, setup +20.4 ps and hold +4.2 ps at worst
   * - the ECO top's compare with the frozen top
     -
     - pass
   * - bench kill of the top's spare-key mutant (``check-mutant-kills``)
     - pass
     -
   * - timing views against flat timing (``check-views-LEVEL``)
     - fail in ``shift`` at the lane's, the map-cache's and the block's own pins, pass otherwise
     - the same
   * - hand-off folders (``make handoff``)
     - pass: every set's views agree, and the fresh timing gives ``final.rpt``'s ``func`` figures within 2 ps
     - pass, the ECO lane and the ECO top included

Every bad case was rejected, those of the new checks included (``check-views-bad``, ``check-mutant-kills-bad``, ``handoff-check-bad``). The timing-view check's failures, from the run's log::

    FAIL views: ovp_lane at the block pins in shift at SS: 966 pin checks not compared: the budget counts from a register that no clock reaches (u_landing.g_slot[2].g_beat[6].beat_data[36]$_DFF_P_/CLK), ...
    FAIL views: ovp_lane at the block pins in shift at SS: rst_n setup +208.4 ps more optimistic than flat, over its tolerance of 8.0 ps (clock insertion in the view: the bound ignores clock latency, ...)
    FAIL views: ovp_map_cache at the block pins in shift at SS: 2804 pin checks not compared: the budget counts from a register that no clock reaches (u_table.command_read_data[247]$_DFF_P_/CLK), ...
    FAIL views: taiko_ovp at the block pins in shift at SS: rst_n setup +325.6 ps more optimistic than flat, over its tolerance of 17.5 ps (...)

Their causes and the figures of every view are in ``runs/2026-12-24_view_timing.rst``, and both stand in ``signoff/pending``.

CI
--

``.ci/run`` on a fresh clone of commit e220895 with an empty HOME passed all 8 items in 1,249 s, run beside the release run's top sign-offs on 5 of the 15 cores. That is over the 20-minute aim. Release 1.0's clones, on an idle machine, took 914 and 922 s.

What was not run
----------------

The survivors' proofs (``make mutants-prove``, about two hours) were not run in the release. Their results are those of ``runs/2026-12-24_survivor_proofs.rst`` on release 1.0's RTL, which release 1.1 does not change. No chip-level run read the hand-off views.
