Taiko-OVP design review
=======================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan and the requirements added cases R1 to R5. The plan of the late change to the lane (the ECO) added cases E1 to E5, each fixed in the patched interface specification. Each row gives the failing case, its severity, what was done, and the bench run, check or recorded run that covers it. Bench runs are named as ``level: run``, after the run's plusargs.

Serious faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The kit's SRAM model ORs each write into the old word. Rewriting a map-cache entry from template 0x05 to 0x0A reads back 0x0F, a cleared valid bit stays set, and an array that starts unknown makes the first lookup's hit unknown.
     - serious
     - The project's own SRAM models overwrite the whole word and are named to sign-off as the macros' models. Every table is cleared by a 256-address walk after ``rst_n``, and ``in_ready``, ``lookup_req_ready`` and table commands wait for it.
     - ``ovp_lane: test=tables``, ``ovp_map_cache: test=workload`` and ``test=hash``, and sign-off's gate-level runs from random starts
   * - S2
     - ``rst_n`` in the middle of a window leaves both data ports out of step, because the reset reaches the flops 3 or 4 edges after the pin.
     - serious
     - Windows are framed on ``in_last``. Port behaviour is stated from the synchronizer edges. A cut output window ends without ``out_last``, and the first beat accepted after the table clear starts a new window (R1).
     - ``ovp_lane: test=reset_ingress`` and ``test=reset_egress``, ``ovp_map_cache: test=reset_core``
   * - S3
     - The ring has no ready, so words sent just after ``ring_rst_n`` are lost unseen, and a 4-cycle assertion leaves the ring idle for as little as one edge.
     - serious
     - The ring's reset behaviour is stated from the synchronized edges, the master waits four ``ring_clk`` cycles after release, and the minimum assertion is 6 cycles.
     - ``ovp_lane: test=reset_ring`` and ``test=reset_both``, ``ovp_map_cache: test=reset_ring``, ``test=reset_both`` and ``test=reset_crossing``
   * - S4
     - The overlay UDP port registers cross from ``ring_clk`` to ``clk`` with no scheme, so a change from 4790 to 4789 can be seen as 4791 for a cycle.
     - serious
     - Every setting used on ``clk`` is a ``clk``-domain register written through the qualified command crossing.
     - sign-off's crossings check with the schemes listed, ``ovp_lane: test=ports``
   * - S5
     - A lane outline of 107 x 107 um cannot hold the lane at 56% utilization.
     - serious
     - Outlines are derived at 56% and near square, first from the first synthesis and then from the frozen design.
     - the plan's Area and outlines, and each partition's placed utilization in runs/
   * - S6
     - The north and south channels cannot carry lane 1's ingress, lane 0's egress and the ring together.
     - serious
     - The egress of lanes 0 and 2 passes through the map-cache as unregistered feedthroughs with a 250 ps budget.
     - the map-cache's feedthrough budget, every ``ovp_map_cache`` run (each feedthrough bit checked in every cycle), and the top's global route in runs/

Minor faults
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Two VLAN tags and IPv4 with 40 bytes of options put the instance ID in bytes 94 to 96, in beat 6.
     - minor
     - The latency table folds on beat 6.
     - ``ovp_lane: test=status``
   * - M2
     - Four window slots leave room for only 2 register-slice cycles.
     - minor
     - At most 2 slice cycles in the lane or on the lookup link, and further slices in the top's staging.
     - ``ovp_lane: test=workload`` with lookups at their 9-cycle bound
   * - M3
     - A hit on a template not yet written, and a permitted next protocol that the extraction cannot take, had no status.
     - minor
     - Status 6 (template not valid), and the permitted mask covers next protocols 1 to 3 only.
     - ``ovp_lane: test=status``
   * - M4
     - A drop counter read directly from ``clk`` can tear.
     - minor
     - Every ring node has the held-read path, and counters run on ``clk``.
     - ``ovp_lane: test=counter``, ``ovp_map_cache: test=counters``
   * - M5
     - The static drop share put the tight figure on the top.
     - minor
     - 2.5% for the top and 0.5% for each partition, with bumps at 50 um or less and sources spread under each pad.
     - sign-off's drop figure at every level (after routing)
   * - M6
     - The locked cell ceilings are twice each estimate.
     - minor
     - None. The size against the estimates is held by the first synthesis count and the setting of ``REQUEST_QUEUE_DEPTH``.
     - runs/ record of the first synthesis

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Discarding ingress beats up to the first ``in_last`` after ``rst_n`` loses the first complete window on every lane, because the upstream pipeline also restarts at a window boundary.
     - serious
     - The discard rule is removed. The first beat accepted after the table clear is beat 0 of a new window.
     - ``ovp_lane: test=reset_ingress`` (the first window after the clear is checked)
   * - R2
     - For next protocol 3 (Ethernet) the EID and the rewrite were undefined, so a loader and a lane could disagree and every lookup miss.
     - serious
     - The EID is the inner destination MAC under the reserved prefix 0003::/16. The template's MACs replace the inner ones, and the inner ethertype and VLAN tags are kept.
     - ``ovp_lane: test=status`` (Ethernet key and rewrite), ``ovp_lane: test=random``
   * - R3
     - With the overlay recognized by port alone, a LISP-GPE packet with I at 0 has its locator status bits looked up as an instance ID, and plain LISP's nonce is read as a next protocol.
     - serious
     - The I and P flags must both be 1, or the window leaves unchanged with status 1.
     - ``ovp_lane: test=status`` (I and P flag cases)
   * - R4
     - Ring writes to the staging registers while a command is pending can corrupt a table entry, whether they are taken or dropped silently.
     - serious
     - A busy node ignores writes to STAGE and COMMAND and returns them with ``ack`` at 0, and the master resends.
     - ``ovp_map_cache: test=registers`` and ``ovp_lane: test=status`` (busy refusal)
   * - R5
     - Register slices on the lookup link would break the 9-cycle bound at the lane while the map-cache's own bench still reads 8.
     - minor
     - No slice is placed on the link, so the map-cache's pins are the lanes' pins. The lookup latency is measured at those pins.
     - ``ovp_map_cache: test=workload`` (``FIGURE lookup_latency_cycles``) and ``test=latency`` for the latency at the map-cache's pins, and ``make check-lookup-taiko_ovp`` for the top's layout, in which every link bit must pass through buffers and inverters alone

Late change
-----------

The ECO's rows are covered by the lane and top benches as patched in ``eco/bench_lane.patch`` and ``eco/bench_top.patch`` and run on the patched sources under ``signoff/ovp_lane_eco.toml`` and ``signoff/taiko_ovp_eco.toml``. Every lane run also follows each dropped window to the edge at which the interface removes it, and fails if ``out_valid`` is 1 in the next cycle or if a fifth window is taken while four are in flight.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``out_ready`` is 0 from cycle 0 to 100 and six VXLAN-GPE windows with a non-permitted next protocol and bit 15 set arrive 8 cycles apart. Counting a drop when it would have started to leave makes register 23 read 0 at cycle 90 and defers the count without bound, while freeing its slot no later than the frozen design lets an egress remove all six by cycle 60, so a bench and an RTL written from the plan disagree.
     - serious
     - A dropped window is removed at the egress head at the first edge at which its first beat could have been loaded into the output register, which can fall while ``out_ready`` is 0. That edge frees its slot and counts it.
     - ``ovp_lane: test=counter`` (six drops taken and counted while ``out_ready`` is 0, then three drops behind a beat held at beat 0 and at beat 7, with register 23 read during the stall and the fifth window's slot checked against the model)
   * - E2
     - About 40 um2 of new cells take the lane from 56.4% to about 56.7% of its fixed core.
     - minor, raised as serious
     - The outline stays as fixed at the RTL freeze, so the density rises by the change's area. The plan states the ECO's utilization beside the frozen one.
     - ``runs/2026-12-23_eco_closure.rst``: 56.4% to 56.7% at the frozen design's own count, and 62.4% to 62.7% after taps, the tree and repairs (``make eco-ovp_lane``)
   * - E3
     - A stalled window with two dropped windows behind it releases both in adjacent cycles. A counter built like the status counters, whose upper half is carried from a registered flag, loses 65,536 counts at 0x0000FFFE.
     - minor
     - Register 23 takes a whole 32-bit increment at every edge.
     - ``ovp_lane: test=counter`` (about 70,000 drops in bursts behind leaving windows and ``out_ready`` stalls, 0xFFFE, 0xFFFF and 0x10000 counted at consecutive edges, register 23 read over the ring throughout)
   * - E4
     - While software swaps the two ports, both registers hold 4341, and a LISP-GPE window to 4341 is both recognized on the VXLAN-GPE register and LISP-GPE, left unchanged.
     - minor
     - A window whose destination port equals the VXLAN-GPE register is VXLAN-GPE, whatever the LISP-GPE register holds.
     - ``ovp_lane: test=status`` (both registers at 4790) and ``ovp_lane: test=ports`` (registers made equal during traffic)
   * - E5
     - Register 23 holds 5 and ``rst_n`` is held for 40 cycles with no drop in flight. The counter's clock gate never opens, so it still reads 5 after the clear.
     - minor
     - The counter's clock gate is open while ``rst_n`` is in effect.
     - ``ovp_lane: test=reset_egress`` (``rst_n`` with a nonzero count and no drop in flight, register 23 read as the first command after the clear) and ``ovp_lane: test=reset_ingress`` (the same with drops in flight)

The 1.1 GHz grade
-----------------

The plan of the 1.1 GHz grade (the plan, The 1.1 GHz grade) added cases G1 to G3. They were settled before the grade is laid out, in the interface, the plan and the benches, with no change to the RTL. The runs are recorded in ``runs/2026-12-24_benches_both_periods.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 0.909 ns a 40-cycle ``rst_n`` lasts 36.4 ns, less than four ``ring_clk`` periods. A table write is crossing when ``rst_n`` falls, and the ring side's view of the reset takes effect as late as the 4th ``ring_clk`` edge (40.1 ns), after the ``clk`` side has left reset (38.2 to 39.1 ns). The ``clk`` side could then take the held request as a new command, write the entry after the clear and acknowledge it, while the ring side has ended the command as aborted, and the acknowledge could end the next command.
     - serious
     - The ``clk`` side answers every request that reaches it in reset without running it, so the two resets need not overlap. What the handshake needs is that the last request that the ring side raises before it sees the reset, at most 3\ *R* after the fall, reaches the ``clk`` side within 4\ *T* and before it leaves reset, more than 2\ *T* after the rise: a length of at least 3\ *R* + 2\ *T*, 31.9 ns at 0.909 ns. The interface now gives each minimum as the longer of a count and such a bound (40 cycles for ``rst_n`` at every period from 0.909 to 1.0 ns, for ``ring_clk`` up to 11.5 ns), gives the ring side's command outcomes by the edge at which a command is written, and states that a command never ends on an earlier one's acknowledge. The released 40 cycles are not too short at 1.0 ns either (3\ *R* + 2\ *T* is 32.1 ns). The benches compute every reset length at the period that they run at. The map-cache's ``reset_core`` failure under 0.99 ns had another cause: its case of a command written in the first ``ring_clk`` cycle after the rise expected aborted, while the interface allows aborted or done for a command written at the 1st to 4th edge after the rise. Expectations that the benches held narrower than the interface are widened to its rules: a command written at the 1st or 2nd ``ring_clk`` edge after ``rst_n`` rises, which the map-cache's ``reset_core``, the lane's ``reset_egress`` and the top's ``command_reset`` held to aborted, now ends aborted with its entry cleared or done with it new, the two agreeing; a command waiting for the clear when ``rst_n`` falls again (map-cache, ``reset_core``), held to aborted, now ends done or aborted with its entry cleared; and a port write taken at the 1st ``ring_clk`` edge after the fall (the lane's ``reset_crossing`` and the top's ``command_reset``), held to aborted, now ends done or aborted with the port at 4790 after the clear. Checks wider than the rules were narrowed: an entry whose command ``rst_n`` cuts in flight must read cleared, where cleared or new had passed.
     - ``ovp_map_cache: test=reset_crossing`` at 0.909 ns and 1.0 ns (``rst_n`` at its minimum, its fall at every ``clk`` cycle across a table write), ``ovp_map_cache: test=reset_core`` (16 rises across a ``ring_clk`` cycle, both outcomes seen at both periods), every bench's reset runs at 1.0 and 0.909 ns under sign-off, ``make reset-sweep`` from 0.90 to 1.01 ns, and ``make reset-sweep-bad``, in which a 16-cycle ``rst_n`` gives a command that ends aborted and writes its entry after the clear
   * - G2
     - The released lookup-link budgets add to 930 ps, over 0.909 ns, so a slice on each link direction is a natural fix. Two slices make the worst lookup 10 cycles at the lanes' pins, while the map-cache's bench (8) and the top's latency (28 of 32) still pass.
     - minor
     - At most one register-slice cycle on the lookup link, counted inside the 9-cycle bound (the plan, The 1.1 GHz grade). A sign-off bench may not observe the lanes' pins inside the top, and sign-off's design check refused a monitor bound onto them, so the grade's top limits carry no goal on the figure. The map-cache's bench holds its own pins to 9 under sign-off, and the project's own check holds the lanes' pins.
     - ``make check-lane-lookup`` (the top's workload with monitors on every lane's and the map-cache's lookup pins, frozen at 1.0 ns and with the late change at 1.0 and 0.909 ns: 7 cycles at every lane in the workload, no cycle added by any link, so the map-cache's worst of 8 stays 8 at the lanes' pins), and ``make check-lane-lookup-bad``, whose top with two response slices on every link adds 2 cycles while its workload still passes
   * - G3
     - 1/(8 x 0.909 ns) is 137.51 Mpps a lane and 550.06 a block, against goals of 137.5 and 550, and a 0.909 ns clock built at 1 ps precision runs at 0.910 ns. A bench that took rates from simulated time would miss the goals.
     - minor
     - No change: the benches count ``clk`` edges and multiply by the nominal period.
     - the grade's configurations, ``signoff run signoff/LEVEL_fast.toml --only design,bench``, with ``FIGURE mpps`` at 137.5, 550 and 550.1 and the drop stream at 137.5
