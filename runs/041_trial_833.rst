Run 041: release 2.0 at 833 ps
===============================

Release 2.0's RTL and flow (commit ``74e87a7``) with ``clk`` at 833 ps in the
functional SDC and in ``design.json``, and the register-port and reset
bounds at one core period, 833 ps. Synthesis, floorplan and placement ran to
the end; the tree stage was stopped in its hold repair. Eight threads for
placement, six for the tree.

Placement
---------

Placement with its setup repair ended at -25.9 ps and -4.04 ns with 407
failing endpoints at SS, clocks ideal, placement parasitics, utilization
55.7% (5.7% SLVT). ``scripts/failing_classes.tcl`` sorts them by the first
class whose endpoint and startpoint patterns match.

.. list-table:: Failing endpoints at SS after placement, 833 ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst path
   * - Lane stage 2 (mean select)
     - 84
     - -25.9
     - -1,057
     - ``offset_1[1]`` to ``distance_2[17]``, lane 1
   * - Lane stage 4 (scale product)
     - 29
     - -21.9
     - -261
     - ``scale_3[16]`` to ``metric_4[86]``, lane 2
   * - Lane stage 5 (minima)
     - 187
     - -24.9
     - -1,789
     - ``metric_4[109]`` to ``minimum_one_5[0]``, lane 4
   * - Lane stage 6 (subtract, quantizer)
     - 37
     - -24.6
     - -388
     - ``minimum_zero_5[23]`` to ``lane_llr[5]``, lane 1
   * - Queue head (binary read pointer)
     - 58
     - -17.3
     - -446
     - ``u_queue.read_ptr_q[0]`` to ``u_cache.addr_q[7]``
   * - Other inputs (``fill_req_ready``)
     - 9
     - -11.0
     - -83
     - ``fill_req_ready`` to ``u_cache.pending_q[8]``
   * - ``sense_valid`` admission
     - 3
     - -8.5
     - -18
     - ``sense_valid`` to a scheduler register
   * - Lane stages 1 and 3, cache read into the windows, window gates,
       copy to select, active and shadow loads, ``llr_ready``, register
       crossings, outputs
     - 0
     - -
     - -
     - -

.. list-table:: Worst path of each lane stage at SS after placement
   :header-rows: 1

   * - Stage
     - Data path (ps)
     - Slack (ps)
   * - 1 (bin select)
     - 499.8
     - +240.1
   * - 2 (plane bit, mean select, absolute difference)
     - 799.9
     - -25.9
   * - 3 (square)
     - 643.9
     - +127.9
   * - 4 (scale product)
     - 766.2
     - -21.9
   * - 5 (two levels of minima)
     - 786.7
     - -24.9
   * - 6 (subtract, quantizer)
     - 798.6
     - -24.6
   * - Cache read into the windows (select to window)
     - 654.2
     - +90.5

The data path runs from the launching clock pin, clock to output included.
Repair stops at zero slack, so these are the lengths that repair reached,
not the logic's own. The same script on release 2.0's placed database at
937 ps (``runs/041/classes_release_2_0_place_937.txt``) found stages 2, 4, 5
and 6 at 850 to 877 ps, each within a picosecond of zero slack.

The plan's figures are corrected by this table. The scale product stage was
766 ps of data, not 831; the worst lane stage was the mean select, 800 ps,
and stages 5 and 6 were as long. The cache read into the windows passed with
90.5 ps at placement, with ideal clocks; it is judged again after the tree.
The copy-to-select path had no failing endpoint, so the active parameter
copies stay one per lane half.

Causes read from the paths (``runs/041/classes_place.txt`` and the path
reports): in stage 2 the binary offset fans out through three buffers and a
five-level mux before the page code reaches the mean select (318 ps); stages
4, 5 and 6 end in ripple-carry chains of ``MAJx2`` cells; the queue head's
binary pointer decodes in front of the slot mux.

After the tree
--------------

Before its repair the tree stage found 1,407 failing endpoints, the worst
-296.7 ps at the enable of a parameter-word clock gate. Repair ended at
-40.3 ps with 36 endpoints failing, the worst ``distance_2[20]`` of lane 0.
The stage was stopped in its hold repair after 70 minutes, because the
retimed RTL of run 042 was ready, so no database of it is kept.
