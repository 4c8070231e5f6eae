The 1.1 GHz grade: first synthesis, placement, routing and sign-off
====================================================================

The grade is the block at a 0.909 ns ``clk`` in ``func``, laid out from the RTL with the late change by the released stage scripts, with its own constraints and settings, into ``build/LEVEL_fast``. This record covers its first pass through every level, from synthesis at 0.909 ns to sign-off, on commit a73dcab and its successors up to the sign-off runs named below. Every layout run used 4 router threads.

Budgets and settings
--------------------

The grade's constraints keep each partition's 300 ps on every link and give the top what the period leaves (the plan, The 1.1 GHz grade). A port path's slack inside a partition then does not move with the period. The released lane's worst path at 1.0 ns was the ``out_ready`` port path at +19.2 ps, and the map-cache's ``lookup_req_valid`` into the request queues at +31.9 ps, so both were expected to close without new levers. The settings open SLVT to setup repair alone.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - released (1.0 ns)
   * - lane
     - 27,868
     - 10,177
     - 27,837 (ECO lane)
   * - map-cache
     - 9,971
     - 3,040
     - 9,794
   * - top
     - 17,105
     - 5,326
     - 17,260

Placement
---------

Placed timing is read at SS with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, before the clock tree, in the ``func`` mode of sign-off (``build/LEVEL_fast/place/place_func.rpt``). The bound is -45 ps, 5% of the period.

.. list-table::
   :header-rows: 1

   * - level
     - first placement
     - after the fix
     - worst path
   * - lane
     - +5.1 ps
     -
     - ``out_ready`` into the landing buffer's ``occupied`` flags, a port path
   * - map-cache
     - -136.9 ps (TNS -1,032 ps)
     - -9.9 ps (TNS -16.6 ps)
     - ``lookup_req_valid[0]`` into queue 0's ``request_ready``, ``head_valid`` and ``count``, a port path
   * - top
     - +0.1 ps
     -
     - the top's own 32-bit ``accepted_count`` counters, register to register

The map-cache's first placement left queue 0's ready and count logic behind an ``INVx1`` that drove 20.8 fF at a slew of 265 ps (104.5 ps of delay)::

     4   20.8  265.4  104.5  765.9 ^ _16395_/Y (INVx1_ASAP7_75t_L)
     5    3.1   64.7   72.4  838.3 v rebuffer744/Y (INVx2_ASAP7_75t_L)
                             -136.9   slack (VIOLATED)

Placement repair fixes slew, load and fanout only, and that cell was within the slew limit. The fix is a setup repair of the placed cones in the placement stage, which the grade's map-cache settings ask for (``place_setup_margin``). Only five endpoints of the one queue failed, so the repair sized that cone and left the rest. Both other levels met the bound without it.

The lane's and the map-cache's worst paths are port paths at the shares that the release had, so their classes are unchanged from the release. The top's worst in ``func`` is its own counters, since its lookup share (309 ps) left room for the wires and buffers across the channels.

Routing and the finished layouts
--------------------------------

Every level reached its finished layout at the first attempt, with no router DRC marker.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, ``func``
     - hold at FF, ``func``
     - global-route overflow (first, after repair)
     - utilization
     - cells
   * - lane
     - +20.1 ps
     - +7.8 ps
     - 0, 0
     - 62.8%
     - 36,564
   * - map-cache
     - +19.2 ps
     - +6.5 ps
     - 7, 6
     - 58.4%
     - 15,925
   * - top
     - +99.7 ps
     - +10.2 ps
     - 0, 0
     - 85.9% (partitions counted as macros)
     - 27,187

The worst setup paths of the finished layouts are the lane's ``in_valid`` into the landing buffer's beat counter (+18.4 ps in the flow's mode) and ``out_ready`` into the egress fields, the map-cache's ``lookup_req_valid`` into the request queues' clock-gate enables (+16.1 ps), and the top's own ``out_ready[3]`` into lane 3's egress pin slice (+99.7 ps), whose 400 ps input delay is the released absolute one. The worst hold paths are register to register inside the lane's landing buffer (+7.8 ps), the map-cache's lookup keys into the request queues (+8.1 ps) and the top's egress skid slices (+10.2 ps).

The map-cache's global route left 6 gcells at or one track over capacity after repair, where the release had none. They lie at the north mouth of way 2's channel (x = 104.9 to 111.7 um, y = 103.7 um, vertical) and at the north-west corner of way 1's second macro (x = 70.7 to 76.9 um, y = 112.3 to 123.1 um, horizontal), the places that the release's note on the compare logic names. The detailed router routed them with no marker.

SLVT share of the finished lane: 1,548 of 36,564 cells (4.2%).
SLVT on the finished layouts, as the project's SLVT check counts it: 4.2% of the lane's 36,564 cells, 14.3% of the map-cache's 15,925 and 1.7% of the top's 27,187, against the 28% limit. The map-cache spends the most, on the request queues' cones behind the lookup pins that the placed repair and the later setup repairs took on.

Sign-off
--------

Each configuration was run once with ``signoff run signoff/NAME.toml --record`` on this build: the two partitions side by side at commit 7c491cf with 5 jobs each, then the top alone with 8 jobs at commit 2d42e5e. All three gave SIGNOFF PASS at the first run, with no pending row of theirs. The ``record`` check had no earlier figures to compare and was not applicable; the runs wrote the grade's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold
     - static IR drop
     - power (TT)
     - bench
   * - ``ovp_lane_fast``
     - SIGNOFF PASS, 28 checks
     - +21.5 ps, +6.8 ps
     - 0.47% (0.5% share)
     - 30.5 mW
     - 137.5 Mpps, drop stream 137.5 Mpps, 70,001 drops counted
   * - ``ovp_map_cache_fast``
     - SIGNOFF PASS, 28 checks
     - +15.5 ps, +2.1 ps
     - 0.30% (0.5%)
     - 74.9 mW
     - 550 Mpps, worst lookup 7 cycles
   * - ``taiko_ovp_fast``
     - SIGNOFF PASS, 29 checks
     - +101.4 ps, +9.6 ps
     - 1.37% (2.5%)
     - 208.4 mW with its partitions
     - 550.1 Mpps, latency 26 cycles

From the runs' logs::

    SIGNOFF PASS ovp_lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ovp_map_cache_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS taiko_ovp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The released block drew 27.8 mW in the lane, 68.5 mW in the map-cache and 189.9 mW at the top, so the grade draws 9.8%, 9.5% and 9.8% more, close to the clock's 10%. The lane's drop rose from 0.43% to 0.47%, as the plan estimated, and stays within its share, so its grid is as released. Coverage and mutants at the grade: lines 100%, 100% and 99.7%, mutants caught 29 of 30 at every level, control mutants 20 of 20 in the partitions and 17 of 20 at the top, as for the ECO build.

Hold is the thinnest margin. The map-cache's +2.1 ps at FF is on the lookup keys into the request queues, a port path whose hold the flow's own report read at +6.5 ps (``func``) and +8.1 ps (its own mode). Sign-off measures the mean clock arrival at FF in a session of its own, which moves the port budgets by a few ps (the plan, Port budgets). The release's map-cache had +8.9 ps there.

What was not done
-----------------

- The map-cache's 6 global-route gcells at capacity or one over were not taken out. The detailed router left no marker and sign-off's routing and DRC checks passed, so the layout was kept rather than placed again before sign-off.
- No partition pin or macro moved, and no RTL changed, since no path needed it.
