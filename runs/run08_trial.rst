Run 08: placement regions, RC table, closing round (trials)
============================================================

Trials ahead of run 09, each in a build folder of its own and none taken to sign-off. The
flow changes are in commit 70017ad; the trials ran them from the working tree before that commit.

Placement regions by data flow
------------------------------

Why: in run 06 global placement packed nearly all channel logic into one cluster in the middle of
the band, up to about 1 mm from the outer delay lines, and the global route was most crowded
there. ``flow/nemesia_ecap/regions.tcl`` groups the cells by unit and holds each group in a region
beside its SRAM or pins during global placement (``doc/plan.rst``, Placement), from run 06's
synthesis, floorplan and grid.

The grouping labelled 2,374 named cells and, by their neighbours, about 36,000 in all: 27,600 to
28,200 um2 per channel, 21,900 um2 of record logic, 36,300 um2 of AHB slave and configuration
crossing and 3,000 um2 of ADC port registers; 31,600 um2 of trigger receiver, timebase and port
logic and 8,700 um2 of unlabelled cells stayed free.

What happened:

* The first regions were 170 um deep. The global placer stopped with GPL-0301 (210%
  utilization in channel 0's region): it counts the six soft blockages between the SRAMs, 103,228
  um2, as fixed area in every region. With 280 um bands and channels 3 and 7 stepping beside the
  record buffer, every region initialized (36% to 43% in the channel regions).
* Timing-driven placement stopped in its first resizer pass (overflow 0.63) with RSZ-2008,
  "wire step options empty", buffering ``u_commit.pk_grant[4]`` towards channel 4's packer.
* Without timing drive the placement took 194 s and put each group where it was meant to go
  (picture below), but the half perimeter of all nets rose to 3.79 m, against 1.74 m for run 06's
  timing-driven placement.
* The repair after placement, with its 1 mm wire limit, had not finished after 27 minutes (run 06:
  104 s); ``gdb`` found it in the re-estimation of Steiner parasitics and delays after every
  repaired net. Without the wire limit it had not finished after 43 minutes with the RC table, nor
  after 23 minutes with the platform's RC, by then 2,021 nets repaired (2,270 buffers) of the
  first 33,000. Both were stopped.

.. image:: run08_regions.png
   :width: 800

A second grouping, from a copy of ``regions.tcl`` whose seed list was cut by hand and which is not
committed, held only each channel's sample input and delay line (about 280 cells) by its SRAM and
left everything else free. Timing-driven placement then ran through (539 s at 4 threads),
and the repair after it took 376 s (run 09 without regions: 114 s at 8 threads). The packers,
windows and gates stayed in the central cluster, with a 10% longer half perimeter (1.91 m against
1.74 m in run 09), and the placed database came out worse on every count that was read:

.. list-table::
   :header-rows: 1

   * - placement
     - nets over 500 um
     - nets over 1,000 um
     - setup WNS ``clk`` / ``hclk`` (ns)
   * - run 06, no regions, platform RC
     - 656
     - 10
     - +1.879 / +2.732
   * - run 09, no regions, RC table
     - 766
     - 12
     - +2.010 / +2.172
   * - delay lines by their SRAMs, RC table
     - 863
     - 21
     - +0.947 / +0.993

The regions are kept in the flow but switched off (``place_regions 0``), so run 09 places as run
06 did. The cluster stays open: what pulls the channel logic to the middle is its wiring to the
shared units (packer words to the commit arbiter, window time, trigger distribution,
configuration), and moving it out lengthens those nets more than it shortens the SRAM nets.

RC table in the flow
--------------------

Run 06's placed and clock-tree databases, timed by the flow's check step with the platform's RC
and with the RC table (``func_slow`` setup WNS, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk``, platform
     - ``clk``, table
     - ``hclk``, platform
     - ``hclk``, table
   * - placement
     - 1.879
     - 1.830
     - 2.732
     - 2.476
   * - clock tree
     - 0.935
     - 0.850
     - 2.607
     - 2.360

The platform figures equal run 06's own reports. The placement and tree margins were moved by these
differences (``flow/nemesia_ecap/stage_margins.tcl``), and every stage now reads the table.

Balanced levels in the clock tree
---------------------------------

``clock_tree_synthesis -balance_levels`` on run 06's placed database printed CTS-0132 ("obsolete")
and built the same structure, each gated net on its own, so it was not kept. The spread between
gated and ungated branches stays open.

Closing round on run 06's final database
----------------------------------------

The new ``closing`` step of ``flow/nemesia_ecap/route.tcl`` was run on run 06's final database and
its extraction, at 4 threads. It read 16 nets over the antenna rule and 48 slew, load and fanout
violations (on about 9 nets), then put 59 diodes on 22 nets (20% margin), resized 5 cells, added
1 buffer and 1 hold buffer, and legalized 66 new or changed cells.

With only the changed cells' 43 nets stripped of their wires, the incremental detailed route
stopped twice in its first iteration on a pin without access point (DRT-1231): at the reset pin of
``channel_slice[6].u_channel.u_packer.good_samples[9]`` (an ``sdfrtp_1`` with a diode abutting
its left side since the global route), and, after ``scripts/route_retry.sh`` had destroyed the
wires of the nets around that flop, at the reset pin of ``u_cfg_cdc.config_clk[51]``. The second
attempt passed the point where the first had stopped, so the kept wires of nearby nets, not the
cell's own shapes or its neighbours, had left the first pin without access. The flop itself was
unchanged (same master, place and reset net, 20 pins driven by a placement buffer).

The step now destroys the wires of every net within 10 um of the pins of the changed nets before
it routes: 8,655 nets here, about a fifth of the signal nets. The round then routed without a stop,
to 0 violations in five iterations (35 minutes of detailed routing at 4 threads, 50 minutes for the
step), and left 7 nets over the antenna rule, from 16. Slew and load after it were not measured;
run 09 takes a second round on the extraction of the first.
