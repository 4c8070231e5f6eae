Late change: patches, benches and the first ECO layout trials
==============================================================

The late change drops VXLAN-GPE windows whose instance entry has bit 15 set and whose next protocol that instance does not permit, and counts them in lane register 23. It lives in ``eco/`` as four patches, which ``make eco-src`` applies to a copy of the frozen sources in ``build/eco/src``: the interface specification, the reference model, the lane and top benches, and the lane RTL. The frozen ``rtl/``, ``tb/``, ``doc/interface.rst``, scripts and databases are unchanged, and the frozen build of commit 3432e5d repeats exactly.

This record covers the work up to the first ECO layout trials. The ECO is not signed off.

Patches and benches
-------------------

The specification patch was written first, and the model and bench patches were written from it without the RTL patch, which was written from the same text at the same time. On the frozen RTL, 11 of the 12 ECO lane runs and every ECO top run fail, for example::

    ERROR t=19272000 edge 19272: 4 of six dropped windows accepted while out_ready was 0        (counter)
    ERROR t=1700000 edge 1700: drop counter reads 0 with status 1010 as the first command after the clear (reset_ingress)

With the RTL patch of commit d8ab9d5, the ECO lane bench passes (16 of 16 items, 125 Mpps, 10.4 s of simulation), with line and branch coverage of 100% and 99.6% and 29 of 30 mutants caught (20 of 20 in control logic). The one survivor is the ring node's capture condition, the frozen lane's survivor, which the ECO does not touch.

The ECO top bench fails its two ``both_resets`` runs on every lane::

    ERROR node 1 counter 23 reads 8, expected 0
    ERROR lane 0: the top took 10 windows and sent 10, but the lane counts 8 drops

Register 23 adds one on every edge of its gated clock, and ``test_mode`` holds the gate open for 8 cycles after ``rst_n`` in that run, so the counter moves with no window dropped. This was a fault of the RTL patch against the specification. The lane bench ties ``test_mode`` to 0 and cannot see it. The patch now counts only on a registered drop, with the clock gate's enable as it was, so that the clear still lands during ``rst_n``. With it, the ECO top bench passes 15 of 15 items and the ECO lane bench 16 of 16. Its own cost is 117 cells and 5.4 um2, because the 32 counter flops became enable flops.

Synthesis of the patched lane gives 27,837 cells against the frozen lane's 27,452 (385 more, 39 more flops and one more clock gate), and 7,679.7 um2 of cells against 7,639.4 um2.

ECO layout
----------

``make eco-ovp_lane`` takes the frozen lane's routed database to the resynthesized patched netlist in three scripted steps:

1. ``flow/eco_chains.tcl`` reads every scan link of the frozen lane, through its hold buffers, to the flop or port that feeds it (10,138 links, none inverted).
2. ``flow/eco_netlist.tcl`` swaps the patched netlist's flops for their scan twins as the frozen flow did, keeps every frozen link, and appends the 39 new flops to chain 0 in name order, so that only the link into ``scan_out[0]`` changes.
3. ``flow/eco.tcl`` opens the frozen routed database, frees the ``scan_out[0]`` net alone, and brings in the target netlist. The new cells are placed with every frozen cell locked, and a tree is built under the new clock gate alone. Repairs run at both corners, with frozen cells sized in place. Then the changed nets are routed, and the rows are filled.

In the first trials, the router's netlist update paired 40 registers by name and changed 167 register and port inputs. It added 327 cells, removed 27, and left 258 nets without their detailed wires. The new flops landed on the existing ``clk`` leaf nets, and the counter's 32 flops on the new gate's output.

.. list-table::
   :header-rows: 1

   * - trial (frozen lane of commit 3432e5d)
     - cells added, removed, resized, moved
     - hold buffers
     - setup, hold in the flow at SS and FF
     - cause read from the reports
   * - frozen cells untouchable
     - 1,141, 27, 0, 0
     - 796
     - -44.4 ps, +7.6 ps
     - ``out_ready`` to ``u_egress.beat[1]`` through the new gates, with the frozen gates on that path locked at their sizes
   * - the same with a tree repair on the clock
     - 1,171, 27, 0, 0
     - 838
     - -47.4 ps, +10.2 ps
     - the new clock gate drives 32 flops with no tree: 509 ps of slew and 300 ps of skew, which the tree repair left as it was
   * - a tree under the new gate, frozen cells sized in place
     - 1,077, 61, 906, 75
     - 686
     - -4.8 ps, +7.8 ps
     - hold repair to the lane's 10 ps margin pads every frozen scan link under 10 ps
   * - hold repaired to just under 0 ps
     - 417, 61, 675, 64
     - 26
     - -5.3 ps, +7.5 ps
     - ``out_ready`` to the egress beat counter, 5 ps short
   * - the same, with the fixed RTL patch (commit fac24c3)
     - 514, 96, 703, 75
     - 9
     - +1.2 ps, +6.5 ps
     - met in the flow; ``out_ready`` to the landing buffer's slot flags is the worst path

Sign-off's ``slack`` and ``electrical`` checks alone (``signoff run signoff/ovp_lane_eco.toml --only slack,electrical``) pass on the last trial's layout, with setup +1.1 ps and hold +5.9 ps over every mode and corner. No other sign-off check was run on it.

A hold margin of exactly 0 ps still padded every end that meets hold narrowly (648 buffers), so the script repairs to -0.1 ps. Every trial routed with no DRC marker. The ECO lane's utilization in the last trial is 62.7% against 62.4% for the frozen lane, both with taps, the tree and repairs (``final.rpt``). At the frozen design's own count (flops at scan size, over the core), the change adds 40.3 um2 of cells at synthesis, which takes the lane from 56.4% to 56.7%.

Open
----

- The ECO's setup margin: +1.1 ps at sign-off on ``out_ready`` paths, against +19.2 ps for the frozen lane, which leaves nothing for the top's re-extraction.
- The ECO lane's sign-off (``signoff/ovp_lane_eco.toml`` with its ``[frozen]`` table and the ECO's goals), equivalence of the ECO netlist to the patched RTL, and the top's reassembly with the ECO lane's views (``signoff/taiko_ovp_eco.toml``) were not run.
- ``make signoff`` and CI don't include the ECO builds yet. The hand-off views and release 1.0 are not started.
