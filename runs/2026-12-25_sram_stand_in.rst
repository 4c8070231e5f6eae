The SRAM corner stand-in at every level, and the layouts that it moved
=====================================================================

The constraints gave the SRAM models 1.10 late and 0.90 early on their delays, set on their library cells. In OpenSTA a derate on a library cell replaces the global derate for that cell, so the SRAMs got 10% in all where every other cell gets its corner and 5% OCV on top, their setup and hold checks stayed at the typical 50 ps, and the top's constraints, which flat timing and the view checks read, had no SRAM derate at all. ``constraints/sram_corner.sdc`` now holds the stand-in once (delays 1.155 late and 0.855 early, checks 1.10), and every level's constraints source it. ``make check-sram-LEVEL`` reads the applied values in each partition's session and in the top's flat session at SS and FF. On a two-cell case the old lines read x1.10, x0.90 and x1.00 against x1.155, x0.855 and x1.10, and ``check-sram-bad`` keeps the lane's and the top's old lines as bad cases.

With the new constraints every level was synthesized and laid out again. Layout takes about 8 minutes for all levels on 15 cores, so each fix below was judged on a full trial layout of the level that missed, in a scratch worktree, at the flow's final report (``final.rpt``, ``func`` mode, SS and FF, extracted).

First layouts
-------------

Commit f975fe0, the flow's final report:

.. list-table::
   :header-rows: 1

   * - level
     - ``func`` setup ps
     - ``func`` hold ps
     - what missed
   * - lane
     - -13.5
     - +6.8
     - ``out_ready`` into the landing buffer's slot flags and the egress head (-19.4 ps placed)
   * - map-cache
     - +14.2
     - +13.4
     -
   * - top
     - +115.8
     - +11.9
     -
   * - grade lane
     - +31.9
     - +5.3
     -
   * - grade map-cache
     - -54.1
     - +5.8
     - ``lookup_req_valid`` into the request queues' entry clock gates
   * - grade top
     - +58.1
     - +10.8
     -
   * - ECO lane (on that lane)
     - -60.2
     - +7.4
     - ``out_ready`` into the egress head

The lane
--------

The ``out_ready`` paths run eight gates deep (an AO332 takes 55 to 67 ps) within the 300 ps that the interface leaves inside the lane, and the tree clocks their capture registers 35 to 40 ps before the budget's mean arrival, OCV included. Setup repair in LVT and RVT stopped at -24.8 ps after the tree, with the router's note that further steps gained less than they cost. Trials: a higher price of area in setup repair gave -8.8 ps; setup repair on the placed cones took the placed figure to +3.6 to +10.7 ps but the routed one to -20.7 ps, since the skew after the tree comes back. Opening SLVT to setup repair alone, as the grade's lane already did and as the plan allows where a path needs it, gave +14.1 ps and +6.4 ps at 3.8% SLVT. The lane's settings now give it (commit edb3e27), and the grade's lane takes it from there, so its layout did not change.

The grade's map-cache
---------------------

The request queues' entry clock gates take their enables from ``lookup_req_valid`` within the link's 300 ps. The tree clocks each gate ahead of the key registers behind it by their subtree's insertion, 130 to 166 ps before the budget's mean arrival, and an RVT gate's setup check is 62 ps, which left about 40 ps for the port buffer and the enable gate. The placed timing, with ideal clocks, never saw that lead. One trial layout ended with the enable gate beside the clock gate and a data path of 66 ps, and still missed by 26.6 ps, so the lead and the gate's own check set the miss, not the logic.

.. list-table::
   :header-rows: 1

   * - trial
     - ``func`` setup ps
   * - first layout
     - -54.1
   * - higher price of area in setup repair
     - -44.5
   * - placement times the gates' clock pins 130 ps early
     - -21.0
   * - the same at 160 ps
     - -33.1
   * - the lead of 130 ps with the enable gates moved beside their clock gates
     - -25.0
   * - the enable gates moved alone
     - -67.0
   * - SLVT clock gates alone
     - -1.0
   * - SLVT clock gates and the lead of 130 ps
     - +13.2 (hold +15.1)

An SLVT gate (``ICGx1_ASAP7_75t_SL``) has a 35 ps setup check against 62 ps and a clock-to-output delay of 21 ps against 32 ps. Placement now swaps the gates to the master that the settings name and times their clock pins by the lead that the settings give, in its own session only (commit ab1fead). Only the grade's map-cache sets either.

The ECO lane
------------

On the re-laid frozen lane the ECO stage left -10.4 ps on the same ``out_ready`` paths, with its repairs in LVT and RVT. With SLVT open to its setup repairs it reached -1.3 ps, one register into the egress short after the detailed routes took back about 5 to 10 ps. The clock-lending step now takes registers whose input-port setup falls short of the repair's margin, not of 0, and lent 5 registers: +1.5 ps ``func`` setup and +6.2 ps hold (commit cb217e6). A repair margin of 15 ps in the ECO gave the same setup with +2.2 ps of hold, and was not taken.

What was not done
-----------------

- The map-cache's global routes end with 5 markers after repair in the released build and 4 in the grade, each at capacity or one over, which the detailed router cleared (0 DRC markers). They were not worked on.
- The trials ran one layout each. Setup on these paths moves by 10 to 30 ps between placements that differ only in their constraints, which is why the fixes above aim at the cause that the path reports show, and why the margins that remain are small.
