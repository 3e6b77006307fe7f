Run 16: the release 1.1 flow in one call, padded again on the routed wires
==========================================================================

Run 16 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 42b643c,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 03:37 UTC on
2026-12-28 on a newly laid 15-core machine. It is the first run of the release 1.1 flow in a single
``make`` call. The router never stopped on DRT-1231, so ``scripts/route_retry.sh`` ran no stage
twice. CI, trials T0b to T6 (below) and, from 06:20, run 17 shared the cores with it.

Stage times
-----------

Wall time of each stage at 12 threads. This machine runs the flow about 2.4 times as fast as the
one of run 15, so the two runs' times do not compare.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 31, 4, 30
   * - global placement, placement
     - 408, 82
   * - clock tree with balancing, shift repair
     - 253, 36
   * - global route with padding, repair and antennas
     - 578
   * - detailed route, extraction
     - 1,042, 52
   * - ECO (padding on the extraction, every signal net routed again), extraction
     - 1,329, 48
   * - closing rounds 1, 2 and 3, with extraction after each
     - 3,287 + 43, 1,088 + 49, 316
   * - final database, stream, extraction
     - 17, 4, 55
   * - timing reports (final, placement, tree, each mode)
     - 270, 51, 150
   * - sign-off and own checks, beside each other
     - about 2,310 (the whole call took 11,533 s)

Clock
-----

The tree stage aimed each group 0.1 ns early, and global route padded it on its estimates in two
passes (62 early groups padded with 63 delay cells and 8 late ones stripped of 10, then 10 and 6).
On the extraction of the routed database the clock again ran faster than global route had
estimated, by about 0.41 ns at the mean (target 5.476 ns against 5.890), so that before the ECO's
padding the groups stood at:

.. list-table::
   :header-rows: 1

   * - groups from the target, ss
     - global route, after padding
     - routed, before the ECO's padding
   * - 91 gate groups
     - -0.142 to +0.137 ns
     - -0.240 to +0.377 ns
   * - 12 SRAM groups
     - -0.206 to -0.090 ns
     - -0.694 to -0.087 ns
   * - 24 input groups
     - -0.347 to -0.158 ns
     - -0.679 to -0.008 ns
   * - 17 output groups
     - -0.015 to +0.196 ns
     - +0.020 to +0.303 ns

The ECO padded 32 early groups with 45 delay cells and stripped 68 late ones of 82, leaving none
late. The clock-tree report of the final database (``reports/clock_tree.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 16
   * - ``clk`` spread, ``func``, ss (tt, ff)
     - <= 1.0 ns
     - 0.923 (0.538, 0.360) ns, met
   * - delay-line SRAM clock pins from the register mean, ss
     - -0.30 to 0 ns
     - -0.238 to -0.106 ns, met
   * - ``clk`` direct-input registers, ss
     - -0.30 to -0.20 ns
     - -0.339 to -0.154 ns, missed
   * - ``clk`` output registers, ss
     - 0 to +0.20 ns
     - -0.012 to +0.172 ns, missed by 12 ps
   * - port registers at every corner
     - within 0.5 ns
     - worst -0.339 ns, met
   * - hold buffers by the hold-cell list
     - <= 2,000
     - 2,722, missed

The ``clk`` insertion delay at ss runs from 4.777 to 5.701 ns (mean 5.222 ns), and ``hclk`` spreads
0.697 ns. Of the hold buffers, 1,137 came from the tree stage, 59 from the shift repair, about
1,480 from global route's repair at 0.1 ns, where 1,571 endpoints stood under that margin on the
estimates, 48 from the ECO and one from the first closing round.

Closing rounds
--------------

Each round reads the previous route's extraction against a slew limit of 0.95 ns and the antenna
rule. The router's checker is clean after each.

.. list-table::
   :header-rows: 1

   * - round
     - found
     - done
   * - 1
     - 22 nets over the antenna rule, 141 slew and load pins from the ECO's route
     - 29 drivers upsized or buffered, then three antenna passes (18, 9 and 1 diodes)
   * - 2
     - 35 pins over 0.95 ns, no antenna net
     - 4 drivers upsized; one antenna pass (1 diode)
   * - 3
     - the 20 pins that round 2 left, from 0.95 to 1.03 ns
     - nothing, and the round ended at once

Rounds 2 and 3 found no instance for the pins whose names hold brackets, such as
``u_link_out.capture_data[0]$_DFF_PN0_/SCE``, since the report prints them without the database's
escapes, and skipped those pins without a word. Among them was the delay-line SRAM's ``web0`` pin
at 1.03 ns, sign-off's one electrical miss. Commit 5f8edbe looks such names up escaped and stops a
round on any pin it cannot find. A fourth round with that fix, run as a trial at 3 threads on this
run's third-round database, buffered the three drivers (the ``web0`` register, the scan-enable
buffer of ``u_link_out.capture_data`` and ``sample_data[5]``) and routed in 935 s. Its extraction
then held no pin over 0.95 ns and no antenna net.

Antenna diodes: 1,470 at global route (12 on the clock net ``clknet_1_0_0_clk``), 91 in the ECO, 57
in the first round and 1 in the second, for 1,619 on 657 nets in the final database, most on one
net 12 (``clknet_1_0_0_clk``), against a cap of 10.

.. figure:: run16_layout.png
   :width: 60%

   The final layout of run 16 (``reports/final.png``).

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``) on the final database, beside the own
checks::

    PASS  antenna      1 of 1 items passed, 237 s
    FAIL  electrical   17 of 19 items passed, 255 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst channel_slice[2].u_channel.u_delay_memory.u_macro/web0 1.03 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst channel_slice[2].u_channel.u_delay_memory.u_macro/web0 1.03 ns (at most 1)
    PASS  slack        48 of 48 items passed, 258 s
    PASS  power        4 of 4 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 385 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  lvs          10 of 10 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 2148 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 143.7 (at most 138) [open: ...]
    SIGNOFF FAIL nemesia_ecap (not signed off): 27 passed; failed: electrical; open: goals; not
    applicable: frozen, rebuilt, levels, faults, record

(some of its lines; every other check, from ``lock`` to ``routing``, passed). The one failed check
is the ``web0`` pin that the closing rounds skipped (above). ``cell_area_um2`` is 487,230 (goal
at most 495,000, met), ``port_skew_ns`` 0.479 and ``wire_length_um`` 2,724,224. Its
``runs/signoff.csv`` stays in the run's clone, since the run is not a release.

Worst slack of each mode and corner, from sign-off's figures (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - ``func``
     - +1.283
     - +2.786
     - +3.223
     - +0.130
     - +0.088
     - +0.051
   * - ``shift``
     - +10.719
     - +11.594
     - +11.964
     - +0.130
     - +0.088
     - +0.051

The flow's own timing of the final database gives +1.313 ns on ``clk`` and +1.290 ns on ``hclk`` at
ss, +0.051 and +0.103 ns of hold at ff.

Own checks (``reports/signoff_summary.txt``): scan shift, the four-state reset run, the floorplan,
the RC table, the views, the power groups and every broken-input case passed. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - stage margins
     - ``hclk`` 0.370 to 0.720 ns off at synthesis, placement and tree, against margins derived on
       run 12 (routed ``hclk`` +0.774 ns there, +1.290 ns here)
   * - clock-tree report
     - direct-input registers -0.339 to -0.154 ns, output registers from -0.012 ns, 2,722 hold
       buffers
   * - diodes
     - 12 on ``clknet_1_0_0_clk`` against a cap of 10
   * - final DRV
     - the ``web0`` pin at 1.030 ns in both modes, as sign-off

Power
-----

Sign-off's power check reads 143.70 mW at the workload (release 1.0: 142.4 mW, target 138.0):
86.77 mW in the ten SRAMs (26.77 mW from their Liberty view and the 6 mW a macro that the
configuration adds), 24.67 mW in the clock network, 18.99 mW in the registers and 13.27 mW in the
other logic. The clock network is so 43% of what the block spends outside its SRAMs. By cell, from
sign-off's ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - mW
   * - ``clkbuf_8`` (leaf buffers, tap repeaters)
     - 1,200
     - 15.24
   * - ``clkbuf_16`` (root, trunk and branch buffers of the tree builder)
     - 705
     - 7.02
   * - ``clkbuf_2`` (delay cells of the balancing)
     - 650
     - 2.09
   * - scan flip-flops, all sizes
     - 8,562
     - 18.99
   * - ``buf_4``, ``buf_2``, ``buf_16``, ``buf_12`` (port, repair and closing buffers)
     - 4,111
     - 8.53
   * - ``clkdlybuf4s25_2`` (hold buffers)
     - 2,719
     - 1.08

``make power-groups`` gives the clock network's 2,634 nets and 350.7 mm of routed wire 14.15 mW of
switching, the wires from the ADC port registers to the channels 2.54 mW over 223.7 mm, and the
trigger distribution 2.25 mW.

Power trials
------------

Each trial ran the tree stage again from run 16's placed database at 3 threads with one change, and
was timed and reported as the flow's tree-stage check does. Power is OpenSTA's at the typical
corner on placement estimates, with the activity that run 16's sign-off wrote from its workload
annotated on every pin whose name survives (registers, ports, SRAMs), so it compares the trials
with each other, not with sign-off. T0b is the tree stage of run 16's flow at 3 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power, mW (clock group)
     - tree-stage hold buffers
     - ``clk`` spread at ss
     - setup ``clk`` / ``hclk``
   * - T0b
     - none
     - 84.8 (26.2)
     - 1,148
     - 0.881 ns
     - +1.300 / +1.825
   * - T1
     - leaf and sink buffers ``clkbuf_4``, tree buffers ``clkbuf_4`` and ``clkbuf_8``
     - 81.5 (22.5)
     - 2,215
     - 1.185 ns
     - +0.955 / +1.971
   * - T2
     - T1 with a ``clkbuf_8`` root and trunk
     - 81.5 (22.4)
     - 2,867
     - 1.640 ns
     - +0.702 / +2.121
   * - T3
     - ``clkbuf_8`` root and trunk alone
     - 86.3 (27.4)
     - 1,860
     - 0.925 ns
     - +1.043 / +1.661
   * - T4
     - ``repair_timing -recover_power 100`` after the setup repair
     - 84.0 (26.2)
     - 1,107
     - 0.882 ns
     - +0.654 / +0.802
   * - T7
     - leaf clusters of up to 24 sinks within 70 um (14 within 50)
     - 82.9 (24.4)
     - 1,055
     - 0.812 ns
     - +1.321 / +1.815
   * - T8
     - leaf clusters of up to 22 sinks within 50 um
     - 84.5 (26.0)
     - 1,137
     - 0.755 ns
     - +1.310 / +1.731

The tree builder lays its trunk with the root buffer, so 582 to 705 ``clkbuf_16`` stand in every
tree whatever the buffer list says. Smaller leaves (T1) take 3.3 mW off, but stretch the insertion
delay from 5.5 to 7.0 ns at ss, and with it the spread and the hold repair, which doubled. A
smaller trunk (T3) costs more in delay cells and hold buffers than it saves. Power recovery (T4)
resized 2,951 cells for 0.8 mW and took 0.65 ns of ``clk`` setup slack and 1.0 ns of ``hclk``'s.
Larger leaf clusters cut leaf buffers and delay cells with them: T7 saved 1.9 mW with less spread
and fewer hold buffers, but its worst clock pin reads 0.180 ns of slew at tt on placement estimates
(T0b: 0.118 ns), over sign-off's 150 ps, and T8, which keeps the 50 um diameter, stays at 0.139 ns
and saves 0.3 mW. None of these moves the 5.8 mW that the target needs without missing another
target or limit, so none went into the flow. T7 and T8 ran at 2 threads.

Changes after this run
----------------------

* Commit 5f8edbe: closing rounds find instances whose names hold brackets (above).
* Commit 6ba92bf: the RC table fitted per layer on this run's final extraction and global route
  (``make rc-fit``), and the stage margins derived on this run's synthesis, placement and tree
  stages timed under it, against its routed slack (+1.313 ns on ``clk``, +1.290 ns on ``hclk``).
* Commit 886ee55: global route repairs hold to 0.05 ns in place of 0.1 ns.

Run 17 is a clean build of commit 886ee55.
