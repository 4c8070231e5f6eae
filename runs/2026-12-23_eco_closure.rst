Late change: ECO layout closure and sign-off
=============================================

The late change was brought into the frozen lane's routed database by ``make eco-ovp_lane`` (the first trials are in ``2026-12-23_eco_first_trials.rst``). This record covers the changes to that script that took the ECO lane through sign-off, and the ECO top's reassembly. Every trial starts from the frozen lane of commit 3432e5d and the same target netlist (the patched RTL resynthesized, 27,834 cells), at 4 router threads.

Clock tree
----------

The full sign-off of the last trial of the first record failed only ``clocks``::

    fail port_skew/func/SS/clk: 0.13661 ns (at most 0.05), u_instance.way_drop[1]$_DFFE_PP_/CLK at 0.1112, mean 0.2478

and the project's clock check failed 35 sinks at FF, for two causes. The netlist update had joined three new registers (``u_egress.dropped[2]``, ``[3]`` and ``u_instance.way_drop[1]``) to a trunk net of the ``clk`` tree, 83 ps ahead of the mean, and had hung the new counter's clock gate on a leaf net, so that its 32 registers sat a gate and a buffer behind the others, 57 ps late.

The script now follows each clock port's tree through buffers and inverters, hangs every new ungated register on the leaf net nearest to it, and, once the tree under the new gate is built, moves the gate's clock input up its trunk to the net whose arrival plus the branch's own delay comes nearest the mean arrival at the frozen registers (``clknet_4_9_0_clk``, 2.2 ps from the mean at SS). The project's clock check then passes with a spread of 43.8 ps at SS and 28.5 ps at FF, and sign-off's ``clocks`` passes.

Setup
-----

With the clock fixed, the repair on global routes ended 8.3 ps under its 5 ps margin and the routed lane missed setup by 6.4 ps in the flow, on ``out_ready`` paths into the landing buffer's slot flags and the egress head. The cause is the interface's port budget: ``out_ready`` has 300 ps inside the lane, and the drop term adds logic to the cone of the registers that it loads. Three changes closed it.

1. A second repair runs on the extracted routed layout, limited to the steps that change a few cells at a time, and the nets that it changes are routed again. This gained 9.5 ps.
2. The taps stay fixed. The repair had been free to move them, and sign-off's frozen check reads them as unchanged cells.
3. Registers that still miss setup from an input port after the first repair, while their outputs have over 200 ps to spare, get a clock buffer each, and setup is repaired again. These are ``u_landing.occupied[0]``, ``[2]`` and ``[3]``, whose outputs have 526 to 574 ps of slack. The egress head registers have 22 to 72 ps on their outputs and were left as they were.

.. list-table:: Trials, flow figures after the detailed route
   :header-rows: 1

   * - trial
     - setup, hold ps
     - cells added, removed, resized, moved
     - reading
   * - last trial of the first record (registers on trunk nets)
     - +1.2, +6.5
     - 514, 96, 703, 229
     - passes slack at sign-off (+1.1 ps), fails clocks
   * - repair without buffer removal, few cells only, no cell moves
     - -43.0, +6.6
     - 522, 9, 579, 16
     - the frozen buffers on the ``out_ready`` path must be free to go
   * - the same with the router's area price lowered
     - -36.2, +6.5
     - 603, 9, 616, 39
     - no better
   * - no cell moves
     - +0.6, +6.5
     - 514, 96, 706, 229
     - the same moves remain: they come from sizing, not from cell moves
   * - clock fix
     - -6.4, +7.3
     - 652, 97, 1,015, 422
     - ``u_egress.beat[0]`` to ``u_egress.fields[78]`` and ``out_ready`` paths
   * - clock fix, no cell sized down
     - -4.7, +7.2
     - 494, 63, 356, 222
     - fewer frozen cells touched, slack no better
   * - clock fix and the repair on the routed layout
     - +3.1, +7.3
     - 652, 97, 1,015, 422
     - kept
   * - the same with the taps fixed
     - +1.0, +7.5
     - 566, 76, 606, 257
     - setup -0.7 ps at sign-off, ``out_ready`` to ``u_landing.occupied[3]``
   * - the same, lending clock time before the first repair
     - -15.4, +7.3
     - 499, 39, 556, 188
     - the unrepaired counter's registers were taken for port-path ones
   * - the same, lending clock time after the first repair (final)
     - +2.9, +4.2
     - 569, 76, 618, 267
     - setup +1.6 ps (``out_ready`` to ``u_egress.head[1]``) and hold +3.8 ps at sign-off

The router's repair sizes cells across the whole lane before detailed routing, so trials that differ in one setting move the result by several ps either way. The settings that made no gain were left out of the script.

Final ECO lane
--------------

``make eco-ovp_lane`` at the commit of this record adds 569 cells, removes 76 frozen cells (9 replaced by the patched netlist, 67 removed by setup repair), sizes 618 and moves 267, and changes the pins of 466 nets. Its router reports no DRC marker. ``signoff/ovp_lane_eco_frozen.toml`` lists the 343 replaced, removed and moved cells with the class of each, and sign-off's frozen check passes with ports, pins, pin order, outline and every other cell's placement unchanged. Without that list the same check fails (``placement: 325 changes`` on the first layout). Utilization after taps, the tree and repairs is 62.7% against 62.4% for the frozen lane (``final.rpt``). At the frozen design's own count, cells and macros at synthesis with flops at scan size, the change takes the lane from 56.4% to 56.7%.

The lane's LEF written from the ECO layout is identical to the frozen lane's, so the top takes the ECO lane's views and GDS with its own netlist, placement, routing and parasitics unchanged. ``make eco-taiko_ovp`` copies the frozen top's files and streams the ECO lane's GDS in, and ``make check-frozen-taiko_ovp_eco`` compares the five copied files with the frozen top's byte for byte (its bad case, the ECO lane's DEF against the frozen lane's, fails as it must). The ECO top's sign-off holds the netlist and ports against the frozen top's netlist. Its frozen table cannot name the frozen top's DEF, because sign-off takes a start layout equal to the final one for an error (``frozen.start is the final layout itself``).

Sign-off
--------

The ECO lane and the ECO top were signed off with ``--record`` on this layout, and those runs wrote their rows of ``runs/signoff.csv`` (commit 8a90c8f). The ECO lane gave SIGNOFF PASS. The ECO top's first run failed ``drc`` and ``lvs`` on a GDS streamed before the ECO lane's final one, and every check passed across the runs that followed, once the GDS was streamed again; its power row comes from a run of ``power``, ``ir``, ``levels``, ``drc`` and ``lvs`` alone. Their reports were lost with the machine they ran on, so the figures below are those of the release run (``2026-12-23_release_1.0.rst``), which rebuilt both ECO configurations from a fresh clone, repeated the ECO lane's layout exactly (the same ``final.rpt`` and DEF), and gave SIGNOFF PASS under ``--release``, within 2% of the recorded figures.

.. list-table:: ECO lane, ``signoff run signoff/ovp_lane_eco.toml --release`` (30 checks passed; antenna, rebuilt, levels and faults not applicable)
   :header-rows: 1

   * - check
     - ECO lane
     - frozen lane, same run
   * - ``slack``: setup at SS, hold at FF
     - +1.6 ps (``out_ready`` to ``u_egress.head[1]``), +3.8 ps (scan link into ``u_landing.occupied[2]``)
     - +19.2 ps, +5.9 ps
   * - ``frozen``: ports, pins, pin order, outline, placement
     - 0 changes each, 343 listed cells
     - not applicable
   * - ``frozen`` figures: cells added, removed, resized, moved; nets rerouted
     - 569, 76, 618, 267; 2,193
     -
   * - ``equiv``: final netlist against the resynthesized patched RTL
     - 361 outputs, 10,177 registers and 289 macro inputs proved, with ``scan_en`` at 0
     -
   * - ``goals``: die area, drop stream, drops counted
     - 15,211.8 um2; 125 Mpps; 70,002 windows
     - 15,211.8 um2
   * - ``ir``: VDD, VSS
     - 0.430%, 0.411%
     - 0.430%
   * - ``power`` at TT, sustained run
     - 27.69 mW
     - 27.79 mW
   * - ``coverage``: lines, branches
     - 100%, 99.18%
     - 100%, 99.56%
   * - ``mutants``: all, control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

The ECO lane's survivor is the ring node's capture condition (``ovp_ring_node.sv``, the condition of ``command_opcode``), the same one that survives in the frozen lane (``2026-12-23_bumps_survivors.rst``). Sign-off counts 2,193 rerouted nets, against the 466 nets whose pins the flow changed. The difference is taken to be nets whose wires the incremental routes moved without a change of pins, as the router also moves neighbours' wires; this was not checked net by net.

.. list-table:: ECO top, ``signoff run signoff/taiko_ovp_eco.toml --release`` (31 checks passed; antenna, rebuilt and faults not applicable)
   :header-rows: 1

   * - check
     - ECO top
     - frozen top, same run
   * - ``slack``: setup at SS, hold at FF
     - +79.1 ps, +14.1 ps
     - +79.1 ps, +14.1 ps
   * - ``frozen``: ports and netlist against the frozen top's final netlist
     - 0 changes each
     - not applicable
   * - ``levels``
     - the ECO lane's and the map-cache's reports say PASS
     - the frozen lane's and the map-cache's reports say PASS
   * - ``equiv``: final netlist against the top's RTL
     - 742 outputs, 5,326 registers and 1,861 macro inputs proved
     - the same
   * - ``ir``: VDD, VSS
     - 1.255%, 1.124%
     - 1.256%, 1.126%
   * - ``power`` at TT, sustained run
     - 189.86 mW
     - 190.29 mW
   * - ``coverage``: lines, branches
     - 99.28%, 99.35%
     - 99.25%, 99.32%
   * - ``mutants``: all, control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - ``drc``, ``lvs``
     - pass, on the GDS with the ECO lane streamed in
     - pass

The project's checks of the ECO build (``make checks-eco``, in the same run) passed: scan shift through the ECO lane's ``clk`` chain of 9,591 flops and the top's chains, the four-state reset on the patched RTL, clock insertion and skew, SLVT share, the top's channels, the lookup links, and flat timing (setup +20.4 ps inside lane 2, hold +4.2 ps on a scan link inside lane 0). The frozen files of the ECO top were equal to the frozen top's, and the bad case failed as it must.

Open
----

- The ECO lane's setup margin at sign-off is +1.6 ps, on ``out_ready`` to the egress head, against +19.2 ps for the frozen lane. It meets the lane's limit and leaves little for re-extraction.
- The lane's hold margin fell from +5.9 ps to +3.8 ps, on the scan link into ``u_landing.occupied[2]``, whose clock now comes about 15 ps later. Hold is repaired to just under 0 ps, so that the frozen scan links are not padded, and that link was left with its margin.
- The utilization bound of the project's outline check (56% within 3 points, placed) is not applied to the ECO lane, which has no placed stage of its own; its outline is held by the frozen check.
