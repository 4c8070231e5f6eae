Rebuild, bumps on the strap crossings and the surviving mutants
================================================================

Every level was rebuilt from an empty build folder on commit 75e4f7f (4 threads a run), and the lane and the map-cache were signed off on it. The top was signed off after the bump change of commit 8a7de63. This record covers the repeat of the layout, the move of the bumps, and what better tests did to the mutants that survived the freeze runs.

Repeat from an empty build folder
---------------------------------

Every figure of the rebuild equals the one of commit aa096c8: placed WNS in the ``func`` mode +4.3, -73.8 and +22.8 ps, routed setup +21.9, +3.0 and +46.6 ps and hold +6.1, +8.6 and +12.8 ps for the lane, the map-cache and the top. The sign-off runs of the lane and the map-cache with ``--record`` wrote the same values into ``runs/signoff.csv``, which git therefore shows unchanged. The project's checks gave the same figures as well (flat timing, skew, SLVT share, outlines, scan shift and reset), and each rejected its bad case.

Bumps on the strap crossings
----------------------------

After the freeze, VSS kept 0.21 points of margin against its 2.5% share. The current file showed a bump's current running along thin M9 from the pad to the next M8 strap of its rail: 9.7 mA through about 5 um of 1.6 um M9, some 12 mV on its own. The bump arrays had been laid out from the die's corner without regard to the grid.

Each pad is now centred where its rail's M9 strap crosses a full-width M8 strap of the same rail, VDD at (8.2 + 50i, 8.2 + 50j) um and VSS at (30 + 50i, 30 + 50j) um, 190 source points a rail as before (``flow/bumps.py``). The pitch and the pad size did not change. On the same layout:

.. list-table::
   :header-rows: 1

   * - top static drop
     - pads from the die's corner (commit aa096c8)
     - pads on the crossings (commit 8a7de63)
   * - VDD
     - 1.34%
     - 1.26%
   * - VSS
     - 2.29%
     - 1.17%
   * - largest current in one segment
     - 9.7 mA (M9)
     - 6.1 mA (M8, at the map-cache)

Both runs drew 189 mW with the partitions' currents included. The first trial of this change, made while the lane was being signed off, drew only 10.3 mW, because the partitions' reports had been emptied by that run, and was discarded.

Surviving mutants
-----------------

Sign-off's sample had left eight survivors after the freeze. Each was studied from the interface specification, with traced runs of the mutated builds.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - outcome
   * - lane
     - ``ovp_lane_parser.sv:246``, bit 0 of the unknown-instance status stuck at 1
     - equivalent at the ports
   * - lane
     - ``ovp_ring_node.sv:269``, capture condition inverted
     - equivalent at the ports
   * - map-cache
     - ``ovp_map_cache_counters.sv:21``, bit 20 of the hit count stuck at 0
     - caught by the new run ``counter_wrap``
   * - map-cache
     - ``ovp_ring_node.sv:269``, capture condition inverted
     - differs only with an ``rst_n`` pulse under the 40 cycles that the interface requires
   * - top
     - ``ovp_reset_sync.sv:22``, ``test_mode`` stuck at 0, in the map-cache's synchronizer
     - not caught
   * - top
     - ``ovp_lane_control.sv:118``, ``read_entry`` stuck at 1
     - equivalent at the ports
   * - top
     - ``ovp_lane_control.sv:111``, ``served`` inverted
     - equivalent at the ports within the interface's ordering rules
   * - top
     - ``ovp_lane_lookup.sv:61``, spare key never loaded
     - not reachable from the top's pins

The parser mutant does not change the status of an unknown instance, which stays 2. It sets bit 0 of the status that a window carries while it waits for its lookup, and the egress overwrites that status with the lookup's result before the window leaves. It shows only on the egress fields while ``out_valid`` is 0. The interface now says that those fields carry no meaning then. A copy of the parser with status 3 for an unknown instance, built outside the repository, fails the lane bench's ``status`` run, which already sends such windows.

The ring node's capture registers load the held command word in every idle cycle under the mutant, instead of only in the arrival cycle. The ring side changes that word only while the node is idle, and the request that follows it passes two synchronizer flops, so the word is stable a cycle before it arrives, and a busy node refuses every STAGE and COMMAND write. Traces of all 12 lane runs on the mutant matched the real design's at every port. In the map-cache, a read command written next to an ``rst_n`` pulse of 6 or 12 ns wrote its entry on the mutant and never on the real design, and pulses of 20 to 40 ns showed no difference. The interface requires 40 cycles, so no test was added. The mutant does narrow the crossing's margin from two ``clk`` periods to one, which only a structural check could show.

The hit counter can't be written, so its bit 20 needs 2^20 hits, and the arbiter serves one lookup a cycle. The new map-cache run ``counter_wrap`` holds a hitting key on all four lanes for about 1.05 million cycles, counts every response at the ports, and reads both counters over the ring before and after, with mixed traffic around it. It takes 3.6 s in the simulator and fails the mutant::

    ERROR hits counter 0000100a (STATUS 2) after the long run, expected 0010100a

The top's survivors sit in logic that the top's pins can't reach:

* The map-cache's reset synchronizer bypass moves the map-cache's reset by two edges in test mode only. Its outputs reach the pins through the lanes, which are still clearing their tables then, and through its ring node, which has synchronizers of its own.
* ``read_entry`` stuck at 1 changes only the read data captured when a table write finishes, and the ring node copies read data into READ0 to READ3 only for a read command, which overwrites it first.
* With ``served`` inverted, a refused table access is retried one cycle later. A write that lands a cycle later is still allowed by the interface's ordering rules for the ring, and the crossing decides that cycle anyway.
* The spare key register is used only while a lane's lookup request waits. At the top a lane asks at most once every eight cycles and the arbiter serves each lane within five, so a request never waits. A count in a debug build found no waiting cycle in any run, and sign-off's coverage lists the line as never reached.

The top bench was made stronger all the same. With ``test_mode`` at 1, ``rst_n`` now falls with two lanes stalled on ``out_valid`` and two idle with ``in_ready`` at 1, and then with the roles swapped, so that both pins are judged one edge later. A copy of the RTL without the bypass in the top's ingress synchronizer fails it. The traffic runs read back a written entry of every table in every lane, and the workload ends with two bursts of the shortest lookup windows on all four lanes at once, each window checked against the model.

Sign-off
--------

Whole sign-off runs with ``signoff/pending`` empty gave SIGNOFF PASS at every level on commit 7de5cb1, which holds every bench change. The top's levels check read the map-cache's verdict of this commit and the lane's of commit 75e4f7f, whose run gave the same figures, and the lane's run on commit 7de5cb1 ended after the top's::

    SIGNOFF PASS ovp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ovp_map_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS taiko_ovp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold
     - static drop
     - coverage, lines and branches
     - mutants caught, all and control
     - bench runs, simulated time
   * - lane
     - +22.6 ps, +5.1 ps
     - 0.43%
     - 100%, 99.6%
     - 28 of 30, 20 of 20
     - 12, 2.2 s
   * - map-cache
     - +11.0 ps, +7.6 ps
     - 0.30%
     - 98.6%, 97.6%
     - 29 of 30, 20 of 20
     - 10, 8.6 s
   * - top
     - +54.6 ps, +12.8 ps
     - 1.27% (VDD), 1.17% (VSS)
     - 99.3%, 99.3%
     - 29 of 30, 17 of 20
     - 10, 7.9 s

The top's drop on VDD reads 1.27% here against 1.26% in the run of commit 8a7de63, because the stronger bench gives a slightly different activity (188.73 mW against 188.65 mW). The top's sign-off notes the survivors that stay::

    survivor 8 (all): rtl/common/ovp_reset_sync.sv:22: ... test_mode stuck at 0 ..., in the logic of u_map_cache.g_queue[0].u_queue.reset_n
    survivor 90 (control): rtl/lane/ovp_lane_control.sv:118: u_lane3.u_control.read_entry stuck at 1 in 'active & read_entry'
    survivor 97 (control): rtl/lane/ovp_lane_control.sv:111: u_lane1.u_control.served inverted
    survivor 105 (control): rtl/lane/ovp_lane_lookup.sv:61: ... stuck at 0 as the condition of 'if (spare_valid) begin'

A dry run of ``make -n signoff`` in a fresh clone stopped with no rule for the top's final DEF, which the bump sources are made from. Each stage's DEF now has a rule beside its database, and the dry run goes through. ``make signoff`` was not run end to end as one command. Its steps were run one by one from an empty build folder: ``make`` for each level, the three sign-off runs, and ``make checks checks-bad``.

Not done
--------

The sample's verdicts count the equivalent mutants as survivors, so the figures above stay at 28 and 29 of 30. The lane's two and the top's three were argued from the interface and traced, not proved formally. Counter bits above 20 are never set in any run.
