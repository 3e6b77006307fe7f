Run 23: one make signoff from a clean checkout, SIGNOFF FAIL on one antenna net that the driver stage's route left
===================================================================================================================

Run 23 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` call in a clean clone of commit
cb91018, with an empty HOME and the lock beside the checkout, started at 18:49 UTC on 2026-12-30
and ended at 20:53 UTC (7,470 s). No stage, file or make variable was held back or overridden,
and make exited with status 2 on the failed sign-off. The layout picture is ``run23_layout.png``.
Commit cb91018 has run 21's RTL and constraints; its flow adds the antenna stage's buffer beside
a macro input or a pin that an earlier diode did not mend, and the stage margins derived on run 21.

This machine ran the same stages in about half of run 21's time (detailed route 876 s against
1,861), so the times below do not compare with run 21's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (39,563 cells)
     - 33
   * - floorplan, grid
     - 5, 25
   * - global placement, placement
     - 433, 87
   * - clock tree with balancing, shift repair
     - 205, 28
   * - global route with padding, repair and antennas
     - 362
   * - detailed route
     - 876
   * - ECO (padding, port trim, 78 diodes, 294 hold buffers, route of every net)
     - 912
   * - closing round 1
     - 744
   * - antenna stage, two passes
     - 821
   * - driver stage
     - 319
   * - final database, DEF and netlist, GDS, extraction at three RC corners, timing of both modes
     - 13, 3, 40, 125 and 113
   * - stage timing of placement and tree, both modes
     - 46, 164

No route stopped on DRT-1231.

Closing round, antenna and driver stages
----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - antenna nets found
     - done
   * - closing round 1, from the ECO's route
     - 29, and 122 slew, load or fanout pins over 0.95 ns
     - port groups trimmed (53 cells), 35 diodes on 29 nets, 32 drivers upsized or buffered, 31
       hold buffers; the wires of 16,427 nets around the 142 changed cells routed again; its route
       left 15 nets over the rule
   * - antenna stage, passes 1 and 2
     - 15, 1
     - 25 diodes beside 25 pins, routing again the 15 nets and 1,569 nets around the diodes; then
       a ``buf_8`` beside the D pin of ``channel_slice[2].sample_data[8]``, which the first pass's
       diode had not mended, routing again 84 nets; no net left over the rule
   * - driver stage
     - none before, 1 after
     - 6 slew pins at 1.11 ns at ss on two nets, 2 drivers upsized or buffered, 194 nets routed
       again; that route left ``net6099`` over the rule, and the stage made no antenna pass

``net6099`` drives ``_59793_/B``, a ``nor4_1`` input, and was over the rule on met3 at a side-area
ratio of 934.82 against 400 at sign-off. The antenna stage had left no net over the rule; the
driver stage at commit cb91018 checked antennas after its route but did not repair them. Commit
10424a6 ends the driver stage with the antenna stage's passes on what its route leaves.

Timing
------

The flow's own final tables (``build/nemesia_ecap/reports/final.timing.txt``):

.. list-table::
   :header-rows: 1

   * - scene
     - setup ``clk`` / ``hclk``
     - recovery
     - hold ``clk`` / ``hclk``
     - removal
   * - ``func``, ss and ff
     - +0.799 / +0.875
     - +1.234
     - +0.035 / +0.059
     - +0.093
   * - ``shift``, ss and ff
     - +23.376 / +30.875
     - +27.708
     - +0.035 / +0.059
     - +0.093

Sign-off's slack check passed at every corner and mode: ``func`` setup +0.814 ns at ss
(``rec_ready`` into the record buffer; +2.763 tt, +3.206 ff), output setup +0.876 ns at ss
(``hrdata[9]``), hold +0.036 ns at ff (+0.044 tt, +0.063 ss), removal of ``hresetn`` +0.083 ns at
ff, recovery +1.234 ns at ss; ``shift`` setup +10.710 ns at ss and the reset crossings' recovery
+4.131 ns at ss. Static IR drop read 0.358% on ``VDD`` and 0.344% on ``VSS``.

Stage margins
-------------

The margins of commit cb91018 were derived on run 21, so run 23 is their first test out of sample:

.. list-table::
   :header-rows: 1

   * - stage, clock
     - stage WNS at ``func_slow``
     - margin
     - predicted
     - routed
     - off by
   * - synthesis, ``clk``
     - 2.274
     - 1.066
     - 1.208
     - 0.799
     - +0.409 (missed)
   * - synthesis, ``hclk``
     - 5.874
     - 4.998
     - 0.876
     - 0.875
     - +0.001
   * - placement, ``clk``
     - 1.739
     - 1.000
     - 0.739
     - 0.799
     - -0.060
   * - placement, ``hclk``
     - 2.228
     - 1.362
     - 0.866
     - 0.875
     - -0.009
   * - tree, ``clk``
     - 0.960
     - 0.215
     - 0.745
     - 0.799
     - -0.054
   * - tree, ``hclk``
     - 1.677
     - 1.177
     - 0.500
     - 0.875
     - -0.375 (missed)

Synthesis reads the same netlist and slack as in runs 20 and 21, and the routed ``clk`` slack of
that netlist has read +0.834, +1.208 and +0.799 ns in runs 20, 21 and 23. The placement and tree
rows of ``clk`` held within 0.060 ns; synthesis ``clk`` and tree ``hclk`` missed by more than the
0.3 ns limit, as they did in run 21 with margins derived on run 20.

Sign-off
--------

``SIGNOFF FAIL``, 27 passed; failed ``antenna`` on ``net6099`` alone; goals open on ``power_mw``
(140.02 mW against at most 138.0) and ``cell_area_um2`` (497,849 um2 against at most 495,000),
both pending. ``slack``, ``electrical``, ``drc`` (1,828 s), ``lvs`` and every other check passed.

The own checks beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_sim``, ``xprop``, ``floorplan``, ``floorplan_cases``
     - pass
   * - ``reset_release``, ``reset_release_cases``
     - pass
   * - ``rc_table``, ``closure_cases``
     - pass
   * - ``stage_margins``
     - fail: synthesis ``clk`` +0.409 ns, tree ``hclk`` -0.375 ns (above)
   * - ``clock_report``
     - pass: ``clk`` spread 0.818 ns at ss (0.470 tt, 0.318 ff), delay-line SRAM clock pins -0.239 to
       -0.038 ns, direct-input registers -0.273 to -0.203 ns, output registers +0.025 to +0.131 ns,
       1,631 hold buffers
   * - ``clock_report_cases``, ``views``, ``views_cases``, ``diodes_cases``, ``final_drv_cases``
     - pass
   * - ``diodes``
     - pass: 1,516 diodes, 10 on ``u_commit.granted_word[0]``
   * - ``final_drv``
     - fail: the antenna net; no pin over a slew, load or fanout limit at any corner in either mode
   * - ``power_groups``, ``power_groups_cases``
     - pass

The block is not signed off.
