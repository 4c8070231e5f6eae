Taiko-OVP plan
==============

Taiko-OVP parses and rewrites VXLAN-GPE and LISP-GPE overlay headers for four ingress lanes of a spine switch. Each lane takes one 128-byte header window every eight cycles at 1.0 GHz, so the block carries 500 Mpps. The design is built on ASAP7 as a top level with two hardened partitions: the lane (``ovp_lane``), placed four times from one abstract, and the map-cache (``ovp_map_cache``), placed once. A register ring on its own 100 MHz clock loads every table. What you see at the ports and registers is specified in the Taiko-OVP interface. This document gives the floorplan, clocking, resets, budgets and the power, scan and threshold-voltage plans.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``taiko_ovp``
     - 1
     - none of its own
   * - lane
     - ``ovp_lane``
     - ``u_lane0`` to ``u_lane3``
     - two ``fakeram_256x64`` (instance-table ways), one ``fakeram_256x128`` (template)
   * - map-cache
     - ``ovp_map_cache``
     - ``u_map_cache``
     - eight ``fakeram_256x128`` (four ways of 256 bits)

The cell counts of the frozen design, and the outlines derived from them, are under `Area and outlines`_.

Data flow and latency
---------------------

A window's first beat reaches a top west pin in cycle 0. The top's ingress staging adds two registers, the lane lands and parses the outer header as the beats arrive, looks up the instance, extracts the inner destination and sends the key to the map-cache. The map-cache answers within 9 cycles, the lane reads the template and sends the rewritten first beat, and the top's egress staging adds two more registers.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - first beat or result at
   * - top ingress staging
     - 2
     - lane pin, cycle 2
   * - landing and outer parse (overlay header in beat 6 at worst)
     - 7
     - cycle 9
   * - instance table: fold, read, two-way compare
     - 2
     - cycle 11
   * - inner extraction and key register
     - 1
     - request pin, cycle 12
   * - map-cache, request pin to response pin
     - 9 at most
     - cycle 21
   * - response register
     - 1
     - cycle 22
   * - template read
     - 2
     - cycle 24
   * - first output beat
     - 1
     - lane pin, cycle 25
   * - top egress staging
     - 2
     - east pin, cycle 27

The bound is 32 cycles, so 5 cycles are spare. The response is registered in the lane before it addresses the template macro, because the lookup link's port budget leaves only 300 ps inside the lane, too little for the macro's address setup and its hold buffers.

Each lane holds four windows in flight. A window holds its slot from its first beat (cycle 2) until its last output beat leaves (cycle 32), 30 cycles, and the fourth window behind it arrives 32 cycles after it. The response register takes one of the two spare slot cycles, so one more register-slice cycle at most may be added inside the lane or on the lookup link. The lookup link has none, so the map-cache's pins are the lanes' pins for the 9-cycle bound. A bench run with 11-cycle lookups drops a lane to 122 Mpps, which confirms that only one cycle is spare.

The map-cache's uncontended lookup takes 4 cycles: the queue register, the set index taken by the macros with the granted key registered beside it, the registered 140-bit compare of each way, and the response register. Three lanes and one table command ahead add 4 more, which gives 8. ``REQUEST_QUEUE_DEPTH`` is 2, because the whole design is over its planned size at every depth and 2 comes nearest. A lane makes one request for each window, so two entries hold the bound.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - core
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - asynchronous to ``clk``

In ``shift``, ``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses the reset synchronizers and enables every clock gate. Every clock and reset is an input of every level, and each partition builds its own ``clk`` tree from a pin at the centre of its pin edge. The ring clock has a small tree of its own at every level. Registers are clock-gated by group (window slots and beats, queue entries, table result registers), and each gate's test enable is ``test_mode``.

Crossings between the clocks are of three kinds: the two-flop synchronizers of the command request and acknowledge, the staged command and read data that they qualify, and the reset synchronizers. Each is bounded in the constraints by a maximum delay of one ``clk`` period, without clock latency, and its hold check is removed.

Resets
------

Each level synchronizes ``rst_n`` and ``ring_rst_n`` in two flops on each clock. A reset therefore takes effect, and lifts, at the 3rd edge after its pin changes, or the 4th if the first flop resolves late. Functional flops use synchronous resets, because ASAP7's scan flops have no reset pin.

The minimum lengths below are derived with *T* the ``clk`` period, from 0.909 to 1.0 ns, and *R* the ``ring_clk`` period, from 10.0 to 11.5 ns. Each synchronizer is taken at its worst in the direction that hurts: a view takes effect as late as the 4th edge, *n* periods after the change for the *n*-th edge, and lifts as early as the 3rd, just over two periods after the change. A flop resolves late only when its input changes at its edge, so a real 4th edge comes barely three periods after the change, and the derivations keep that period as margin.

``rst_n``: 40 ``clk`` cycles, and 3\ *R* + 2\ *T*. Each node's ring side raises a command's request only while its own view of ``rst_n`` shows the core running, and ends a busy command as aborted once its view shows the reset. The ``clk`` side, while in reset, copies every request that reaches it into its acknowledge without running the command, and marks the result aborted. A command can therefore go wrong in one way only: its request reaches the ``clk`` side after the ``clk`` side has left reset, so the command runs after the table clear, while the ring side has already ended it as aborted, and the master reloads a table that the command then overwrites. The length rules this out:

* The ring side's view takes effect by the 4th ``ring_clk`` edge after the fall, so the ring side raises its last request at the 3rd edge at the latest, at most 3\ *R* after the fall.
* That request reaches the ``clk`` side's logic at the 3rd or 4th ``clk`` edge after it toggles, at most 4\ *T* later.
* The ``clk`` side leaves reset at the 3rd ``clk`` edge after the rise at the earliest, more than 2\ *T* after it.

The last request thus arrives in reset when 3\ *R* + 4\ *T* is no more than the length plus 2\ *T*, that is for a length of at least 3\ *R* + 2\ *T*. With the benches' ring clock (10.03 ns), that is 31.9 ns at *T* = 0.909 ns and 32.1 ns at 1.0 ns, against 36.4 ns and 40 ns for 40 cycles. Forty cycles meet it for every *R* up to 38\ *T*/3, which is 11.5 ns at 0.909 ns and 12.7 ns at 1.0 ns. A request raised later than the 3rd edge cannot occur, because from the 4th edge the ring side sees the reset, and a command written then ends aborted on the next ``ring_clk`` edge without raising one.

The 1.0 GHz block took its 40 cycles from a stricter rule, that the ring side sees ``rst_n`` before the ``clk`` side leaves it (a length of at least 4\ *R* - 2\ *T*, 38.1 ns at 1.0 ns). The handshake does not need that overlap, because the ``clk`` side answers every request that reaches it in reset. The overlap no longer holds at 0.909 ns with these worst-case synchronizers (38.3 ns against 36.4 ns), and that was taken as a fault in the review of the grade. The cases that it raised were run at 0.909 ns with the minimum length and are recorded in the design review.

``ring_rst_n``: 6 ``ring_clk`` cycles, and 4\ *R* + 2\ *T*. The ring side resets from the 4th edge after the fall at the latest and lifts from the 3rd edge after the rise at the earliest, so a 6-cycle pulse holds the ring idle for at least 5 edges, which flushes all six ring registers. The ring side's request returns to 0 by 4\ *R* after the fall, reaches the ``clk`` side within 4\ *T*, and is copied into the acknowledge while the ``clk`` side's own view of ``ring_rst_n`` holds its half of the handshake idle. That view lifts more than 2\ *T* after the rise, which needs a length of at least 4\ *R* + 2\ *T*, 42 ns. Six cycles exceed it at any *T* below *R*. The acknowledge then reaches the ring side's synchronizer within 4\ *R*, before the master's first command, which it sends at least four cycles after the release.

After ``rst_n`` each lane and the map-cache clear their tables in 256 cycles, so the block takes windows again about 260 cycles after the release.

In ``test_mode`` the bypass takes the raw pins to every flop. The tester holds both resets at 1 while it shifts, so the ``shift`` constraints hold them by case analysis, and ``check-scan`` shifts every chain with them at 1. With ``test_mode`` free, as in the layout flow, each partition takes 700 ps of the one-period bound on the raw pins and the top takes the rest. No sign-off mode times a reset pulse through the bypass, because the specification gives no capture mode in which the tester would apply one.

Floorplan
---------

.. code-block:: text

    north: ring pins
    +------------+--+------------+
    |  lane 0    |  |  lane 1    |
    |  R0        |  |  R0        |     channels: 10 um
    +------------+--+------------+
    |     |   map-cache    |     |
    | in  |   R0           | out |     west: ingress pins and staging
    |     |   macro row    |     |     east: egress pins and staging
    +------------+--+------------+
    |  lane 2    |  |  lane 3    |
    |  MX        |  |  MX        |
    +------------+--+------------+
    south: clk, rst_n, scan pins

The lanes abut the die's outer edges, and lanes 2 and 3 are mirrored about the x axis so that every lane's pin edge faces the map-cache. Each lane's lookup link drops straight across the 10 um channel into the map-cache. The egress of lanes 0 and 2 passes through the map-cache as unregistered feedthroughs on M6, entering under the lane's egress pins and leaving on the map-cache's east edge, because a 10 um channel (364 tracks on M4 and M6, about 273 usable) cannot carry lane 1's ingress (131 wires), lane 0's egress (174) and the ring (46) together. The north channel then carries lane 1's ingress and the ring, about 177 wires, and the south channel likewise for lane 3.

Inside the lane, all signal pins are on the south edge, from west to east: ingress, ring, clock and scan, the lookup link, egress. The three macros stand along the north edge, the instance-table ways facing each other west of centre and the template macro in the north-east corner with its pins facing west to the rewrite logic. The window buffers and the strip shifter fill the middle. One shifter serves both the strip and the extraction, because every EID lies at a fixed place in the stripped data.

.. figure:: ovp_lane.png
   :alt: Lane floorplan

   The lane's floorplan, generated by ``flow/floorplan_picture.py`` from the final DEF (``make picture``). The cells are coloured by unit, and the pins are drawn on the south edge by bus. Routing is left out.

Inside the map-cache, the eight macros form one row across the middle, a facing pair for each way. Lanes 0 and 1 and their queues lie in the north band, lanes 2 and 3 and theirs in the south band. Each queue hashes its own head key beside the arbiter, which then selects one of four 8-bit set indexes, so the 140-bit key select is off the macro address path. Each way's compare sits at the mouth of its pair's channel.

.. figure:: ovp_map_cache.png
   :alt: Map-cache floorplan

   The map-cache's floorplan, generated by ``flow/floorplan_picture.py`` from the final DEF (``make picture``). Each macro carries the name of its way and half, and its halo is hatched.

Area and outlines
-----------------

The RTL was frozen at commit a7632f3. Each partition's outline holds its frozen design at 56% utilization, counted as standard cells and macros over the core, with every flop at the size of its scan twin (SDFHx1, 0.3645 um2). Taps, the clock tree and repair buffers come on top. A core edge is a whole number of sites (0.054 um) and rows (0.27 um), and a partition's die adds 0.54 um on each side. These outlines are fixed, and they are held as limits from here on.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - cells at scan size um2
     - macros um2
     - core um
     - utilization
     - die um
   * - lane
     - 27,449
     - 10,138
     - 5,626.5
     - 2,809.0
     - 122.202 x 122.310 (2,263 sites, 453 rows)
     - 56.4%
     - 123.282 x 123.390
   * - map-cache
     - 9,786
     - 3,040
     - 1,824.7
     - 11,235.8
     - 173.934 x 134.190 (3,221 sites, 497 rows)
     - 56.0%
     - 175.014 x 135.270

The lane's core was derived from its first synthesis (5,548.2 um2 of cells) and is kept square. The frozen lane fills it to 56.4%. An exact 56.0% would make each side about 0.24 um longer, so the lane keeps the outline at which it closed, which is 56% to the nearest point. The map-cache's width is set by its row of eight macros (133.76 um) and the four channels of about 10 um between each way's facing pair. Its height is then 23,322.3 um2 / 173.934 um = 134.09 um, rounded up to 497 rows. The first synthesis, at a request queue depth of 4, had given 514 rows.

The top's die is set by the partitions and the channels between them. The west and east lanes stand 9.774 um apart, the widest channel under 10 um that keeps both lanes' pins on the top's M3 and M5 tracks, so the die is 2 x 123.282 + 9.774 = 256.338 um wide. The map-cache lies 9.986 um above the south lanes and 9.994 um below the north lanes, the pair of channels under 10 um that puts its M6 pins on the top's tracks and keeps the die a whole number of rows, so the die is 2 x 123.390 + 135.270 + 19.980 = 402.030 um high. The map-cache's west edge is at 40.032 um, so that the lookup pins of both north lanes lie over it.

Port budgets
------------

Budgets are delays outside each partition, counted from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - path
     - launch
     - top
     - capture
   * - lane request to map-cache, map-cache response to lane
     - 300 ps in the launching partition (output delay 700 ps)
     - 300 ps
     - 300 ps in the capturing partition (input delay 700 ps)
   * - top ingress register to lane
     - 650 ps in the top
     -
     - 300 ps in the lane (input delay 700 ps)
   * - lane to top egress register
     - 300 ps in the lane (output delay 700 ps)
     - 650 ps in the top, of which 250 ps in the map-cache for lanes 0 and 2
     -

At the top, ingress inputs have 400 ps of input delay and egress outputs 450 ps of output delay on ``clk``. Ring ports have 4.5 ns on ``ring_clk``, and scan ports 4.5 ns in ``shift``.

If your timer stops the clock at a clock gate whose test enable is held, as OpenSTA does at every ICGx1 in ``shift``, it times no budget that counts from a register behind that gate. The hand-off constraints therefore count each clock's budgets from the clock pin of a register that no clock gate feeds, the one whose larger gap to the mean arrival at SS and at FF is the smallest, with the mean still taken over all of the clock's registers, gated ones included. The final stage's ``func`` figures, which the hand-off must give again, count from the same register. Each mode's constraints log (``build/handoff/SET/sdc_MODE.log``) gives that register and its gap at each corner. The ungated registers have a narrower spread between early and late arrival than the gated ones, so a timer that launches a port path at the late arrival or captures it at the early one sees its budget move further than that gap from where a gated reference put it, by up to 3.2 ps in the lane and the map-cache on release 1.1's layouts, where this was measured.

Timing views
------------

A parent times the lane, the map-cache and the block by their Liberty views. ``make check-views-LEVEL`` compares each view's slack with flat timing of the same netlists and SPEF, pin by pin, at SS and FF in ``func`` and ``shift`` (``checks/README.rst``, Timing views). A view may be more pessimistic than flat by any amount. It may be more optimistic only by what an NLDM view cannot represent, which gives each pin this tolerance:

   4.0 ps + 0.5 x the sum of the RC delays of the nets that the views on the pin's paths give as one capacitance at a pin

The nets are the pin's own net inside its view, the nets of the pins that a combinational arc of the view or a chain of the top's buffers and inverters joins to it, and the clock net (the slower of ``clk`` and ``ring_clk``) of every view among them. Each RC delay is the net's Elmore delay in its level's SPEF, from the pin to the farthest load or from the driver to the pin. The check computes every pin's tolerance from the SPEF of the build that it runs on. The net delays, credits and tolerances below were measured on release 1.0's build, on which the tolerance was derived (``runs/2026-12-24_view_timing.rst``), unless a figure names another build.

- Interpolation. A view is a table of 5 to 8 slews by 5 to 8 loads, and the timer interpolates between them. The curvature of the five views' tables bounds the error between two points at 3.7 ps at SS (the lane; the block 3.5 ps, the map-cache 3.0 ps) and 2.4 ps at FF, for slews up to 80 ps and loads up to 25 fF, which cover every boundary pin. This gives the 4.0 ps.
- Load and slew at a pin. A view gives a pin's net inside it as one capacitance at the pin. The driver outside charges all of it at once, while flat half of a wire's capacitance sits behind the wire's resistance, and the view's own arcs time the wire from an ideal ramp at the pin. The arrival beyond the wire moves by up to the wire's resistance times that half, half the net's Elmore delay for an even wire. Most port nets are below 0.1 ps. The long ones are the lane's ring inputs (up to 28.1 ps), the map-cache's feedthrough inputs (up to 20.7 ps) and the block's scan and ring ports (up to 32.3 ps).
- The clock pin. Its net is long in the lane (6.3 ps on ``clk``, 8.0 ps on ``ring_clk``) and in the block (11.9 and 12.2 ps), and short in the map-cache (0.7 and 1.1 ps). It moves every path of the view. On release 1.4's build the top's leaf buffers reach the lanes' clock pins 1.3 to 3.4 ps later with the views than flat at SS and 1.0 to 2.1 ps at FF (``make check-views-ovp_lane``), within the 4.0 ps that the lane's share gives.
- Common-path pessimism. The credit of a path between a partition and the top or another partition lies in the top's clock tree, the same with a view as flat. A path out of a partition and back into it has more credit flat. The check times both sides without the credit, since the timer's slack at a pin mixes in the credit of other paths (59 ps at ``u_lane1/in_last`` on that build), and the credit cannot make a view look better.
- The derate on the inside part. A view's delay arcs carry no derate of their own, and the top's 5% applies to them as it applies flat to the cells inside, so it moves both sides alike. Nothing of it counts in the tolerance.

A pin's tolerance is thus 8.0 ps at a lane pin that meets the top's own cells, 4.5 ps at such a pin of the map-cache, 10.1 ps at a port of the block, and up to 22.6 ps on the pins whose paths meet the long nets. The bad case, a lane view whose ``clk`` to ``out_data[5]`` arc is 20 ps faster, is over it at every lane. A pessimistic view passes, and the check reports its cost: the worst slack through the pins with the view against flat, and the pins that are more pessimistic than their tolerance.

Scan
----

Every flop is a scan flop, and chains never mix clocks. Each level has one chain for each clock in its own logic, so the top has twelve scan ports: two for each lane, two for the map-cache and two for itself. Flops are swapped for scan flops after the floorplan, and the chains are stitched by location after global placement. No chain ends on the first stage of a synchronizer.

Power
-----

Partitions carry M1 and M2 rails and M5 and M6 straps, with power pins on M6. The M5 straps cross the macros' M4 supply pins. The top adds M7 straps over the partitions, in the same columns as the channels' M7 straps at a 5.4 um pitch, so that a top net crossing a partition on M7 finds the same free tracks in the channel beyond, and an M8 and M9 mesh, fed from a flip-chip bump array at 50 um pitch or less for each rail, modelled as sources spread over the M9 straps under each bump pad. Each pad is centred over a crossing of its rail's M9 and M8 straps, so that its current goes straight down the via stack instead of along the thin M9. The static drop of 3% per rail is shared as 2.5% for the top and 0.5% for each partition, since the drops of the two levels add. Each ``fakeram_256x64`` is counted at 3 mW and each ``fakeram_256x128`` at 5 mW at full rate.

Threshold voltages
------------------

Synthesis maps to LVT and RVT cells. SLVT is used only where a path needs it, on at most 28% of the cells at every level, and the share is recorded with each placed run. In the lane, setup repair alone may swap a cell to SLVT, after the clock tree, on the global routes and in the late change's repairs, because its ``out_ready`` paths into the egress and landing registers are a few ps short in LVT and RVT once the tree clocks those registers ahead of the budget's mean arrival. Placement repair, the clock trees and hold repair keep to LVT and RVT.

The late change
---------------

The late change drops VXLAN-GPE windows whose instance entry has bit 15 set and whose next protocol that instance does not permit, and counts them in lane register 23. It is specified as a patch of the interface specification, and it is taken in the lane alone, as an ECO on the closed lane layout. The frozen sources, scripts and databases stay as they are, so that ``make`` still rebuilds the frozen design exactly. The change lives in ``eco/`` as patches of the specification, the reference model, the benches and the lane RTL, which ``make eco-src`` applies to a copy in ``build/eco/src``.

The RTL change is a few gates beside the parser's status decision, one drop flag for each egress slot, the removal of a flagged window at the egress head, and a 32-bit counter under its own clock gate: about 390 cells and 40 um2 at synthesis. The new flops are scan flops and join the end of the lane's ``clk`` chain, so that only the link into ``scan_out[0]`` changes. Their clock comes from the nearest leaf of the existing ``clk`` tree, and the counter's from a small tree under its new gate, whose clock input is taken from the trunk net at which its registers meet the tree's mean arrival.

The ECO script opens the frozen lane's routed database and takes it to the resynthesized patched netlist. The outline, every pin and the macros stay in place. New cells are placed with every frozen cell locked, frozen cells may be sized in place and moved to fit, and only the changed nets are routed again. A second repair on the routed layout takes on the failing paths alone. The landing buffer's slot flags, whose ``out_ready`` cone the drop term lengthens and whose outputs have over 500 ps to spare, each get a clock buffer of their own. Every frozen cell that is replaced, removed or moved is listed with its reason in the ECO sign-off's frozen table. The fixed outline does not grow, so the lane's utilization rises by the change's area, from 62.4% to about 62.7% with taps, the tree and repairs. This figure is reported beside the frozen one and is not a target of its own.

The top is reassembled with the ECO lane's abstract and GDS. The map-cache and the top's own netlist, placement and pins stay as they are. Both ECO configurations (``signoff/ovp_lane_eco.toml`` and ``signoff/taiko_ovp_eco.toml``) are held to the frozen design's limits.

The 1.1 GHz grade
-----------------

The grade is the block at a 0.909 ns ``clk`` in ``func``, for ingress pipelines that run at 1.1 GHz: 137.5 Mpps a lane and 550 Mpps a block. It is a drop-in for the released block, so its function (the RTL with the late change), outlines, top pins, ``ring_clk``, ``shift`` clock, I/O delays and both latency bounds in cycles are those of the release. Setup uncertainty stays 30 ps and hold 8 ps, with 5% OCV, setup at SS and hold at FF. The grade is a fresh implementation from the RTL, synthesized for 0.909 ns, and is laid out by the same stage scripts with its own constraints (``constraints/LEVEL_fast.sdc``) and settings (``flow/settings/LEVEL_fast.tcl``) into ``build/LEVEL_fast``. The released configurations keep building exactly as released.

Port budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps its 300 ps on every link, and the top takes what the shorter period leaves. A partition's share holds its own 30 ps of setup uncertainty, and a port path's slack inside a partition does not depend on the period once its share is fixed, so every port path of the lane and the map-cache keeps the margin it had at 1.0 ns. The released budgets of the lookup link add up to 900 ps, and with the flat path's uncertainty to 930 ps, over the new period, so the top's share shrinks instead. On release 1.2's layout, from which the grade was planned, the top met its own paths at 1.0 ns with 112.4 ps to spare (the lanes' ``out_valid`` into the egress slices), which comes to about +21 ps at 0.909 ns with the same lane views.

.. list-table::
   :header-rows: 1

   * - path
     - launch
     - top
     - capture
   * - lane request to map-cache, map-cache response to lane
     - 300 ps in the launching partition (output delay 609 ps)
     - 309 ps (400 ps at 1.0 ns)
     - 300 ps in the capturing partition (input delay 609 ps)
   * - top ingress register to lane
     - 609 ps in the top (650 ps)
     -
     - 300 ps in the lane (input delay 609 ps)
   * - lane to top egress register
     - 300 ps in the lane (output delay 609 ps)
     - 609 ps in the top (650 ps), of which 250 ps in the map-cache for lanes 0 and 2
     -

Flat, a lookup request sees one uncertainty, so the two partitions' 270 ps of logic and the top's wires must fit in 909 - 30 = 879 ps, which leaves the top 339 ps for a link that crosses one 10 um channel through buffers alone. The map-cache's egress feedthroughs keep 250 ps from pin to pin, with 380 ps of input delay (the lane's 300 ps and 80 ps of top wire, 100 ps at 1.0 ns) and 279 ps of output delay (229 ps of top wire to the egress staging and 50 ps for its register, 300 ps and 50 ps at 1.0 ns). The raw resets keep their one-period bound, now 909 ps, of which 609 ps inside a partition and 300 ps on the top's wires, and every crossing between ``clk`` and ``ring_clk`` is bounded to 909 ps. The top's own ports keep their absolute delays, 400 ps in and 450 ps out on ``clk``, and 4.5 ns on the ring and scan ports.

Threshold voltages at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT, as for the release. SLVT is opened to setup repair alone, after the clock tree and on the global routes, so that a cell becomes SLVT only on a path that misses. Placement repair, the clock trees and hold repair keep to LVT and RVT. The share stays at or below 28% of the cells at every level, counted on the grade's finished layouts by the project's SLVT check.

Power grid at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs draw 3.3 mW for each ``fakeram_256x64`` and 5.5 mW for each ``fakeram_256x128`` at 1.1 GHz, 10% over the release's figures, and the logic's switching power rises with the clock by the same 10%. The lane's static drop in release 1.2 was 0.43% of the supply at 1.0 GHz against its 0.5% share, so at the grade it comes to about 0.47% before any SLVT leakage, close to the share. The grid is first kept as released. If sign-off reads the lane over its share, its M5 and M6 straps are widened at the same pitch and offset, so that its power pins stay in their columns under the top's M7 straps. The shares of 0.5% for each partition and 2.5% for the top do not move.

What stays as released
~~~~~~~~~~~~~~~~~~~~~~

- Outlines: the lane at most 15,212 um2, the map-cache 23,675 um2 and the top 103,056 um2, the same dies as released.
- The top's pins, each in the same position, on the same layer and in the same order, held by the project's compare of the grade top's LEF and DEF with the released top's.
- One abstract and one constraint set for the four lanes.
- Partition pins and macros, as the stage scripts place them for the release. A position is moved only where a path report shows that it limits the grade, keeping the data flow of `Floorplan`_, and each move is recorded with its reason.
- Both latency bounds in cycles. At most one register-slice cycle may go on the lookup link, counted inside the 9 cycles, and none then inside the lane (`Data flow and latency`_).

Levers
~~~~~~

A path that misses is closed with these levers, in this order: the port budgets above, synthesis at 0.909 ns, SLVT on the failing paths within 28%, sizing, buffering and placement of the worst cones, and partition pin and macro positions where a path report shows them limiting. An RTL change is the last lever, taken only when a report shows that the implementation cannot close a path. It keeps both latency bounds in cycles and the released sources, and is reviewed as an architecture change.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - lane
     - map-cache
     - top
   * - ``clk`` in ``func``, setup at SS and hold at FF
     - 0.909 ns
     - 0.909 ns
     - 0.909 ns
   * - placed setup at SS before the clock tree, in ``func``
     - -45 ps or better
     - -45 ps or better
     - -45 ps or better
   * - throughput
     - 137.5 Mpps
     - 550 Mpps
     - 550 Mpps
   * - latency
     -
     - 9 cycles, request pin to response pin
     - 32 cycles first beat in to out, 9 cycles at the lanes' pins
   * - die
     - 15,212 um2 at most
     - 23,675 um2 at most
     - 103,056 um2 at most
   * - SLVT share
     - 28% at most
     - 28% at most
     - 28% at most
   * - static IR drop
     - 0.5%
     - 0.5%
     - 2.5%

The resets' minimum lengths, and every statement of the interface that counts edges of one clock against the other's, hold at every ``clk`` period from 0.909 to 1.0 ns (`Resets`_). The benches compute each reset's length at the period that they run at, and report throughput from counted ``clk`` edges times the nominal period, so a 0.909 ns clock that a simulator rounds to 1 ps does not move the figure.

The 9-cycle lookup bound is counted at each lane's pins. A bench of the top cannot observe those pins, which lie inside the top, so the map-cache's bench holds its own pins to 9 under sign-off, and the project's check ``make check-lane-lookup`` holds each lane's pins in the top's workload, together with the map-cache's recorded worst plus the cycles that each link adds. The grade's top limits carry no goal on this figure.
