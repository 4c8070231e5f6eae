View consistency of the hand-off
================================

The hand-off gives each level as one folder of views in ``build/handoff``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of ``func`` and ``shift``, and port budgets, for the lane, the ECO lane, the map-cache, the top and the ECO top. This record covers the first run of the view consistency check (the checks README, Hand-off views) on the views written from the release run's build of release 1.0, and the one fix that it led to.

The run
-------

- Build: the release run's level folders of commit b5b458d, read through links and not written.
- Command: ``make -k -j 2 handoff-views LAYOUT_CPUS=9-10`` on 2 cores, at the commit that adds the check. It wrote the five folders and ran ``handoff-checks`` with the bad cases, in 9 minutes 31 seconds. The same command, repeated once the check and the fix were committed, with the tops' GDS files removed first, gave the same figures in 9 minutes 27 seconds and exited with an error for the timing failures below.
- ``make handoff`` itself was not run. Its first pass (``make all eco``) would have streamed every level's GDS and redrawn its picture again, because the checkout's scripts are newer than the build's files, although every stage's input checksums matched. The second pass, ``handoff-views``, only reads the levels.

Each set's timing session ran in OpenSTA on one core: 232 s and 2.0 GB for the lane, 112 s and 1.4 GB for the map-cache. The view check took about 10 s for a lane and the bad cases 21 s together.

Views
-----

Every set's views agree after the fix below. The ports were compared bit by bit in ten views (LEF, netlist, Liberty and SPEF at each corner, SDC of each mode).

.. list-table::
   :header-rows: 1

   * - set
     - die (um)
     - signal ports
     - supplies
     - LEF pin shapes held to the GDS
     - mismatches
   * - ``ovp_lane``
     - 123.282 x 123.390
     - 586
     - 2
     - 1,644
     - 0
   * - ``ovp_lane_eco``
     - 123.282 x 123.390
     - 586
     - 2
     - 1,644
     - 0
   * - ``ovp_map_cache``
     - 175.014 x 135.270
     - 1,505
     - 2
     - 3,105
     - 0
   * - ``taiko_ovp``
     - 256.338 x 402.030
     - 1,342
     - 2
     - 1,363
     - 0, 23 before the fix
   * - ``taiko_ovp_eco``
     - 256.338 x 402.030
     - 1,342
     - 2
     - 1,363
     - 0, 23 before the fix

The first run failed both tops on their supply pins:

::

    FAIL views taiko_ovp: pin VSS: LEF shape M9 (4.2,4.2;5.8,380.8) is not on a GDS pin shape of VSS (GDS)
    FAIL views taiko_ovp: pin VSS: no GDS label VSS on M9 inside its LEF shapes (GDS)
    FAIL views taiko_ovp: mismatches 23

The top's abstract gives ``VDD`` and ``VSS`` as their 10 and 11 M9 straps, but the GDS, streamed from the final DEF, carries the supply pins only on the grid's edge slivers (M1, M2, M6, M7 and M8), and none on M9. A chip-level LVS would find the rails where the abstract does not put them. ``make handoff`` now writes the top's GDS with ``flow/handoff_gds.py``, which copies each rail's M9 straps (the drawn shapes with the rail's net property) to the M9 pin layer and puts one label of the rail on its first strap. The layers are taken from the platform's layer map. The edge slivers stay as they were. After the fix both tops passed with 1,363 pin shapes.

Both bad cases were rejected for their own reasons:

::

    FAIL views pin_moved: pin out_ready: LEF shape M3 (84.224,0;84.242,0.038) is not on a GDS pin shape of out_ready (GDS)
    FAIL views pin_moved: pin out_ready: no GDS label out_ready on M3 inside its LEF shapes (GDS)
    FAIL views port_missing: port out_ready is missing (Liberty FF)

An SDC that names a port which the netlist lacks fails both halves of the check. This was tried by hand on a copy of the map-cache's set with one such line added, and the timing half printed:

::

    FAIL slack sdcbad: the constraints read with 'Warning 366: ovp_map_cache_func.sdc line 4551, port 'no_such_port' not found.'

Timing
------

Each set was timed in a fresh session from its own netlist, SPEF and SDC, with the partitions' timing views from their hand-off folders at the tops. The table compares it with the flow's figure in ``final.rpt`` (the frozen top's for the ECO top) and with sign-off's figure of the same mode and corner, all in ps. A difference beyond 2 ps from the flow fails the check.

.. list-table::
   :header-rows: 1

   * - set
     - ``func`` figure
     - fresh
     - flow
     - sign-off
     - fresh less flow
     - fresh less sign-off
   * - ``ovp_lane``
     - SS setup
     - +18.95
     - +21.5
     - +19.16
     - -2.55 (fail)
     - -0.21
   * -
     - SS hold
     - +26.88
     - +26.9
     - +26.27
     - -0.02
     - +0.61
   * -
     - FF setup
     - +129.40
     - +132.6
     - +130.78
     - -3.20 (fail)
     - -1.38
   * -
     - FF hold
     - +7.53
     - +7.5
     - +5.86
     - +0.03
     - +1.67
   * - ``ovp_lane_eco``
     - SS setup
     - +0.16
     - +2.9
     - +1.62
     - -2.74 (fail)
     - -1.46
   * -
     - SS hold
     - +26.80
     - +26.8
     - +25.51
     - 0.00
     - +1.29
   * -
     - FF setup
     - +117.85
     - +120.3
     - +118.72
     - -2.45 (fail)
     - -0.87
   * -
     - FF hold
     - +4.24
     - +4.2
     - +3.76
     - +0.04
     - +0.48
   * - ``ovp_map_cache``
     - SS setup
     - +30.31
     - +24.0
     - +31.90
     - +6.31 (fail)
     - -1.59
   * -
     - SS hold
     - +26.36
     - +33.3
     - +27.83
     - -6.94 (fail)
     - -1.47
   * -
     - FF setup
     - +138.98
     - +118.1
     - +132.58
     - +20.88 (fail)
     - +6.40
   * -
     - FF hold
     - +8.26
     - +13.6
     - +8.91
     - -5.34 (fail)
     - -0.65
   * - ``taiko_ovp``
     - SS setup
     - +77.26
     - +92.8
     - +79.15
     - -15.54 (fail)
     - -1.89
   * -
     - SS hold
     - +47.34
     - +47.3
     - +46.24
     - +0.04
     - +1.10
   * -
     - FF setup
     - +300.96
     - +317.9
     - +300.19
     - -16.94 (fail)
     - +0.77
   * -
     - FF hold
     - +14.62
     - +14.6
     - +14.05
     - +0.02
     - +0.57
   * - ``taiko_ovp_eco``
     - all four
     - as ``taiko_ovp``
     - as ``taiko_ovp``
     - as ``taiko_ovp``
     - the same two fail
     - as ``taiko_ovp``

Every failing figure is a port path: ``out_ready`` into the egress fields in the lanes, ``lookup_req_valid`` into a queue's clock-gate enable, ``lookup_req_key`` into the queues and a ``feedthrough_in_data`` to ``feedthrough_out_data`` path in the map-cache, and ``in_valid[0]`` and ``out_ready[0]`` into lane 0's pin slices at the top. Every register-to-register figure (the scan links that limit hold) agrees with the flow within 0.04 ps.

The flow's final stage reads its constraints with the routed layout before extraction, at SS and FF at once and in the flow's own mode, so each clock's budgets count from the register nearest the mean arrival without any wire parasitics. The hand-off SDC was written from a session on the final SPEF at SS, and names another register. An OpenSTA session, run by hand and not kept, read each level's constraints in the flow's mode before the parasitics as the final stage does, and gave back the flow's SS figures:

.. list-table::
   :header-rows: 1

   * - level
     - clock reference, flow
     - clock reference, hand-off SDC
     - SS setup, by hand against flow
     - SS hold, by hand against flow
   * - lane
     - ``u_egress.g_slot[2].stream_data[353]``
     - ``u_landing.g_slot[0].g_beat[7].beat_data[3]``
     - +21.55 against +21.5
     - +26.88 against +26.9
   * - map-cache
     - ``u_ring_node.read_hold[117]``
     - ``g_queue[3].u_queue.g_entry[1].key[118]``
     - +24.08 against +24.0
     - +33.96 against +33.3
   * - top
     - ``u_egress.g_lane[2].u_lane_slice.out_data[13]``
     - ``u_ingress.g_lane[0].u_pin_slice.out_data[44]``
     - +93.07 against +92.8
     - +47.34 against +47.3

At FF the same session did not give back the flow's figures for any level, not even the lane's register-to-register hold, which the hand-off session does match (+4.74 against +7.5). The FF differences have the sign of the SS ones and are probably of the same cause, but that is not shown. The hand-off SDC is the one that agrees with sign-off, so no view was changed for it. The check stays failing until the flow's figures and the hand-off SDC count from the same registers.

Sign-off extracts its own parasitics and runs one session for each mode and corner, so it picks its reference registers at each corner. It named the hand-off SDC's register at the top's SS corner (``u_ingress.g_lane[0].u_pin_slice.out_data[44]``) and other ones elsewhere, such as ``u_landing.g_slot[1].g_beat[3].beat_data[59]`` in the lane at SS and ``g_queue[0].u_queue.g_entry[0].key[4]`` in the map-cache at FF. The fresh figures are within 2 ps of sign-off's at SS at every level, and at FF everywhere but the map-cache's feedthrough setup (+6.40 ps), which counts from the reference register at both of its ends. Note that the ECO lane meets setup by only +0.16 ps on the hand-off SDC, against +1.62 ps at sign-off.

TT and ``shift`` have no flow figure and were printed beside sign-off's without a limit:

.. list-table::
   :header-rows: 1

   * - set
     - ``func`` TT setup, hold
     - ``shift`` SS setup, hold
     - ``shift`` FF setup, hold
   * - ``ovp_lane``
     - +92.87 (+94.19), +16.06 (+15.59)
     - +131.35 (+141.51), +31.75 (+26.27)
     - +397.22 (+401.38), +10.58 (+5.86)
   * - ``ovp_lane_eco``
     - +79.67 (+81.81), +15.97 (+15.43)
     - +153.07 (+160.45), +31.67 (+25.51)
     - +400.71 (+404.53), +7.97 (+3.76)
   * - ``ovp_map_cache``
     - +105.04 (+102.74), +15.98 (+18.63)
     - +164.87 (+178.23), +41.89 (+27.83)
     - +414.89 (+417.08), +17.59 (+8.91)
   * - ``taiko_ovp``
     - +231.66 (+230.43), +27.92 (+27.17)
     - +165.31 (+158.48), +47.34 (+46.24)
     - +574.83 (+568.81), +14.62 (+14.05)
   * - ``taiko_ovp_eco``
     - as ``taiko_ovp``
     - +164.43 (+157.60), +47.34 (+46.24)
     - +574.35 (+568.31), +14.62 (+14.05)

The figures in parentheses are sign-off's. In the partitions, sign-off's ``shift`` hold equals its ``func`` hold to the femtosecond, while the fresh session's ``shift`` hold lies 3 to 16 ps above its ``func`` hold, on other paths (other scan links in the lanes, ring inputs in the map-cache). The same gap came out of a session with the map-cache's ``shift`` scene alone. It was not traced.

What was not checked
--------------------

- ``make handoff`` was not run as a whole (above).
- The port budgets file is only required to be there. Its rows are not compared with the SDC.
- The SPEF files are compared by their ports alone. Whether they annotate every net of the netlist was not checked.
- GDS pin shapes that have no LEF shape are not held to anything. The top's supply slivers at the die's edges stay in its GDS beside the new M9 pins.
- The timing views are compared by their ports, not by their arcs against a flat run.
- The ECO top has no final stage of its own and was compared with the frozen top's ``final.rpt``.

Release 1.1
-----------

The timing half failed above because the flow's ``final.rpt`` counted its port budgets from registers chosen before extraction, and the hand-off SDC from registers chosen at SS alone. The final stage now reads the constraints again on the extracted tree and reports the ``func`` mode (``func_*`` lines), the hand-off SDC is written with SS and FF loaded and without the slow library's name on its driving cells, and the fresh session runs in the router's timer, the one that wrote ``final.rpt``. In the release 1.1 run (commit e220895, ``make handoff`` on its build) every set passed. Excerpt of its log, ``func`` at SS and FF::

    slack ovp_lane: func SS setup: fresh +18.46 ps, sign-off +19.16 ps (-0.70), flow +18.5 ps (-0.04)
    slack ovp_map_cache: func FF setup: fresh +116.46 ps, sign-off +132.58 ps (-16.12), flow +116.5 ps (-0.04)
    slack taiko_ovp: func SS setup: fresh +106.72 ps, sign-off +112.37 ps (-5.65), flow +106.7 ps (+0.02)
    slack ovp_lane_eco: func SS setup: fresh -0.37 ps, sign-off +1.62 ps (-1.99), flow -0.4 ps (+0.03)
    slack taiko_ovp_eco: func SS setup: fresh +104.99 ps, sign-off +110.64 ps (-5.65), flow +106.7 ps (-1.71)
    PASS slack taiko_ovp_eco: every flow figure within 2 ps

The differences from sign-off lie on port paths. Sign-off times each corner in a session of its own and picks the reference register nearest the mean at that corner alone, and OpenSTA takes the late arrival of an output delay's reference register at capture, where the router's timer takes the early one (the map-cache's feedthroughs at FF, -16.1 ps). The ECO lane reads -0.4 ps in the router's timer on one ``out_ready`` path, against +1.6 ps at sign-off. The ECO top is compared with the frozen top's report and lies 1.7 ps from it. The views half gave the same result as above on the rebuilt top.
