Run 17: a clean build with the closing rounds' lookup mended (stopped at the session's end)
===========================================================================================

Run 17 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 886ee55,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 06:20 UTC on
2026-12-28 while run 16's sign-off, trials and CI ran beside it. Against run 16's commit it has the
closing rounds' lookup of bracketed instance names (5f8edbe), the RC table and stage margins fitted
on run 16 (6ba92bf) and hold repaired to 0.05 ns at global route (886ee55). It does not have the
ECO's trim of the port groups (00b08b3). The run was still in its third closing round at 08:51
UTC, when the session had to hand in, so it reached no final database and no sign-off, and it
ends with the session.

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
   * - closing round 3
     - not ended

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
     - one buffer (``buf_16``) beside the ``buf_16`` that already drives that net; not ended

No pin stood over sign-off's 1.0 ns after the second round. The third round shows a weakness of
the step: a net whose driver is already the largest buffer gets a second one beside it, which
drives the same wire and cannot shorten it, so such a net keeps its slew and costs a round. Its
loads would need to be split, as the clock-net step does, which is not written.
