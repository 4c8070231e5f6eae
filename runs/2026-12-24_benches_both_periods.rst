Benches at both core periods, ahead of the 1.1 GHz grade
========================================================

The 1.1 GHz grade runs ``clk`` at 0.909 ns with ``ring_clk`` still at 100 MHz. Before it is laid out, the benches must hold at 0.909 ns as well as at 1.0 ns, because they are then kept unchanged while the grade is closed. This record covers the resets, which were the only part of the interface that counted one clock's edges against the other's, the benches of all three levels, the lookup bound at the lanes' pins, and the grade's configurations as far as the benches go. No RTL, constraint, layout script or layout changed.

Starting point
--------------

On the benches of release 1.2 (commit 1f96065), ``make reset-sweep``'s script ran every reset run of every bench at 13 core periods from 0.90 to 1.01 ns, on a copy of that commit:

.. list-table::
   :header-rows: 1

   * - bench
     - reset runs passed
     - failures
   * - lane, frozen and patched
     - 65 of 65 each
     -
   * - top, frozen and patched
     - 78 of 78 each
     -
   * - map-cache
     - 41 of 52
     - ``reset_core`` at every period from 0.90 to 0.99 ns: ``a command taken 30 ring edges after rst_n rose ended with STATUS 2, expected aborted``

The 40-cycle ``rst_n`` at 0.909 ns
----------------------------------

The review of the grade (row G1) held that a 40-cycle ``rst_n``, 36.4 ns at 0.909 ns, no longer lets the ring side see the reset before the ``clk`` side leaves it, so that a table write crossing at the fall could run after the clear while the ring side ends it as aborted. The map-cache's ``reset_crossing`` run was made to show the case: ``rst_n`` at its minimum falls at every ``clk`` cycle across a table write, and each step prints the edge at which COMMAND was taken, counted from the fall and from the rise, the command's STATUS, the entry read after the clear and the result of the next command. At 0.909 ns (``signoff run signoff/ovp_map_cache_fast.toml --only lock,design,bench``, 104 steps) and at 1.0 ns (``signoff/ovp_map_cache.toml``, 99 steps):

.. list-table::
   :header-rows: 1

   * - COMMAND taken at
     - STATUS
     - entry after the clear
     - next command
     - steps at 0.909 ns
     - steps at 1.0 ns
   * - 1 to 4 ring edges before the fall, in flight or ended
     - done
     - cleared
     - done, its own entry written
     - 39
     - 36
   * - the last ring edge before the fall
     - aborted
     - cleared
     - done, its own entry written
     - 11
     - 10
   * - the 1st to 3rd edge after the fall
     - aborted
     - cleared
     - done, its own entry written
     - 34
     - 31
   * - the 4th edge after the fall, before the rise
     - aborted
     - cleared
     - done, its own entry written
     - 6
     - 9
   * - the 1st edge after the rise
     - aborted
     - cleared
     - done, its own entry written
     - 12
     - 11
   * - the 2nd edge after the rise
     - done, after the clear
     - new
     - done, its own entry written
     - 2
     - 2

No step ended aborted with its entry new, and no acknowledge ended the next command. The ``clk`` side answers every request that reaches it in reset without running it, so the two resets need not overlap. What the handshake needs is that the ring side's last request before it sees the reset reaches the ``clk`` side before the ``clk`` side leaves reset, which a length of 3\ *R* + 2\ *T* gives with every synchronizer at its slowest (31.9 ns at 0.909 ns, 32.1 ns at 1.0 ns). The plan, under Resets, gives the derivation. The released 40 cycles are therefore long enough at 1.0 ns, and at every period down to 0.909 ns for ``ring_clk`` up to 11.5 ns.

The fault does exist below that length. The same run with a shorter pulse (``+rst_n_cycles=N``) at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` cycles
     - result
   * - 12, 14, 16, 18, 20, 22
     - fails with 11, 9, 7, 5, 3 and 1 errors, each ``COMMAND at edge +2 from the fall, +1 from the rise; STATUS aborted; entry new``
   * - 23 to 39
     - passes

In simulation every synchronizer takes its nominal edge, so the fault starts near 2\ *R* + *T* (21 ns, 23 cycles) rather than at the worst-case bound. The lane's and the top's benches fail in the same way at 16 and at 8 cycles. ``make reset-sweep-bad`` keeps the 16-cycle map-cache run as the sweep's bad case.

The map-cache's ``reset_core`` failure had another cause. Its case of a command written in the first ``ring_clk`` cycle after the rise expected aborted, while the interface allows aborted or done for a command written at the 1st to 4th edge after the rise. At 0.909 ns the bench's COMMAND reached the node at the 2nd edge after the rise, one edge before the ring side's view lifted, so the command was issued at the next edge, waited for the clear and ended done with its entry new. The case now sweeps the rise over 16 points of a ``ring_clk`` cycle and checks the entry against the outcome that the command reports: 8 aborted with the entry cleared and 8 done with the entry new, at both 1.0 and 0.909 ns.

Interface and benches
---------------------

The interface's Resets section gives each minimum as the longer of a count and a bound in both periods (``rst_n`` 40 ``clk`` cycles and 3\ *R* + 2\ *T*, ``ring_rst_n`` 6 ``ring_clk`` cycles and 4\ *R* + 2\ *T*), states them for ``clk`` from 0.909 to 1.0 ns and ``ring_clk`` from 10.0 to 11.5 ns, gives a table command's outcome by the ring edge at which it is written, and states that a command never ends on an earlier command's acknowledge. Every bench now:

- computes both minimums from ``+period_ns`` and its ring clock, prints them, and holds every reset for exactly that length, the power-up included;
- runs ``ring_clk`` 0.3% slow (10.03 ns), so that its edges drift across ``clk`` at 1.0 ns too (the lane and the top had run it at 10.0 ns);
- runs a 0.909 ns clock at 0.909 ns (the lane and the top had rounded it to 0.910 ns);
- sweeps ``rst_n``, ``ring_rst_n`` and both together one ``clk`` cycle a step across a write and a read command, judging each step by the interface's case for the edge at which COMMAND was taken;
- applies each reset alone and together in mid-traffic and at a seed-chosen time into random traffic and ring activity, and sends traffic at the first ready edge after every clear and a ring word at the first cycle at which the master may send.

Expectations that the interface leaves open were widened to its rules, and are listed in the design review under G1: a command written at the 1st edge after the rise (map-cache, lane and top), one waiting for the clear when ``rst_n`` falls again (map-cache), and a port write taken at the 1st to 3rd edge after the fall (lane and top). Checks that were wider than the restated rules were narrowed: an entry cut by ``rst_n`` in flight must read cleared, not cleared or new.

Lookup bound at the lanes' pins
-------------------------------

The top's bench cannot print ``FIGURE lane_lookup_latency_cycles``. A monitor bound onto ``ovp_lane``'s lookup ports ran and gave the figure, but sign-off's design check refused it::

    FAIL  design       13 of 14 items passed, 42 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/taiko_ovp_tb.sv:80 bind ovp_lane

``make check-lane-lookup`` runs the same kind of monitor outside sign-off, on the lanes' and the map-cache's pins. In the top's workload every lane's worst lookup is 7 cycles at its pins and at the map-cache's, and no link adds a cycle, frozen at 1.0 ns and with the late change at 1.0 and 0.909 ns. The workload does not reach the map-cache's worst contention of 8 cycles, so a first version of the check, which judged the workload alone, passed a top with two response slices on every link at 9 cycles. The check now also holds the map-cache's recorded worst plus each link's added cycles to 9, and ``make check-lane-lookup-bad`` fails on those two slices (``the link of lane 1 adds 2 cycles to the map-cache's worst of 8, over the bound of 9``). The grade's goal on the figure is a tool row in ``signoff/pending``.

Results
-------

Sign-off, each run with its own ``--out``, on the benches as committed here. The map-cache's 1.0 ns run came before its bench split the period into whole picoseconds, which leaves 1.0 ns exactly as it was.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - result
     - figures
   * - ``ovp_lane``
     - design, bench, coverage, mutants, ``--record``
     - pass: 16 bench items, lines 100%, branches 99.6%, mutants 28 of 30 and 20 of 20 (as released)
     - 125 Mpps
   * - ``ovp_map_cache``
     - design, bench, coverage, mutants, ``--record``
     - pass: 15 bench items, lines 100%, branches 98.8%, mutants 29 of 30 and 20 of 20 (as released)
     - 500 Mpps, lookup 8 cycles, 25,322 cycles (was 25,402)
   * - ``taiko_ovp``
     - design, bench, coverage, mutants, ``--record``
     - pass: 14 bench items, lines 99.7%, branches 99.7%, mutants 29 of 30 and 17 of 20 (as released)
     - 500 Mpps, latency 26 cycles (was 25)
   * - ``ovp_lane_eco``
     - design, bench, coverage, mutants, ``--record``
     - pass: 16 bench items, lines 100%, branches 99.2%, mutants 29 of 30 and 20 of 20, with the same verdict on every mutant as release 1.2
     - 125 Mpps, 125 Mpps in the drop stream, 70,002 drops counted
   * - ``taiko_ovp_eco``
     - design, bench, coverage, mutants, ``--record``
     - pass: 15 bench items, lines 99.7%, branches 99.7%, mutants 29 of 30 and 17 of 20, with the same verdict on every mutant as release 1.2
     - 500 Mpps, latency 26 cycles (was 25)
   * - ``ovp_lane_fast``
     - lock, design, bench at 0.909 ns
     - pass: 16 bench items
     - 137.5 Mpps (goal 137.5), 137.5 Mpps in the drop stream (goal 137.5), 70,001 drops counted
   * - ``ovp_map_cache_fast``
     - lock, design, bench at 0.909 ns
     - pass: 15 bench items
     - 550 Mpps (goal 550), lookup 7 cycles (goal 9; 8 at 1.0 ns)
   * - ``taiko_ovp_fast``
     - lock, design, bench at 0.909 ns
     - pass: 15 bench items
     - 550.1 Mpps (goal 550), latency 26 cycles (goal 32); lane-pin lookup from ``make check-lane-lookup``, 7 cycles in the workload and 8 at worst (goal 9)

The map-cache's bench had run 0.909 ns as two halves of 0.455 ns, and sign-off read ``the runs applied 0.91 ns``. It now splits the period into whole picoseconds, as the lane's and the top's do, and reads 0.909 ns. Its worst lookup at 0.909 ns then came out at 7 cycles instead of 8, because the ring commands meet the lookups at other phases.

The first run of the ECO lane caught 28 of 30 mutants, one fewer than release 1.2. The template SRAM's address bit 6 stuck at 1 survived: release 1.2's workload had happened to use two templates 64 apart, and the revised power-up draws other indices. The lane's ``tables`` run now ends by writing template 0 and every one-hot template index with its own entry and reading them back, and the ECO lane's second run (the row above) caught that mutant again. The lane's and the ECO lane's rows are from the bench with that walk (commit 7316509).

The top's latency moved from 25 to 26 cycles with the slower ring clock and the power-up at the minimum lengths. With the new bench and the ring clock at 10.0 ns it read 26 at 1.0 ns and 25 at 0.909 ns.

``make reset-sweep`` (``SWEEP_JOBS=3``) then passed every reset run at all 13 periods: 65 of 65 for the lane, frozen and patched, 65 of 65 for the map-cache, and 78 of 78 for the top, frozen and patched, 351 runs in all. ``make reset-sweep-bad`` and ``make check-lane-lookup-bad`` rejected their bad cases.

``.ci/run`` on a fresh clone of commit 2eb5bd8 with an empty HOME passed all 12 items in 1,069 s, the grade's three configurations among them (137.5, 550 and 550.1 Mpps at 0.909 ns). A first clone run, of commit e75ba2f, passed its 12 items in 1,051 s without running the grade's configurations, because ``ci.mk`` named their list after the rule that expands it; commit 2eb5bd8 moved the list.

Not checked
-----------

- The grade's goals on die area and its sign-off beyond the benches, since the grade is not laid out. ``signoff run signoff/taiko_ovp_fast.toml --only bench,goals`` passed the goals on ``bench_mpps`` and ``bench_latency_cycles``, showed ``bench_lane_lookup_latency_cycles`` as open under its tool row, and failed ``die_area_um2``, which no layout measures yet. The lane's and the map-cache's bench figures were compared with their goals by hand in the table above.
- A synchronizer that resolves late is not simulated: every bench takes the nominal edge, so the worst-case bound of the derivation is covered by argument and the margin between the fault's onset (23 cycles) and the minimum (40 cycles), not by a run.
- ``check-reset-LEVEL`` still runs at 1.0 ns alone.
