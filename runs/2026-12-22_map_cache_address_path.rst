Map-cache macro address path
============================

The first placed map-cache (commit f8ed507, ``REQUEST_QUEUE_DEPTH`` 4) missed setup at the slow corner by 141 ps. The worst path ran from the ring node's ``command_opcode`` through the command and lookup select, the 140-bit key multiplexer and the set-index hash to the address pins of all eight macros across the row, about 1.1 ns of logic in one cycle::

    Startpoint: u_ring_node.command_opcode ...
    Endpoint: g_way[..].u_high.u_macro (addr_in)
    slack (VIOLATED) -141.0

Each queue now hashes its own head key while the arbiter decides, so the arbiter only selects one of four 8-bit set indexes. A table command's slot request and its way decode are registered one cycle ahead, which costs a command one ``clk`` cycle and no lookup any. ``REQUEST_QUEUE_DEPTH`` went to 2 in the same change (see the first synthesis record). Commit 593e5a4.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed cells
     - 14,202
     - 12,020
   * - cells at synthesis (flops)
     - 11,638 (4,171)
     - 9,794 (3,040)
   * - placed WNS, TNS at SS
     - -141 ps, -5,959 ps
     - +32 ps, 0
   * - worst macro address path
     - -141 ps
     - +46.6 ps
   * - utilization
     - 57.1%
     - 55.0%

Hashing every queue entry at its write instead was tried and dropped, because it added 744 placed cells and left WNS at -72 ps. The lookup latency stayed at 4 cycles uncontended and 8 at worst (map-cache bench, 9 of 9 runs passing).
