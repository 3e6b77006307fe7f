Run 21: one make signoff from a clean checkout of the repaired RTL, SIGNOFF FAIL on one antenna net
=====================================================================================================

Run 21 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` call in a clean clone of commit
32fe24a, with an empty HOME and the lock beside the checkout, started at 22:12 UTC on 2026-12-29
and ended at 03:09 UTC on 2026-12-30 (17,789 s). No stage, file or make variable was held back
or overridden, and make exited with status 2 on the failed sign-off. The layout picture is
``run21_layout.png``. Commit 32fe24a adds to run 20's RTL and flow:

* the functional constraints time the release of ``hresetn`` as an AHB-Lite input (0 to 10 ns after
  the mean ``hclk`` arrival), so that each of the 385 reset and set pins that it clears has a
  recovery and a removal check; only its path into the ``clk`` side's copy of the ``hclk`` running
  flag keeps a bound of 22.5 ns with no removal check, as in ``shift``;
* a new own check, ``make reset-release`` (``scripts/reset_release.tcl``), which requires both checks
  at each such pin in ``func`` and ``shift``, and its case
  (``tests/cases/reset_release_dropped_checks.sh``), which fails on each mode's constraints with the
  release made free of hold checks, the functional form before this commit;
* stage margins derived on run 20, the first layout of the repaired RTL;
* one closing round by default (``CLOSING_LAST`` ``closing1``), which makes no antenna passes of its
  own (``closing_antenna_passes`` 0), so that the antenna and driver stages take what its route
  leaves.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (39,401 cells, 46.33% of the fixed core)
     - 55
   * - floorplan, grid
     - 5, 37
   * - global placement, placement
     - 532, 114
   * - clock tree with balancing, shift repair
     - 409, 54
   * - global route with padding, repair and antennas
     - 658
   * - detailed route
     - 1,861
   * - ECO (padding, port trim, 63 diodes, 257 hold buffers, route of every net)
     - 2,036
   * - closing round 1
     - 1,805
   * - antenna stage, four passes
     - 4,149
   * - driver stage
     - 692
   * - final database, DEF and netlist, GDS, extraction, timing of both modes
     - 25, 5, 83, 425
   * - stage timing of placement and tree, both modes
     - 72, 316
   * - sign-off with the own checks beside it
     - 4,226

No route stopped on DRT-1231. The first closing round took 1,805 s against run 20's 4,823: its
route took 1,663 s, and it made no antenna pass.

Closing round and antenna stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - antenna nets found
     - done
   * - closing round 1, from the ECO's route
     - 27, and 135 pins over 0.95 ns
     - port groups trimmed (48 cells), 31 drivers upsized or buffered (one net split), 76 hold
       buffers, 41 diodes; the wires of 19,984 nets around the 187 changed cells routed again; its
       route left 16 nets over the rule
   * - antenna stage, passes 1 to 4
     - 16, 4, 2, 1
     - 17, 4, 2 and 1 diodes, routing again 1,316, 131, 131 and 123 nets around them and the
       violating nets; ``net5006`` left after the fourth pass
   * - driver stage
     - none
     - 4 slew or load pins, 2 drivers upsized or buffered, 172 nets routed again

``net5006`` drives ``addr0[0]`` of ``channel_slice[5].u_channel.u_delay_memory.u_macro`` on met4. It
was over the rule after the closing round and after every antenna pass. Each pass put one more
diode beside the SRAM pin and laid the net again; the flow's check read the pin's largest partial
area ratio at 4,339.87, 6,733.47, 4,339.87 and 7,204.93 before the four passes in turn, and
sign-off read 7,204.93 on met4 after them, against 3,999.68 with a diode (the SRAM's input carries
the 0.06 um2 of gate area that the flow's copy of its LEF gives it). More diodes beside the same
pin did not bound that ratio: the wire needs a buffer near the pin or a break to a higher layer.
The other violating nets were mended by one diode each, and the count fell 16, 4, 2, 1 over the
passes of about 1,000 s each, whatever the number of nets routed again.
The antenna stage at commit 32fe24a has no step for a net that a
diode beside its pin does not mend.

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
     - +1.208 / +0.876
     - +3.136
     - +0.040 / +0.063
     - +0.175
   * - ``shift``, ss and ff
     - +23.352 / +30.876
     - +29.408
     - +0.040 / +0.063
     - -0.008 (2 endpoints)

The two ``shift`` removal endpoints are the ``rst_n`` synchronizer's stages, ``u_reset_sync.stage1``
and ``stage2``, which ``rst_n`` drives directly in test mode. The flow's check loads both
corners; timed again with the fast corner alone, as sign-off times it, both read +0.003 ns.
Sign-off's slack check passed at every corner and mode: ``func`` setup +0.878 ns at ss
(``hrdata[9]``; +2.750 tt, +3.198 ff), hold +0.040 ns at ff (+0.066 tt, +0.058 ss), removal of
``hresetn`` at the ``hclk`` flops +0.172 ns at ff and +0.489 ns at ss, recovery +3.136 ns at ss;
``shift`` setup +10.780 ns at ss, removal +0.003 ns at ff on ``u_reset_sync.stage2``, and the reset
crossings' recovery +4.061 ns at ss.

The release of ``hresetn``: ``make reset-release`` found the 385 pins timed for recovery and removal
in both modes, and the flow's final ``func`` table reads the asynchronous group at +3.136 ns for
recovery at ss and +0.175 ns for removal at ff.

Stage margins
-------------

The margins of commit 32fe24a were derived on run 20, so run 21 is their first test out of sample:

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
     - 1.440
     - 0.834
     - 1.208
     - -0.374 (missed)
   * - synthesis, ``hclk``
     - 5.874
     - 4.873
     - 1.001
     - 0.876
     - +0.125
   * - placement, ``clk``
     - 2.208
     - 0.905
     - 1.303
     - 1.208
     - +0.095
   * - placement, ``hclk``
     - 2.238
     - 1.227
     - 1.011
     - 0.876
     - +0.135
   * - tree, ``clk``
     - 1.423
     - 0.124
     - 1.299
     - 1.208
     - +0.091
   * - tree, ``hclk``
     - 2.053
     - 0.676
     - 1.377
     - 0.876
     - +0.501 (missed)

Synthesis reads the same netlist and slack in runs 20 and 21, yet the routed ``clk`` slack moved from
+0.834 to +1.208 ns and the placed ``clk`` slack from 1.739 to 2.208 ns, with only the constraints
of ``hresetn`` and the closing steps changed. Run to run the routed slack of one netlist moves by
more than the 0.3 ns that the requirement allows, so one run's margins cannot be expected to hold
at synthesis. The tree's ``hclk`` row moved from 1.677 to 2.053 ns while the routed ``hclk`` slack
fell from +1.001 to +0.876 ns. This is one attempt on the repaired RTL; no second or third attempt
has been made, and the miss stands in ``signoff/pending`` under ``stage_margins``.

Sign-off
--------

``SIGNOFF FAIL``, 27 passed; failed ``antenna`` on ``net5006`` alone; goals open on ``power_mw``
(139.64 mW against at most 138.0) and ``cell_area_um2`` (497,314 um2 against at most 495,000), both
pending. ``slack``, ``electrical``, ``drc`` (4,032 s) and ``lvs`` passed, as did every other check.
``runs/signoff.csv`` is this call's.

The own checks beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_sim``, ``xprop``, ``floorplan``, ``floorplan_cases``
     - pass
   * - ``reset_release``, ``reset_release_cases``
     - pass: 385 pins with recovery and removal in both modes; the hold-free form fails in either mode
   * - ``rc_table``, ``closure_cases``
     - pass, on a wire file of this call's final database
   * - ``stage_margins``
     - fail: synthesis ``clk`` -0.374 ns, tree ``hclk`` +0.501 ns (above)
   * - ``clock_report``
     - fail: direct-input registers -0.320 to -0.211 ns at ss against -0.30 to -0.20; ``clk`` spread
       0.881 ns at ss (0.516 tt, 0.360 ff), delay-line SRAM clock pins -0.232 to -0.094 ns, output
       registers +0.049 to +0.162 ns, 1,545 hold buffers, all met
   * - ``clock_report_cases``, ``views_cases``, ``diodes_cases``, ``final_drv_cases``
     - pass
   * - ``views``
     - fail: ``liberty_vs_flat`` read the AHB inputs 10.522 ns worse on the timing model than flat
   * - ``diodes``
     - pass: 1,537 diodes, 10 on ``u_link_out.capture_data[48]``
   * - ``final_drv``
     - fail: the antenna net; no pin over a slew, load or fanout limit at any corner in either mode
   * - ``power_groups``, ``power_groups_cases``
     - pass

The ``views`` miss came from the functional constraints of commit 32fe24a, which bounded
``hresetn`` into ``u_cfg_cdc.u_hclk_up_sync.stage*`` by naming those cells. The timing model has no
internal cells, so the bound was dropped there and the model timed the arc of ``hresetn`` to
``clk`` as a one-cycle crossing (-7.787 ns against the flat +2.735 ns of ``hwdata[2]``). The two
stages are the only ``clk`` registers that ``hresetn`` reaches (``report_checks -from hresetn -to
[get_clocks clk]`` on this run's final database lists those two alone), so commit 1f92bf7 names the
clock instead, which bounds the same paths in the flat design. ``make views`` at commit 1f92bf7 on
this run's final database, run outside the call, passed: every interface within 0.025 ns, the AHB
inputs +0.015 ns.

The misses that remain stand in ``signoff/pending``: ``antenna``, ``stage_margins``,
``clock_report`` and ``final_drv`` with their figures, and the two goals. The block is not signed
off.
