Top channels (review row S6)
============================

The 10 um channels between the lanes and the map-cache are the congested place of the top. Each carries one lane's ingress (131 wires) and the ring (46) once the egress of lanes 0 and 2 runs through the map-cache as feedthroughs.

The first top with rows in the channels (flow at commit 34fc07f) let the global placer fill the north channel at x 60 to 140 um with staging flops and hold buffers. Global routing then left 160 overflow markers there after repair (158 horizontal, worst 3 tracks), and 0 in the south channel. Removing the channel rows cured the overflow but left the clock tree no sites for repeaters, and setup got worse.

Soft placement blockages now cover the north and south channels across the map-cache's width. Rows and taps stay, so the legalizer can still put repeaters, clock buffers and repair buffers there, while the global placer keeps the staging logic out. Commit ff384ca. Both runs below used the same partition views and flow otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - rows, no blockage
     - soft blockages
   * - first global route: north, south channel, elsewhere
     - 26, 0, 1
     - 0, 0, 0
   * - after repair: north, south channel
     - 160, 0
     - 0, 0
   * - tightest place
     - 103% at (94.6, 274.7)
     - 86% at (36.5, 274.7)
   * - router DRC markers
     - 0
     - 0
   * - cells
     - 31,889
     - 29,022
   * - functional WNS, register and input paths
     - -39.9 ps, -23.0 ps
     - +24.7 ps, +9.2 ps
   * - hold WNS at FF
     - +4.1 ps
     - +12.1 ps

Two earlier sets of partition views gave the same picture: 198 and 314 markers at the first route without the blockages, 2 and 1 with them. Not checked here: the channel widths themselves, which the outline check measures (see the runs table).
