Run 15: first full run of the release 1.1 flow to sign-off
==========================================================

Run 15 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit da29afe,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 22:09 UTC on
2026-12-27 while trials T19c and T21 (runs/run14_trials.rst) and CI ran beside it on the same 15
cores. It took four ``make`` calls, each with the same targets and thread count:

#. from synthesis through detailed routing and the extraction of the routed database; the ECO then
   stopped after 124 s with SIGSEGV in ``repair_antennas`` (``setDiodeLoc``): the name that it picked
   for a diode stood already, since global route's trade of diodes for buffers had left 1,363 diodes
   numbered up to 2,689;
#. after ``git pull --ff-only`` to commit f33e4d5 (the standing diodes renamed before each repair),
   with ``-o`` on every database up to the extraction of the routed one, so that ``make`` did not
   build them again for the changed ``flow/lib/route.tcl``: the ECO ran, and was stopped in its
   route once its log showed 989 STA-1652 warnings and 479 hold endpoints (560 hold buffers) on the
   routed database's extraction. The SPEF reader had dropped the internal nodes of 1,809 nets that
   bear the name of an instance (1,489 clock nets of the balancing and 320 SRAM read-data nets), so
   those nets were timed without their wire;
#. after ``git pull --ff-only`` to commit f0f1da9 (nets named after an instance renamed with
   ``_net`` before each save; diodes after detailed routing laid beside each pin over the rule on the
   routed wires, in place of ``repair_antennas``), with the routed database's 1,809 nets renamed by
   the same procedure in a session of its own (``rename_clashing_nets``, then ``write_db``), its
   extraction deleted, and ``-o`` on every database up to the routed one: extraction again, the ECO
   (31 hold endpoints, 31 hold buffers, 95 diodes on 73 nets), the closing rounds, the final database,
   its stream, extraction and timing, and the sign-off with the own checks.

#. after the first closing round had taken 5,234 s, that call was stopped and ``make`` called again
   with ``CLOSING_LAST=closing1`` and ``-o`` on every database up to the first round's, so that the
   final database, its stream, extraction and timing and the sign-off would end within the session:
   the final database is the first closing round's.

``git diff da29afe f0f1da9 -- flow scripts constraints rtl tb Makefile mk signoff`` touches only
``flow/lib/route.tcl``, ``flow/lib/stage.tcl``, ``flow/nemesia_ecap/route.tcl`` and
``flow/nemesia_ecap/setup.tcl``. Every stage up to the routed database ran with the flow of da29afe;
a clean build of f0f1da9 renames the nets from the tree stage on, so its global and detailed routes
see other net names and need not give this routed database bit for bit.

Stage times
-----------

Wall time of each stage (12 threads; trials T19c and T21 and two CI runs shared the 15 cores during
the first call and the ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 67, 6, 62
   * - global placement, placement
     - 1,004, 153
   * - clock tree with balancing, shift repair
     - 420, 51
   * - global route with padding, repair and antennas
     - 974
   * - detailed route, extraction
     - 1,679, 82 (extracted again after the rename: 103)
   * - ECO (every signal net routed again), extraction
     - 1,883, 78
   * - first closing round (three antenna passes)
     - 5,234
   * - final database, stream, extraction
     - DEF 21, GDS 4, 58
   * - timing of the final, placed and tree databases, both modes each
     - 173 and 150, 45 and 34, 140 and 150

The ECO's first attempt (second call) ran 124 s to its stop; the stopped second attempt is not
counted.

Tree and global route
---------------------

The tree stage gave trial T21's figures to the picosecond (target 5.817 ns, 117 taps, 638 delay
cells, every group range). At global route the two passes of padding read:

.. list-table::
   :header-rows: 1

   * - groups from the target at ss (ns)
     - gates
     - SRAMs
     - inputs
     - outputs
   * - on global-route parasitics, before padding
     - -0.333 to +0.165
     - -0.429 to -0.086
     - -0.508 to +0.115
     - -0.125 to +0.412
   * - after the first pass (70 early groups padded with 81 cells, 9 late ones stripped of 13)
     - -0.133 to +0.205
     - -0.247 to -0.090
     - -0.366 to -0.165
     - -0.056 to +0.150
   * - after the second pass (9 early groups padded with 9 cells, 17 late ones stripped of 17)
     - -0.147 to +0.104
     - -0.247 to -0.090
     - -0.337 to -0.165
     - -0.013 to +0.150

The global-route check on its own fresh global route of this database (``groute.func.clock.txt``,
``groute.func.timing.txt``) read ``clk`` spread 0.795 / 0.453 / 0.315 ns at ss / tt / ff, port
registers -0.395 to +0.190 ns from the mean at ss, SRAM clock pins -0.278 to -0.113 ns, ``clk``
setup +1.074 ns at ss and hold +0.030 ns at ff. Global route left 1,363 diodes on 511 nets, 14 at
most on one net (``clknet_1_1_0_hclk_regs``, a clock net, which the repair leaves alone).

After detailed routing
----------------------

Detailed routing ended with no violation and 73 nets (95 pins) over the antenna rule. With the nets
renamed and the routed database extracted again, the ECO put 95 diodes beside those pins, repaired
28 nets for slew and load (5 buffers, 23 cells resized) and 31 hold endpoints (31 buffers, worst
-0.033 ns), and routed all 45,441 signal nets again; 27 nets (34 pins) stayed over the rule.

The first closing round read 27 antenna nets and 167 slew, load and fanout violations on the ECO's
extraction. It put 34 diodes beside the 34 pins, upsized or buffered 29 drivers, repaired 49 hold
endpoints and routed the wires of 16,445 nets around its 112 changed cells again (1,435 s, no
DRT-1231 stop; the strip of nets with a kept wire cut on a worker box edge inside their own pins
took 190, 271, 264 and 274 nets before the round's route and its three passes). Three antenna passes followed, each routing the nets around its diodes again:
9 nets left after the round's route, then 5, 1 and 1; the pass times were 1,134, 1,630 and
1,014 s. One net stayed over the rule.

Final database
--------------

The flow's timing of the final database on its own extraction (``reports/final.timing.txt``):
``clk`` setup +1.167 ns and ``hclk`` +1.337 ns at ss, hold +0.047 ns (``clk``) and +0.106 ns
(``hclk``) at ff, recovery +4.081 ns, removal +0.106 ns; shift mode setup +23.429 ns, hold
+0.047 ns. The final database holds 1,515 diodes on 613 nets, 14 at most on one net
(``clknet_1_1_0_hclk_regs``, a clock net of the tree builder's) and 2,700 hold buffers by the
hold-cell list (all named ``hold<N>``): 1,147 from the tree stage, 58 from the shift repair, 31
from the ECO and 49 from the closing round, and so about 1,415 from global route, whose repair
found 1,492 endpoints within its 0.1 ns margin and does not print its count when it leaves some
(RSZ-0064).

The clock-tree report (``make clock-report``) on the final database:

.. list-table::
   :header-rows: 1

   * - target
     - measured at ss
     - result
   * - ``clk`` spread, ``func``, ss (tt, ff), at most 1.0 ns
     - 1.288 (0.733, 0.497) ns
     - missed
   * - delay-line SRAM clock pins, -0.30 to 0 ns
     - -0.589 to -0.230 ns
     - missed
   * - direct-input registers, -0.30 to -0.20 ns
     - -0.751 to -0.167 ns
     - missed
   * - output registers, 0 to +0.20 ns
     - -0.052 to +0.260 ns
     - missed
   * - port registers within 0.5 ns at every corner
     - -0.751 ns (``adc_data[100]``'s register, ss)
     - missed
   * - hold buffers by the hold-cell list, at most 2,000
     - 2,700
     - missed

The clock ran faster on the routed wires than global route had estimated, at every stage. Arrivals
read on run 15's global-route database (estimated from a fresh global route) and on its final
database (extracted) moved every one of the 7,979 clock sinks earlier, by 0.385 ns on average and
by 0.173 to 1.065 ns. On the path to ``adc_data[100]``'s register the root net's stage went from
0.674 to 0.541 ns and the next from 0.608 to 0.471 ns, and each of its five tap repeaters' stages
by 0.06 to 0.09 ns, so that the registers at the end of long repeater chains ended up to 0.75 ns
before the mean, where the padding had left them within -0.40 to +0.19 ns on the global-route
estimates. The ECO now pads the groups once more on the routed database's extraction (commit
132ffc3); run on run 15's final extraction without routing, that step would pad 29 early groups
with 45 cells and strip 71 late ones of 93, and leave none late. No run has routed it.

.. figure:: run15_layout.png
   :width: 60%

   The final layout of run 15 after one closing round (``reports/final.png``).

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``), beside the own checks, on the first closing
round's database, with ``signoff/pending`` as it then stood (goal rows for ``power_mw`` and
``cell_area_um2``)::

    FAIL  antenna      0 of 1 items passed, 395 s
    FAIL  electrical   17 of 19 items passed, 415 s
    PASS  slack        48 of 48 items passed, 420 s
    ERROR ir           0 of 2 items passed, 524 s
    FAIL  clocks       15 of 16 items passed, 628 s
    PASS  routing      6 of 6 items passed, 711 s
    PASS  lvs          10 of 10 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 3454 s
    FAIL  goals        5 of 7 items passed, 0 s
    SIGNOFF FAIL nemesia_ecap (not signed off): 24 passed; failed: antenna, ir, clocks, electrical,
    goals; not applicable: frozen, rebuilt, levels, faults, record

(nine of its lines; every other check, from ``lock``, ``design`` and ``bench`` to ``power``,
passed). The misses:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - ``antenna``
     - ``channel_slice[5].u_channel.head_tag[3]`` on met3 at a ratio of 412.13 against 400
     - the net left after the first round's three antenna passes; later rounds were not run
   * - ``electrical``
     - 15 pins at 1.029 ns of slew at ss (limit 1.0), in both modes, on the scan-enable net of
       ``u_link_out.capture_data``
     - laid by the first round's own route; a second round reads its extraction and acts on such
       nets
   * - ``clocks``
     - port registers beyond 0.5 ns of the mean: 117 of 467, the worst ``adc_data[100]``'s at
       4.557 ns against a mean of 5.309 ns at ss
     - the clock ran faster on the routed wires than on global route's estimates (above)
   * - ``ir``
     - ERROR: the feed points ``lies on no wire of VDD`` (and VSS)
     - ``signoff/nemesia_ecap.sources.toml`` still held release 1.0's strap positions after the
       straps moved by 2.72 um; generated again from this database (commit 336bdab), ``signoff run
       --only power,ir --out build/signoff/ir15`` on it gave ``ir`` PASS (2 of 2) and ``power`` PASS
   * - ``goals``
     - ``power_mw`` 143.79 against at most 138 (pending); the pending row of ``cell_area_um2``, whose
       goal this database meets (486,800 um2), failed as a row with nothing under it
     - power as below; the area row has been removed since

Figures that the sign-off wrote: ``cell_area_um2`` 486,800 (release 1.0: 520,911), ``power_mw``
143.79 (142.4), ``wire_length_um`` 2,723,300, ``setup_slack_ns`` +1.166, ``hold_slack_ns``
+0.047. Its ``runs/signoff.csv`` stays in the run's clone and is not committed, since the run is not
a release.

Own checks from the same ``make signoff`` (``reports/signoff_summary.txt``): scan shift, the
four-state reset run, the floorplan and its broken-input case, the RC table, the closure cases, the
clock-report cases, the views and their cases, the diode cases, the final-DRV cases, the power
groups and their cases passed; the stage margins (``hclk`` 0.42 to 0.77 ns off at every stage, its
routed setup slack being +1.337 ns against the +0.774 ns of run 12 on which the margins were
derived), the clock-tree report (above), the diode check (14 on one clock net) and the final-DRV
check (the same 15 slew pins and one antenna net as sign-off) failed.

Power by net group (``make power-groups``, typical corner, workload activity): the instances take
83.79 mW (internal 56.84, switching 26.78, leakage 0.18) against release 1.0's 82.4 mW; the clock
network's 2,674 nets and 351.2 mm of routed wire take 14.13 mW of switching against 10.35 mW.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 1.1 target
     - run 15 (first closing round, not signed off)
   * - ``power_mw`` at the workload
     - 142.4
     - <= 138.0
     - 143.79, missed
   * - ``cell_area_um2``
     - 520,911
     - <= 495,000
     - 486,800, met
   * - ``clk`` spread at ss, ``func`` (tt, ff)
     - 2.089 (1.146, 0.745) ns
     - <= 1.0 ns
     - 1.288 (0.733, 0.497) ns, missed
   * - delay-line SRAM clock pins from the mean at ss
     - +0.078 to +0.750 ns
     - -0.30 to 0 ns
     - -0.589 to -0.230 ns, missed
   * - port registers from the mean at ss
     - -0.309 to +0.261 ns
     - inputs -0.30 to -0.20, outputs 0 to +0.20, all within 0.5 ns
     - inputs -0.751 to -0.167, outputs -0.052 to +0.260 ns, missed
   * - hold buffers by the hold-cell list
     - 3,741 (3,870 named ``hold<N>``)
     - <= 2,000
     - 2,700, missed
   * - diodes (most on one net)
     - 8,277 (66)
     - <= 3,000 (<= 10)
     - 1,515 (14), total met, per-net cap missed
   * - ``make signoff`` from a clean checkout
     - four calls
     - one call, no DRT-1231 retry, fewer closing rounds
     - four calls, no DRT-1231 stop, one closing round (cut short)
