Build time of the top bench
===========================

The top's bench, coverage and mutant checks each build the top bench in Verilator, one build after another. CI on 12 cores took 1,736 s, and the top's checks were its longest path, with a mutated bench that compiled for about 10 minutes. This record gives the cause, the change to the bench and the times before and after it.

Cause
-----

The bench keeps snapshots of the reference model's tables, so that a window that meets a table change in flight can be judged against the state on either side of it. ``table_state.copy()`` copied the map-cache model with one whole-array assignment (``twin.cache.ways = cache.ways``). Verilator unrolls that assignment of ``logic [255:0] ways [4][256]`` into 8,192 word copies, each with its own null checks, in one C++ function of 32,786 lines. As a class method it goes to the fast path at ``-O1``, and that one file took the compiler 455 s of the 464 s that the whole bench took. The bench, coverage and mutant builds each compile it again, because the file is the same with or without a mutant.

The per-file times came from the build commands that sign-off left in ``bench/build.log.cmd`` and ``compile.log.cmd``, rerun by hand into a scratch folder with a wrapper around the compiler:

.. list-table::
   :header-rows: 1

   * - generated file
     - size
     - compile time
   * - ``Vbench_taiko_ovp_tb__03a__03atable_state__Vclpkg__0.cpp``
     - 2.9 MB
     - 455.2 s
   * - ``Vbench_taiko_ovp_tb__0__Slow.cpp``, the test dispatch
     - 10.0 MB
     - 49.9 s
   * - ``Vbench_vm_classes_3.cpp``, the next longest
     - 0.4 MB
     - 8.9 s

The RTL of the four lanes is not the problem. In the mutated build, where sign-off gives the design as 613 kB of Verilog with every mutant in it, every compile but that of the test dispatch takes 13 s or less.

Change
------

``table_state.copy()`` now copies the map-cache one entry at a time, through ``read_entry`` and ``write_entry`` of the model. Verilator keeps the 256-entry loop as a loop, and the class file drops from 2.9 MB to 4 kB. The copy holds the same entries as before, so no check or run changes. The largest file is now the test dispatch, where Verilator inlines every task of the bench (``ring_exchange`` 289 times), compiled at ``-O0`` in about 55 s.

Results
-------

The sign-off runs used ``taskset -c 11-14 signoff run signoff/taiko_ovp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci_top``. The compile times by hand used the same four CPUs and ``make -j 4``. Times of a check are the run's clock when the check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit e16eba6)
     - after (commit 2319a69)
     - from
   * - plain bench, Verilator
     - 5.3 s
     - 6.3 s
     - by hand
   * - plain bench, C++ compile
     - 464 s
     - 70 s
     - by hand
   * - mutated bench, C++ compile
     - 472 s
     - 72 s
     - file times of the sign-off run before, by hand after
   * - bench check passed
     - 954 s
     - 173 s
     - sign-off run
   * - coverage check passed
     - 956 s
     - 176 s
     - sign-off run
   * - mutants check passed, end of run
     - 1,913 s
     - 730 s
     - sign-off run
   * - whole run, wall clock
     - 1,915 s
     - 732 s
     - ``time``

Both runs gave the same results. Each of the 10 runs ends with BENCH PASS, the workload prints ``bench_mpps=500`` and ``bench_latency_cycles=25``, lines and branches are covered 99.3% and 99.3%, and the mutants are caught 29 of 30 and 17 of 20 in control logic. The verdict of every mutant in ``mutants/mutants.csv`` is the same, with survivors 8, 90, 97 and 105. Only the run named as the one that caught a mutant differs for some mutants. The run after the change ended with::

    PASS  bench        14 of 14 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 730 s
    figures: bench_mpps=500 bench_latency_cycles=25

Of the 730 s, the three builds take about 220 s, against 1,406 s before, and the mutants' runs about 450 s in both runs.

Whole CI on 4 cores
-------------------

``make -j 4 ci LAYOUT_CPUS=11-14``, pinned to CPUs 11-14 in a fresh clone of commit a46b7bf with an empty build folder, passed in 1,298 s. The top's checks ended at 1,092 s (bench 200 s, coverage 188 s, mutants 1,085 s on their own clock), and the lane's checks are now the longest path, ending with the whole run at 1,292 s::

    PASS  mutants      2 of 2 items passed, 1085 s
    figures: bench_mpps=500 bench_latency_cycles=25
    ...
    PASS  mutants      2 of 2 items passed, 1292 s
    figures: bench_mpps=125
    ci: 6 passed, 0 failed

Not measured
------------

CI was not rerun on 12 cores, where the 20-minute aim applies. The split of cores in ``ci.mk`` (8 for the top, 2 for each partition) was left as it is, although the lane's checks now set the length of CI. The lane model's own ``copy()`` is 3,098 lines and compiles in 8 s, off the critical path, and was left. The test dispatch's 55 s could be cut only by keeping the ring tasks out of line, which Verilator refuses (``IMPURE``) while they call the ring master by its hierarchical name.
