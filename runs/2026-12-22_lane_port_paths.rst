Lane port paths
===============

The first routed lane (commit 73ad7b4) missed setup at the slow corner by 193 ps, and sign-off's slack check failed at -172 ps::

    fail setup/func/SS: -0.17217 ns, lookup_rsp_valid to u_template.u_sram.u_macro/we_in; 178 of 20598 endpoints miss

Two kinds of port path caused it. The lookup response drove the template macro's address and write enable in the cycle that it arrived, and the macro input also needs about 50 ps of hold buffering at the fast corner, all inside the 300 ps that the link's budget leaves in the lane. ``in_valid`` and ``in_last`` drove the enables of the landing clock gates, which are clocked about 165 ps before their registers and need 65 ps of setup.

The response is now registered before the template read, which makes the lane 23 cycles from pin to pin (bound 26) and uses one of the two spare slot cycles. Every landing clock gate is enabled from registered state alone: the beat is taken into a landing register, and the slot registers are written from it one cycle later. ``out_ready`` and ``lookup_req_ready`` only choose between values computed from registers. Commit 5290421.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS, TNS at SS
     - -75.1 ps, -2,213 ps
     - +0.9 ps, 0
   * - routed WNS, TNS at SS
     - -193.4 ps, -83,569 ps
     - +8.5 ps, 0
   * - routed hold WNS at FF
     - +4.5 ps
     - +7.1 ps
   * - worst ``lookup_rsp_valid`` path after routing
     - -177.9 ps
     - +81.8 ps
   * - worst ``in_valid`` path after routing
     - -114.7 ps
     - +30.2 ps
   * - sign-off slack (``--only slack``)
     - fail, -172.2 ps
     - pass, +18.8 ps setup and +7.0 ps hold

A bench run with 11-cycle lookups (beyond the bound) now drops the lane to 121.9 Mpps, where it held 125 before, so exactly one spare slot cycle is left.
