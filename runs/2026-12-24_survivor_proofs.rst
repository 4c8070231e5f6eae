Proofs of the surviving mutants
===============================

Sign-off's mutant sample of release 1.0 left seven survivors in the frozen build (two in the lane, one in the map-cache, four at the top) and one in the ECO lane. Each had been argued from the interface specification and traced in simulation (the record Rebuild, bumps on the strap crossings and the surviving mutants, section Surviving mutants), but none was proved. This record gives what the equivalence tool and the benches made of them, on commit b5b458d's sources and sign-off's mutant reports of the release build (``build/signoff/<config>/mutants/mutants.csv``).

Method
------

``checks/mutant_rtl.py`` writes each mutant as a copy of its level's RTL with the change that sign-off's report describes. Where the report names one register's logic, only that register is changed (the ring node's capture condition is inverted for ``command_opcode`` alone, as in sign-off's netlist, where the inverted condition drives that register's enable and the three other capture registers keep the original one). A mutant that sign-off placed in one lane of the top is written as a renamed lane used by that lane alone. The changes were compared by hand with the selected cells of sign-off's mutant netlist (``mutated.v``), which tie each mutant to one net. A match by the equivalence tool against that netlist was tried and ended with no answer after 600 s, because its registers carry no names.

``make mutant-equiv-NAME`` synthesizes the mutated copy and proves it against the unmutated RTL at the level's ports, with registers free, both resets asserted for 40 ``clk`` cycles at power-up, ``scan_en`` and ``test_mode`` at 0, and registers without a reset powering up alike on both sides. The SRAMs are black boxes compared at their pins, so a proof holds at the ports, while a difference may show only at an SRAM pin. Only a proof counts. A difference, no answer within the budget (900 s unless stated) or a refusal stays NOT PROVED. The job is described in the tools README under Surviving mutants, which also holds the tool's own lines from these runs. Each run used two threads.

Two limits of the tool shape these results:

* After the power-up reset, the tool treats ``rst_n`` and ``ring_rst_n`` as free inputs, so it also tries pulses of one cycle. A job that also holds them at 1 after the reset is refused. The reset rule of ``checks/mutant_rtl.py`` (``MUTANT_RESET_RULE=1``) was therefore put in front of both sides. It stretches every shorter pulse to 40 ``clk`` or 6 ``ring_clk`` cycles, so the proof sees all legal resets and no other.
* The tool ticks ``clk`` and ``ring_clk`` in any order, about one to one in its traces, with up to three ``ring_clk`` periods in a row that hold no ``clk`` edge. The interface runs ``clk`` ten times as fast, so such a trace is not one that the design can see. The tool has no setting that bounds the ratio of two clocks.

The check was seen to work both ways. The map-cache's copy of the top's reset bypass mutant was proved in 8 s, and the bad case of ``make mutants-prove-bad`` (the lane's ring node passing every word with ``write`` at 0) was found not equivalent at ``ring_out_write`` in 64 s. The first bad case, an unknown instance reported as not permitted, which shows at the lane's ports only once traffic flows, ended with no answer after 900 s and was replaced. Its difference needs a window after the 256-cycle table clear, deeper than the search reached. A lane mutant whose difference lies behind the table clear is therefore out of the tool's reach either way.

Results
-------

Each proof was run as its own ``make mutant-equiv-NAME``, two at a time on four CPUs, and the run time is that target's, synthesis included. ``make mutants-prove`` runs them all one after the other, about two hours at these budgets, and was not run as one command. A proof of the top is at its full size, 138,487 cells and 48,918 registers after synthesis with the partitions as RTL. A proof at a partition's ports is a different claim from the top's. It is the stronger one, because a proof there holds at the top as well, while a difference there need not reach the top's pins.

.. list-table::
   :header-rows: 1

   * - level
     - file:line (sign-off number)
     - mutation
     - argued reason
     - method
     - result
     - run time
   * - lane
     - ``ovp_ring_node.sv:269`` (28)
     - capture condition inverted as the enable of ``command_opcode``
     - equivalent at the ports: the command word is stable a cycle before its request arrives
     - proof at the lane's ports
     - NOT PROVED: not equivalent at the template SRAM's ``we_in``, after a ``ring_rst_n`` pulse of one cycle
     - 392 s
   * -
     -
     -
     -
     - the same with the reset rule
     - NOT PROVED: no answer, no run found in which the two differ, also with a budget of 1,800 s
     - 824 s, 1,424 s
   * - lane
     - ``ovp_lane_parser.sv:246`` (29)
     - bit 0 of the status that the branches below the unknown-instance test choose stuck at 1, so a window bound for its lookup carries status 1 instead of 0 until the lookup answers
     - equivalent at the ports: the egress writes the lookup's status before the window leaves
     - proof at the lane's ports
     - NOT PROVED: no answer, no relation between the registers found
     - 912 s (541 s with a 600 s budget)
   * - map-cache
     - ``ovp_ring_node.sv:269`` (20)
     - as the lane's
     - differs only with an ``rst_n`` pulse shorter than the 40 cycles that the interface requires
     - proof at the map-cache's ports
     - NOT PROVED: not equivalent at ``g_way[0].u_way.u_high.u_macro.ce_in``, after an ``rst_n`` pulse of one cycle, as argued
     - 100 s
   * -
     -
     -
     -
     - the same with the reset rule
     - NOT PROVED: no answer, no run found in which the two differ, also with a budget of 1,800 s
     - 789 s, 1,526 s
   * -
     -
     -
     -
     - bench run
     - LISTED: a bench that keeps to the interface's reset lengths cannot reach the difference, so no run was added
     -
   * - top
     - ``ovp_reset_sync.sv:22`` (8)
     - ``test_mode`` stuck at 0 in the map-cache's reset synchronizer
     - not caught: moves the map-cache's reset by two edges in test mode only
     - proof at the top's ports, ``test_mode`` at 0
     - PROVED
     - 155 s
   * -
     -
     -
     -
     - stand-in at the map-cache's ports
     - PROVED
     - 8 s
   * - top
     - ``ovp_lane_control.sv:118`` (90)
     - ``read_entry`` stuck at 1 in ``active & read_entry`` of ``read_wait``, lane 3
     - equivalent at the ports: only the read data of a finished table write changes, and a read command overwrites it first
     - proof at the top's ports
     - NOT PROVED: no answer, the wall budget of 1,200 s ran out
     - 1,244 s
   * -
     -
     -
     -
     - stand-in at the lane's ports
     - NOT PROVED: no answer, runs made registers differ but no port showed it
     - 821 s
   * - top
     - ``ovp_lane_control.sv:111`` (97)
     - ``served`` inverted for every reader, lane 1
     - equivalent within the interface's ordering rules: a refused table access is retried a cycle later
     - proof at the top's ports
     - NOT PROVED: no answer, no relation between the registers found within 1,200 s
     - 1,109 s
   * -
     -
     -
     -
     - stand-in at the lane's ports
     - NOT PROVED: no answer within the budget
     - 911 s
   * - top
     - ``ovp_lane_lookup.sv:61`` (105)
     - ``spare_valid`` stuck at 0 as the condition that loads the spare key into ``lookup_req_key``, lane 1
     - out of reach of the top's pins: a lane's request never waits at the top
     - proof at the top's ports
     - NOT PROVED: no answer, the wall budget of 900 s ran out
     - 940 s
   * -
     -
     -
     -
     - bench run in the lane
     - KILLED by the lane bench's run ``tables``, which passes on the unmutated lane
     - 25 s (both runs)
   * - ECO lane
     - ``ovp_ring_node.sv:269`` (29)
     - as the frozen lane's
     - as the frozen lane's
     - proof at the ECO lane's ports
     - NOT PROVED: not equivalent at the template SRAM's ``we_in``, with no reset after power-up, on a clock order that the interface never gives (below)
     - 298 s
   * -
     -
     -
     -
     - the same with the reset rule
     - NOT PROVED: no answer, no run found in which the two differ
     - 780 s

The ring node
-------------

Under the mutant, ``command_opcode`` loads the held command word in every cycle except the one in which the request arrives, and also while the command runs, where the RTL keeps the word of the arrival cycle. The tool found a run in which each ring-node mutant differs from the RTL at an SRAM pin, and the three runs are of three kinds:

.. list-table::
   :header-rows: 1

   * - level
     - inputs of the run after the power-up reset
     - first difference
   * - map-cache
     - one ``rst_n`` pulse of one cycle
     - the chip enable of a way's SRAM (``ce_in``)
   * - lane
     - one ``ring_rst_n`` pulse of one cycle
     - the write enable of the template SRAM (``we_in``)
   * - ECO lane
     - no reset, but ten ``ring_clk`` periods with no ``clk`` edge in them
     - the write enable of the template SRAM (``we_in``)

The map-cache's run is the short-reset case of the earlier study. The lane's needs a ring reset shorter than the 6 ``ring_clk`` cycles of the interface. With the reset rule in front of both sides, the tool found no run in which the lane or the map-cache differ, but it proved neither. The ECO lane's ring node is the frozen one, yet its run needs no reset pulse. With the reset rule, the tool found no run in which the ECO lane differs either, although the rule does not exclude the run it had found before, so a silent search shows only that the search is incomplete. Note that the tool ticks the two clocks about one to one in all three runs, while the interface runs ``clk`` ten times as fast as ``ring_clk``, and the argument for the mutant rests on the two synchronizer flops on ``clk`` that a request passes. Whether a run with the interface's clock ratio shows the ECO lane's difference was not settled, since the tool cannot bound the ratio and the run was not replayed in the simulator.

The top's spare key
-------------------

The spare key register is reached only when a lane's lookup request waits, which the top never lets happen. In the lane, the bench's ``tables`` run holds ``lookup_req_ready`` low while windows arrive back to back, and already kills the mutant. ``make check-mutant-kills`` runs ``tables`` on the unmutated lane (BENCH PASS) and on the lane with the spare key never loaded (BENCH FAIL), in 25 s for both with a cold simulator cache and 9 s on a repeat. The kill was seen in the simulator only, not in sign-off's own bench simulator, where the release run passed ``tables`` on the unmutated lane. On the mutant::

    ERROR t=30941000 edge 30941: window 1241: status 0 length 68 meta ceb931f7, expected status 0 length 128 meta 00000000 (lookup 1, key 1c5086aaca4e23e493b483eaa5733f4994d, 2 requests logged), first byte differing 0
    ERROR t=30963000 edge 30963: 2 lookup requests with no window that needed them

No run was added to the lane bench, since ``tables`` is in its list and sign-off runs it. The lane's own sample did not draw this mutant, so no sign-off verdict shows the kill. ``make check-mutant-kills-bad`` runs ``tables`` against the parser's status mutant, which it does not kill, and fails as it must.

Open
----

- No survivor that was argued equivalent is proved. The one proof at the top's ports, of the reset bypass, holds with ``test_mode`` at 0, where the bypass is never taken. It shows that the mutant changes nothing else, and says nothing about test mode, which stays argued.
- Every proof of a lane, the map-cache or the top that needs a relation between registers ended with no answer within 900 s (1,200 s for two of the top's). Only the ring node's proofs with the reset rule in the lane and the map-cache were repeated with 1,800 s, and they ended the same way. More threads and hints for the search were not tried.
- The tool cannot bound the ratio of ``clk`` to ``ring_clk`` nor hold a reset pin after the power-up reset, so its differences for the ring node may come from clock orders or resets that the interface excludes. The reset rule covers the second. The first stays open for the ECO lane.
- A difference at an SRAM pin was not followed to the ports, and none of the tool's runs was replayed in the simulator.
- The ECO top's sample leaves the same four top mutants in the patched sources (numbers 8, 90, 98 and 104 of ``taiko_ovp_eco``). They were not run here.
- The match of each written mutant against sign-off's mutant netlist was not decided by the tool (no answer after 600 s on the parser mutant), so the changes rest on reading that netlist's selected cells.
