Top level, first sign-off verdicts
==================================

The first run of sign-off's logic, timing, layout and deck groups on the top (commit 11473df layout, views from the finished partitions) failed four checks. Setup and hold passed in both modes at every corner, with extracted parasitics, and so did clocks, electrical and the constraint checks::

    FAIL  lvs          fail gds/cells: 2 cells differ between the GDS and the database: ovp_map_cache is not drawn as in its library, ovp_lane is not drawn as in its library
    FAIL  crossings    fail reset/rst_n: ring_rst_n reaches u_lane0.ring_rst_n, which is no flip-flop ... and 7 more
    FAIL  ir           fail drop/VDD: 17.7 % (at most 2.5), 124 mV at u_map_cache (127.539, 202.313)
    FAIL  drc          gds/cells as for lvs, and 10 rules with thousands of markers at the lanes' pin edges

The GDS merge repointed a copy of each partition instance array instead of the instance in its parent, then deleted the copy's cell, so the partitions lost 689,447 of their 692,145 instances in the top's GDS. The merge now repoints the instances in place (``flow/stream.py``), and the lane in the top's GDS draws exactly the shapes of the lane's own GDS on every layer. The deck markers came from the stripped partitions.

At the top the raw resets reach the partitions' pins, which synchronize them themselves and whose own crossings checks prove it. A crossing entry of scheme ``other`` names them, with that reason. The top's node has no tables, so its staged word never crosses, and the qualified entry now names the command word alone.

The drop was judged over the supply's M8 pins at the die edge, because no bump was given. ``flow/bumps.py`` now writes bump sources from the final DEF: each rail has a bump every 50 um, the rails' arrays are offset by 25 um, and each bump feeds five points along its M9 strap under a 16 um pad (commit 30d0660).

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes (commit 30d0660)
   * - lvs
     - fail, 2 partitions not as in their GDS
     - pass, 7 of 7
   * - drc
     - fail, 10 rules
     - pass, 3 of 3
   * - crossings
     - fail, 2 items
     - pass, 7 of 7
   * - ir, VDD and VSS
     - 17.7%, 18.2%
     - 4.95%, 5.99% (limit 2.5%)

The drop is still twice its limit, worst over the centre of the map-cache, which draws 68 mW in 0.024 mm2 against the lane's 28 mW in 0.015 mm2. The top's M7 straps over the partitions follow the partitions' own strap pitch, and the M8 and M9 mesh has 1.6 um straps at 25 um. A denser M7 and M8 grid over the map-cache is the next run. It stands in signoff/pending until then.
