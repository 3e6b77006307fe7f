Run 26: one make signoff from a clean checkout, stage margins met out of sample
===============================================================================

Run 26 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` call in a clean clone of commit
e56d379, with an empty HOME and the lock beside the checkout, started at 02:38 UTC on 2026-12-31
and ended at 05:18 UTC (9,602 s). No stage, file or make variable was held back or overridden, and
nothing else ran on the machine. Sign-off gave SIGNOFF OPEN, and make exited with status 2 because
one own check failed (``clock_report``, below). The layout picture is ``run26_layout.png``.
Commit e56d379 differs from run 24's commit 10424a6 only in the stage-margin table and in documents,
so the flow and its inputs are those of runs 23 to 25. The stage-margin table was derived on runs
23, 24 and 25 and never saw this run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (39,563 cells), floorplan, grid
     - 34, 4, 32
   * - global placement, placement
     - 425, 70
   * - clock tree with balancing, shift repair
     - 265, 33
   * - global route with padding, repair and antennas
     - 467
   * - detailed route
     - 1,065
   * - ECO (64 diodes, 338 hold buffers, route of every net)
     - 1,072
   * - closing round 1
     - 924
   * - antenna stage, three passes
     - 1,515
   * - driver stage, with one antenna pass
     - 819
   * - final database, DEF and netlist, GDS, extraction at three RC corners, timing of both modes
     - 12, 3, 38, 139 and 111

No route stopped on DRT-1231. The placement database is the same file byte for byte as in runs 23
and 24; the clock-tree database and every later one differ between the three runs.

Closing round, antenna and driver stages
----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - found
     - done
   * - closing round 1, from the ECO's route
     - 18 antenna nets, 103 slew, load or fanout pins over 0.95 ns
     - port groups trimmed (61 cells), 23 diodes, 33 drivers upsized or buffered, 32 hold buffers;
       the wires of 15,900 nets destroyed and routed again; 16 nets left over the antenna rule
   * - antenna stage, passes 1 to 3
     - 16, then 5, then 1 antenna nets
     - 17 diodes, 1,190 nets routed again; then ``buf_8`` beside ``place6798/A`` and
       ``place7019/A`` and 3 diodes, 166 nets routed again; then 10 diodes on one net, 464 nets
       routed again; none left
   * - driver stage
     - 6 slew, load or fanout pins, then 1 antenna net after its route
     - 3 drivers upsized or buffered, 263 nets routed again; then one diode, 100 nets routed again;
       none left

This is the first run in which the driver stage's antenna pass ran inside ``make``. The antenna
stage's log names both of its buffers ``antenna_pin_buffer_1``, the name that it asked for, while
the database holds them as ``antenna_pin_buffer_111457`` and ``antenna_pin_buffer_111458``.

Timing
------

.. list-table::
   :header-rows: 1

   * - scene (flow's final tables)
     - setup ``clk`` / ``hclk``
     - recovery
     - hold ``clk`` / ``hclk``
     - removal
   * - ``func``, ss and ff
     - +0.859 / +0.813
     - +1.184
     - +0.037 / +0.065
     - +0.113
   * - ``shift``, ss and ff
     - +23.349 / +30.813
     - +27.779
     - +0.037 / +0.065
     - +0.089

Sign-off's slack check passed at every corner and mode: ``func`` setup +0.829 ns at ss on the
output ``hrdata[9]`` and +0.870 ns on registers (``rec_ready`` into the record buffer), +2.782 tt,
+3.221 ff; hold +0.038 ns at ff (+0.086 tt, +0.157 ss); removal of ``hresetn`` +0.107 ns at ff,
recovery +1.185 ns at ss; ``shift`` setup +10.627 ns at ss and the reset crossings' recovery +4.159
ns at ss. Static IR drop read 0.367% on ``VDD`` and 0.344% on ``VSS``.

Stage margins
-------------

``stage_margins`` passed, out of sample, with the table derived on runs 23, 24 and 25:

.. list-table::
   :header-rows: 1

   * - stage, clock
     - stage slack
     - predicted
     - routed
     - off by
   * - synthesis, ``clk`` / ``hclk``
     - 2.274 / 5.874
     - 0.840 / 0.983
     - 0.859 / 0.813
     - -0.019 / +0.170
   * - placement, ``clk`` / ``hclk``
     - 1.739 / 2.228
     - 0.840 / 0.983
     - 0.859 / 0.813
     - -0.019 / +0.170
   * - tree, ``clk`` / ``hclk``
     - 0.960 / 1.677
     - 0.841 / 0.983
     - 0.859 / 0.813
     - -0.018 / +0.170

The stage slacks are those of runs 23 and 24. The routed ``hclk`` worst path is again the register
bank to ``hrdata[9]`` (``channel_register[1].depth[5]``); the next ``hclk`` path reads +1.413 ns.
It loses 0.864 ns from the tree to the final database, more than in runs 23 (0.802) and 24 (0.752).
Its two long nets carry more load routed than the tree stage's estimate gave them: ``place6516``
0.091 pF against 0.080, and ``place4094`` 0.121 pF against 0.079, which ``place4094`` (``buf_2``)
drives at a 0.919 ns slew. In runs 23 and 24 the global-route stage had split ``place4094``'s net
with a ``buf_8`` (``antenna_buffer_*``), in place of more diodes than a net may carry, and
``place4094`` was a ``buf_4`` in their final databases (run 24's closing round upsized it); in this
run neither happened. Over
runs 23 to 26 the routed ``hclk`` slack lies between +0.813 and +1.150 ns, a range of 0.337 ns, and
the table's prediction of +0.983 ns sits 0.170 ns from run 26 and 0.167 ns from run 25.

Own check that failed
---------------------

``clock_report``: the ``clk`` direct-input registers read -0.264 to -0.167 ns from the register
mean at ss against the band -0.30 to -0.20 (earliest ``adc_data_port[67]``, latest
``adc_data_port[7]``). The output registers read +0.024 to +0.167 ns against 0 to +0.20 and met.
The ``clk`` spread (0.862 ns at ss, 0.485 tt, 0.348 ff), the delay-line SRAM clock pins (-0.192 to
-0.087 ns) and the hold-buffer count (1,642) met their targets. Runs 23, 24 and 26 laid out the same
netlist and placement: run 23 met both bands, run 24 missed both, run 26 the input band.

Sign-off
--------

``SIGNOFF OPEN``, 28 passed, none failed; goals open on ``power_mw`` (140.01 mW against at most
138.0) and ``cell_area_um2`` (498,030 um2 against at most 495,000), both pending. ``antenna``,
``slack``, ``electrical``, ``drc`` (2,088 s) and ``lvs`` passed. Every own check other than
``clock_report`` passed: ``scan_sim``, ``xprop``, ``floorplan``, ``reset_release``, ``rc_table``,
``stage_margins``, ``views``, ``diodes`` (1,516 diodes, 10 on ``write_data[19]``), ``final_drv``
(no pin over a slew, load, fanout or antenna limit), ``power_groups`` and every case check.
``runs/signoff.csv`` is this call's. The block is not signed off.
