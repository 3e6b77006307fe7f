Run 24: one make signoff from a clean checkout, SIGNOFF OPEN with only the goals open
======================================================================================

Run 24 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` call in a clean clone of commit
10424a6, with an empty HOME and the lock beside the checkout, started at 20:54 UTC on 2026-12-30
and ended at 23:04 UTC (7,816 s). No stage, file or make variable was held back or overridden.
Sign-off gave SIGNOFF OPEN, and make exited with status 2 because two own checks failed
(``stage_margins`` and ``clock_report``, below). The layout picture is ``run24_layout.png``.
Commit 10424a6 differs from run 23's commit only in the driver stage, which now ends with the
antenna stage's passes on what its own route leaves. Two jobs ran beside it on the machine: the
driver-stage trial below (3 threads, 20:56 to 21:24 UTC) and CI on a clean clone of the same commit
(4 threads, 21:25 to 21:40 UTC, passed in 925 s).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (39,563 cells), floorplan, grid
     - 39, 5, 34
   * - global placement, placement
     - 421, 100
   * - clock tree with balancing, shift repair
     - 237, 32
   * - global route with padding, repair and antennas
     - 350
   * - detailed route
     - 1,001
   * - ECO (84 diodes, 282 hold buffers, route of every net)
     - 1,166
   * - closing round 1
     - 785
   * - antenna stage, two passes
     - 744
   * - driver stage
     - 283
   * - final database, DEF and netlist, GDS, extraction at three RC corners, timing of both modes
     - 12, 3, 44, 130 and 103

No route stopped on DRT-1231.

Closing round, antenna and driver stages
----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - found
     - done
   * - closing round 1, from the ECO's route
     - 23 antenna nets, 127 slew, load or fanout pins over 0.95 ns
     - port groups trimmed (47 cells), 28 diodes, 42 drivers upsized or buffered, 68 hold buffers;
       20,568 nets routed again; 11 nets left over the antenna rule
   * - antenna stage, passes 1 and 2
     - 11, then 3 antenna nets
     - 16 diodes, 968 nets routed again; then a ``buf_8`` beside ``place6798/A``, which the first
       pass's diode had not mended, and 5 diodes on 2 new nets, 174 nets routed again; none left
   * - driver stage
     - 3 slew pins at 1.06 ns at ss, one net
     - 1 driver upsized or buffered, 90 nets routed again; its route left no net over the antenna
       rule, so the stage made no antenna pass

The driver stage's antenna passes were exercised outside ``make``: on run 23's antenna-stage
database at 3 threads, its route left ``net6099`` over the rule as in run 23, and one pass put a
diode beside ``_59793_/B``, routed 110 nets again and left none (1,608 s for the stage).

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
     - +0.866 / +0.925
     - +1.219
     - +0.043 / +0.062
     - +0.100
   * - ``shift``, ss and ff
     - +23.396 / +30.925
     - +27.742
     - +0.043 / +0.062
     - +0.099

Sign-off's slack check passed at every corner and mode: ``func`` setup +0.859 ns at ss
(``rec_ready`` into the record buffer; +2.732 tt, +3.188 ff), output setup +0.927 ns at ss
(``hrdata[9]``), hold +0.032 ns at tt (+0.042 ff, +0.037 ss), removal of ``hresetn`` +0.092 ns at
ff, recovery +1.220 ns at ss; ``shift`` setup +10.675 ns at ss and the reset crossings' recovery
+4.075 ns at ss. Static IR drop read 0.367% on ``VDD`` and 0.344% on ``VSS``.

Own checks that failed
----------------------

``stage_margins``, with the table derived on run 21:

.. list-table::
   :header-rows: 1

   * - stage, clock
     - predicted
     - routed
     - off by
   * - synthesis, ``clk`` / ``hclk``
     - 1.208 / 0.876
     - 0.866 / 0.925
     - +0.342 (missed) / -0.049
   * - placement, ``clk`` / ``hclk``
     - 0.739 / 0.866
     - 0.866 / 0.925
     - -0.127 / -0.059
   * - tree, ``clk`` / ``hclk``
     - 0.745 / 0.500
     - 0.866 / 0.925
     - -0.121 / -0.425 (missed)

``clock_report``: the ``clk`` direct-input registers read -0.283 to -0.191 ns from the register
mean at ss against the band -0.30 to -0.20 (latest ``trig_data_port[69]``), and the output
registers -0.016 to +0.163 ns against 0 to +0.20 (earliest the ``trig_busy`` register). The
``clk`` spread (0.893 ns at ss, 0.483 tt, 0.316 ff), the delay-line SRAM clock pins (-0.240 to
-0.027 ns) and the hold-buffer count (1,615) met their targets. Run 23 met both bands on the same
netlist (inputs -0.273 to -0.203 ns, outputs +0.025 to +0.131 ns), so the bands move by about
0.04 ns between layouts of one netlist, as much as their margin.

Sign-off
--------

``SIGNOFF OPEN``, 28 passed, none failed; goals open on ``power_mw`` (140.03 mW against at most
138.0) and ``cell_area_um2`` (497,865 um2 against at most 495,000), both pending. ``antenna``,
``slack``, ``electrical``, ``drc`` (1,865 s) and ``lvs`` passed. Every own check other than the
two above passed: ``scan_sim``, ``xprop``, ``floorplan``, ``reset_release``, ``rc_table``,
``views``, ``diodes`` (1,495 diodes, 10 on ``u_commit.granted_word[34]``), ``final_drv`` (no pin
over a slew, load, fanout or antenna limit), ``power_groups`` and every case check.
``runs/signoff.csv`` is this call's. The block is not signed off.
