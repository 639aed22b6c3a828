Run 055: release 3.3, first flow run, stopped after placement
=============================================================

``make final`` on a clean clone of commit ``15c402a`` (the mended RTL with
``STORE_FULL``, before the sign-off driver and the project's benches were
settled), eight threads at a lower priority, from 12:02 to 12:35. It was
stopped after the scan stitch, once the clean sign-off run of ``ac7c8d6``
(run 056), whose flow inputs are the same, had started beside it, so that
run 056 had the cores.

What it decided:

* Synthesis: 61,532 cells, 8,895 ``DFFHQNx1`` of which 9 are the reset
  synchronizer stages (``u_lock_reset`` is the third synchronizer), so
  8,886 scan flops. The sign-off driver's planned chain lengths were set
  from that count: six chains of 1,111 and two of 1,110.
* Scan stitch (``build/flow/reports/stitch.log``)::

    scan: 8767 clk flops, 119 reg_clk flops
    scan: chain 0 has 1111 flops ... chain 5 has 1111 flops
    scan: chain 6 has 1110 flops
    scan: chain 7 crosses from reg_clk to clk through scan_lockup_7
    scan: chain 7 has 1110 flops
    scan: 8886 flops in 8 chains, 20 buffers left without a load removed

* Placement (``build/flow/reports/place.rpt``): utilization 56.3%, 70,532
  cells, L/R/SL 17.0/72.5/10.5%, slow corner WNS +25.8 ps, 0 failing
  endpoints, worst path inside lane 2's scale product. Run 056 placed the
  same database to the same figures.
