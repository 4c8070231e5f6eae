The top's last global-route overflow
====================================

Release 1.0 left one edge over capacity at the top, at both global routes. It was on M7 at (131.1, 132.8) um, the map-cache's south edge, with a capacity of 0 and one net, and it routed in detail with no DRC marker. This record gives its cause, the fix in the top's flow and the top's margins before and after. Before is release 1.0 (commit b5b458d). After is commit c04b9a7, built from the same partitions, whose databases came out byte-identical to release 1.0's.

Cause
-----

The net is the output of a slew-repair buffer in ``ring_rst_n``'s buffer tree. The port stands on the north edge between lanes 0 and 1, and the tree reaches the map-cache and lanes 2 and 3 as well as the north lanes. The placement repair split the long wire, and put one buffer in the south channel at (131.5, 131.8) um, straight below the north branch. The net between them must cross the map-cache, and over a partition M7 is the top's only signal layer. It runs one way only, so the net comes down into the channel in the column in which it crossed.

The partitions' M7 straps had been laid from each partition's own corner, and the channels' from the die's. Over the map-cache the straps stood at x = 132.56 and 133.33 um, in the south channel at 130.33 and 131.10 um. The column from 131.10 to 131.67 um was free over the map-cache, so the global router's two-dimensional route used it, and the layer assignment found the channel's VDD strap (131.10 to 131.64 um, up to y = 133.30 um) on the last edge before the channel. No other layer is open over the partition, so the rerouting passes, which see enough capacity in two dimensions, never moved it.

Three nets cross a partition on M7 at the top: this one and two clock nets. None crosses a lane.

Fix
---

Each partition now has a macro grid of its own whose M7 straps stand in the channels' columns (``flow/power.tcl``). The offset of each is taken from the instance's x, so that every M7 column offers the same tracks over a partition and in the channel beyond. The M8 and M9 straps, the bumps and the partitions' M6 pins are unchanged.

Two further changes went with it, each for a cause seen in the trials:

* The soft blockages over the north and south channels run one strap pitch past each end of the map-cache (``flow/place.tcl``). With the straps aligned, the repairs put in other buffers, and the first route then left one edge 1 track over its adjusted capacity at (39.3, 268.5) um, the north channel's west mouth at the map-cache's corner. The corner cuts the edge's horizontal tracks short, and the ring node, the control registers and the north lanes' staging logic stood up to the blockage's end at 54% density.
* The top's repairs aim at 90 ps of setup slack, and hold repair keeps that slack (``flow/settings/taiko_ovp.tcl``). At an aim of 5 ps, hold repair had spent the setup slack of the port paths. On the aligned grid the routed setup fell from +92.8 to +66.0 ps in a trial, with two hold buffers in series on an ``out_ready`` path. Release 1.0's margin had come from where the repairs happened to stop.

The three changes touch only the top. The partitions' settings name an empty set of extra hold-repair options, so their commands are those of release 1.0.

Trials
------

Each trial was judged at global route on a copy of the top's stages, rerun from the first stage that it changed. Two of them ran without the tree builder's bounds (``-max_skew 30 -max_slew 50``), which the make flow passes, and are shown for the overflow alone.

.. list-table::
   :header-rows: 1

   * - trial
     - first and repair route overflow
     - routed setup, flow
     - what it showed
   * - release 1.0
     - 1, 1 (M7, map-cache south edge)
     - +92.8 ps
     - the edge above
   * - M7 closed over the partitions (obstruction from placement), without the bounds
     - 0, 3
     - +55.3 ps
     - the three crossings go round through the west strip, which then overflows at the north channel's mouth; placed WNS -153.8 ps
   * - M7 closed over the partitions for global routing alone, from release 1.0's tree
     - 1, 1
     - +70.5 ps
     - the same detour, now at the mouth on M2 and M4
   * - straps aligned, without the bounds
     - 1, 0
     - +66.0 ps
     - no M7 edge; one edge at the mouth, 1 over its adjusted capacity; two hold buffers in series on ``out_ready[0]``
   * - straps aligned, repairs at 90 ps, make flow
     - 1, 0
     - +124.1 ps
     - the mouth again, at (39.3, 268.5) um, capacity 14 and usage 15
   * - straps aligned, blockages extended, repairs at 90 ps, make flow (commit c04b9a7)
     - 0, 0
     - +106.7 ps
     - both routes clean, 0 DRC markers, placed WNS in ``func`` -5.7 ps (+39.5 ps before)

The global router's tightest area is now (39.9, 267.9) to (42.2, 270.2) um at 86% of what detailed routing can fill, against 86% before, so the mouth stays the top's most crowded place.

Sign-off and margins
--------------------

Sign-off of the top at commit c04b9a7, on the same partitions as release 1.0, passed every check but ``levels``, which failed because the partitions' GDS had been streamed again and no run of their own had judged the new files. The layouts were byte-identical. Its DRC and LVS passed on the aligned grid, and its static drop stayed within the share. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - commit c04b9a7
   * - setup at sign-off
     - +79.1 ps
     - +112.4 ps
   * - hold at sign-off
     - +14.1 ps
     - +10.7 ps
   * - cells, routed
     - 29,213
     - 26,402
   * - hold buffers from the tree's and the route's repairs
     - 1,708 and 4,009
     - 1,201 and 1,866
   * - wire length at sign-off
     - 245,341 um
     - 235,784 um
   * - global-route overflow, first and repair route
     - 1, 1
     - 0, 0

Setup gained 33 ps and hold lost 3.4 ps. Hold repair still aims at 10 ps, and with fewer buffers the worst hold endpoint now sits at +10.7 ps, one scan-shift link in lane 0's egress slice, with the next at +12.9 ps. The top's hold margin is still larger than each partition's. The worst 20 endpoints of each check, from ``make margins`` on sign-off's parasitics, before::

    setup at SS, worst 20 endpoints (slack in ps)
        79.1  port path            in_valid[0] -> u_ingress.g_lane[0].u_pin_slice.out_data[116]$_DFFE_PP_/D
        80.2  port path            in_data[73] -> u_ingress.g_lane[0].u_pin_slice.out_data[73]$_DFFE_PP_/D
        81.2  port path            in_data[126] -> u_ingress.g_lane[0].u_pin_slice.out_data[126]$_DFFE_PP_/D
        82.3  port path            in_data[61] -> u_ingress.g_lane[0].u_pin_slice.out_data[61]$_DFFE_PP_/D
        82.9  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[42]$_DFFE_PP_/D
        83.4  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[14]$_DFFE_PP_/D
        83.4  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[41]$_DFFE_PP_/D
        83.5  port path            in_valid[0] -> u_ingress.g_lane[0].u_pin_slice.out_data[117]$_DFFE_PP_/D
        83.6  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[18]$_DFFE_PP_/D
        83.6  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[37]$_DFFE_PP_/D
        83.6  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[29]$_DFFE_PP_/D
        83.6  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[21]$_DFFE_PP_/D
        83.6  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[30]$_DFFE_PP_/D
        83.9  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[20]$_DFFE_PP_/D
        84.1  port path            in_data[123] -> u_ingress.g_lane[0].u_pin_slice.out_data[123]$_DFFE_PP_/D
        84.2  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[39]$_DFFE_PP_/D
        84.4  port path            in_valid[0] -> u_ingress.g_lane[0].u_pin_slice.out_data[112]$_DFFE_PP_/D
        84.4  port path            in_valid[0] -> u_ingress.g_lane[0].u_pin_slice.out_data[110]$_DFFE_PP_/D
        84.7  port path            in_data[115] -> u_ingress.g_lane[0].u_pin_slice.out_data[115]$_DFFE_PP_/D
        85.0  port path            in_data[60] -> u_ingress.g_lane[0].u_pin_slice.out_data[60]$_DFFE_PP_/D
        ...
    hold at FF, worst 20 endpoints (slack in ps)
        14.1  scan shift           u_egress.g_lane[1].u_lane_slice.skid_data[96]$_DFFE_PP_/QN -> u_egress.g_lane[1].u_lane_slice.out_data[97]$_DFFE_PP_/SI
        14.3  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[51]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.out_data[53]$_DFFE_PP_/SI
        14.4  scan shift           u_egress.g_lane[2].u_pin_slice.skid_data[171]$_DFFE_PP_/QN -> u_egress.g_lane[2].u_pin_slice.skid_data[39]$_DFFE_PP_/SI
        14.6  scan shift           u_egress.g_lane[2].u_lane_slice.skid_data[75]$_DFFE_PP_/QN -> u_egress.g_lane[2].u_lane_slice.out_data[69]$_DFFE_PP_/SI
        14.6  scan shift           u_egress.g_lane[1].u_lane_slice.skid_data[102]$_DFFE_PP_/QN -> u_egress.g_lane[1].u_lane_slice.out_data[100]$_DFFE_PP_/SI
        14.8  scan shift           u_egress.g_lane[0].u_lane_slice.skid_data[69]$_DFFE_PP_/QN -> u_egress.g_lane[0].u_lane_slice.out_data[77]$_DFFE_PP_/SI
        15.0  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[46]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.out_data[59]$_DFFE_PP_/SI
        15.1  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[104]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.skid_data[103]$_DFFE_PP_/SI
        15.1  scan shift           u_egress.g_lane[2].u_lane_slice.out_data[84]$_DFFE_PP_/QN -> u_egress.g_lane[2].u_lane_slice.skid_data[92]$_DFFE_PP_/SI
        15.3  scan shift           u_egress.g_lane[0].u_lane_slice.skid_data[28]$_DFFE_PP_/QN -> u_egress.g_lane[0].u_lane_slice.out_data[25]$_DFFE_PP_/SI
        15.5  scan shift           u_ingress.g_lane[1].u_pin_slice.skid_data[41]$_DFFE_PP_/QN -> u_ingress.g_lane[1].u_pin_slice.out_data[37]$_DFFE_PP_/SI
        15.5  scan shift           u_ingress.g_lane[2].u_pin_slice.skid_data[25]$_DFFE_PP_/QN -> u_ingress.g_lane[2].u_pin_slice.skid_data[37]$_DFFE_PP_/SI
        15.5  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[55]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.out_data[73]$_DFFE_PP_/SI
        15.5  scan shift           u_egress.g_lane[0].u_lane_slice.skid_data[138]$_DFFE_PP_/QN -> u_egress.g_lane[0].u_lane_slice.out_data[167]$_DFFE_PP_/SI
        15.6  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[78]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.skid_data[81]$_DFFE_PP_/SI
        15.6  scan shift           u_registers.sent_count[2][29]$_DFFE_PP_/QN -> u_registers.sent_count[2][27]$_DFFE_PP_/SI
        15.7  scan shift           u_egress.g_lane[1].u_lane_slice.skid_data[90]$_DFFE_PP_/QN -> u_egress.g_lane[1].u_lane_slice.out_data[98]$_DFFE_PP_/SI
        15.8  scan shift           u_egress.g_lane[0].u_lane_slice.skid_data[29]$_DFFE_PP_/QN -> u_egress.g_lane[0].u_lane_slice.out_data[30]$_DFFE_PP_/SI
        15.8  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[61]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.skid_data[77]$_DFFE_PP_/SI
        15.9  scan shift           u_egress.g_lane[3].u_lane_slice.skid_data[31]$_DFFE_PP_/QN -> u_egress.g_lane[3].u_lane_slice.out_data[26]$_DFFE_PP_/SI

and after::

    setup at SS, worst 20 endpoints (slack in ps)
       112.4  register to register u_lane2/out_valid -> u_egress.g_lane[2].u_lane_slice.out_data[166]$_DFFE_PP_/D
       114.4  register to register u_lane2/out_valid -> u_egress.g_lane[2].u_lane_slice.out_data[164]$_DFFE_PP_/D
       115.3  register to register u_lane2/out_valid -> u_egress.g_lane[2].u_lane_slice.out_data[162]$_DFFE_PP_/D
       129.0  register to register u_lane2/out_valid -> u_egress.g_lane[2].u_lane_slice.out_data[163]$_DFFE_PP_/D
       136.9  register to register u_lane1/out_valid -> u_egress.g_lane[1].u_lane_slice.skid_data[162]$_DFFE_PP_/D
       137.4  register to register u_lane1/out_valid -> u_egress.g_lane[1].u_lane_slice.skid_data[133]$_DFFE_PP_/D
       145.0  register to register u_registers.accepted_count[1][0]$_DFFE_PP_/QN -> u_registers.accepted_count[1][31]$_DFFE_PP_/D
       150.2  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[104]$_DFFE_PP_/D
       150.4  register to register u_registers.sent_count[2][0]$_DFFE_PP_/QN -> u_registers.sent_count[2][31]$_DFFE_PP_/D
       150.6  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[4]$_DFFE_PP_/D
       150.7  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[7]$_DFFE_PP_/D
       151.2  register to register u_lane1/out_valid -> u_egress.g_lane[1].u_lane_slice.skid_data[137]$_DFFE_PP_/D
       151.2  register to register u_lane1/out_valid -> u_egress.g_lane[1].u_lane_slice.skid_data[138]$_DFFE_PP_/D
       151.6  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[124]$_DFFE_PP_/D
       152.7  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[106]$_DFFE_PP_/D
       153.3  register to register u_lane1/out_valid -> u_egress.g_lane[1].u_lane_slice.skid_data[160]$_DFFE_PP_/D
       154.0  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[101]$_DFFE_PP_/D
       155.6  port path            in_valid[2] -> u_ingress.g_lane[2].u_pin_slice.out_data[117]$_DFFE_PP_/D
       156.4  register to register u_registers.sent_count[1][0]$_DFFE_PP_/QN -> u_registers.sent_count[1][30]$_DFFE_PP_/D
       157.0  port path            in_valid[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[108]$_DFFE_PP_/D
        ...
    hold at FF, worst 20 endpoints (slack in ps)
        10.7  scan shift           u_egress.g_lane[0].u_lane_slice.skid_data[134]$_DFFE_PP_/QN -> u_egress.g_lane[0].u_lane_slice.skid_data[135]$_DFFE_PP_/SI
        12.9  port path            in_last[1] -> u_ingress.g_lane[1].u_pin_slice.skid_data[128]$_DFFE_PP_/D
        13.1  scan shift           u_egress.g_lane[2].u_lane_slice.skid_data[146]$_DFFE_PP_/QN -> u_egress.g_lane[2].u_lane_slice.out_data[146]$_DFFE_PP_/SI
        13.3  port path            in_data[142] -> u_ingress.g_lane[1].u_pin_slice.skid_data[14]$_DFFE_PP_/D
        13.3  scan shift           u_ingress.g_lane[2].u_pin_slice.skid_data[126]$_DFFE_PP_/QN -> u_ingress.g_lane[2].u_lane_slice.skid_data[127]$_DFFE_PP_/SI
        13.5  port path            in_data[162] -> u_ingress.g_lane[1].u_pin_slice.skid_data[34]$_DFFE_PP_/D
        13.6  port path            in_data[143] -> u_ingress.g_lane[1].u_pin_slice.skid_data[15]$_DFFE_PP_/D
        13.7  port path            in_data[34] -> u_ingress.g_lane[0].u_pin_slice.skid_data[34]$_DFFE_PP_/D
        13.9  port path            in_data[137] -> u_ingress.g_lane[1].u_pin_slice.skid_data[9]$_DFFE_PP_/D
        13.9  scan shift           u_ingress.g_lane[1].u_pin_slice.skid_data[82]$_DFFE_PP_/QN -> u_ingress.g_lane[1].u_pin_slice.skid_data[76]$_DFFE_PP_/SI
        14.0  port path            in_data[128] -> u_ingress.g_lane[1].u_pin_slice.skid_data[0]$_DFFE_PP_/D
        14.0  port path            in_data[165] -> u_ingress.g_lane[1].u_pin_slice.skid_data[37]$_DFFE_PP_/D
        14.0  scan shift           u_egress.g_lane[2].u_lane_slice.skid_data[113]$_DFFE_PP_/QN -> u_egress.g_lane[2].u_lane_slice.out_data[113]$_DFFE_PP_/SI
        14.1  port path            in_data[69] -> u_ingress.g_lane[0].u_pin_slice.skid_data[69]$_DFFE_PP_/D
        14.1  scan shift           u_ingress.g_lane[3].u_pin_slice.skid_data[69]$_DFFE_PP_/QN -> u_ingress.g_lane[3].u_pin_slice.skid_data[65]$_DFFE_PP_/SI
        14.1  port path            in_data[25] -> u_ingress.g_lane[0].u_pin_slice.out_data[25]$_DFFE_PP_/D
        14.1  port path            in_data[33] -> u_ingress.g_lane[0].u_pin_slice.out_data[33]$_DFFE_PP_/D
        14.1  port path            in_data[29] -> u_ingress.g_lane[0].u_pin_slice.skid_data[29]$_DFFE_PP_/D
        14.2  port path            in_data[182] -> u_ingress.g_lane[1].u_pin_slice.skid_data[54]$_DFFE_PP_/D
        14.2  port path            in_data[35] -> u_ingress.g_lane[0].u_pin_slice.skid_data[35]$_DFFE_PP_/D

Before, all 20 setup endpoints were port paths from ``in_valid`` and ``in_data`` into lane 0's ingress pin slice. After, the worst are the register paths from lane 2's and lane 1's ``out_valid`` into the egress slices, then the window counters and the ingress port paths. Hold is scan shift and ingress port paths, as before.

What was not checked
--------------------

The NW mouth of the north channel is still the top's tightest area (86%), and a later change of the repairs could bring an edge back there. The top's own power could not be read from this run, because sign-off adds the partitions' power only where their own runs judged the GDS; the release run gives it.
