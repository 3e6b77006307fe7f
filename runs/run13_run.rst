Run 13: first full run of the release 1.1 flow
==============================================

Run 13 is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a clean clone of commit 394d413,
with an empty build folder, an empty HOME and the lock beside the checkout. Before its tree stage
the clone was moved to commit 4228d79 (by a fast-forward pull while global placement ran), so that
the tree stage would not run the repeaters of commit 1e51703, which trial T6 had just shown to move
the mean clock arrival to 9 ns. Between the two commits only ``flow/lib/clock.tcl``,
``flow/nemesia_ecap/setup.tcl`` (the balancing's settings), ``scripts/signoff.sh`` (the power report)
and documents differ. Run 13 is therefore one ``make`` call, but not from one commit, and its tree
stage has the balancing of trial T7 (taps only within 150 um, no repeaters), not the rules that the
flow stands at now (trial T13, commit b0671f5).

It is the first full run with the edge registers, the balancing through the clock gates, the RC
table fitted per layer on run 12, the moved met5 straps and the DRT-1231 strip in every closing
round. Its antenna repair is still release 1.0's.

Stage times (10 threads, with trials and other work running beside it on the same 15 cores):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 58, 5, 46
   * - global placement, placement
     - 827, 160
   * - clock tree with balancing, shift repair
     - 441, 69
   * - global route
     - 630
   * - detailed route, extraction
     - 2,660, 80
   * - ECO, stopped on GRT-0232
     - 5,020

Its tree stage, read by the flow's check steps on its databases after the fact (outside ``make``,
from the same clone):

.. list-table::
   :header-rows: 1

   * - run 13
     - placed
     - tree
     - global route
   * - ``clk`` setup at ss, hold at ff (ns)
     - +2.068, +0.058
     - +1.199, +0.050
     - +0.971, +0.033
   * - ``clk`` spread at ss (ns)
     - -
     - 1.376
     - 1.362 (0.701 at tt, 0.450 at ff)
   * - port registers from the mean at ss (ns)
     - -
     - -0.286 to +0.286
     - -0.360 to +0.251
   * - SRAM clock pins from the mean at ss (ns)
     - -
     - -0.128 to +0.550
     - -0.150 to +0.522
   * - worst clock-pin slew at ss (ns)
     - -
     - 0.935
     - 0.903 (0.565 at tt), on a clock gate
   * - hold buffers (tree, shift, global route)
     - -
     - 1,784 and 47
     - 8
   * - diodes (most on one net)
     - -
     - -
     - 6,892 on 945 nets (55)

Its placed database equals trial P1's (the same figures in every report). Global route had no
overflow. The detailed route finished in 2,660 s with no violation.

.. figure:: run13_congestion.png

   Run 13's global-route congestion: the channel cluster in the middle of the band is the hot
   region, as in run 12; the west third of the band carries little.

The run stopped in the ECO. The detailed route left 42 nets over the antenna rule (run 12: 44),
and the ECO put 387 diodes on them, mended 35 slew pins (31 cells resized, 3 buffers) and 10 hold
endpoints, and legalized 44 cells. It then destroyed the wires of all 44,725 signal nets and ended
the incremental global route, which laid every one of them again in incremental mode and after
about 80 minutes stopped with ``[ERROR GRT-0232] Routing congestion too high``. The full global
route of the same run had needed extra iterations to clear its overflow (GRT-0101), as had those
of trials T4 and T13 on the same placement, so the edge registers, bunched along the west edge
and under and over the SRAM rows, are the likely source of the congestion, which the incremental
mode could not clear; run 12's ECO, on release 1.0's placement, took 2,069 s.

The ECO now ends the incremental global route before the wires are destroyed, so that only the
changed nets are routed again there and the detailed router lays the rest from their guides, and
lets it end with congestion left, for the detailed router to clear (commit cfa108c). That
change was tried on run 13's routed database outside ``make`` with 12 threads (trial ECO13, from the
working tree of commit cfa108c): the same 387 diodes, 35 slew pins and 10 hold buffers, the
incremental global route over in under a minute, and the detailed route of all 44,583 signal nets
from their guides done at 2,032 s with no violation, leaving 7 nets over the antenna rule for the
closing rounds. It has not run in a full ``make signoff``.

ECO13 went on to the first closing round from its own extraction, with 12 threads. The round read
7 nets over the antenna rule and 201 slew, load and fanout pins (judged at 0.95 ns), upsized or
buffered 25 drivers, and destroyed the wires of 10,582 nets around its 44 changed cells, 233 of them
because a kept wire was cut on a worker-box edge inside one of their pins (the DRT-1231 strip). Its
route finished at 1,246 s with no violation and no DRT-1231 stop, the first closing round of a 1.1
database to do so, and left 10 nets over the antenna rule, on which its first antenna pass was still
routing when the session ended. No figure after that pass was read.

Not reached: the closing rounds, the final database and stream, its extraction and timing,
sign-off and every own check of the final database, so none of the release 1.1 targets has a
final figure from run 13.
