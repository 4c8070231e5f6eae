Release 1.2: shift timing and shift views, make signoff with the release bars on a fresh clone
=============================================================================================

Release 1.2 is commit ac5d485. It carries the work of ``runs/2026-12-24_shift_timing.rst`` into a release: every register timed in every mode in the project's own timing sessions, the resets held inactive in ``shift``, the hand-off budgets counted from ungated registers, and the ECO top's whole layout held by sign-off's frozen table. This record covers the one run that signs it off, every level of the frozen and the ECO build rebuilt from an empty build folder, sign-off of all five configurations under ``--release``, the project's checks of both builds with their bad cases, and ``make handoff`` on the same build.

Before the run
--------------

- The lane's and the map-cache's records were renewed with a whole ``signoff run --record`` each at commit a3ff209 (SIGNOFF PASS, 28 checks each).
- The top's, the ECO lane's and the ECO top's records were renewed with ``signoff run --only timing --record`` at commit 6676fd4, on the work build of release 1.1's layouts. All eight timing checks passed at each. Setup and hold slack, power and area did not move. Only the exception figures moved, because the held resets take the test bypass's endpoints out of ``shift``:

  .. list-table::
     :header-rows: 1

     * - configuration
       - exceptions
       - excepted endpoints
       - timed endpoints
     * - ``ovp_lane``
       - 10 to 11
       - 4,362 to 1,634
       - 41,936 to 41,931
     * - ``ovp_map_cache``
       - 10 to 11
       - 4,646 to 2,152
       - 15,481 to 15,476
     * - ``taiko_ovp``
       - 10 to 11
       - 1,286 to 234
       - 25,771 to 25,753
     * - ``ovp_lane_eco``
       - 10 to 11
       - 4,438 to 1,634
       - 42,094 to 42,089
     * - ``taiko_ovp_eco``
       - 10 to 11
       - 1,286 to 234
       - 25,771 to 25,753

- During those three runs, a ``make`` of the ECO top's new frozen start rebuilt the lane's, the map-cache's and the top's stages in the work build, whose input hashes had changed with the constraints. Every rewritten DEF, SPEF, netlist and Liberty view came out byte-identical to release 1.1's, so the runs read the same contents. The release run below repeats every figure in any case.
- The ECO top's frozen table (commit ac5d485). Sign-off refuses a start DEF equal to the final one (``frozen.start is the final layout itself``), and reads no database of the router's newer schema. ``flow/frozen_start.tcl`` now writes the frozen top's final DEF, with the frozen partitions' abstracts, into a database that OpenROAD of sign-off's schema writes. With it, ``signoff run signoff/taiko_ovp_eco.toml --only frozen`` passed 27 of 27 items: ports, netlist, clock tree, placement, base layers, pins, pin order, outline, and wires and vias on every layer from V0 to V9. The tool row of the ECO top's frozen layout is removed from ``signoff/pending``.

The run
-------

- Source: a fresh clone of commit ac5d485 beside the project's checkout, so that sign-off's lock check could compare the locked limits. Its build folder was a link to an empty folder on the cache disk.
- Commands: ``make -k -j 8 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 LAYOUT_CPUS=0-14``, then ``make -k -j 4 handoff LAYOUT_CPUS=0-14``, on a machine of 15 cores and 47 GB.
- ``make signoff`` ran from 17:57 to 20:33 UTC on 2026-12-24 (156 minutes) and exited 0. ``make handoff`` then exited 0 at 20:34.
- The layout runs use a fixed count of router threads, so they repeat exactly. Under ``--release``, sign-off compares each figure with ``runs/signoff.csv`` within 2% and writes nothing.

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

Every ``record`` check passed, so every figure lies within 2% of ``runs/signoff.csv``. The ECO top's ``frozen`` check passed 27 of 27 items against the start database of the frozen top. Sign-off's figures, from the run's log::

    ovp_lane       setup_slack_ns=0.019163 hold_slack_ns=0.005864 power_mw=27.789 timed_endpoints=41931 exceptions=11 excepted_endpoints=1634
    ovp_map_cache  setup_slack_ns=0.031896 hold_slack_ns=0.008908 power_mw=68.46  timed_endpoints=15476 exceptions=11 excepted_endpoints=2152
    taiko_ovp      setup_slack_ns=0.11237  hold_slack_ns=0.01073  power_mw=189.86 timed_endpoints=25753 exceptions=11 excepted_endpoints=234
    ovp_lane_eco   setup_slack_ns=0.001624 hold_slack_ns=0.003762 power_mw=27.687 timed_endpoints=42089 exceptions=11 excepted_endpoints=1634
    taiko_ovp_eco  setup_slack_ns=0.11064  hold_slack_ns=0.01073  power_mw=189.44 timed_endpoints=25753 exceptions=11 excepted_endpoints=234

Repeatability
-------------

Every level's synthesis netlist, final DEF, final netlist and SPEF, the ECO lane's included, came out byte-identical to release 1.1's, so the layouts, the routed figures and the placed figures of release 1.1 stand (``runs/2026-12-24_release_1.1.rst``). The final reports' ``func`` lines now count each port budget from the ungated reference register (the plan, Port budgets):

.. list-table::
   :header-rows: 1

   * - level
     - flow's mode, setup and hold
     - ``func``, setup at SS and hold at FF
   * - lane
     - +18.5 ps, +7.5 ps
     - +21.4 ps, +7.5 ps
   * - map-cache
     - +29.9 ps, +10.6 ps
     - +29.2 ps, +9.3 ps
   * - top
     - +106.7 ps, +11.6 ps
     - +106.7 ps, +11.6 ps
   * - ECO lane
     - -0.4 ps, +4.2 ps
     - +2.3 ps, +4.2 ps

The flow's own mode keeps the layout's constraints, which count the ``out_ready`` budget from the gated register that the layout was closed against, so the ECO lane's flow estimate still reads -0.4 ps on that one path. Sign-off gives it +1.6 ps and the hand-off's ``func`` figure +2.3 ps.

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
   * - flat timing (``check-flat``), every register and SRAM clock pin clocked
     - pass, 48,938 of 48,938 in both modes; ``func`` setup +66.1 ps at SS and hold +7.5 ps at FF; ``shift`` setup +553.2 ps (SS) and +753.8 ps (FF), hold +26.9 ps (SS) and +7.5 ps (FF)
     - pass, 49,094 of 49,094 in both modes; ``func`` setup +20.4 ps and hold +4.2 ps; ``shift`` hold +26.8 ps (SS) and +4.2 ps (FF)
   * - the ECO top's compare with the frozen top
     -
     - pass, 5 files equal
   * - bench kill of the top's spare-key mutant (``check-mutant-kills``)
     - pass
     -
   * - timing views against flat timing (``check-views-LEVEL``)
     - pass at every level, inside the top and at its own pins, in ``func`` and ``shift`` at SS and FF
     - pass at every level, the ECO lane's views and the hand-off sets ``ovp_lane_eco`` and ``taiko_ovp_eco`` included
   * - hand-off folders (``make handoff``)
     - pass: every set's views agree, every register clocked in both modes, and the fresh timing gives ``final.rpt``'s ``func`` figures within 0.04 ps
     - pass: the ECO lane within 0.04 ps, the ECO top 1.71 ps from the frozen top's report at SS setup

The hand-off check times each SDC afresh in the router's timer with the hand-off netlist and SPEF. Its worst ``func`` paths lie within 0.04 ps of ``final.rpt`` at every level, and from sign-off's figures by up to 14.81 ps, on the map-cache's feedthroughs at FF (+117.77 ps fresh against +132.58 ps), and by 5.65 ps at the top's SS setup, since sign-off measures each corner's mean clock arrival in a session of its own (``runs/2026-12-24_view_consistency.rst``). Release 1.1's largest such difference was 16.12 ps, on the same feedthroughs. No fresh session reads a negative slack: the ECO lane's ``out_ready`` path reads +2.30 ps, against +1.62 ps at sign-off.

Every bad case was rejected, the new timing-coverage cases included (``check-timed-bad``: ``ring_clk`` left undefined, and the kit's own view of the clock gate). From the frozen build's view check, at each level's own pins::

    PASS views: ovp_lane at the block pins in shift at SS: 1160 pin checks within the tolerance, worst optimistic +3.3 ps (ring_in_data[11] hold), worst pessimistic -25.3 ps (ring_node[2] hold)
    PASS views: ovp_map_cache at the block pins in shift at SS: 2998 pin checks within the tolerance, worst optimistic +6.9 ps (feedthrough_in_data[84] hold), worst pessimistic -19.9 ps (ring_node[0] hold)
    PASS views: taiko_ovp at the block pins in shift at SS: 2672 pin checks within the tolerance, worst optimistic +5.5 ps (scan_in[7] hold), worst pessimistic -14.9 ps (ring_in_data[19] hold)

In release 1.1 the lane's and the map-cache's own pins in ``shift`` left 966 and 2,804 pin checks uncompared, and the resets read up to 325.6 ps optimistic. Here every pin is compared, the ``shift`` count being the ``func`` count less the two held resets.

CI
--

``.ci/run`` on a fresh clone of commit 15d4a32, which adds only this record and the documents to the release commit, passed all 8 items in 911 s with an empty HOME on an idle machine.

Pending rows
------------

``signoff/pending`` holds one row at the release commit, ``reset-bypass-untimed``: the raw ``rst_n`` and ``ring_rst_n`` through the test bypass are timed in no sign-off mode, since ``test_mode`` is 0 in ``func`` and the tester holds both resets at 1 in ``shift``. The rows of the two view failures of release 1.1 were removed when they closed, and the tool row of the ECO top's frozen layout with commit ac5d485.

What was not run
----------------

The survivors' proofs (``make mutants-prove``, about two hours) were not run in the release. Their results are those of ``runs/2026-12-24_survivor_proofs.rst`` on release 1.0's RTL, which release 1.2 does not change. No chip-level run read the hand-off views.
