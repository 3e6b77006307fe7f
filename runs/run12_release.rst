Run 12: third closing round, sign-off and release 1.0
=====================================================

Run 12 began as ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit
bb3af65, with an empty build folder, an empty HOME and the lock beside the checkout. Its first two
closing rounds, and a sign-off of the second round's database that was cut short of the third
round to fit its time, are in ``runs/run12_closure.rst``. The same clone then went on to the
default of three rounds and the sign-off recorded here. The release is this database.

The clone's ``make`` was called four times in all, each time with the same targets and thread
count:

#. ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, from synthesis through the second closing
   round, stopped while it extracted that round's database (``runs/run12_closure.rst``);
#. the same with ``CLOSING_LAST=closing2``, to a final database, stream and sign-off of the second
   round's database (SIGNOFF OPEN, ``runs/run12_closure.rst``);
#. the same without ``CLOSING_LAST`` (the default, ``closing3``): the second round's extraction,
   the third round, the final database, its extraction and timing, and the start of the sign-off;
#. the same, after the clone was moved by ``git merge --ff-only`` to commit 51a4219: the stream
   and the sign-off with the own checks and views.

The third call was stopped during its sign-off, because ``make`` had not made the stream again:
the final DEF and netlist were a rule of their own without a recipe, so rebuilding the final
database over the second round's did not mark them changed, and the sign-off and views were
reading the second round's GDS of 03:51 against the third round's database. Commit 51a4219 makes
the database, DEF and netlist one grouped target of the final stage (and the views' LEF, netlists
and pin list one of the physical step); it changes no stage's commands.
``git diff bb3af65 51a4219 -- flow scripts constraints rtl tb signoff/*.toml`` is empty, so every
stage ran with the flow, constraints and RTL of bb3af65, and 51a4219 differs from it only in
``Makefile``, ``mk/views.mk`` and ``signoff/pending``.

``signoff/pending`` of the clone was emptied before the sign-off read it: ``report_check_types``
on the final extraction at every corner of both modes found no slew, load or fanout violator, and
the final database has no net over the antenna rule (below).

Its sign-off (``--record``) gave **SIGNOFF PASS**: 29 checks passed and 5 had nothing to judge
(frozen, rebuilt, levels, faults, record), with an empty pending list. ``signoff run --release
--out build/signoff/release`` on the same database, started 20 s after it, gave **SIGNOFF PASS**
(30 passed). Every own check passed. The block is signed off at this database, which is release
1.0.

Flow figures
------------

Wall time per stage of the database that was signed off (12 threads; the first rows are the
first call's, from ``runs/run12_closure.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 67, 5, 56
   * - global placement, placement
     - 672, 124
   * - clock tree, tree repair
     - 192, 72
   * - global route
     - 447
   * - detailed route, extraction
     - 1,812, 66
   * - ECO (every signal net routed again), extraction
     - 2,069, 83
   * - first closing round: DRT-1231, then through; extraction
     - 763, 4,728; 105
   * - second closing round: DRT-1231, then through; extraction
     - 1,174, 2,952; 80
   * - third closing round
     - 1,059
   * - final database, stream, extraction
     - 35, 8, 96
   * - timing of the final database, both modes
     - 462
   * - timing of the placed and tree databases, both modes (during detailed routing)
     - 145, 330
   * - sign-off (``--record``) and own checks, side by side
     - 3,281 for the sign-off (06:26 to 07:21 UTC, DRC 3,280 of it); the own checks and views
       ended before it; ``signoff run --release`` beside it, 3,209

These stages add up to 20,883 s (5 h 48 min), of which the two DRT-1231 stops cost 1,937 s. The
calls did not follow one another at once (the second call's sign-off ran between the first and
the third, and the third began at 05:32 UTC, 38 minutes after that sign-off ended), so the run has
no single wall time from start to end.

The third round read the second round's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - read (0.95 ns slew limit)
     - acted
     - routed again
     - antenna nets after its route
   * - third
     - 0 antenna nets, 111 slew, load and fanout lines (the worst, 1.16 ns, on the 8 pins of the
       net of ``u_ahb_regs.channel_register[4].depth[4]``)
     - a ``buf_4`` beside each of three registers (``channel_register[4].depth[4]``,
       ``channel_slice[1].u_channel.u_packer.assembly[58]`` and
       ``channel_slice[0].u_channel.u_packer.assembly[48]``), 5 drivers upsized, 3 hold buffers
     - 3,638 nets around 11 changed cells, in 924 s without a stop
     - 0

The final database holds 8,277 diodes on 1,144 nets, up to 66 on one net (``net6102``), the same
as after the second round. The flow's timing of it on its own extraction: ``clk`` +1.069 and
``hclk`` +0.774 ns of setup at ss, +0.045 ns of hold at ff, removal +0.063 ns, recovery +4.130
ns; 0 nets over the antenna rule. ``report_check_types -max_slew -max_capacitance -violators`` on
the same extraction at every corner of both modes, run before the sign-off started, listed no pin.

.. figure:: run12_release_layout.png
   :width: 60%

   The final layout of run 12 after three rounds (``reports/final.png``), release 1.0.

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``), beside the own checks, with an empty
``signoff/pending``::

    PASS  antenna      1 of 1 items passed, 408 s
    PASS  electrical   19 of 19 items passed, 437 s
    PASS  slack        48 of 48 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 691 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  lvs          10 of 10 items passed, 1845 s
    PASS  drc          3 of 3 items passed, 3280 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nemesia_ecap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(nine of its 29 lines; every other check, from ``lock``, ``design`` and ``bench`` to ``goals``,
passed as well). DRC ran the kit's 236 KLayout rules with the SRAMs as black boxes and without the
density rules, as sign-off sets it; IR drop read 0.363% on ``VDD`` and 0.342% on ``VSS`` (6.54 and
6.15 mV) and power 142.4 mW at the workload, of which SRAMs 86.8 mW and clock 21.1 mW.
``runs/signoff.csv`` was written by this run.

``signoff run --release --out build/signoff/release`` on the same database and pending list,
started 20 s after it, with 4 cores::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nemesia_ecap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared the figures with the ``runs/signoff.csv`` then in the checkout,
which was the two-round sign-off's (``runs/run12_closure.rst``), since the sign-off beside it
wrote its own only at its end.

Worst slack per check, mode and corner (ns)::

    check             func ss   func tt   func ff  shift ss  shift tt  shift ff
    setup              1.075     2.752     3.216    10.629    11.539    11.937
    output setup       0.762     2.595     3.104    30.762    34.971    36.676
    hold               0.149     0.068     0.045     0.149     0.068     0.045
    output hold        0.794     0.414     0.256     0.537     0.206     0.099
    recovery           4.143     6.384     7.399    31.000    34.871    36.549
    removal            0.212     0.081     0.064     0.527     0.258     0.169

The worst setup path at ``func`` ss runs from ``rec_ready`` into
``u_record_buffer.block_complete[24]`` (+1.075 ns against its port budget), the worst output path
from ``u_ahb_regs.channel_register[1].depth[1]`` to ``hrdata[9]`` (+0.762 ns), the worst hold path
from ``channel_slice[7].u_channel.u_sample_in.high_sample[7]`` into its delay line's ``din0[23]``
(+0.045 ns at ff, in both modes), and the worst removal path from the reset synchronizer into
``channel_slice[4].u_channel.u_packer.samples_left[7]`` (+0.064 ns at ff). The two-round
database's sign-off had +1.075 and +0.774 ns of setup and +0.049 ns of hold; run 11's +1.096,
+0.856 and +0.050 ns.

Misses by class (sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - run 11
     - run 12, two rounds
     - run 12, three rounds (release)
   * - antenna
     - 0 nets
     - 0 nets
     - 0 nets
   * - slew
     - 2 pins at ss on two nets (SRAM addresses behind hold buffers)
     - 8 pins at ss on one net (a register output laid by the last round)
     - none
   * - load, fanout
     - none
     - none
     - none
   * - setup, hold, removal
     - none
     - none
     - none
   * - DRC, LVS, routing
     - none
     - none
     - none
   * - others
     - none
     - none
     - none

Own checks, clock tree and views
--------------------------------

From the same ``make signoff`` (``build/nemesia_ecap/reports/signoff_summary.txt``), every own
check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains of the final netlist
     - pass: 8 chains, 1,267-bit pattern
   * - four-state run through both resets, RTL and final netlist
     - pass: 1,322 samples over 400 ``clk`` cycles after ``rst_n``
   * - floorplan and scan targets on the final database
     - pass: 46.05%, 1.5001:1, 8 chains over 8,562 scan flops
   * - RC table against the extraction, total wire capacitance
     - pass: +0.3% at ss (+0.3% at tt, +0.4% at ff); per layer at ss met1 +30.8%, met2 -18.5%,
       met3 -12.7%, met4 -7.1%
   * - stage margins
     - pass: every row within 0.079 ns (below)
   * - clock-tree report
     - ``clk`` 3.750 to 5.839 ns at ss (spread 2.089 ns; run 11 2.086), SRAM clock pins 4.833 to
       5.537 ns; ``hclk`` 2.974 to 3.529 ns; 3,870 hold buffers (run 11 3,832)
   * - hand-off views
     - pass: every read-back check, and the Liberty model within 34 ps of flat timing (below)
   * - broken-input cases of the views and the clock report
     - pass (each check fails on its broken input)

The stage-margin table (margins derived on run 09)::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.280        0.994     1.069    -0.075
    synth  hclk      5.874     5.140        0.734     0.774    -0.040
    place  clk       2.010     1.020        0.990     1.069    -0.079
    place  hclk      2.172     1.440        0.732     0.774    -0.042
    cts    clk       1.123     0.130        0.993     1.069    -0.076
    cts    hclk      1.694     0.960        0.734     0.774    -0.040

The Liberty model against flat timing of the final database at ss (``make views``)::

    interface dir    flat_ns  model_ns   diff_ns  flat worst path
    adc      in       3.889     3.884    -0.005  adc_data[98] -> adc_data_port[98]$_DFF_PN0_/D
    trigger  in       1.554     1.520    -0.034  trig_valid -> trig_valid_port$_DFF_PN0_/D
    trigger  out      1.439     1.412    -0.026  u_trigger_rx.trig_busy$_DFF_PN1_/Q -> trig_busy
    record   in       1.074     1.053    -0.021  rec_ready -> u_record_buffer.block_complete[24]$_DFF_PN0_/D
    record   out      4.745     4.711    -0.034  u_link_out.rec_data[63]$_DFFE_PN0P_/Q -> rec_data[63]
    ahb      in       2.613     2.629    +0.016  hwdata[6] -> u_ahb_regs.channel_register[4].depth[2]$_DFFE_PN0P_/D
    ahb      out      0.761     0.743    -0.019  u_ahb_regs.channel_register[1].depth[1]$_DFFE_PN0P_/Q -> hrdata[9]

The views' read-back: LEF and GDS hold the database's 369 signal pins and 158 met5 straps, each
Liberty model times every signal port but those that the SDC leaves untimed (35 in ``func``, 19 in
``shift``), both netlists link (54,464 instances without fill and taps), and all three SPEF files
annotate every loaded net. The views were built from the third round's database and its stream.

The clock tree arrives 0.22 ns later than run 11's at ss (mean 4.787 against 4.569 ns) with the
same spread, as on the two-round database. The flow's clock report (``reports/final.func.clock.txt``)
puts the SRAM clock pins at +0.046 to +0.750 ns from the mean at ss, the same as the clock-tree
report (4.833 to 5.537 ns against 4.787 ns).

After the release
-----------------

Three trials belong with this run: two on its databases after the release, and one beside it.
Each ran outside ``make``, and none changed the release database.

Both DRT-1231 stops have one cause. The detailed router shifts its tiling of 7-gcell boxes by 0,
-2, -5 and -6 gcells from pass to pass. The first round stopped in the first pass (offset 0) at
``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B``, where a kept segment of
``net5744`` ends on the box edge at 1593.900 um inside the pin. The second round stopped in the
third pass (offset -5) at ``value[8]/RESET_B`` of the same group, where the kept met1 wire of the
same net, laid again by the first round's retry, is cut at 1607.700 um inside the pin. Commit
0fa1bb2 therefore strips every net whose kept wire is cut on such an edge inside one of its own
pins before a route with kept wires (``doc/plan.rst``, Routing and repair). We ran the second round
again with it, from the first round's database and extraction with 12 threads. A CI run shared
the machine during its first two repair passes.

.. list-table::
   :header-rows: 1

   * - second closing round
     - run 12
     - with the strip (commit 0fa1bb2)
   * - nets stripped beyond the 7,949 around the changed cells
     - 0
     - 302
   * - DRT-1231 stops
     - 1 (1,174 s, then the retry)
     - 0
   * - antenna nets after the route, then after each repair pass
     - 6, 0
     - 8, 1, 1, 0
   * - whole round (s)
     - 4,126
     - 4,803

The strip removed the stop but not the time, since the extra antenna passes cost more than the
retry had. No full run has used it yet.

Trial G ran ``balance_clock_gates`` (commit 972f1ad, ``cts_balance_gates``) on run 12's placed
database with 12 threads. At the tree stage it cut the ``clk`` spread at ss from 2.162 to
1.356 ns and the hold buffers from 3,141 to 2,022, at +1.026 ns of setup against +1.123 ns. Its
first version (29 cells, the same tree-stage figures within 2 ps) was taken through global route
and left the port registers -0.400 to +0.009 ns from the mean at ss against run 12's -0.287 to
+0.097 ns. Run 12's port registers moved a further 0.07 ns from global route to the final
database, which would bring them close to the 0.5 ns that sign-off's ``clocks`` check allows, so
the step is off by default (``doc/plan.rst``, Clock structure).

An ECO that routes only what it changed was tried on run 11's routed database with 3 threads,
beside run 12. Its repair changed 383 cells, and the 10 um neighbourhood of their nets took in the
wires of 30,330 of the 45,670 routed signal nets. Its first iteration found 25,818 violations
against 26,560 in run 11's own ECO, and it was stopped there. The ECO keeps its full strip, which
took 2,069 s in run 12.
