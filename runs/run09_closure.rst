Run 09: closing rounds and the RC table, from a clean checkout
===============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 70017ad, with an empty build
folder, an empty HOME and the lock beside the checkout, started at 05:20 UTC. Against run 06 the
flow differs in three ways (``doc/plan.rst``, Wire estimates and stage margins, Routing and
repair): every stage estimates wires with the RC table, the placement and tree margins were moved
by the table's change of estimate, and two closing rounds follow the ECO. Placement regions stay
off (run 08).

Its sign-off (``signoff run`` inside ``make signoff``, with run 06's pending list) gave::

    SIGNOFF FAIL nemesia_ecap (not signed off): 27 passed; failed: electrical, record; open: antenna;
    not applicable: frozen, rebuilt, levels, faults

``electrical`` failed on the pending row for run 06's SRAM load misses, which no longer fail, and
on 4 slew pins at ss; ``record`` on run 06's ``runs/signoff.csv`` (1,424 excepted endpoints
against 1,414 recorded). The pending list was renewed to run 09's misses (commit 11d68e6), and the
same database judged again with ``--record`` from a clone of that commit, which wrote
``runs/signoff.csv``::

    SIGNOFF OPEN nemesia_ecap (not signed off): 27 passed; open: antenna, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The block is not signed off. ``signoff run --release`` was not run (below).

.. image:: run09_layout.png
   :width: 800

.. image:: run09_congestion.png
   :width: 800

Stages
------

Wall time per stage, from ``make.log`` (8 threads; the closing rounds' times are per attempt):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 53, 5, 38
   * - global placement, placement
     - 649, 114
   * - clock tree, tree repair
     - 159, 56
   * - global route
     - 436
   * - detailed route
     - 2,232
   * - ECO (every signal net routed again)
     - 2,863
   * - first closing round, three attempts
     - 1,176, 1,428, 2,153
   * - second closing round
     - 1,267
   * - final database, stream, extraction (each of four)
     - 32, 7, 82 to 93
   * - timing of the final, placed and tree databases, both modes
     - 385, 94, 280
   * - sign-off and own checks
     - about 3,500 for the sign-off (09:12 to 10:10 UTC)

Global route and antennas
-------------------------

The global route had no overflow on any layer (3,292,093 um of wire). Its design-rule repair found
21 slew and 1 load miss and 64 long wires (77 buffers), and hold repair added 623 buffers at a
0.1 ns margin, after 3,086 at the tree and 55 after it. The antenna repair found 1,357 violations
(run 06: 1,627) and put 7,755 diodes on 952 nets (run 06: 7,970 on 1,160), up to 55 on one net,
with 564 jumpers. Slew and load repair after the diodes cut 344 violating pins to 18.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 09
   * - signal nets over 500 um / over 1,000 um, placed
     - 656 / 10
     - 766 / 12
   * - global-route antenna violations before repair
     - 1,627
     - 1,357
   * - diodes and jumpers at global route
     - 7,970 and 651
     - 7,755 and 564
   * - most diodes on one net
     - 55
     - 55
   * - nets over the antenna rule after the first detailed route
     - 46
     - 44
   * - after the ECO's second route
     - 16
     - 20
   * - after the closing rounds
     - -
     - 4 after the first, 1 after the second

Detailed route, ECO and closing rounds
--------------------------------------

The first detailed route took 37 minutes to 0 violations and left 44 nets over the antenna rule.
The ECO put 399 diodes on the global route's reading of 188 violations, resized 48 cells and added
4 buffers for 51 slew misses, added 33 hold buffers, and routed all 45,687 signal nets again (48
minutes): 0 violations, 20 antenna nets.

The first closing round read 20 antenna nets and 83 slew, load and fanout lines on the ECO's
extraction. It added 69 diodes on 30 nets, resized 7 cells, added 3 buffers and 18 hold buffers,
and destroyed the wires of 11,339 nets around the 459 cells on the changed nets. The router still
stopped twice on a pin without access point (DRT-1231), at the reset pins of
``u_trigger_rx.channel_group[0].now_part[3].value[2]`` and then
``channel_slice[0].u_channel.u_gate.ev_retired[0]``, and ``scripts/route_retry.sh`` ran the round a
third time with the nets around both pins stripped too, which routed through. So stripping the nets
whose pins lie within 10 um is not enough: the blocking wire can belong to a net whose pins are
farther away and whose wire only passes over the pin. The next step is to strip nets by where
their wires run (their global-route guides through the pin's gcell), not by where their pins are.

The second round read 4 antenna nets and 12 slew lines on the first round's extraction, added 12
diodes, resized 3 cells, added 1 buffer and 1 hold buffer, destroyed the wires of 3,230 nets, and
routed without a stop (21 minutes for the round). It left 1 net over the antenna rule
(``net5458`` on met2 at ``place5457/A``, ratio 846.32 against 400), and the sign-off found 4 pins
over the slew limit at ss, the same pins that the round had read before its repair (worst
``wire8394/A``, 1.174 ns, driven by the hold buffer ``hold12009``, a ``buf_2``): the repair reported
4 slew violations and changed cells, but not on that net. The final database holds 8,235 diodes on
1,127 nets, up to 66 on one net (run 06: 8,409 on 1,327, up to 66).

Timing
------

Sign-off, worst slack per check, mode and corner (ns)::

    check          func ss   func tt   func ff   shift ss  shift tt  shift ff
    setup            1.012     2.716     3.198    10.618    11.530    11.932
    output setup     0.725     2.643     3.130    30.725    34.953    36.666
    hold             0.123     0.056     0.047     0.123     0.056     0.047
    output hold      0.734     0.380     0.237     0.479     0.172     0.081
    recovery         4.168     6.399     7.406    30.928    34.836    36.531
    removal          0.221     0.087     0.067     0.527     0.257     0.169

The worst setup path at ``func`` ss runs from ``rec_ready`` into
``u_record_buffer.block_complete[24]`` (+1.012 ns), the worst output path from
``u_ahb_regs.channel_register[1].depth[1]`` to ``hrdata[9]`` against its port budget (+0.725 ns),
and the worst hold path from ``channel_slice[1].u_channel.u_packer.crc_value[15]`` into the scan
input of ``assembly[57]`` (+0.047 ns at ff). Removal is worst from the reset synchronizer into
``channel_slice[4].u_channel.u_packer.samples_left[7]`` (+0.067 ns at ff). The flow's own timing of
the final database read ``clk`` +0.995 and ``hclk`` +0.737 ns at ss and +0.047 ns of hold at ff.
Run 06's sign-off had +0.695 ns of setup and +0.048 ns of hold. IR drop 0.363% (6.54 mV) at 142.2
mW; 54,342 placed cells, 48.97% utilization.

Own checks
----------

The own checks, the clock-tree report and the views were run on run 09's database by the same make
targets from a clone of commit 11d68e6 while ``make signoff`` was in its sign-off. ``make signoff``
then ran its own checks and gave the same results for scan shift, four-state reset, floorplan, RC
table and stage margins; its clock-tree report and views (with the views script of commit 70017ad,
before the set_load fix) were still running when these records were committed, so their results
here are those of the 11d68e6 run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains of the final netlist
     - pass
   * - four-state run through both resets, RTL and final netlist
     - pass
   * - floorplan and scan targets on the final database
     - pass
   * - RC table against the extraction, total wire capacitance
     - pass: +0.3% at ss and tt, +0.4% at ff; per layer met1 +30.8%, met2 to met4 lower
   * - stage margins
     - fail on four rows (below)
   * - clock-tree report
     - written: ``clk`` 3.764 to 5.849 ns at ss (spread 2.084 ns, run 06 1.809), ``hclk`` 2.983 to
       3.529 ns; 3,816 hold buffers (run 06: 4,497)
   * - hand-off views (commit 11d68e6)
     - every read-back check passes; Liberty against flat timing within 17 ps on every interface

The stage-margin table::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.650        0.624     0.995    -0.371
    synth  hclk      5.874     4.100        1.774     0.737    +1.037
    place  clk       2.010     1.200        0.810     0.995    -0.185
    place  hclk      2.172     0.690        1.482     0.737    +0.745
    cts    clk       1.123     0.270        0.853     0.995    -0.142
    cts    hclk      1.694     0.600        1.094     0.737    +0.357

The routed ``hclk`` slack fell from +1.538 ns (run 06) to +0.737 ns, now on an ``hrdata`` output
path, by more than the placement and tree estimates fell (from 2.476 to 2.172 ns and from 2.360 to
1.694 ns, each read with the table). The margins were moved by the table's change of estimate on run 06's databases,
which did not foresee this; they need deriving again from run 09, and the table refitting on its
extraction, with a run to confirm both.

Not run or not met
------------------

* Antenna: 1 net over the rule; slew: 4 pins at ss (``signoff/pending``). Both were left by the
  second closing round, whose own route and repair nothing checks again.
* Stage margins: four rows outside 0.3 ns (above).
* ``signoff run --release`` was not run: it does not write the record in the same run, and with
  the record run first the two would not have finished in this session. With items open it cannot
  pass.
* DRT-1231 in the first closing round (above); the ECO still routes every signal net again.
* The global route still puts 7,755 diodes on 952 nets, up to 55 on one net.
* The clock spread grew to 2.084 ns at ss; nothing balances the gated branches yet.
* The routed ``hclk`` worst path and its move from run 06 were not analysed further.
