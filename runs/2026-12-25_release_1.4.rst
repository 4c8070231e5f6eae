Release 1.4: every level with the SRAM stand-in, signed off on a fresh clone
============================================================================

Release 1.4 is the build of commit 9bcaba7. It times the SRAMs at their corner stand-in at every level (``runs/2026-12-25_sram_stand_in.rst``), so every level, the ECO and the grade were synthesized and laid out again, and every slack below rests on the SRAMs' typical model and that stand-in.

The run
-------

- Source: a fresh clone of commit 8852799 beside the project's checkout, with its build folder a link to an empty folder on the cache disk. Started at 16:50 UTC on 2026-12-25: ``make -k -j 6 signoff signoff-fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 LAYOUT_CPUS=0-14``. Router runs use 4 threads each.
- Every layout was written by 16:58. The ECO lane's layout missed ``func`` setup by 10.4 ps there, and the fix (commit cb217e6, the ECO stage's script alone) was tried in a scratch worktree. At 17:14 the clone was moved to commit 9bcaba7 and ``make eco`` laid out the ECO lane and top again, while the first make went on with the partitions' sign-offs. No other stage's inputs differ between 8852799 and 9bcaba7, so make redid no other stage, and every layout of the build is what commit 9bcaba7 builds.
- Two results of the first make were taken while files under them were being rewritten, and were run again. ``make checks-eco`` ran while ``make eco`` and a first ``make handoff`` replaced the ECO lane and the hand-off sets, and its view checks of the ECO lane and the map-cache failed. The ECO lane's sign-off read a [frozen] table written from the first ECO layout, and failed ``frozen`` on 119 unlisted changes and 50 listed cells that no longer changed. The table was written again from the final ECO layout (``make signoff/ovp_lane_eco_frozen.toml``), and the ECO lane and the ECO top were signed off with ``signoff run signoff/LEVEL.toml --record``, side by side. The ECO top's ``power``, ``ir`` and ``levels`` then failed, since they read the ECO lane's report while its own run had emptied that folder, which is why the make rules run them one after the other. The ECO top was signed off once more, alone (``-j 6``), and passed every check.
- Then, on the same build: ``make -k -j 3 handoff handoff-fast`` and ``make -k -j 2 checks checks-bad checks-eco check-released check-released-bad`` after the layouts were final, and ``make -k handoff handoff-fast`` again once every sign-off had written its report, since each set's check compares with it. ``make checks-fast`` ran inside the first make, after the grade's sign-offs.
- ``.ci/run`` on a second fresh clone of commit 9bcaba7, with an empty HOME and at the lowest priority beside the sign-offs, passed 12 of 12 in 1,723 s, and on a fresh clone of commit 2853c12 (the records and documents of this release) on an idle machine in 671 s.

Sign-off ran with ``--record``, which wrote ``runs/signoff.csv``, because every figure had moved with the constraints. No run under ``--release`` was made on this build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold at sign-off
     - power, static drop
   * - ``signoff/ovp_lane.toml``
     - SIGNOFF PASS, 28 checks
     - +20.6 ps, +6.2 ps
     - 27.9 mW, 0.43%
   * - ``signoff/ovp_map_cache.toml``
     - SIGNOFF PASS, 28 checks
     - +14.3 ps, +13.3 ps
     - 68.3 mW, 0.30%
   * - ``signoff/taiko_ovp.toml``
     - SIGNOFF PASS, 29 checks
     - +87.7 ps, +13.1 ps
     - 190.4 mW, 1.21%
   * - ``signoff/ovp_lane_eco.toml``
     - SIGNOFF PASS, 29 checks
     - +7.0 ps, +6.2 ps
     - 27.8 mW, 0.43%
   * - ``signoff/taiko_ovp_eco.toml``
     - SIGNOFF PASS, 30 checks
     - +87.7 ps, +13.1 ps
     - 189.9 mW, 1.21%
   * - ``signoff/ovp_lane_fast.toml``
     - SIGNOFF PASS, 28 checks
     - +35.1 ps, +5.6 ps
     - 30.2 mW, 0.47%
   * - ``signoff/ovp_map_cache_fast.toml``
     - SIGNOFF PASS, 28 checks
     - +12.3 ps, +16.1 ps
     - 74.8 mW, 0.33%
   * - ``signoff/taiko_ovp_fast.toml``
     - SIGNOFF PASS, 29 checks
     - +103.8 ps, +11.6 ps
     - 206.8 mW, 1.34%

The top testbench from the lock, which fails a run that ends with a stray ring word, passed on the RTL and on the synthesized netlists of ``taiko_ovp``, ``taiko_ovp_eco`` and ``taiko_ovp_fast`` under ``bench`` and ``gatesim``, and on the RTL alone before the layouts (``signoff run --only bench``).

Project checks
--------------

- ``make checks checks-bad checks-eco``: every check passed and every bad case was rejected, ``check-sram-bad`` included. Flat timing: the frozen top +57.5 ps ``func`` setup at SS and +6.4 ps hold at FF, the ECO top +39.7 ps and +6.3 ps. ``check-sram-LEVEL`` read x1.155 and x0.855 on the SRAMs' delays and x1.10 on their checks in each partition's session and in the top's flat session, at SS and FF, in every build.
- ``make checks-fast``: every check passed. Flat timing of the grade's top +45.8 ps and +5.3 ps. Every view of the grade passes, the top's at ``rst_n`` and ``ring_rst_n`` included, which read 23 to 32 ps pessimistic at FF on this layout (release 1.3's top read them up to 34 ps optimistic). SLVT: 1.6%, 9.3% and 6.4% of the grade's lane, map-cache and top, 3.8% of the frozen lane and 4.1% of the ECO lane. The grade top's 1,344 pins equal the released top's in its DEF and LEF.
- ``make check-released`` failed against release 1.2's record, as it must on new layouts. ``make release-record RELEASE_BUILD=`` this build then wrote ``checks/release_1.4.sha256`` (33 files), and ``make check-released`` on the build passed against it, with its bad case rejected.
- ``make handoff handoff-fast``, after every sign-off: every set's views agree in die, ports and pin shapes, each SDC timed afresh gives its level's ``func`` figures of ``final.rpt`` within 2 ps, and the bad cases were rejected. The hand-off README names commit 9bcaba7, since the clone's generated files (pictures, the records and the ECO lane's [frozen] table) were stashed for that run and committed afterwards.
- Placed ``func`` WNS before the tree (``flow/mode_timing.tcl`` on the run's layouts): lane -19.4 ps, map-cache -57.8 ps, top +34.4 ps, and in the grade -4.3, -14.0 and +14.7 ps.

What was not run or is open
---------------------------

- No ``--release`` sign-off of this build. The map-cache's placed WNS is 7.8 ps over its -50 ps bound, as in earlier releases. The map-cache's repair route ends with 5 gcells at capacity or one over (4 in the grade's), cleared by the detailed router with no DRC marker.
- The survivors' equivalence proofs (``make mutants-prove``) and ``make reset-sweep`` were not run on this build. The RTL and benches did not change since they last ran.
