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

Five mutants survived, within the bar but each owed a better test. The bench
then gained three checks: data outputs hold while their valid is low, an
idle change of ``LLR_SHIFT`` leaves the LLR port alone, and both resets act
directly in ``scan_mode``. The second mutant run, on the same RTL with that
bench, caught 30 of 30 over all modules and 18 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Status
   * - 14
     - ``u_cache.pending_q[3]`` stuck at 1 in the fill request arbiter
     - Caught: ``fill_req_planes`` moves while ``fill_req_valid`` is low
   * - 21
     - ``g_lane[2].u_lane.valid[4]`` stuck at 1
     - Caught: lane 2's field of ``llr_data`` moves while ``llr_valid`` is
       low after an idle shift change
   * - 91
     - ``u_reg_reset`` port reset released one edge early
     - Survives. The two designs differ only in the edge after the pin is
       first sampled high, when the mutant's port reset has already cleared
       the request and acknowledge registers and the logic reset still
       blocks a new access, so no output can differ. Not proved by a tool.
   * - 93
     - core reset pin ignored in ``scan_mode``
     - Caught by the ``scan_mode`` reset phase of ``test=both_resets``
   * - 99
     - ``word0_read`` stuck at 0 in the scheduler's word-0 flag
     - Survives. The word-0 read of the next slice repeats every cycle of
       its window, always of the same complete entry into the idle buffer
       half, and admission is unchanged, so no output can differ. Not
       proved by a tool.

A side-by-side simulation of the design and each mutant over the eleven runs
and two more seeds showed output differences for 14, 21 and 93 and none for
91 and 99.
