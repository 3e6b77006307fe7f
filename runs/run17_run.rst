Run 17: a clean build with the closing rounds' lookup mended
============================================================

Run 17 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 886ee55,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 06:20 UTC on
2026-12-28 while run 16's sign-off, trials and CI ran beside it. Against run 16's commit it has the
closing rounds' lookup of bracketed instance names (5f8edbe), the RC table and stage margins fitted
on run 16 (6ba92bf) and hold repaired to 0.05 ns at global route (886ee55). It does not have the
ECO's trim of the port groups (00b08b3). The run was still in its third closing round at 08:51
UTC, when the previous record was written. It went on to its final database, GDS, extraction and
timing (09:29 UTC) and was stopped five minutes into ``scripts/signoff.sh`` when its session
ended. The build folder stayed on the machine, so the next session ran ``scripts/signoff.sh`` on
that final database, outside ``make`` and without ``--record`` (3 sign-off jobs, beside run 18).
That is not the one ``make signoff`` call that the release asks for.

Stage times
-----------

Wall time at 12 threads, with CI and trials on the same 15 cores:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 38, 5, 39
   * - global placement, placement
     - 488, 129
   * - clock tree with balancing, shift repair
     - 281, 28
   * - global route with padding, repair and antennas
     - 373
   * - detailed route, extraction
     - 1,106, 63
   * - ECO, extraction
     - 1,300, 74
   * - closing rounds 1 and 2, with extraction after each
     - 2,928 + 63, 1,282 + 53
   * - closing round 3, with three antenna passes
     - 2,405
   * - final database, GDS, extraction, timing of both modes
     - 19, 5, 70, 358

What it shows
-------------

The hold repair moved from global route to the tree stage and the ECO:

.. list-table::
   :header-rows: 1

   * - hold repair
     - run 16
     - run 17
   * - tree stage, buffers
     - 1,137
     - 1,495
   * - shift repair, buffers
     - 59
     - 193
   * - global route, endpoints under the margin
     - 1,571 (0.1 ns)
     - 297 (0.05 ns)
   * - ECO, endpoints and buffers
     - 53 and 48
     - 138 and 139

Global route's repair added 0.4% of cell area in run 16 and 0.1% here. The tree stage, which the
new RC table and the placement it gave reach first, added 358 more buffers than in run 16. At
global route the groups stood after padding at -0.097 to +0.210 ns (gates), -0.236 to -0.069 ns
(SRAMs), -0.335 to -0.099 ns (inputs) and -0.015 to +0.136 ns (outputs) of a 6.196 ns target, and
global route left 1,463 diodes on 576 nets, at most 10 on one net. On the routed extraction the clock again ran faster,
with a target of 5.685 ns against global route's 6.196 ns, and the groups stood at -0.342 to
+0.399 ns (gates), -0.658 to -0.045 ns (SRAMs), -0.719 to +0.009 ns (inputs) and +0.051 to
+0.222 ns (outputs) before the ECO padded 28 early groups with 44 delay cells and stripped 70 late
ones of 77.

Closing rounds
--------------

With the lookup mended, every pin over the round's 0.95 ns limit was found and its driver acted on.

.. list-table::
   :header-rows: 1

   * - round
     - found
     - done
   * - 1
     - 26 nets over the antenna rule, 159 slew and load pins from the ECO's route
     - 36 drivers upsized or buffered, then two antenna passes (9 and 5 diodes)
   * - 2
     - 45 pins over 0.95 ns (up to 1.09 ns), no antenna net
     - 9 drivers upsized or buffered; one antenna pass (6 diodes on 3 nets)
   * - 3
     - 27 pins at 0.95 to 0.98 ns, most on the scan-enable net of channel 1's windows and packer
     - one buffer (``buf_16``) beside the ``buf_16`` that already drives that net; three antenna
       passes (2, 3 and 4 diodes) for the nets that its own route laid

No pin stood over sign-off's 1.0 ns after the second round. The third round shows a weakness of
the step: a net whose driver is already the largest buffer gets a second one beside it, which
drives the same wire and cannot shorten it, so such a net keeps its slew and costs a round. Its
loads would need to be split, as the clock-net step does. Commit 0438250 splits them
(``split_signal_loads`` in ``flow/lib/route.tcl``): run on run 17's second-round database and that
round's slew report outside ``make``, it put five ``buf_8`` on the net, each at the centre of 3 to 26
of its 76 loads. It has not run in a closing round yet.

Each antenna pass of round 3 routed about 400 nets around a few diodes again and took 460 to
790 s: the round spent 2,000 of its 2,405 s on nine diodes.

Sign-off of the final database
------------------------------

``scripts/signoff.sh`` on run 17's final database, after its session, as above:
``SIGNOFF FAIL``, 28 passed; ``electrical`` passed (no pin over a slew, load or fanout limit); goals
open on ``power_mw`` (143.13 mW); ``record`` failed, since without ``--record`` it compares the run
with the recorded figures of release 1.0 (cell area 4.8139e+05 against 5.2091e+05 um2, wire length
2.7129e+06 against 2.6098e+06 um, excepted endpoints 1,414 against 1,424, as it prints them).

.. list-table:: Worst slack of the sign-off timing, ns
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +0.645
     - +2.796
     - +3.238
     - +0.148
     - +0.105
     - +0.050
   * - shift
     - +10.774
     - +11.643
     - +11.975
     - +0.148
     - +0.105
     - +0.050

.. list-table:: Targets on run 17's final database
   :header-rows: 1

   * - figure
     - target
     - run 17
   * - ``power_mw``
     - <= 138.0
     - 143.13, missed
   * - ``cell_area_um2``
     - <= 495,000
     - 4.8139e+05, met
   * - ``clk`` spread in ``func`` at ss (tt, ff)
     - <= 1.0 ns
     - 0.914 ns (0.501, 0.342), met
   * - delay-line SRAM clock pins from the register mean at ss
     - -0.30 to 0 ns
     - -0.228 to -0.096 ns, met
   * - port registers from the mean at ss
     - inputs -0.30 to -0.20, outputs 0 to +0.20 ns
     - inputs -0.345 to -0.137, outputs -0.038 to +0.160 ns, missed
   * - hold buffers by the hold-cell list
     - <= 2,000
     - 2,132, missed
   * - diodes (most on one net)
     - <= 3,000 (<= 10)
     - 1,598 (10), met

The own checks: ``stage_margins`` failed (synthesis ``clk`` +0.679 ns and ``hclk`` -0.403 ns
against margins derived on run 16, limit 0.3 ns: the refitted RC table moved run 17's placement
and tree, and with them the routed ``clk`` slack from +1.313 to +0.634 ns); ``clock_report``
failed on the input band; every other own check passed, ``rc_table`` with every layer within
1.1% (out of sample: fitted on run 16). The stage margins were derived again on run 17 (commit
0438250).

.. image:: run17_layout.png
   :alt: final layout of run 17
