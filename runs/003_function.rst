Run 003: bench, coverage and mutants on the RTL
===============================================

``signoff run signoff/raker_ice.toml --only lock,design,bench,coverage,mutants``
on the RTL of f068e9d.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 296 s
    figures: bench_slice_cycles=2048 bench_latency_cycles=7

Five mutants survived, within the bar but each owed a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Status
   * - 14
     - ``u_cache.pending_q[3]`` stuck at 1 in the fill request arbiter
     - Open, a test is being written
   * - 21
     - ``g_lane[2].u_lane.valid[4]`` stuck at 1
     - Only a clock gate enable; egress takes valid and last from lane 4
   * - 91
     - ``u_reg_reset`` port reset released one edge early
     - Open
   * - 93
     - core reset pin ignored in ``scan_mode``
     - Open, the bench has no ``scan_mode`` run
   * - 99
     - ``word0_read`` stuck at 0 in the scheduler's word-0 flag
     - Open
