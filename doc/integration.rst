Taiko-OVP integration guide
===========================

Taiko-OVP parses and rewrites VXLAN-GPE and LISP-GPE overlay headers for four ingress lanes at 1.0 GHz. You receive it as one hard block, ``taiko_ovp``, built on ASAP7 with four lanes (``ovp_lane``) and one map-cache (``ovp_map_cache``) hardened inside it, and you place it eight times on your die. What the block does at its ports and registers is specified in the Taiko-OVP interface, and how its figures were derived in the Taiko-OVP plan.

The sign-off figures in this guide come from release 1.4, the build of commit 9bcaba7, signed off at all eight configurations: the top, the lane and the map-cache, the ECO lane and the ECO top, and the three levels of the 1.1 GHz grade (the release 1.4 record, ``runs/2026-12-25_release_1.4.rst``). Sign-off recorded its figures in ``runs/signoff.csv``, and the other figures come from the project's checks and the flow's reports on the same build. Every slack and timing figure rests on the SRAMs' typical model and its corner stand-in (Estimated views).

Hand-off views
--------------

``make handoff`` builds every level and the late change if they are not built yet, then writes every view into ``build/handoff``, one folder for each view, with a ``README.txt`` that lists the files, their sizes and checksums, the commit and the corners. It then reads every folder back: the abstract's outline against the die, each port's name, direction and bits in every view, the abstract's pins against the GDS pins and labels, and the SDC files timed in a fresh session with the netlist and SPEF (the checks README, Hand-off views).

.. list-table::
   :header-rows: 1

   * - folder
     - what it holds
   * - ``taiko_ovp``
     - the block that you place
   * - ``taiko_ovp_eco``
     - the block with the late change (see `Late change`_)
   * - ``ovp_lane``, ``ovp_lane_eco``, ``ovp_map_cache``
     - the partitions inside the block, for a flat timing run or a review of the budgets between them

Each folder holds the same kinds of file, named after the cell (``taiko_ovp_eco`` holds ``taiko_ovp.*``, because the cell keeps its name).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``CELL.gds``
     - the finished layout, with the partitions' layouts merged in at the top, where the M9 straps also carry ``VDD`` and ``VSS`` pin shapes (datatype 251) and one label each (datatype 2), as the abstract gives them
   * - ``CELL.lef``
     - the abstract: outline, pins, and an obstruction over every layer
   * - ``CELL.v``
     - the gate-level netlist, without taps and fillers
   * - ``CELL_SS.lib``, ``CELL_TT.lib``, ``CELL_FF.lib``
     - the timing views, one corner each
   * - ``CELL_SS.spef``, ``CELL_TT.spef``, ``CELL_FF.spef``
     - the extracted parasitics of the level's own nets, one corner each
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - the constraints of each mode, written out of a timing session on the finished layout, so they source nothing and read no environment variable
   * - ``CELL_budgets.csv``
     - the port budgets of every port in both modes (see `Budgets`_)

SS (0.63 V, 100 C) is the setup corner and FF (0.77 V, 0 C) the hold corner. TT is 0.70 V and 25 C. Each corner's timing view was written in a session of its own, because with several corners loaded the fast view takes the slow corner's clock-to-output, which would hide hold at your level. The timing views were written from the constraints without driving cells. The SDC files keep the sign-off driver (``BUFx4_ASAP7_75t_R``) on every input and a load of 4 fF on every output.

Placing the block
-----------------

The block's die is 256.338 x 402.030 um (103,055.6 um2), fixed at the RTL freeze (the Taiko-OVP plan, Area and outlines). Its abstract obstructs every layer from M1 to M9 over the whole outline, so you must route nothing across it. The pins lie on the die's edges, in the middle of each edge.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layers
     - span along the edge (um)
   * - ``in_valid[3:0]``, ``in_last[3:0]``, ``in_data[511:0]``, ``in_ready[3:0]``
     - in, in, in, out
     - west
     - M4, M6
     - y 124.1 to 277.4
   * - ``out_valid[3:0]``, ``out_last[3:0]``, ``out_data[511:0]``, ``out_meta[127:0]``, ``out_length[31:0]``, ``out_status[11:0]``, ``out_ready[3:0]``
     - out, except ``out_ready``
     - east
     - M4, M6
     - y 124.0 to 277.5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (46 bits), ``ring_out_*`` (46 bits)
     - in, in, in, out
     - north
     - M5, M7
     - x 123.85 to 132.49
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, except ``scan_out``
     - south
     - M5, M7
     - x 124.05 to 132.25
   * - ``VDD``, ``VSS``
     - supply
     - over the die
     - M9
     - see `Power`_

The positions are those of the hand-off LEF. On the west and east edges the lanes' slices run from south to north in the order lane 3, lane 2, lane 0, lane 1, each in a quarter of the span. The north and south pins sit over the 9.774 um channel between the block's west and east lanes. The ports' widths and meanings are in the Taiko-OVP interface, under Top-level ports.

Power
-----

The block has one supply, ``VDD`` with its return ``VSS``. It is fed from flip-chip bumps on its M9 straps, and the abstract gives each rail's pin as those straps, which run north to south, 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - strap centres (um)
     - strap ends (um)
   * - ``VDD``
     - M9
     - x = 8.2 + 25k, k = 0 to 9
     - y = 7.4 and 384.0
   * - ``VSS``
     - M9
     - x = 5.0 + 25k, k = 0 to 10
     - y = 4.2 and 380.8

The bump plan is in ``signoff/taiko_ovp_bumps.toml``, which sign-off's drop analysis reads. It places a 16 um pad for each rail every 50 um in x and y, each centred where its rail's M9 strap crosses an M8 strap of the same rail (``runs/2026-12-23_bumps_survivors.rst``).

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres (um, block coordinates)
     - pads a block
     - pads for eight blocks
   * - ``VDD``
     - (8.2 + 50i, 8.2 + 50j), i = 0 to 4, j = 0 to 7
     - 40
     - 320
   * - ``VSS``
     - (30.0 + 50i, 30.0 + 50j), i = 0 to 4, j = 0 to 7
     - 40
     - 320

You must put each instance's pads at these points, transformed by the instance's orientation.

Sign-off gives the power at full rate below, at TT with the activity of each level's sustained bench run. The top's figure includes its partitions, whose own sign-off figures add up to 179.9 mW, so the top's own logic draws about 10.5 mW. All of it is drawn from ``VDD`` and returned on ``VSS``.

.. list-table::
   :header-rows: 1

   * - level
     - power at full rate
     - static drop, against its share
   * - block (``taiko_ovp``)
     - 190.4 mW, 1,523.3 mW for eight blocks
     - 1.21% on the worse rail, against 2.5%
   * - lane, each of four
     - 27.9 mW
     - 0.43%, against 0.5%
   * - map-cache
     - 68.3 mW
     - 0.30%, against 0.5%
   * - ECO block (``taiko_ovp`` with the late change)
     - 189.9 mW, 1,518.9 mW for eight blocks
     - 1.21% on the worse rail, against 2.5%
   * - ECO lane, each of four
     - 27.8 mW
     - 0.43%, against 0.5%

The top's 2.5% and a partition's 0.5% add up to the 3% per rail that the Taiko-OVP plan allows, under Power, because the drops of the two levels add.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - south edge, M7, x = 127.824 um
     - 1.000 ns
     - 10.0 ns
     - core clock
   * - ``ring_clk``
     - north edge, M5, x = 123.852 um
     - 10.0 ns
     - 10.0 ns
     - asynchronous to ``clk``

Both clocks must reach every instance. You need no phase relation between them, because every crossing inside the block is a two-flop synchronizer or data held until a synchronized acknowledge. The block builds its own trees from these pins. Each timing view gives the clock's insertion delay at its corner, as the minimum and maximum clock tree path of the clock pin, so you can balance your tree against it as the top balances its partitions. The constraints take 30 ps of setup and 8 ps of hold uncertainty on each clock.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. In normal operation you must hold both at 0. Each block has twelve chains, each on one clock (the Taiko-OVP interface, Scan).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each level inside the block takes them into two-flop synchronizers on each clock, so a reset takes effect, and lifts, at the 3rd or 4th edge of its clock after the pin changes. Both clocks must therefore run while you reset the block. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - during
     - after the release
   * - ``rst_n``
     - 40 ``clk`` cycles, and 3R + 2T
     - From the 4th ``clk`` edge, ``in_ready`` and ``out_valid`` are 0 and every window in flight is lost.
     - Every table is cleared in 256 cycles, and ``in_ready`` rises by the 270th ``clk`` edge. The block's ingress staging may take up to four beats of a lane before that, and holds them. The port registers and counters return to their reset values.
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles, and 4R + 2T
     - From the 4th ``ring_clk`` edge, ``ring_out_valid`` is 0, ring words are lost and a command in flight is dropped.
     - Ring words are lost until the 4th ``ring_clk`` edge. Tables, settings, counters and traffic on ``clk`` are unaffected.

T is the ``clk`` period and R the ``ring_clk`` period, and each minimum is the longer of its two terms. For ``clk`` from 0.909 to 1.0 ns and ``ring_clk`` from 10.0 to 11.5 ns, the counts are the longer, so 40 and 6 cycles serve both the released block and the planned 1.1 GHz grade. With a slower ``ring_clk``, hold ``rst_n`` for 3R + 2T.

At power-up you must assert both, because each node's command handshake is defined only by its own clock domain's reset. The sequence is:

#. Start ``clk`` and ``ring_clk`` and hold ``scan_en`` and ``test_mode`` at 0.
#. Assert ``rst_n`` and ``ring_rst_n``, and hold each for at least its minimum.
#. Release both, ``rst_n`` no later than ``ring_rst_n``. The upstream pipeline shares ``rst_n`` and restarts at a window boundary.
#. Wait four ``ring_clk`` cycles after ``ring_rst_n`` rises before the ring master sends a word.
#. Load the tables and the port registers over the ring. A command sent during the table clear waits until the clear ends and then runs on the cleared table.
#. Send traffic. An overlay window that arrives before its instance is loaded leaves unchanged with status 2 (unknown instance).

The minimum lengths are derived in the Taiko-OVP plan, under Resets, and every case of the resets is in the Taiko-OVP interface, under Resets.

Loading the tables
------------------

A register ring on ``ring_clk`` loads every table. Each block holds six nodes, the top (0), lanes 0 to 3 (1 to 4) and the map-cache (5), and a word comes back out of ``ring_out_*`` six ``ring_clk`` cycles after it went into ``ring_in_*``. The node numbers are tied inside the block, and the Taiko-OVP interface defines no way to address one of several blocks on one ring. You must therefore give each of the eight instances its own ring master or its own master port.

To write a table entry, you stage it and then start a command on the node that holds the table.

.. list-table::
   :header-rows: 1

   * - step
     - ring word
     - note
   * - 1
     - read STATUS (0x02) of the node
     - repeat until busy (bit 0) is 0
   * - 2
     - write STAGE0 (0x08) onward with the entry, STAGE0 holding bits [31:0]
     - 2 words for an instance entry, 4 for a template, 8 for a map-cache way
   * - 3
     - write COMMAND (0x01) with opcode 1 in [3:0], the table in [7:4] and the index in [15:8]
     - A STATUS read that the node takes from the 4th ``ring_clk`` edge after the edge that takes its COMMAND write reads the end, or from the 5th at the map-cache while lookups queue ahead of the command.
   * - 4
     - read STATUS until busy is 0
     - done (bit 1) must be 1 and error (bit 3) 0

A busy node refuses writes to COMMAND and STAGE0 to STAGE7 and returns them with ``ack`` at 0, so you must resend any write that comes back that way. The lanes hold the two instance-table ways (tables 0 and 1, 64 bits) and the template table (2, 128 bits), and the map-cache its four ways (tables 0 to 3, 256 bits). The overlay ports are lane registers 0 and 1, written with opcode 3 from STAGE0. They are 4790 and 4341 after ``rst_n``. The entries, registers and counters are specified in the Taiko-OVP interface, under Register ring.

Budgets
-------

Every budget is a delay outside the level, counted from the mean clock arrival at the level's own registers. The written SDC names, for each clock, the register nearest that mean as the reference of every delay. ``make handoff`` derives the budgets from those SDC files into ``build/handoff/VIEW/CELL_budgets.csv``, with one row for each port and mode: direction, clock, period, the delay outside, the time left inside, the hold delay outside and the kind of constraint. Where a port reaches another port without a register, the row gives the pin-to-pin time in place of the time inside. The files agree with the Taiko-OVP plan, under Port budgets. Every hold delay outside is 0.

At the block's pins, in ``func``:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - ``in_valid``, ``in_last``, ``in_data``, ``out_ready``
     - ``clk``
     - 400 ps
     - 600 ps
   * - ``in_ready``, ``out_valid``, ``out_last``, ``out_data``, ``out_meta``, ``out_length``, ``out_status``
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 5.5 ns
   * - ``scan_in``, ``scan_out``, even bits on ``clk``, odd bits on ``ring_clk``
     - both
     - 100 ps
     - the rest of the period
   * - ``rst_n``, ``ring_rst_n``
     - none
     -
     - 1.0 ns from the pin, without clock latency
   * - ``scan_en``, ``test_mode``
     - none
     -
     - held at 0

In ``shift`` the header and ring ports keep the same delays outside against a 10 ns ``clk``, the scan ports take 4.5 ns outside, ``scan_en`` and ``test_mode`` are held at 1, and ``rst_n`` and ``ring_rst_n`` are held at 1 (inactive). At sign-off the block meets every budget at its pins: its worst setup slack is +87.7 ps, from ``in_valid[0]`` into the top's ingress slice of lane 0, and its worst hold slack +13.1 ps, on a scan link inside the top's ingress slice of lane 1.

Between the partitions inside the block, in ``func``:

.. list-table::
   :header-rows: 1

   * - path
     - launching level
     - top's wires
     - capturing level
   * - lane request to map-cache, and its response
     - 300 ps (700 ps outside)
     - 300 ps
     - 300 ps (700 ps outside)
   * - top ingress staging to lane
     - 650 ps in the top
     -
     - 300 ps in the lane (700 ps outside)
   * - lane to top egress staging
     - 300 ps in the lane (700 ps outside)
     - 650 ps in the top, of which 250 ps pin to pin through the map-cache for lanes 0 and 2 (400 ps outside at its inputs, 350 ps at its outputs)
     -
   * - register ring
     - 4 ns inside each node (6 ns outside)
     - 2 ns
     - 4 ns inside each node
   * - scan chains in ``shift``
     - 4 ns inside each partition (6 ns outside)
     - 1.5 ns
     -
   * - ``rst_n``, ``ring_rst_n``
     -
     - 300 ps
     - 700 ps inside each partition

Estimated views
---------------

The SRAMs (``fakeram_256x64`` in the lanes, ``fakeram_256x128`` in the lanes and the map-cache) are models with a typical timing view alone. Every corner reads that one view. To stand in for the slow and fast corners, the constraints of every level derate the SRAM cells' delays by 10% on each side with the 5% OCV of every cell on top (1.10 x 1.05 = 1.155 late, 0.90 x 0.95 = 0.855 early), and their setup and hold checks by 10% (1.10 on both). The stand-in is one file, ``constraints/sram_corner.sdc``, which each level's SDC sources, and the hand-off SDC carries it. If you time the block flat with your own SDC, give the SRAM cells the same derates, because a derate on a library cell replaces the global one for that cell. The SS and FF timing views of the block and its partitions therefore carry derated typical SRAM timing, not characterized corners, and every slack of this block is an estimate that rests on the SRAM model. The SRAMs ship no layout either, so the GDS holds them as their LEF views. Their power is assumed at 3 mW for each ``fakeram_256x64`` and 5 mW for each ``fakeram_256x128`` (the Taiko-OVP plan, Power), which makes 84 mW of the block's power at full rate (see `Power`_).

The timing views are models of the routed layouts. They leave out path exceptions that are given with ``-through`` or ``-to``, so they may be tighter than the layout. For a flat run of the block, read the netlists and SPEF files of all three levels, each partition's once for each of its instances, with the block's own SDC.

Late change
-----------

The late change (the ECO) drops VXLAN-GPE windows that an instance does not permit, where the instance entry asks for it, and counts them in the lane. It is taken in the lane alone, as an ECO of the closed lane layout, and the block is reassembled with the ECO lane's views. The map-cache and the top's own netlist, placement and pins stay as they are (the Taiko-OVP plan, The late change).

.. list-table::
   :header-rows: 1

   * - item
     - frozen design
     - ECO build
   * - instance-table entry bit 15
     - spare, written as zero
     - drop not permitted
   * - lane register 23
     - not decoded, a read ends with error
     - windows dropped, 32 bits, read-only
   * - a VXLAN-GPE window whose instance hits, whose entry has bit 15 set, and whose next protocol the entry does not permit
     - leaves unchanged with status 3
     - is dropped: no beat leaves, no lookup is made, and register 23 counts it in place of register 19
   * - a window whose port equals both port registers
     - handled alike whichever register recognizes it
     - VXLAN-GPE, whatever the LISP-GPE register holds
   * - lane ports, pins, outline and macros
     - as fixed at the RTL freeze
     - unchanged

A dropped window keeps its place in the lane's order and is removed at the egress head in one edge, after which ``out_valid`` is 0 for a cycle. The throughput and latency bounds hold for the windows that leave. The top counts a dropped window at its west pins only, so once every accepted window has left or been dropped, the top's register 16+i less its register 20+i, modulo 2^32, equals register 23 of lane *i*. A table written for the ECO build loads unchanged into the frozen design, and one written for the frozen design drops nothing in the ECO build. The whole behaviour is in the Taiko-OVP interface as patched for the ECO (``make eco-src``), under Dropped windows, Status codes and Register ring, and the cases that shaped it are rows E1 to E5 of the Taiko-OVP design review, under Late change.

For you, the ECO block is the same hard block with the same abstract. Of its ``make handoff`` files, only the timing views and the GDS differ from the frozen block's. The LEF, netlist, SPEF, SDC and budget files are identical byte for byte, and so is the ECO lane's LEF to the frozen lane's. The ECO adds 445 cells to the lane, removes 67, sizes 1,076 frozen cells in place and moves 182 (sign-off's ``frozen`` figures), which takes the lane's utilization with taps, the clock tree and repairs from 62.2% to 62.5% (``final.rpt``). How the change was closed on this lane layout is in ``runs/2026-12-25_sram_stand_in.rst``. The ECO lane meets setup by +7.0 ps and hold by +6.2 ps at sign-off, against +20.6 ps and +6.2 ps for the frozen lane. The ECO block's sign-off slacks equal the frozen block's (see `Budgets`_), because both worst paths lie in the top's own ingress slices. Flat timing of the ECO block with every partition gives setup +39.7 ps (from the egress beat count to the egress fields inside lane 0) and hold +6.3 ps (a scan link inside lane 0's landing buffer) at worst, against +57.5 ps (the map-cache's lookup counter) and +6.4 ps (the same scan link) for the frozen block (``check-flat`` in ``make checks-eco`` and ``make checks``). The ECO lane's setup margin is on its ``out_ready`` budget into the egress head, which your timing of the block's pins does not change, but it leaves little for a re-extraction of the lane.

The 1.1 GHz grade
-----------------

The grade is the same block for ingress pipelines at 1.1 GHz: ``clk`` runs at 0.909 ns in ``func``, and each lane carries 137.5 Mpps and the block 550 Mpps. It is a drop-in for the released block, so you place it on the same footprint with the same pins. Its function is that of the ECO build (the late change included), and its hand-off views are in ``build/handoff/taiko_ovp_fast`` and the partitions' in ``build/handoff/ovp_lane_fast`` and ``build/handoff/ovp_map_cache_fast`` (``make handoff-fast``). Each folder holds the same files as the released ones, named after the cell.

.. list-table::
   :header-rows: 1

   * - item
     - released block
     - grade
   * - ``clk`` in ``func``
     - 1.0 ns
     - 0.909 ns, with the same 30 ps of setup and 8 ps of hold uncertainty and 5% OCV
   * - ``clk`` in ``shift``, ``ring_clk``
     - 10.0 ns, 10.0 ns
     - the same
   * - die, abstract, pins (name, position, layer and order), supply straps
     - see `Placing the block`_ and `Power`_
     - identical
   * - I/O delays outside the block
     - 400 ps in and 450 ps out on ``clk``, 4.5 ns on ring and scan ports
     - the same absolute delays, so 509 ps and 459 ps are left inside at 0.909 ns
   * - crossing and raw-reset bound
     - 1.0 ns
     - 0.909 ns
   * - latency
     - 32 cycles first beat in to out, 9 cycles at a lane's lookup pins
     - the same, in cycles
   * - SRAM power at full rate
     - 3 mW (``fakeram_256x64``), 5 mW (``fakeram_256x128``)
     - 3.3 mW and 5.5 mW

The reset minimums are the same counts at both periods, because the interface states each one as the longer of a count and a bound that holds from 0.909 to 1.0 ns (see `Resets`_).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum at 1.0 ns
     - minimum at 0.909 ns
   * - ``rst_n``
     - 40 ``clk`` cycles (40 ns), 3R + 2T = 32.0 ns
     - 40 ``clk`` cycles (36.4 ns), 3R + 2T = 31.8 ns
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles (60 ns), 4R + 2T = 42.0 ns
     - 6 ``ring_clk`` cycles (60 ns), 4R + 2T = 41.8 ns

Inside the block each partition keeps its 300 ps of every link, and the top's share of the lookup link falls from 400 to 309 ps (the Taiko-OVP plan, The 1.1 GHz grade). At the partitions' own sign-off the grade's lane meets setup by +35.1 ps and hold by +5.6 ps and draws 30.2 mW with a static drop of 0.47%, and the map-cache meets setup by +12.3 ps and hold by +16.1 ps and draws 74.8 mW with a drop of 0.33%. The block meets every budget at its own pins with +103.8 ps of setup and +11.6 ps of hold slack at sign-off, and draws 206.8 mW at TT with the sustained workload's activity, against the released block's figure under `Power`_. Its static drop is 1.34% within its 2.5% share, and the partitions' drops add to it. SLVT is spent by setup repair on the paths that needed it, on 1.6% of the lane's cells and 9.3% of the map-cache's, whose clock gates are SLVT too.

What was not checked
--------------------

Release 1.4 is signed off in the frozen, the ECO and the grade's build, and ``make handoff handoff-fast`` read every folder back on the same build. ``signoff/pending`` holds the untimed reset bypass and four cases that the benches leave unchecked. Before you accept the block, note these:

- Each timing view was compared with flat timing of the same netlists and SPEF, pin by pin, at SS and FF in ``func`` and ``shift`` (``make checks``, the checks README, Timing views, and the plan, Timing views). Every view of the released and the ECO block passes at every partition pin inside the block and at its own pins in both modes. The grade's views pass as well. The views give ``rst_n`` and ``ring_rst_n`` as setup arcs less the top's clock insertion, so their error on that latency-free bound follows the top's tree and may fall on either side: this block's grade view reads them 23 to 32 ps pessimistic at FF.
- In ``shift`` the tester must hold ``rst_n`` and ``ring_rst_n`` at 1, as the interface specification states under Scan, and the ``shift`` constraints hold them by case analysis. The views give the raw resets only as setup arcs of their latency-free ``func`` bound, with the clock insertion taken off, so never time a reset pulse through a view. The path from the raw pins through the test bypass is timed in no mode.
- OpenSTA passes no rising edge through the kit's ``ICGx1`` while its test enable is held at 1, so with the kit's Liberty it leaves every register behind a clock gate unclocked in ``shift``. The project's OpenSTA sessions read a copy of the kit's sequential Liberty with the gate's rise arc conditioned as the cell works (the checks README, Clock gates in shift), and each session fails on a register that no clock reaches. The hand-off SDC counts every budget from a register that no clock gate feeds, so your timer keeps every budget with either view, but paths that start or end at a gated register stay untimed in ``shift`` with the kit's view. How many port checks that leaves untimed was not counted on this release's layouts.
- ``make handoff`` reads every folder back. The abstract's size equals the die, each port (1,342 signal ports at the block, 586 in a lane, 1,505 in the map-cache) has the same name, direction and bits in the LEF, every Liberty and SPEF, the netlist and both SDC files, and every pin shape of the LEF lies on a GDS pin shape and label of its name. The SDC files, timed in a fresh session of the router's timer with the hand-off netlist and SPEF, give the ``func`` figures of the level's ``final.rpt`` within 2 ps at SS and FF. The ECO block has no final stage of its own and is compared with the frozen block's report.
- The SDC files name, for each clock, the ungated register nearest the mean clock arrival at SS and FF together (the plan, Port budgets). Sign-off measures that mean at each corner in a session of its own, and OpenSTA takes the late arrival of an output delay's reference register at capture where the router's timer takes the early one. Your timer may therefore read the port paths a few ps from sign-off's figures.
- The ECO lane's setup margin is thin (see `Late change`_). The lane's own layout constraints count the ``out_ready`` budget from a gated register, so the flow's own mode in ``final.rpt`` reads -0.4 ps on one path into the egress head, where the ungated reference of the hand-off SDC reads +1.5 ps.
- The map-cache's placed WNS before the clock tree is -57.8 ps, 7.8 ps over the -50 ps bound. It closes after the tree and signs off at +14.3 ps.
- Six of the eight surviving mutants are not proved equivalent (the record Proofs of the surviving mutants). The top's spare-key mutant is killed by the lane bench, and the reset-bypass mutant is proved with ``test_mode`` at 0 alone.
- The views were not read back into a chip-level run with eight blocks, and the GDS pins on the M9 straps were not checked in a chip-level DRC or LVS. The top's own power is known only as the block's figure less its partitions'.
