RTL freeze, fixed outlines and the top's static drop
===================================================

The RTL was frozen at commit a7632f3, and every level was rebuilt from floorplan to GDS on the outlines derived from it (commit aa096c8, 4 threads a run). This record covers the four changes that the first full pass called for, and what each gave.

Map-cache outline
-----------------

At 56% of the frozen map-cache (1,824.7 um2 of cells at scan size and 11,235.8 um2 of macros), the core is 173.934 x 134.190 um, 497 rows where the first synthesis at a queue depth of 4 had given 514. The lane's frozen design fills its core to 56.4% and keeps it. The top's die drops from 406.620 to 402.030 um in height. The bumps did not move, because the arrays count from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - map-cache
     - 514 rows (commit 11473df and eee757c)
     - 497 rows (commit aa096c8)
   * - utilization, placed
     - 55.3%
     - 57.1%
   * - WNS placed, ``func``, before the tree
     - -17.2 ps
     - -73.8 ps
   * - WNS routed, flow's mode
     - +5.7 ps
     - +3.0 ps
   * - global-route overflow markers
     - 16
     - 7
   * - sign-off setup, hold
     - +5.8 ps, +5.3 ps
     - +11.0 ps, +7.6 ps
   * - sign-off static drop
     - 0.28%
     - 0.30%

The placed figure is worse, because the address and compare paths now cross a band 2.3 um narrower, but repair after the tree recovers it and sign-off gives SIGNOFF PASS. The lane was rebuilt too, because its stages read the same settings file, and came out the same to the last figure (setup +22.6 ps and hold +5.1 ps at sign-off, 30,609 placed cells).

The top's static drop
---------------------

The first whole sign-off of the top read 4.95% on VDD and 5.99% on VSS, with the worst node at (127.539, 202.313) um, the exact centre of the map-cache. The drop analysis hangs a hardened block's whole current on one node that joins the middle of each of its supply pin shapes. Each partition's M6 straps ran the width of the block as one pin shape each, so the whole of a partition's current was drawn down its vertical centre line. The current file shows it: 22 mA and 21 mA came down single M9 to M8 crossings at x = 130 um into the M7 strap at x = 127.4 um, about a third of the map-cache's current through two vias::

    M9,130.0000,228.6000,M9,130.0000,229.4000,2.195e-02
    M9,130.0000,178.2000,M9,130.0000,179.0000,2.066e-02
    M8,128.1690,230.0000,M8,129.2590,230.1710,1.356e-02

A block draws its current through every crossing of the top's M7 straps with its M6 straps, every 5.4 um. The abstract now writes each supply strap as pieces of that pitch (``flow/abstract.tcl``), so the analysis spreads the current as the cells draw it, and the shapes on each layer are the same. The top's grid was left as it was.

A first trial put the new views under the unchanged layout of commit 30d0660 and read 0.85% and 0.79%. That figure is void: in that run the partitions drew no current (0 W each, 10.5 mW in all against 189 mW), and M9 carried at most 1.2 mA where it carries about 10 mA a bump. The commit that added the pieces quotes it. The rebuilt top, whose grid was built over the pieces, gives the figures that count:

.. list-table::
   :header-rows: 1

   * - top static drop
     - whole straps (commit 30d0660 layout)
     - pieces of 5.4 um (commit aa096c8 layout)
   * - VDD
     - 4.95%
     - 1.34%
   * - VSS
     - 5.99%
     - 2.29%, at the map-cache's node
   * - map-cache's node, VDD and VSS
     - 34.6 mV, 41.9 mV
     - 4.8 mV, 16.0 mV

The two layouts differ in the map-cache's height as well, so the table does not isolate the pieces, but the worst node no longer sits on a single strap crossing, and the largest current in one M9 segment fell from 22 mA to 9.7 mA. VSS keeps only 0.21 points of margin against its 2.5% share.

Gate-level ``ring_reset``
-------------------------

The top bench's ``ring_reset`` run failed at gate level from an all-ones start, with 3 stray ring words on the synthesized netlist and 1 on the final one. The count never grew between the two passes of the test, so the words came out before it. They left the ring during the start-up reset, before the 4th ``ring_clk`` edge after ``ring_rst_n`` fell, while the ring's output is still undefined under the interface's Resets section: registers that power up at one show a valid word until the synchronized reset reaches them. The bench kept counting from time zero. It now clears the count when it settles the ring after the start-up reset, as the lane bench already did, and the test still fails a word that leaves the ring from then on. Sign-off's gate-level check then passed every run on both netlists. No RTL changed.

Flat timing
-----------

The project's flat check reads every level's final netlist and parasitics, the four lanes by path. Since the SRAM clock nets were renamed, every loaded net is annotated. A run made while the map-cache was being rebuilt, and so on no consistent layout, failed hold at FF by 21.7 ps on paths from the top's ``out_ready`` ports to the top's registers. That figure stands for nothing, but it showed a flaw in the check. Port budgets count from the mean clock arrival at the level's own registers, and flat, the 43,600 partition registers join the top's 5,300 in that mean and move it earlier, by about 70 ps in that run. The check now leaves the top's ports to sign-off at the top, which times them against their own reference, and judges every path between registers and macros across the hierarchy. On the rebuilt layouts, the old form of the check, ports included, also passed ``func`` at FF (setup +301.8 ps, hold +6.2 ps).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - ``func`` SS
     - +47.1 ps
     - +21.9 ps
   * - ``func`` FF
     - +446.8 ps
     - +6.2 ps
   * - ``shift`` SS
     - +576.8 ps
     - +27.4 ps
   * - ``shift`` FF
     - +766.4 ps
     - +10.3 ps

Sign-off
--------

Whole sign-off runs of the rebuilt layouts, with ``signoff/pending`` empty, gave SIGNOFF PASS at every level::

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
   * - lane
     - +22.6 ps, +5.1 ps
     - 0.43%
     - 100%, 99.6%
     - 28 of 30, 20 of 20
   * - map-cache
     - +11.0 ps, +7.6 ps
     - 0.30%
     - 98.6%, 97.6%
     - 28 of 30, 20 of 20
   * - top
     - +54.6 ps, +12.8 ps
     - 2.29%
     - 99.3%, 99.3%
     - 29 of 30, 17 of 20

Every level is above its mutant limits, but these survivors have no better test yet::

    lane      rtl/common/ovp_ring_node.sv:269: '!clk_side_reset && !command_valid && arrival' inverted
    lane      rtl/lane/ovp_lane_parser.sv:246: bit 0 of STATUS_UNKNOWN_INSTANCE stuck at 1 in decide_status
    map-cache rtl/map_cache/ovp_map_cache_counters.sv:21: bit 20 of 'hit_count + 32'd1' stuck at 0
    map-cache rtl/common/ovp_ring_node.sv:269: the same condition inverted
    top       rtl/common/ovp_reset_sync.sv:22: test_mode stuck at 0 in 'test_mode ? reset_in_n : synced_n'
    top       rtl/lane/ovp_lane_control.sv:118: read_entry stuck at 1 in 'active & read_entry'
    top       rtl/lane/ovp_lane_control.sv:111: served inverted
    top       rtl/lane/ovp_lane_lookup.sv:61: lookup_req_valid stuck at 0 as the condition of 'if (spare_valid)'
