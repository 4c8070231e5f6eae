Shift timing of every register, and shift views
===============================================

Release 1.1 reported flat timing as met in ``shift``, but its own sessions left most registers untimed in that mode, and its views failed at their own pins in ``shift`` for two causes listed in ``signoff/pending``. This record gives the cause of each, the fixes and the figures after them. Before is release 1.1 (commit e220895). After is the work build of this record's commits, with the layouts of release 1.1, whose flow is unchanged. The release run of these commits has not been made yet, so sign-off figures below are of release 1.1 unless a row says otherwise.

Registers behind clock gates
----------------------------

OpenSTA passes no rising edge through the kit's clock gate ``ICGx1`` while its test enable ``SE`` is held at 1. The kit gives the ``CLK`` to ``GCLK`` rise as an arc without a condition, beside falling arcs under ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA takes the arc without a condition as the default of the conditional ones and drops it once one of their conditions is constant true, which ``SE`` at 1 makes of the first. Every register behind a gate is then unclocked in ``shift``. The router's timer passes the edge with the same view. In a one-gate netlist the register behind the gate had a setup path in ``shift`` in the router's timer and none in OpenSTA.

The OpenSTA sessions of the project (``check-flat``, both sides of ``check-views``) now read the sequential cells from copies that ``checks/clock_gate_view.py`` writes into the build folder, with the rise arc given the first falling arc's condition, under which the cell passes a rising edge. Every session that times the design, in OpenSTA or the router's timer, now counts the register and SRAM clock pins that a rising edge reaches and fails on any other, and on every untimed endpoint that it does not name with a reason (the checks README, Clock gates in shift). ``make check-timed-bad`` shows the failure with ``ring_clk`` left undefined and with the kit's own view of the gate.

.. list-table:: Register and SRAM clock pins reached by a rising clock edge, flat top at SS
   :header-rows: 1

   * - build
     - mode
     - kit's view
     - clock gate view
     - in the netlist
   * - frozen
     - ``func``
     - not run
     - 48,938
     - 48,938
   * - frozen
     - ``shift``
     - 15,546
     - 48,938
     - 48,938
   * - ECO
     - ``func``
     - not run
     - 49,094
     - 49,094
   * - ECO
     - ``shift``
     - not run
     - 49,094
     - 49,094

The lane alone, with the kit's view in ``shift``, had 7,904 of its 10,141 clock pins unclocked and 12,005 endpoints untimed. The placed reports of each mode and the hand-off timing, both in the router's timer, clock every register of every level in both modes.

.. list-table:: Flat timing of the top (``check-flat``), worst setup and hold in ps
   :header-rows: 1

   * - build
     - run
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - frozen
     - release 1.1
     - +66.1, +26.9
     - +447.4, +7.5
     - +553.2, +31.7
     - +752.9, +10.6
   * - frozen
     - after
     - +66.1, +26.9
     - +447.4, +7.5
     - +553.2, +26.9
     - +753.8, +7.5
   * - ECO
     - release 1.1
     - +20.4, +26.8
     - +447.4, +4.2
     - +553.2, +31.7
     - +752.9, +8.0
   * - ECO
     - after
     - +20.4, +26.8
     - +447.4, +4.2
     - +553.2, +26.8
     - +753.8, +4.2

``func`` is unchanged. In ``shift`` hold falls to the ``func`` figures, because the paths through the egress clock gates that set hold in ``func`` are now timed in ``shift`` too. No newly timed path fails. Each flat session leaves 44 endpoints untimed in ``func`` and 25 in ``shift``, all reached only from the top's input ports, whose paths the session leaves to sign-off.

Resets in shift
---------------

The views read ``rst_n`` and ``ring_rst_n`` 56 to 327 ps optimistic in ``shift``, because the raw pins reach every flop through the test bypass there under a 700 ps bound that ignores clock latency, which a Liberty arc can carry only with the insertion taken off. The interface now states that the tester holds both resets at 1 while it shifts, and the ``shift`` constraints hold them by case analysis. The scan check shifts every chain of every level with them at 1 (``check-scan-LEVEL``, 2, 2 and 12 chains). The path from the raw reset through the bypass is now timed in no sign-off mode, and ``signoff/pending`` lists it with that reason. The layout flow leaves ``test_mode`` free and still bounds it.

Budgets on ungated registers
----------------------------

The hand-off SDC of the lane and the map-cache counted every ``clk`` budget from a register behind a clock gate, which OpenSTA leaves unclocked in ``shift``. The sessions that write the hand-off constraints, and the final stage's ``func`` report that they must give again, now move each clock's reference to the ungated register nearest the mean arrival of all the clock's registers (``flow/reference.tcl``, the plan, Port budgets). Layout, synthesis and sign-off read the constraints without that step.

.. list-table:: ``clk`` references of the hand-off
   :header-rows: 1

   * - set
     - registers, ungated and gated
     - before
     - after
     - gap to the mean, SS and FF
   * - lane
     - 1,648 and 7,904
     - ``u_landing.g_slot[2].g_beat[6].beat_data[36]``, gated
     - ``u_lookup.spare_key[66]``
     - 0.004 and 0.075 ps
   * - map-cache
     - 678 and 1,776
     - ``u_table.command_read_data[247]``, gated
     - ``u_ring_node.command_data[50]``
     - 2.007 and 2.012 ps
   * - ECO lane
     - 1,655 and 7,936
     - ``u_landing.g_slot[1].g_beat[2].beat_data[84]``, gated
     - ``u_egress.fields[62]``
     - 0.034 and 0.078 ps

The ``ring_clk`` references were ungated already, and the top has no clock gates. An ungated register has a narrower spread between its early and late arrival than a gated one with the same mean, so the router's timer, which launches a port path at the late arrival, reads the lane's ``out_ready`` setup 2.9 ps higher than from the gated reference. The ``func`` figures of the final report move with it, since they are counted from the same register.

.. list-table:: Hand-off SDC timed afresh in the router's timer against the ``func`` figures recomputed as the final stage reports them, ps
   :header-rows: 1

   * - set
     - SS setup
     - FF hold
     - release 1.1 ``final.rpt``
     - compare
   * - lane
     - +21.38 (flow +21.4)
     - +7.54 (flow +7.5)
     - +18.5, +7.5
     - within 0.04 ps
   * - map-cache
     - +29.24 (flow +29.2)
     - +9.26 (flow +9.3)
     - +29.9, +10.6
     - within 0.04 ps
   * - ECO lane
     - +2.30 (flow +2.3)
     - +4.23 (flow +4.2)
     - -0.4, +4.2
     - within 0.03 ps

The ECO lane's ``out_ready`` path, which read -0.4 ps in the router's timer from the gated reference, reads +2.30 ps, against +1.62 ps at sign-off. None of these fresh sessions reads a negative slack in any scene. In OpenSTA with the kit's view in ``shift``, the lane's hand-off SDC times 906 port checks, against 200 from the gated reference. The other 262 start or end at a gated register, which only the clock gate view times. The work build's ``final.rpt`` files predate the final stage's ``func`` lines, so ``make handoff-checks`` could not compare them there, and the figures above were recomputed from each level's final database and SPEF by the final stage's own commands.

Timing views
------------

``check-views-LEVEL`` passed on every level in both builds, in ``func`` and ``shift`` at SS and FF, inside the top and at each level's own pins. At a partition's own pins ``shift`` compares two pin checks fewer than ``func``, the setup checks of ``rst_n`` and ``ring_rst_n``, which are constants in ``shift`` on both sides. Inside the top every lane pin is now compared in ``shift`` as in ``func`` (4,492), where release 1.1 compared 2,092. From the frozen build's run:

.. code-block:: text

   PASS views: ovp_lane at the block pins in shift at SS: 1160 pin checks within the tolerance, worst optimistic +3.3 ps (ring_in_data[11] hold), worst pessimistic -25.3 ps (ring_node[2] hold)
   PASS views: ovp_map_cache at the block pins in shift at SS: 2998 pin checks within the tolerance, worst optimistic +6.9 ps (feedthrough_in_data[84] hold), worst pessimistic -19.9 ps (ring_node[0] hold)
   PASS views: taiko_ovp at the block pins in shift at SS: 2672 pin checks within the tolerance, worst optimistic +5.5 ps (scan_in[7] hold), worst pessimistic -14.9 ps (ring_in_data[19] hold)
   PASS views: ovp_lane: 22612 pin checks in 8 runs within their tolerance or pessimistic
   PASS views: ovp_map_cache: 23932 pin checks in 8 runs within their tolerance or pessimistic
   PASS views: taiko_ovp: 10692 pin checks in 4 runs within their tolerance or pessimistic

``make check-timed-bad``, ``check-flat-bad`` and ``check-views-bad`` each rejected their bad case.

Not run
-------

``signoff run --record`` on the work build gave SIGNOFF PASS on the lane (28 checks) and the map-cache (28 checks) with the new constraints, with setup, hold, power and area as in release 1.1. Their exception figures moved: 11 exceptions in each, and 1,634 excepted endpoints in the lane (4,362 before) and 2,152 in the map-cache (4,646), because the held resets take the bypass's endpoints out of ``shift``. A first run of the lane failed ``exceptions`` only because the constraints were edited while it ran, so that it read two versions of the file, and it was run again.

The release run of these commits, and the sign-off of the top, the ECO lane and the ECO top with the new ``shift`` constraints, have not been made.
