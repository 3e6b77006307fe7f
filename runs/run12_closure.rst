Run 12: closure run with two rounds
===================================

Run 12 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit bb3af65,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 23:33 UTC.
It is the first full run with the two fixes that run 11 called for: the buffer beside a driver
already at its largest size (commit 8b4d8bd) and antenna repair that repeats inside a closing round
until no net is over the rule (commit bb3af65). It ran with 12 threads in place of 8, so that the
whole level would fit in the time available, and its routing differs from run 11's from the
detailed route on.

Both closing rounds stopped once on DRT-1231 and ran again, and by the end of the second round the
run could not have finished a third round and the sign-off in its time. The ``make`` call was
therefore stopped while it extracted the second round's database, and a second call in the same
clone, ``make signoff THREADS=12 CLOSING_LAST=closing2 SIGNOFF_ARGS=--record``, went on from that
database to the final database, the GDS, the timing and the sign-off. ``CLOSING_LAST`` selects only
the database that ``final`` starts from, so the result is what a single call with
``CLOSING_LAST=closing2`` gives. The place and tree timing reports were built during detailed
routing by a third ``make`` call of the same targets in the same clone, which the last call then
found up to date.

The same clone went on afterwards to the default third round, whose database was signed off and
is release 1.0 (``runs/run12_release.rst``). What follows is the two-round database.

Its sign-off (``--record``) gave **SIGNOFF OPEN**: 28 checks passed and ``electrical`` is open
under its row in ``signoff/pending`` (one net at 1.155 ns at ss, below). Every own check passed.
``signoff run --release`` was not run, since an open item fails the release bars, and the block is
not signed off. The whole run took 5 h 20 min from the start to the end of the sign-off.

Flow figures
------------

Wall time per stage (12 threads):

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
   * - first closing round: DRT-1231, then through
     - 763, 4,728
   * - second closing round: DRT-1231, then through
     - 1,174, 2,952
   * - final database, stream, extraction
     - 21, 5, 67
   * - timing of the final database, both modes
     - 531
   * - timing of the placed and tree databases, both modes (during detailed routing)
     - 145, 330
   * - sign-off (``--record``) and own checks, side by side
     - 3,180 for the sign-off (04:01 to 04:54 UTC, DRC 3,172 of it); the own checks and views
       ended before it

The detailed route and the ECO were 26% and 10% faster than run 11's with 8 threads. The closing
rounds were not: each incremental route costs 23 to 29 minutes whatever it routes again (the
router's pin access alone takes 3.5 to 4.5 minutes, and placement, fill and global route around it
the rest), and the first round needed two antenna passes after its main route.

Global route: 3,292,093 um of wire, 1,357 antenna violations before repair, 4,595 diodes in the
first pass and 7,755 diodes on 952 nets in all, up to 55 on one net, and 564 jumpers on 517 nets;
no overflow on any layer (met1 at 69% on average). The placement has 766 signal nets over 500 um
and 12 over 1,000 um, as in runs 09 to 11.
The detailed route left 44 nets over the antenna rule and the ECO 20.

.. figure:: run12_congestion.png
   :width: 60%

   Global-route congestion of run 12 (``reports/groute.congestion.png``): the highest usage over
   capacity of each gcell.

.. figure:: run12_layout.png
   :width: 60%

   The final layout of run 12 (``reports/final.png``).

The two closing rounds, each on the extraction of the database before it:

.. list-table::
   :header-rows: 1

   * - round
     - read (0.95 ns slew limit)
     - acted
     - routed again
     - antenna nets after each route
   * - first
     - 20 antenna nets, 318 slew, load and fanout lines
     - 69 diodes; ``delaynet_25_clk`` split by 5 repeaters; 41 drivers upsized or buffered, among
       them a ``buf_4`` beside each of three hold buffers (``hold13016``, ``hold9922``,
       ``hold9275``) and a ``buf_8`` beside three other drivers at their largest size; 18 hold
       buffers
     - 17,509 nets around 133 changed cells, then 3,077 (28 diodes) and 768 (9 diodes)
     - 11, 3, 0
   * - second
     - 0 antenna nets, 186 lines
     - 13 drivers upsized or buffered (``_50191_``, 1.37 ns, from ``a221oi_1`` to ``a221oi_4``);
       52 hold buffers
     - 7,949 nets around 66 changed cells, then 1,889 (16 cells)
     - 6, 0

The buffers beside drivers at their largest size cleared the class that run 11 left: the record
buffer's SRAM address ``addr1[1]`` read 1.02 ns on the ECO's extraction and is within the limit at
the end, as is every other SRAM pin. The
repeated antenna repair ended both rounds with no net over the rule, and the final database holds
8,277 diodes on 1,144 nets, up to 66 on one net.

The second round's own route left one new miss. ``report_check_types`` on the final extraction at
every corner, before the sign-off started, found one net at 1.155 ns at ss in both modes and
nothing at tt or ff: the net of ``u_ahb_regs.channel_register[4].depth[4]`` (``Q``), with 7 loads.
It read under 0.95 ns on the first round's extraction, was among the nets that the second round
routed again, and no round read it afterwards. A third round, the default, would have buffered
that register's output. Its row went into ``signoff/pending`` of the checkout before the sign-off
read it, and is committed with the same text.

The flow's timing of the final database on its own extraction: ``clk`` +1.069 and ``hclk`` +0.786
ns of setup at ss, +0.049 ns of hold at ff, removal +0.063 ns, recovery +4.123 ns.

DRT-1231
--------

The first round stopped at
``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B``, the pin of runs 09 and 10 that
crosses the router's box edge at x = 1593.900 um, and the retry routed through. The second round
stopped at ``u_trigger_rx.channel_group[0].now_part[3].value[8]/RESET_B``, a flop of the same
group, whose pin spans x = 1604.025 to 1607.755 um in the final DEF and crosses no edge of the
48.3 um boxes counted from the origin. The cause recorded for run 11 therefore seemed not to explain
this stop. Read afterwards, it does: the router shifts its boxes from pass to pass, and the stop
came in the pass whose box edge lies at 1607.700 um, inside the pin (``runs/run12_release.rst``).
The two stops cost 13 and 20 minutes.

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``), beside the own checks, with the row
above in the checkout's ``signoff/pending``::

    OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 8 pins over; worst _48558_/B2 1.155 ns (at most 1),
            _47496_/A 1.155 ns (at most 1)
        fail slew/shift/ss_100C_1v60: (the same 8 pins)
    SIGNOFF OPEN nemesia_ecap (not signed off): 28 passed; open: electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Antenna passed with no net over the rule, and DRC (236 KLayout rules), LVS, routing, IR (0.363% on
``VDD``, 0.342% on ``VSS``), power (142.4 mW at the workload, of which SRAMs 86.8 mW and clock 21.1
mW), timing in both modes at every corner, clocks, goals and every function check passed.
``runs/signoff.csv`` was written by this run.

Worst slack per check, mode and corner (ns)::

    check             func ss   func tt   func ff  shift ss  shift tt  shift ff
    setup              1.075     2.754     3.216    10.635    11.543    11.939
    output setup       0.774     2.593     3.103    30.774    34.978    36.679
    hold               0.147     0.068     0.049     0.147     0.068     0.049
    output hold        0.796     0.415     0.256     0.536     0.205     0.098
    recovery           4.136     6.381     7.398    31.002    34.873    36.549
    removal            0.211     0.080     0.063     0.529     0.259     0.170

The worst setup path at ``func`` ss runs from the record buffer's SRAM output
``u_record_buffer.u_sram_low.u_macro/dout1[1]`` into ``u_link_out.capture_data[1]`` (+1.075 ns, an
estimate, since the SRAM has only a typical view), the worst output path from
``u_ahb_regs.channel_register[1].depth[1]`` to ``hrdata[9]`` (+0.774 ns), the worst hold path from
``channel_slice[6].u_channel.u_sample_in.low_sample[0]`` into its delay line's ``din0[0]`` (+0.049
ns at ff), and the worst removal path from the reset synchronizer into
``channel_slice[4].u_channel.u_packer.samples_left[7]`` (+0.063 ns at ff). Run 11's sign-off had
+1.096 and +0.856 ns of setup and +0.050 ns of hold.

Misses by class, run 11 against run 12 (sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - run 11
     - run 12
   * - antenna
     - 0 nets
     - 0 nets
   * - slew
     - 2 pins at ss on two nets (SRAM addresses behind hold buffers)
     - 8 pins at ss on one net (a register output laid by the last round)
   * - load, fanout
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

The DRC took 3,172 s against 4,503 s in run 11, where a ``--release`` run shared the machine.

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
     - pass: +0.3% at ss; per layer met1 +30.8%, met2 -18.5%, met3 -12.7%, met4 -7.1%
   * - stage margins
     - pass: every row within 0.079 ns (below)
   * - clock-tree report
     - ``clk`` 3.754 to 5.832 ns at ss (spread 2.078 ns; run 11 2.086), SRAM clock pins 4.836 to
       5.546 ns; ``hclk`` 2.981 to 3.529 ns; 3,867 hold buffers (run 11 3,832)
   * - hand-off views
     - pass: every read-back check, and the Liberty model within 34 ps of flat timing (below)
   * - broken-input cases of the views and the clock report
     - pass (each check fails on its broken input)

The stage-margin table (margins derived on run 09)::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.280        0.994     1.069    -0.075
    synth  hclk      5.874     5.140        0.734     0.786    -0.052
    place  clk       2.010     1.020        0.990     1.069    -0.079
    place  hclk      2.172     1.440        0.732     0.786    -0.054
    cts    clk       1.123     0.130        0.993     1.069    -0.076
    cts    hclk      1.694     0.960        0.734     0.786    -0.052

The Liberty model against flat timing at ss (``make views``)::

    interface dir    flat_ns  model_ns   diff_ns  flat worst path
    adc      in       3.888     3.883    -0.005  adc_data[98] -> adc_data_port[98]$_DFF_PN0_/D
    trigger  in       1.556     1.522    -0.034  trig_valid -> trig_valid_port$_DFF_PN0_/D
    trigger  out      1.435     1.409    -0.026  u_trigger_rx.trig_busy$_DFF_PN1_/Q -> trig_busy
    record   in       1.076     1.055    -0.021  rec_ready -> u_record_buffer.block_complete[24]$_DFF_PN0_/D
    record   out      4.743     4.709    -0.034  u_link_out.rec_data[63]$_DFFE_PN0P_/Q -> rec_data[63]
    ahb      in       2.622     2.638    +0.016  hwdata[6] -> u_ahb_regs.channel_register[4].depth[2]$_DFFE_PN0P_/D
    ahb      out      0.774     0.755    -0.019  u_ahb_regs.channel_register[1].depth[1]$_DFFE_PN0P_/Q -> hrdata[9]

The clock tree arrives about 0.22 ns later than run 11's at ss (mean 4.788 against 4.569 ns) with
the same spread; the placement's long-net counts are the same, and why the tree moved was not
looked into. The flow's clock report (``reports/final.func.clock.txt``), which reads the SRAM
pins at the rising edge since commit ebafccc, puts them at +0.048 to +0.758 ns from the mean at ss,
the same as the clock-tree report (4.836 to 5.546 ns against 4.788 ns), so the two reports now
agree in a full run.
