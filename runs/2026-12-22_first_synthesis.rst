First synthesis and queue depth
===============================

The first synthesis of each level ran at the slow corner with LVT and RVT cells, registers kept one to one with the RTL and every flop mapped to a cell with a scan twin (commit 593e5a4 and its parents, ``make synth-LEVEL``).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - flops
     - worst slack at synthesis
   * - lane
     - 24,000
     - 27,066
     - 9,968
     - -147 ps (``in_valid`` to the landing slot state)
   * - map-cache, ``REQUEST_QUEUE_DEPTH`` 4
     - 19,000
     - 11,561
     - 4,172
     - -124 ps (``lookup_req_valid`` to the queue head)
   * - top
     - 10,000
     - 16,988
     - 5,322
     - -143 ps (``in_valid`` to the ingress slice data)

The whole design came to 4 x 27,066 + 11,561 + 16,988 = 136,800 cells at synthesis, and about 155,000 once placed, against the planned 125,000. Each step of 2 in queue depth moves the map-cache by about 1,700 cells, so depth 2 comes nearest the plan and was set (9,794 cells at synthesis). With one request for each window, two entries a lane keep the lookup bound, as the map-cache bench's worst lookup of 8 cycles shows.

The levels are off their estimates for these reasons, none of which is padding:

* The lane holds four windows of 1,024 bits in flops, plus the landing, strip and extraction shifter registers, so about 10,000 flops against the plan's third of 24,000.
* The top's ingress and egress staging is two register slices a lane and a direction, and each slice holds two beats so that its ready is registered. That is 4,816 flops for about 2,400 data bits. About 2,800 further cells are inverters on the flops' inverted outputs, because the kit's flop with a scan twin has only QN.
* The map-cache is smaller than planned, because the key is held once per queue entry and the ways' data is compared straight out of the macros.

The synthesis slacks rest on the tool's own wire estimate, and the worst paths all start at input ports whose budget leaves 300 ps inside the level. Placement gives the figures that count, in the runs table.
