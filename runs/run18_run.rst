Run 18: one make signoff call, every sign-off check passed, power open
======================================================================

Run 18 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 07ad2ad,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 11:10 UTC on
2026-12-28 while run 17's sign-off and a tree-stage trial ran beside it on the same 15 cores. It
took 12,060 s for the whole call, with no DRT-1231 retry. Against run 17's commit it has the ECO's
trim of the port groups (00b08b3), the split of a net whose driver is already the largest buffer
and stage margins derived on run 17 (0438250), and hold repaired to the SDC's uncertainty alone at
the tree and shift stages (07ad2ad). ``runs/signoff.csv`` is the file that this run wrote.

The sign-off: ``SIGNOFF OPEN``, 28 passed, no check failed, goals open on ``power_mw`` (143.06 mW
against at most 138.0). It is not a pass, so the database is not released. Every own check of
``make signoff`` passed except ``clock_report``, on the direct-input band.

Stage times
-----------

Wall time at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 27, 4, 28
   * - global placement, placement
     - 385, 87
   * - clock tree with balancing, shift repair
     - 243, 34
   * - global route with padding, repair and antennas
     - 567
   * - detailed route, extraction
     - 1,097, 54
   * - ECO (hold repair, padding, port trim, route of every net), extraction
     - 1,191, 52
   * - closing round 1, extraction
     - 3,270, 57
   * - closing round 2, extraction
     - 2,546, 51
   * - closing round 3 (nothing to mend)
     - 255
   * - final database, GDS, extraction, timing of both modes
     - 13, 3, 39, 219
   * - sign-off with the own checks beside it (``drc`` the last, at 1,554 s)
     - about 1,700

Closing rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - found (antenna nets; pins over 0.95 ns)
     - done
   * - 1
     - 26; 81 from the ECO's route
     - 19 hold buffers, 36 diodes, 29 drivers upsized or buffered; three antenna passes (18, 4
       and 3 diodes) and 3 diodes still over the rule after them
   * - 2
     - 2; 14
     - 13 hold buffers, 2 diodes, 4 drivers; three antenna passes of 2 diodes each, after which
       no net stood over the rule
   * - 3
     - 0; 1, ``clkbuf_leaf_15_hclk_regs/A`` at 0.95 ns on a clock net
     - nothing: clock nets are split only from 0.98 ns, so the round saved the database unchanged

Two rounds did work, against three in run 16 and run 17. Round 1 was needed for the ECO's route
(antennas and slew on the nets it laid again); round 2 for the antenna misses that round 1's own
passes left and for 14 pins that round 1's route had moved over 0.95 ns. The new split of a net
behind the largest buffer was not called: no such driver was listed. The antenna passes are most
of the closing time, 520 to 650 s each for two to four diodes, since each routes again the wires
of about 260 nets around them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 17
     - run 18
   * - ``power_mw`` at the workload
     - <= 138.0
     - 143.13
     - 143.06: missed
   * - ``cell_area_um2``
     - <= 495,000
     - 4.8139e+05
     - 4.7772e+05: met
   * - ``clk`` spread in ``func`` at ss (tt, ff)
     - <= 1.0 ns
     - 0.914 (0.501, 0.342)
     - 0.934 ns (0.508, 0.348): met
   * - delay-line SRAM clock pins from the register mean at ss
     - -0.30 to 0 ns
     - -0.228 to -0.096
     - -0.215 to -0.088 ns: met
   * - direct-input registers from the mean at ss
     - -0.30 to -0.20 ns
     - -0.345 to -0.137
     - -0.318 to -0.163 ns: missed
   * - output registers from the mean at ss
     - 0 to +0.20 ns
     - -0.038 to +0.160
     - -0.000 to +0.159 ns: met
   * - port registers, every corner
     - within 0.5 ns
     - met
     - -0.318 ns at worst: met
   * - hold buffers by the hold-cell list
     - <= 2,000
     - 2,132
     - 1,781: met
   * - diodes (most on one net)
     - <= 3,000 (<= 10)
     - 1,598 (10)
     - 1,618 (10): met
   * - ``make signoff`` from a clean checkout
     - one call, no DRT-1231 retry, fewer closing rounds
     - stopped before sign-off
     - one call, no retry, two closing rounds that did work: met

Hold buffers by stage: tree 744, shift 104, global route 2, ECO 254, closing rounds 19 and 13,
1,136 inserted by hold repair. The 1,781 counted on the final database by the hold-cell list
include other cells of that list, whose origin this record does not break down. The trial on run
17's placement with the tree hold margin at 0.0 had given the same tree and shift counts.

The port trim in the ECO resized the leaf buffers of 11 of the 22 input groups and of no output
group, whose means were already inside their band; the output registers end at -0.000 to +0.159
ns (run 17: -0.038). Of the 11 input groups resized, 9 stayed outside their band at their means,
by up to 0.087 ns: the sizes clkbuf_2 to clkbuf_16 within the clock-pin slew limit do not move
them far enough, and a delay stage (0.178 ns) moves them past it.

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
     - +0.683
     - +2.774
     - +3.217
     - +0.137
     - +0.099
     - +0.053
   * - shift
     - +10.771
     - +11.642
     - +11.974
     - +0.137
     - +0.099
     - +0.053

Stage margins, derived on run 17 and judged here out of sample: every stage within 0.041 ns of
the routed slack (+0.668 ns on ``clk``, +1.726 ns on ``hclk``). RC table, fitted on run 16: -0.3% in
total and within 0.9% on every layer (met1 -0.4%, met3 -0.9% at ss) at every corner.

Power
-----

143.06 mW, within 0.1 mW of run 17 and 0.6 mW under run 16: 570 fewer hold buffers than run 16's
2,722 and the lighter tree did not move the total. By net group (``make power-groups``, tt, on
the workload activity), the clock network's nets take 13.97 mW of switching over 348 mm of routed
wire, more than the rest of the block's nets together. Power stays open, with run 18's figure in
the pending row.

.. image:: run18_layout.png
   :alt: final layout of run 18
