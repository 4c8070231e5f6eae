Flow checks on bad inputs
=========================

The placement stage fails on a constraint that matches nothing, on an unconstrained endpoint, on an illegal macro and on an unconnected supply pin (``flow/check_constraints.tcl`` and ``flow/place.tcl``). Each of the first two was run once on a bad copy of the lane's constraints (commit 470f4dac), on the placed lane:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``set_false_path -from [get_ports no_such_port]`` added
     - exit 1, ``2 constraint warnings in /tmp/bad_lane.sdc`` (STA-0366, STA-0471)
   * - the maximum delay on ``rst_n`` and ``ring_rst_n`` removed
     - exit 1, ``5 unconstrained endpoints`` (the first stages of the reset synchronizers)
   * - the committed constraints
     - pass, ``constraints: every endpoint is timed, and every name in the constraints matches``

The raw resets have no input delay, so the timer lists their synchronizers' first stages as unconstrained even while a maximum delay bounds them. The check therefore counts an endpoint as constrained when some timed path reaches it.

The macro and supply checks were not run on a bad input. The floorplan and scan check (``flow/check_floorplan.tcl``) rejects ``tests/cases/floorplan_bad_lane.def`` with 15 faults in every CI run, and each of the project's own checks has a bad case of its own (``make checks-bad``).
