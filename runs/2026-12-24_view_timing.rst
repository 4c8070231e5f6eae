Timing views against flat timing
================================

This record covers the first runs of the project check ``check-views-LEVEL`` (``checks/README.rst``, Timing views), which compares every timing view that a parent times in place of a layout with flat timing of the same netlists and SPEF: the lane, the ECO lane and the map-cache inside the top, each of them at its own ports, and the block ``taiko_ovp`` and its ECO build as chip integration receives them. The tolerance is derived in the plan, under Timing views.

The runs
--------

- Build: the release run's build of release 1.0 (``runs/2026-12-23_release_1.0.rst``), read in place. The ECO build was read through a tree of links laid out as ``build/eco_root``, with ``CHECK_VARIANT=_eco``, as ``make checks-eco`` reads it, and the hand-off views from the release run's ``make handoff``.
- Commands: ``make -j 4 VIEW_THREADS=2 check-views-ovp_lane check-views-ovp_map_cache check-views-taiko_ovp check-views-bad``, and the same three targets with ``CHECK_BUILD`` on the ECO tree, ``CHECK_VARIANT=_eco CHECK_STAGE=final``, each on 5 cores (``taskset -c 4-8``) beside other work on the machine. The verdicts were then printed again with ``VIEW_REUSE=1`` after the last changes to the messages, on the same runs.
- Time: 18.3 minutes for the frozen build's runs and 18.5 minutes for the ECO build's, each with the verdicts. A run of the top takes 6 to 8 minutes for its flat session (both sides of the block's ports included) and a minute for each of its two sessions with the views. Two run at once, the ``shift`` runs after the ``func`` runs. A partition's own flat run takes 1 to 1.5 minutes and its wrapper 15 seconds, and the bad case a minute. Each flat session of the top held 3.0 GB.

Both sides are timed without clock reconvergence credit. With the credit, the timer's slack at a pin mixes in other paths' credit: the first trial read 59 ps more hold slack at ``u_lane1/in_last`` flat, and 45 ps more at ``u_lane1/out_data[62]`` with the views, than ``report_checks -through`` finds on the worst path. Without it the two agree within 0.15 ps at all 1,536 pin checks that the runs of both builds reported in full.

Figures
-------

Differences are the view's slack less the flat slack, in ps, positive where the view is optimistic. Each row gathers the four runs (``func`` and ``shift`` at SS and FF). A pin check is one pin in setup or hold in one run.

.. list-table::
   :header-rows: 1

   * - view
     - where
     - pin checks compared
     - worst optimistic
     - worst pessimistic
     - verdict
   * - lane
     - inside the top
     - 13,168 (4 x 586 pins)
     - +10.0, ``u_lane0/out_data[84]`` hold at SS, tolerance 19.6
     - -19.2, ``u_lane1/ring_in_node[2]`` setup at SS
     - pass
   * - lane
     - its ports
     - 2,716
     - +208.4, ``rst_n`` setup in ``shift`` at SS
     - -258.1, ``ring_rst_n`` setup in ``func`` at SS
     - fail in ``shift``
   * - map-cache
     - inside the top
     - 9,184 (1,505 pins)
     - +10.0, ``u_map_cache/feedthrough_in_data[84]`` hold at SS, tolerance 19.6
     - -16.9, ``u_map_cache/ring_in_data[15]`` setup at SS
     - pass
   * - map-cache
     - its ports
     - 6,392
     - +194.5, ``ring_rst_n`` setup in ``shift`` at SS
     - -289.8, ``rst_n`` setup in ``func`` at SS
     - fail in ``shift``
   * - block ``taiko_ovp``
     - its ports
     - 10,660 (1,342 ports)
     - +415.0, ``rst_n`` setup in ``shift`` at SS
     - -33.1, ``rst_n`` setup in ``func`` at SS
     - fail in ``func`` at FF and in ``shift``
   * - ECO lane
     - inside the top
     - 13,168
     - +10.0, ``u_lane0/out_data[84]`` hold at SS
     - -19.2, ``u_lane1/ring_in_node[2]`` setup at SS
     - pass
   * - ECO lane
     - its ports
     - 2,716
     - +220.4, ``rst_n`` setup in ``shift`` at SS
     - -253.2, ``ring_rst_n`` setup in ``func`` at SS
     - fail in ``shift``
   * - ECO block ``taiko_ovp``
     - its ports
     - 10,676
     - +412.0, ``rst_n`` setup in ``shift`` at SS
     - -25.2, ``ring_rst_n`` setup in ``func`` at SS
     - fail in every run

The map-cache in the ECO build gave the same worst differences as in the frozen build. Without the reset ports, every view is within a few ps of flat: the largest optimistic difference elsewhere is +10.0 ps inside the top, +3.4 ps at the lane's ports, +6.9 ps at the map-cache's and +6.2 ps at the block's.

Distribution
------------

Inside the top, in ``func`` at SS, over the lane's 2,246 data pins (p0, p1, p50, p99, p100):

- setup: -19.2, -11.0, -2.5, +2.4, +2.4; histogram in 5 ps bins: 13 from -20, 16 from -15, 185 from -10, 1,333 from -5, 699 from 0.
- hold: -12.6, -4.4, +1.5, +7.1, +10.0; 6 from -15, 14 from -10, 837 from -5, 1,323 from 0, 65 from +5, 1 from +10.

At FF the lane's spread is narrower: setup -8.5 to +1.8 and hold -6.3 to +6.7. The map-cache inside the top: setup -16.9 to +1.9, hold -12.1 to +10.0 at SS. At the block's ports in ``func`` at SS, without the reset ports: setup p1 -7.9, p50 -4.7, p99 +3.4; hold p1 -4.6, p50 +3.3, p99 +5.4. The medians sit a few ps apart in setup and hold, with opposite signs at inputs and outputs (block at SS: outputs -4.7 setup and +3.3 hold, inputs +3.2 setup and -4.3 hold), which is the clock pin's lumped load moving every launch and capture of the view alike. Each target's ``summary.txt`` has every run's percentiles and histogram.

The cost of the pessimism is small where the paths matter: the worst slack through the lane's pins inside the top is 114.8 ps with the views against 117.8 ps flat in setup at SS, and 30.6 ps against 32.3 ps in hold at FF. The most pessimistic pins inside the top are ring pins with several microseconds of slack. At the ports, the reset ports are up to 290 ps pessimistic in ``func`` (below).

Largest differences and their causes
------------------------------------

- Reset ports under their bound (fails). ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency`` (1.0 ns at the block, 700 ps at a partition). A view can only give them as a setup arc to a clock pin, and the arc has the clock's insertion inside the view taken off, which the bound does not allow. In ``shift``, where ``test_mode`` bypasses the synchronizers and the raw resets reach every register, the view is optimistic by about that insertion: the block's ``rst_n`` by +415.0 ps at SS (view slack 435.6 ps, flat 20.6 ps, into ``u_lane1/u_counters.count[22]``) and +261.2 ps at FF, the lane's by +208.4 ps, the map-cache's by +194.5 ps on ``ring_rst_n``. In ``func`` the resets reach only the synchronizers, and the views are pessimistic by up to 290 ps at the partitions, while the block's are optimistic at FF (+28.9 ps on ``ring_rst_n``, +20.7 ps on ``rst_n``) and the ECO block's at SS too (+18.6 ps). The check names the cause "clock insertion in the view".
- Shift budgets that time nothing (fails). In ``shift`` the hand-off constraints of the lane and the map-cache count every ``clk`` budget from a register behind a clock gate (``u_landing.g_slot[0].g_beat[7].beat_data[3]$_DFF_P_`` and ``g_queue[3].u_queue.g_entry[1].key[118]$_DFF_P_``). With ``SE`` held at 1, the timer passes no rising clock edge through ``ICGx1`` (``report_arrival`` shows only the falling edge at its ``GCLK``, in ``sta`` and in ``openroad`` alike), so the flat run under those constraints times none of the 483 lane ports and 1,402 map-cache ports on ``clk``, and the check reports them as not compared. The same gates leave the registers behind them unclocked in ``shift`` flat: inside the top, 2,400 of the lanes' pin checks and 1,376 of the map-cache's are timed by the views alone in ``shift``.
- Load at a long pin net (within tolerance). ``u_lane0/out_data[84]`` in hold, +10.0 ps at SS and +6.7 ps at FF. The top's ``rebuffer254`` (BUFx3) drives the map-cache's ``feedthrough_in_data[84]``, whose net runs 20.4 fF and 20.7 ps of Elmore delay inside the map-cache. The view gives it as one 21 fF capacitance at the pin, and the buffer's delay is 45.8 ps into it against 36.1 ps into the real net: the path arrives 9.7 ps later with the views. The same holds for the map-cache's other feedthrough inputs (``[74]``, ``[81]``, ``[90]``, ``[92]``, ``[100]``), 8 to 10 ps. The tolerance of these pins counts that net and is 15 to 20 ps.
- The clock pin's load (within tolerance). The top's leaf buffers reach the lanes' clock pins 1.7 to 3.4 ps later with the views than flat at SS, and the map-cache's 0.3 to 0.8 ps, the lumped capacitance of the views' long clock nets. In a wrapper, the driving cell on the clock ports reaches the view's clock pin about 7 ps (lane) to 9 ps (block) earlier than it reaches the first buffer inside flat, which the view's arcs take back but for a few ps: the lane's ``ring_in_data[11]`` hold +3.3 ps, named "the driving cell's arc on the clock port".
- Most pessimistic inside the top. ``u_lane1/ring_in_node[2]`` setup -19.2 ps at SS, 8.8 us of slack: a ring link from lane 3's node straight into lane 1's, through both views, whose two arcs together come to 19 ps more than the flat path (which ends at ``u_lane1/u_ring_node.ring_out_data[9]``). It was not traced further.

The bad case, the lane's SS view with its ``clk`` to ``out_data[5]`` arc 20 ps faster, was rejected at all four lanes: ``u_lane1/out_data[5]`` setup +18.5 ps against a tolerance of 8.0 ps, ``u_lane3`` +18.3, ``u_lane0`` +18.1 (tolerance 10.2) and ``u_lane2`` +15.5 (tolerance 11.3), each named "the view's clock-to-output arc". No other pin failed.

The known traps
---------------

- A fast view with slow delays. Not present. The lane's FF view gives ``clk`` to ``out_data[5]`` 192.9 ps where the SS view gives 340.1 ps, and every FF run is within -8.5 and +6.7 ps of flat inside the top. A fast view with the slow corner's clock-to-output would be over 100 ps optimistic in hold at every output.
- The clock port's driving cell in every arc. Not present. The medians of the differences are within 5 ps at every view and corner, in both directions, while the sign-off driver on a clock port takes 30 to 39 ps. Every arc carrying it would move every output by that much.

Not checked
-----------

- Reconvergence credit is left out of both sides. It is the same on both for every path that crosses a partition pin between different levels; a path out of a partition and back in has more credit flat, which only makes the view look worse. The check does not measure that cost.
- Inside the top the top's ports are left out, as in ``check-flat``, so the partition pins that reach only the top's ports (180 of the lanes', 22 of the map-cache's) are timed by neither side there. They are compared at the partitions' own ports.
- The block's ports are compared against the block's flat run under the hand-off's constraints, with each budget's reference register's clock arrival taken from the flat run. How an integrator would find that arrival from the view alone was not examined: the view has no register to name.
- The TT views were not compared, and no view was read back into a chip-level run with eight blocks.
- The sign-off run's own parasitics and its OpenROAD session were not used: both sides read the final SPEF in OpenSTA, as ``check-flat`` does.
- Whether sign-off's ``shift`` timing leaves the registers behind clock gates unclocked, as both timers do here, was not checked against sign-off's reports.

Release 1.1
-----------

The check ran again in the release 1.1 run (commit e220895, ``make signoff`` on a fresh clone, ``runs/2026-12-24_release_1.1.rst``), on the rebuilt top and on hand-off SDC files written with both corners loaded and without the slow library's name on their driving cells. Excerpt of that run's log::

    PASS views: ovp_lane inside the top in func at SS: 4492 pin checks within the tolerance, worst optimistic +10.1 ps (u_lane0/out_data[84] hold), worst pessimistic -21.2 ps (u_lane0/ring_out_node[2] setup)
    PASS views: ovp_map_cache inside the top in func at SS: 2984 pin checks within the tolerance, worst optimistic +10.1 ps (u_map_cache/feedthrough_in_data[84] hold), worst pessimistic -17.6 ps (u_map_cache/ring_in_data[15] setup)
    PASS views: taiko_ovp at the block pins in func at FF: 2674 pin checks within the tolerance, worst optimistic +4.4 ps (scan_out[4] hold), worst pessimistic -42.4 ps (rst_n setup)
    FAIL views: ovp_lane at the block pins in shift at SS: 966 pin checks missing from the comparison
    FAIL views: taiko_ovp at the block pins in shift at SS: rst_n setup +325.6 ps more optimistic than flat, over its tolerance of 17.5 ps (clock insertion in the view: ...)

.. list-table::
   :header-rows: 1

   * - view
     - inside the top, both modes, SS and FF
     - own pins, ``func``
     - own pins, ``shift``
   * - lane, ECO lane
     - pass (worst +10.1 ps, tolerance 8.0 to 22.6 ps)
     - pass
     - fail: 966 pin checks untimed; ``rst_n`` +208.4 and +220.4 ps, ``ring_rst_n`` +92.0 and +141.3 ps at SS
   * - map-cache
     - pass (worst +10.1 ps)
     - pass
     - fail: 2,804 pin checks untimed; ``ring_rst_n`` +194.5 ps, ``rst_n`` +176.9 ps at SS
   * - ``taiko_ovp``, ECO build
     -
     - pass (worst +5.5 ps); release 1.0's +28.9 ps at FF is gone with the corrected SDC
     - fail: ``rst_n`` +325.6 and +326.6 ps, ``ring_rst_n`` +259.7 and +297.7 ps at SS

The block's ``func`` failure of release 1.0 came from the hand-off SDC, not the view: written with the slow corner alone, it drove the clock port with the slow library's cell at FF too. The remaining failures are the two causes above, both listed in ``signoff/pending``. A trial of the check in the router's timer, which clocks the gated registers in ``shift``, timed those 966 pin checks, but its block wrapper, which adds the reference register's arrival as OpenSTA measures it, then read the block's hold 66 ps optimistic at every output. The check stays in OpenSTA, and a wrapper for the router's timer was not written.

The fix for the ``shift`` budgets would be a reference register that no clock gate feeds. The fix for the reset pins would be to give them to the parent as a bound of their own, outside the view. Neither was made, because either changes the hand-off views after the release's layouts were fixed.
