Run 11: release 1.0
===================

Run 11 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 0788bb8,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 16:27 UTC.
It ran every stage from synthesis to sign-off in one ``make`` call, with three closing rounds
(``CLOSING_LAST=closing3``, the default). While it ran, the clone was moved forward twice, each
time by ``git merge --ff-only`` and each time before any stage that reads the changed files:

* to 0415ea0 during global placement, which changes ``scripts/views.tcl`` (the Liberty models take
  the SDC's wire-delay derate, below) and ``doc/integration.rst``;
* to f530448 during the first closing round, which changes ``doc/`` and empties
  ``signoff/pending``.

``git diff 0788bb8 f530448 -- flow Makefile mk constraints rtl tb signoff/*.toml`` is empty, so
every stage ran with the flow, constraints and RTL of the release commit, and the views with its
script. The release is the database of this run.

Its sign-off (``--record``) gave **SIGNOFF OPEN**: 28 checks passed and ``electrical`` is open
under its row in ``signoff/pending`` (2 slew pins at ss, below). ``signoff run --release`` on the
same database, started beside it, gave **SIGNOFF FAIL** (29 passed; ``electrical`` failed, since
an open item fails the release bars). Every own check passed. The block is therefore not signed
off, and release 1.0 is this database as the best routed one.

Flow figures
------------

Wall time per stage (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 41, 4, 36
   * - global placement, placement
     - 579, 105
   * - clock tree, tree repair
     - 140, 46
   * - global route
     - 389
   * - detailed route, extraction
     - 2,452, 66
   * - ECO (every signal net routed again), extraction
     - 2,303, 70
   * - first closing round, extraction
     - 4,239, 116
   * - second closing round, extraction
     - 3,819, 110
   * - third closing round: DRT-1231, then through
     - 823, 1,389
   * - final database, stream, extraction
     - 39, 9, 117
   * - timing of the final, placed and tree databases, both modes
     - 655, 112, 387
   * - sign-off (``--record``) and own checks, side by side
     - 4,620 for the sign-off (21:28 to 22:45 UTC, DRC 4,503 of it); the own checks and views
       ended before it
   * - ``signoff run --release``, beside it
     - about 4,600 (21:28 to 22:44 UTC)

The whole ``make signoff`` took 6 h 16 min (16:27 to 22:43 UTC), of which the three closing rounds
took 2 h 51 min.

Run 11 departs from run 10 in the clock-tree stage: its detailed placement mirrored 16,965 cells
against 16,966, so the tree repair added 54 hold buffers against 55 and the global route differs
from there. The flow files that those stages read are the same in both runs but for closing-round
procedures that they load and do not call; why the mirroring moved was not looked into.

Global route: 3,291,734 um of wire, 1,353 antenna violations before repair, 4,519 diodes in the
first pass and 7,527 diodes on 948 nets in all, up to 55 on one net (``net4729``), and 520 jumpers
on 480 nets; no overflow on any layer. The placement has 766 signal nets over 500 um and 12 over 1,000 um (the
longest 5,005 um by pin bounding box), as in runs 09 and 10. The detailed route left 50 nets over
the antenna rule and the ECO 24.

.. figure:: run11_congestion.png
   :width: 60%

   Global-route congestion of run 11 (``reports/groute.congestion.png``): the highest usage over
   capacity of each gcell; met1 averages 69% and no gcell is over 100%.

.. figure:: run11_layout.png
   :width: 60%

   The final layout of run 11 (``reports/final.png``), release 1.0.

The three closing rounds, each on the extraction of the database before it:

.. list-table::
   :header-rows: 1

   * - round
     - read (0.95 ns slew limit)
     - acted
     - routed again
     - antenna nets after
   * - first
     - 24 antenna nets, 414 slew, load and fanout lines
     - 82 diodes; ``delaynet_25_clk`` split by 5 ``clkbuf_16`` repeaters; 32 drivers upsized and
       11 registers buffered; 16 hold buffers
     - 16,770 nets around 146 changed cells, then 3,116 for the antenna repair (33 diodes)
     - 7, then 3
   * - second
     - 3 antenna nets, 110 lines
     - 3 diodes; 9 drivers upsized; 80 hold buffers
     - 6,740 nets, then 2,192 (11 diodes)
     - 5, then 1
   * - third
     - 1 antenna net, 78 lines
     - 2 diodes; 2 drivers upsized and 1 register buffered
     - 2,330 nets
     - 0

Two nets stayed over the slew limit from the first round to the end. They drive
``u_record_buffer.u_sram_high.u_macro/addr1[0]`` and ``addr1[1]`` through the hold buffers
``hold13013`` and ``hold12988``, both ``clkdlybuf4s25_2`` from the global route's hold repair. On
the ECO's extraction ``addr1[1]`` read 0.99 ns and ``addr1[0]`` less than 0.95 ns; the first
round's route laid both nets again and left them at 1.105 and 1.073 ns, and the second and third
rounds read them and left them, because ``clkdlybuf4s25_2`` is the largest size of its family and
the upsizing skipped a driver with no larger size without a word. Commit 8b4d8bd puts a buffer
beside such a driver instead, sized by the miss (trial F, below).

The final database holds 7,988 diodes on 1,116 nets, up to 63 on one net. The flow's timing of it
on its own extraction: ``clk`` +1.094 and ``hclk`` +0.869 ns of setup at ss, +0.050 ns of hold at
ff, removal +0.087 ns; 0 nets over the antenna rule. ``report_check_types`` on the same extraction
at every corner, before the sign-off started, found the two slew pins at ss in both modes and
nothing at tt or ff; their row went into ``signoff/pending`` of the checkout before the sign-off
read it, and is committed with the same text.

DRT-1231
--------

The first round of runs 09 and 10 stopped at
``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B``, and reading run 10's ECO database
against the detailed router's source gave the cause. The router works in boxes of 7 by 7 gcells
(48.3 um) in its first pass, and in an incremental route a box takes in every pin on which a kept
wire segment of its net ends inside the box (``FlexDRWorker::initNets_searchRepair``), keeping only
the pin's access points that lie inside it (``initNet_term_helper``). That ``RESET_B`` pin spans
x = 1590.225 to 1593.955 um, across the box edge at 1593.900 um (231 gcells of 6.9 um), and its
three access points lie west of the edge (1590.370, 1593.670 and 1593.810 um). In run 10's ECO
database a met1 segment of its net (``net5744``) begins exactly on the edge, on the pin::

    route.odb and eco.odb of run 10, net5744 near the pin (nm)
    met1  1593900 1603880 1603330 1604020
    met1  1593670 1603880 1593970 1604020

In run 11's ECO database the same net reaches the pin with one segment from 1593670 to 1603330,
which crosses the edge without ending on it, and its first round routed through. Its third round
stopped once, at ``channel_slice[7].u_channel.u_packer.read_left[5]/RESET_B``, and the second
database shows the same pattern: the pin spans x = 1976.625 to 1980.355 um across the box edge at
1980.300 um (287 gcells), its preferred access points lie at 1976.770, 1976.850 and 1980.210 um,
and a met1 segment of ``net5806`` begins at 1980.300 um on the pin. The retry routed through. The ECO, which routes
every net from its guides with no kept wire, never meets the case, and ``scripts/route_retry.sh``
strips the net. A round could strip, before it routes, every net whose kept segment ends on a pin
across a box edge from all of the pin's access points, but the database's scripting interfaces
give only each pin's preferred access point; with that alone, 2,476 pins qualify on run 10's ECO
database (2,450 on run 11's), too many to tell the real cases. So the ECO still routes every net.

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``), beside the own checks, with the row
above in the checkout's ``signoff/pending``::

    OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst u_record_buffer.u_sram_high.u_macro/addr1[0]
            1.105 ns (at most 1), u_record_buffer.u_sram_high.u_macro/addr1[1] 1.073 ns (at most 1)
        fail slew/shift/ss_100C_1v60: (the same two pins)
    SIGNOFF OPEN nemesia_ecap (not signed off): 28 passed; open: electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Antenna passed with no net over the rule, and DRC (236 KLayout rules, 0 markers), LVS (no open or
short), routing, IR (0.363% on ``VDD``, 0.342% on ``VSS``, 6.54 and 6.15 mV), power (142.3 mW at
the workload, of which SRAMs 86.8 mW and clock 21.1 mW), timing in both modes at every corner,
clocks, goals and every function check passed. ``runs/signoff.csv`` was written by this run.

``signoff run --release --out build/signoff/release`` on the same database, with the same pending
list, started a minute after it::

    PASS  record       20 of 20 items passed
    SIGNOFF FAIL nemesia_ecap (not signed off): 29 passed; failed: electrical; not applicable: frozen,
    rebuilt, levels, faults

Its ``record`` check compared the figures with the ``runs/signoff.csv`` then committed, which was
run 10's, since the two runs ran side by side; each figure lay within 2% of it.

Worst slack per check, mode and corner (ns)::

    check             func ss   func tt   func ff  shift ss  shift tt  shift ff
    setup              1.096     2.800     3.243    10.657    11.555    11.950
    output setup       0.856     2.666     3.149    30.856    35.017    36.704
    hold               0.185     0.093     0.050     0.185     0.093     0.050
    output hold        0.803     0.418     0.257     0.725     0.325     0.171
    recovery           4.196     6.407     7.409    31.048    34.903    36.568
    removal            0.281     0.125     0.087     0.518     0.258     0.167

The worst setup path at ``func`` ss runs from ``rec_ready`` into
``u_record_buffer.block_complete[24]`` (+1.096 ns against its port budget), the worst output path
from ``u_ahb_regs.channel_register[1].depth[1]`` to ``hrdata[9]`` (+0.856 ns), the worst hold path
from ``u_link_out.capture_data[50]`` into ``u_link_out.skid_data_1[50]`` (+0.050 ns at ff), and the
worst removal path from the reset synchronizer into
``channel_slice[4].u_channel.u_packer.samples_left[7]`` (+0.087 ns at ff). Run 10's sign-off had
+1.073 ns of setup and +0.040 ns of hold.

Misses by class, run 10 against run 11 (sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - run 10
     - run 11
   * - antenna
     - 0 nets
     - 0 nets
   * - slew
     - 7 pins at ss and 4 at tt on two nets
     - 2 pins at ss on two nets
   * - load
     - 1 pin
     - none
   * - fanout
     - none
     - none
   * - setup, hold, removal
     - none
     - none
   * - DRC, LVS, routing
     - none
     - none
   * - others
     - none
     - none

Trial F: a third round with commit 8b4d8bd
------------------------------------------

With the code of commit 8b4d8bd, a third closing round ran with 4 threads on a copy of run 11's
second-round database and its extraction, beside run 11's own third round and sign-off. It read
the same 1 antenna net and 78 lines, put a ``buf_4`` beside each of the two hold buffers on the
SRAM address nets and a ``buf_8`` beside three other drivers already at their largest size
(``_50168_``, ``nand4_4``, on ``u_commit.granted_word[36]`` at 1.00 ns among them), upsized 2
drivers and buffered 1 register, destroyed the wires of 3,356 nets around the 11 changed cells and
routed without a stop (5,545 s with 4 threads). Its route left 2 antenna nets, and the repair and
route in the same session left 1. ``signoff run --only electrical,antenna,slack,clocks`` on its
final database and extraction, with an empty pending list::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net7427 on met3 at _49832_/B (ratio 402.82, at
        most 400.00)
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=0.86428 hold_slack_ns=0.053809

So the buffer clears the slew class that run 11 left, and the round's own route again leaves one
antenna net 0.7% over the rule, which its single repair pass does not reach. DRC, LVS and the
other checks were not run on this database, and it is a trial on a copy, outside ``make``.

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
     - pass: +0.4% at every corner; per layer at ss met1 +30.7%, met2 -18.6%, met3 -12.8%,
       met4 -5.2%
   * - stage margins
     - pass: every row within 0.137 ns (below)
   * - clock-tree report
     - ``clk`` 3.553 to 5.638 ns at ss (spread 2.086 ns; run 10 2.090, run 06 1.809), SRAM clock
       pins 4.621 to 5.286 ns; ``hclk`` 2.931 to 3.497 ns; 3,832 hold buffers (run 10 3,877, run
       06 4,497)
   * - hand-off views
     - pass: every read-back check, and the Liberty model within 32 ps of flat timing (below)
   * - broken-input cases of the views and the clock report
     - pass (each check fails on its broken input)

The stage-margin table (margins derived on run 09)::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.280        0.994     1.094    -0.100
    synth  hclk      5.874     5.140        0.734     0.869    -0.135
    place  clk       2.010     1.020        0.990     1.094    -0.104
    place  hclk      2.172     1.440        0.732     0.869    -0.137
    cts    clk       1.123     0.130        0.993     1.094    -0.101
    cts    hclk      1.694     0.960        0.734     0.869    -0.135

The Liberty model against flat timing at ss (``make views``, with the wire-delay derate that
commit 0415ea0 added to the models)::

    interface dir    flat_ns  model_ns   diff_ns  flat worst path
    adc      in       3.876     3.904    +0.028  adc_data[103] -> adc_data_port[103]$_DFF_PN0_/D
    trigger  in       1.638     1.609    -0.028  trig_sync -> trig_sync_port$_DFF_PN0_/D
    trigger  out      1.538     1.522    -0.016  u_trigger_rx.trig_busy$_DFF_PN1_/Q -> trig_busy
    record   in       1.096     1.081    -0.015  rec_ready -> u_record_buffer.block_complete[24]$_DFF_PN0_/D
    record   out      4.723     4.691    -0.032  u_link_out.rec_data[59]$_DFFE_PN0P_/Q -> rec_data[59]
    ahb      in       2.633     2.649    +0.016  hwdata[6] -> u_ahb_regs.channel_register[4].depth[2]$_DFFE_PN0P_/D
    ahb      out      0.856     0.837    -0.019  u_ahb_regs.channel_register[1].depth[1]$_DFFE_PN0P_/Q -> hrdata[9]

The views' read-back: LEF and GDS hold the database's 369 signal pins and 158 met5 straps, each
Liberty model times every signal port but those that the SDC leaves untimed (35 in ``func``, 19 in
``shift``), both netlists link (54,138 instances without fill and taps), and all three SPEF files
annotate every loaded net.

The flow's own clock report of the final database (``reports/final.func.clock.txt``) still reads
the SRAM clock pins at their falling edge against the registers' rising-edge mean (-0.201 to
+0.348 ns at ss, against +0.052 to +0.717 ns from the clock-tree report above); commit ebafccc,
after this run, reads them at the rising edge.
