Zero overflow, margins and make signoff on the fixed outlines
==============================================================

The frozen design had signed off at every level, but each level went into detailed routing with global-route markers left (lane 1, map-cache 7, top 2), and the margins had not been read path by path. This record covers the causes of the overflow and their fixes, the worst paths of each level at sign-off, and the one ``make signoff`` run from a fresh clone that closes the frozen design under the outline goals (die areas of at most 15,212, 23,675 and 103,056 um2).

Trials were judged at global route and at sign-off's ``slack`` check, each in a scratch clone with its own build folder, at 4 router threads. The final run repeated the lane's and the map-cache's trial figures exactly. The top's changed with the final partitions, as below.

Overflow
--------

A first reading found that the lane's one marker after the repair route was not its own. An incremental global route that leaves no overflow stores no markers, and its congestion report then repeats the first route's. ``flow/route.tcl`` now drops the first route's markers before the repair route, and ``route.rpt`` gives both counts (``first_overflow_markers`` and ``overflow_markers``). Each edge over capacity was then read from the congestion reports, with the nets that cross it, and against a map of cell density from the DEF.

.. list-table::
   :header-rows: 1

   * - level
     - edges over capacity, first and repair route (commit 7de5cb1)
     - where and why
     - fix
     - first and repair route (commit 3432e5d)
   * - lane
     - 1 (M2), 0 (the reported 1 was the first route's)
     - (54.2, 39.3) um, where the landing buffer's 32 clock gates sit by the clock pin with the 20 root buffers of their gated trees. Three root nets and ten signal nets crossed one M2 edge of capacity 14.
     - two free sites on each side of every clock gate (``padded_masters``)
     - 0, 0
   * - map-cache
     - 16 (M2 and M4), 7
     - in both bands, on the edges at x = 70.7 and 103.7 um. At a placement density of 65% the ways' compare logic gathered over the middle ways at 60 to 80%, and the outer ways' read data crossed into the heap at its edges, with 4% of the die above what detailed routing fills with ease.
     - placement density 0.45. The bands hold about a quarter of their area in cells, and the same logic now sits at 40 to 50%. The tightest area fell from 122% to 117%, and 1.6% of the die stays above 100%.
     - 0, 0
   * - top
     - 1 (M7), 2 (M2 and M7)
     - the north channel's west mouth (37.6, 271.3) um, where the ring node, the control registers and the north lanes' staging logic gathered at 65% beside the soft blockage over the channel. On the new partitions the first route also had one M2 edge there (capacity 16, usage 17).
     - placement density 0.55 in the strips beside the map-cache
     - 1 (M7), 1 (M7), a new edge, below

The top's M7 edge before (capacity 2, usage 3, at (126.0, 132.8) um) carried only the top's clock trunk where the channel between lanes 2 and 3 meets the south channel. It did not come back once the partitions' views changed, at either density, so no fix is claimed for it.

The top reached 0 and 0 in its trial, on partitions padded at both the clock gates and their roots and with the map-cache's hold aimed at 10 ps. On the final partitions the make signoff run left one other edge, on M7 at (131.1, 132.8) um with a capacity of 0 and one net. That net is the output of a slew-repair buffer in the north channel at (131.4, 269.7) um, which the router took straight over the map-cache on M6 and M7 to a buffer in the south channel at (131.5, 131.8) um. The edge lies on the map-cache's south edge, where the net leaves the partition's area. It routed in detail with no DRC marker. No fix was tried. The next one would keep the top's repair buffers, and with them such nets, out of the channels' middles, where the only way between them is over the map-cache. This edge stays listed.

Other ideas were tried and dropped. Routability-driven placement of the map-cache, aiming at 70% or 80% of capacity, still left 1 to 3 edges after the repair route, and at 70% lost 12 ps of routed setup. Padding the lane's gated-tree root buffers as well as the clock gates cost 4 ps of setup at sign-off. A hold margin of 15 ps in the lane brought two M2 edges back, through the hold buffers that it adds on the full outline.

Worst paths at sign-off
-----------------------

``make margins`` lists the worst 20 setup endpoints at SS and hold endpoints at FF of each level on sign-off's own parasitics, with the class of each path (``flow/margins.tcl``). Before is the sign-off of commit 7de5cb1, after the run of commit 3432e5d below.

.. list-table::
   :header-rows: 1

   * - level and check
     - class of all 20 paths
     - worst before
     - worst after
   * - lane setup
     - port path: ``out_ready`` into the landing buffer's slot flags and the egress output fields
     - +22.8 ps
     - +19.2 ps
   * - lane hold
     - scan shift: QN to SI of neighbouring flops in the egress slots and landing buffer
     - +5.1 ps
     - +5.9 ps
   * - map-cache setup
     - port path and clock-gate enable: ``lookup_req_valid`` into each request queue's pointers and entry gates
     - +11.0 ps
     - +31.9 ps
   * - map-cache hold
     - port path: ``lookup_req_key`` into the request queues' key flops
     - +7.8 ps
     - +8.9 ps
   * - top setup
     - before, register to register in the 32-bit window counters (``accepted_count``, ``sent_count``) and the ``in_valid`` port paths. After, all 20 are port paths from ``in_valid`` and ``in_data`` into lane 0's ingress pin slice
     - +54.6 ps
     - +79.1 ps
   * - top hold
     - before, the ingress and egress staging slices. After, scan shift between neighbouring flops of the egress slices
     - +12.8 ps
     - +14.1 ps

A first excerpt after the fixes, from the lane and the map-cache::

    setup at SS, worst 20 endpoints (slack in ps)
        19.0  port path            out_ready -> u_egress.fields[92]$_DFFE_PP_/D
        19.2  port path            out_ready -> u_landing.occupied[0]$_DFFE_PP_/D
    hold at FF, worst 20 endpoints (slack in ps)
         5.9  scan shift           u_egress.g_slot[1].stream_data[499]$_DFF_P_/QN -> u_egress.g_slot[2].stream_data[507]$_DFF_P_/SI
    setup at SS, worst 20 endpoints (slack in ps)
        31.8  clock-gate enable    lookup_req_valid[1] -> g_queue[1].u_queue.g_entry[0].u_gate.u_cell/ENA
    hold at FF, worst 20 endpoints (slack in ps)
         8.9  port path            lookup_req_key[9] -> g_queue[0].u_queue.g_entry[1].key[9]$_DFF_P_/D

The map-cache's hold fell to +1.2 ps at sign-off with the lower density, where the flow's own timing read +7.5 ps. The flow extracts once for both corners, and sign-off once a corner, so the flow's fast-corner hold reads about 6 ps high. Its hold repair now aims at 20 ps, which signs off at +8.9 ps. The lane's hold, limited by scan-shift links, keeps its 10 ps aim, because 15 ps brought back overflow (above). Its setup is bound by the ``out_ready`` port budget of 300 ps inside the lane, which is the interface's.

The map-cache's placed WNS in the ``func`` mode, before the clock tree, is -57.0 ps (-73.8 ps before), still over the -50 ps bound of the trial netlist. Its worst placed path is a response register to ``lookup_rsp_instance`` of lane 3, a port path that the tree and the repairs close (+17.3 ps after the tree, +31.9 ps at sign-off). The lane's placed WNS is +0.5 ps (+4.3 ps before), the top's +39.5 ps (+22.8 ps).

The lane carries the ECO, whose new logic joins the ``out_ready`` paths of the egress. Those paths have +19.2 ps at sign-off, 3.4 ps less than before. The top's re-extraction after the ECO changes only the lane's views.

make signoff from a fresh clone
-------------------------------

The command ran on a fresh clone of commit 3432e5d, with build/ linked to an empty folder, pinned to 12 cores, with 4 router threads a layout run::

    taskset -c 0-7,11-14 make -j 3 signoff SIGNOFF_JOBS=8 LAYOUT_CPUS=0-7,11-14

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
     - result
   * - synthesis of the three levels
     - 14:32:27
     - 14:32:39
     - 12 s
     - 27,449, 9,786 and 17,255 cells (sign-off's count)
   * - layout of the map-cache, the lane and the top to GDS, with abstracts
     - 14:32:39
     - 14:38:22
     - 6 min
     - overflow markers after the first and the repair route 0 and 0 (lane), 0 and 0 (map-cache), 1 and 1 (top, above); 0 DRC markers at every level
   * - sign-off of the lane
     - 14:36:22
     - 15:01:57
     - 26 min
     - ``SIGNOFF PASS ovp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - sign-off of the map-cache
     - 15:02:05
     - 15:18:01
     - 16 min
     - ``SIGNOFF PASS ovp_map_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - sign-off of the top
     - 15:18:05
     - 16:03:35
     - 46 min
     - ``SIGNOFF PASS taiko_ovp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - the project's checks and their bad cases, beside the sign-off runs
     - 14:38:22
     - 15:15:09
     - 37 min
     - every check passes and every bad case is rejected
   * - the whole command
     - 14:32:27
     - 16:03:35
     - 5,479 s
     - exit 0

Sign-off figures of the run (``runs/signoff.csv``, renewed by ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - map-cache
     - top
   * - setup, hold (worst of every mode and corner)
     - +19.2 ps, +5.9 ps
     - +31.9 ps, +8.9 ps
     - +79.1 ps, +14.1 ps
   * - die area against the goal
     - 15,211.8 of 15,212 um2
     - 23,674.1 of 23,675 um2
     - 103,055.6 of 103,056 um2
   * - static drop
     - 0.43%
     - 0.30%
     - 1.26% (VDD), 1.13% (VSS)
   * - power at full rate
     - 27.8 mW
     - 68.5 mW
     - 190.3 mW, the partitions included
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20

The project's checks on the run's layouts:

- flat timing across the hierarchy: ``func`` at SS +66.1/+26.9 ps and at FF +447.4/+7.5 ps, ``shift`` at SS +553.2/+31.7 ps and at FF +752.9/+10.6 ps (setup/hold);
- scan shift through every chain of every level;
- four-state reset of every level;
- clock insertion and skew at SS and FF of every level;
- SLVT share 0% at every level;
- outlines: placed utilization 58.5% (lane) and 57.2% (map-cache), core aspect 1.001 and 1.296, channels 9.774, 9.986 and 9.994 um;
- lookup links: 28 links and 704 bits through buffers and inverters alone, with 4 cells in the longest chain.

Each bad case in ``tests/cases`` was rejected with its own message.

Not run or not checked
----------------------

- The top's one M7 edge over capacity, as above.
- The placed WNS of the map-cache stays 7 ps over the -50 ps bound, as above.
- Sign-off's fast-corner parasitics are not used by the flow's own repairs. The map-cache's hold margin stands in for them.
- Hold in the lane has no more margin than before (+5.9 ps), and the ECO's new scan links are repaired by the ECO's own script.
