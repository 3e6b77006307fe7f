Run 10: closing rounds that act on the extraction, and their trials
====================================================================

Run 10 is ``make signoff THREADS=8`` in a clean clone of commit 6d1c9e6, with an empty build
folder, an empty HOME and the lock beside the checkout, started at 10:47 UTC, and continued from
its ECO database with the closing code of two later commits. The flow through the ECO is the same
in all three commits, and run 10 repeated run 09 exactly up to there (global route: 3,292,093 um of
wire, 1,357 antenna violations before repair, 4,595 diodes in the first pass, as in run 09).

How the run went, in order:

1. Commit 6d1c9e6 ran from synthesis through the ECO and its extraction (10:47 to 12:40 UTC). Its
   first closing round was stopped in pin access, since trials on run 09's databases (below) had
   shown that its rounds could not clear the clock slew miss of run 09.
2. The checkout was moved to commit 8908128 and ``make signoff`` started again with every built
   file assumed up to date (``make -o`` on each file in ``build/``, so that the changed flow files
   did not rebuild the stages through the ECO, whose code they do not touch). Its first closing
   round ran with that commit's code.
3. While that round ran, the checkout was moved to commit e7c9d35, which takes ``repair_design``
   out of the rounds; the first round, already running, kept it. After the first round and its
   extraction, ``make signoff`` was started again in the same way with ``CLOSING_LAST=closing2``,
   so that the second round is the last: four rounds of 25 to 50 minutes each, with sign-off after
   them, did not fit the session.
4. When the final database's own timing and a ``report_check_types`` on its extraction showed 7
   slew pins and 1 load pin at ss, while the sign-off ran, the checkout was moved to commit
   d8ed47e, which holds pending rows for them and the fix of their cause (not run).

So the run is not a single clean checkout of one commit. ``git diff 6d1c9e6 e7c9d35 -- flow
scripts Makefile mk`` shows what changed: the closing-round procedures in ``flow/lib/route.tcl``,
five settings in ``flow/nemesia_ecap/setup.tcl`` that only the closing rounds read, the slew limit
that the closing stage sets, and the stage margins (read by the own check alone).

Flow figures
------------

Wall time per stage (8 threads; the first closing round's two attempts are listed apart):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 60, 5, 54
   * - global placement, placement
     - 623, 88
   * - clock tree, tree repair
     - 146, 49
   * - global route
     - 455
   * - detailed route
     - 2,379
   * - ECO (every signal net routed again)
     - 2,166
   * - first closing round (commit 8908128): DRT-1231, then through
     - 947, 3,478
   * - second closing round (commit e7c9d35)
     - 3,218
   * - final database, stream, extraction
     - 29, 5, 72
   * - timing of the final, placed and tree databases, both modes
     - 382, 104, 279
   * - sign-off and own checks, side by side
     - about 3,900 for the sign-off (14:51 to 15:56 UTC), the own checks and views beside it

Global route and placement were those of run 09: 766 signal nets over 500 um and 12 over 1,000 um
placed; 1,357 antenna violations before repair; 7,755 diodes on 952 nets, up to 55 on one net, and
511 jumpers on 472 nets at global route. The first detailed route left 44 nets over the antenna
rule and the ECO 20, as in run 09.

The first closing round read 20 antenna nets and 318 slew, load and fanout lines against the
0.95 ns limit on the ECO's extraction. It split ``delaynet_25_clk`` with 5 ``clkbuf_16``
repeaters, upsized 29 drivers and put a ``buf_4`` behind 4 registers; ``repair_design``, which
this commit still ran, found 12 slew violations on its own estimate, resized 7 cells and inserted
7 buffers; hold repair added 18 buffers. With the wires of 19,248 nets destroyed around the 1,218
cells on the changed nets, the route stopped once on DRT-1231 at
``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B`` (the pin of run 09 and of trials C
and D), and routed through on the second attempt; its 6 antenna nets were repaired and routed
again (2,848 nets) to 3.

The second round read those 3 antenna nets and 139 lines. It upsized 9 drivers and buffered 6
registers, and hold repair added 62 buffers behind the clock repeaters; 9,248 nets were routed
again, which left 8 antenna nets, and their repair and route (3,785 nets) left none. Two nets that
it read stayed over the slew limit: their drivers, ``wire13136`` and ``wire13137``, are ``clkbuf``
repeaters that the first round's ``repair_design`` had inserted, and the upsizing skipped every
``clkbuf`` master instead of only clock nets (fixed in commit d8ed47e, not run). The final database
holds 8,289 diodes on 1,146 nets, up to 66 on one net.

The flow's timing of the final database on its own extraction: ``clk`` +1.066 and ``hclk``
+0.782 ns of setup at ss, +0.040 ns of hold at ff (``clk``), removal +0.069 ns; 0 nets over the
antenna rule; 7 slew pins on those two nets (worst 1.88 ns) and 1 load pin (``wire13136/X``, 0.10
pF against 0.08) at ss, read by ``report_check_types`` on the same extraction before the sign-off
ended. The pending rows for them (commit d8ed47e) were put in the checkout while the sign-off ran.

Sign-off
--------

``signoff run`` inside ``make signoff`` (``--record``), beside the own checks, with the pending
list still empty when it started (the rows of commit d8ed47e reached the checkout after it had read
the list)::

    SIGNOFF FAIL nemesia_ecap (not signed off): 28 passed; failed: electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Every check passed but ``electrical``: 7 pins over the 1.0 ns slew limit at ss and 4 at tt, in both
modes, on the two nets behind ``wire13136`` (worst
``channel_slice[4].u_channel.u_packer.u_assembly_gate.u_cell/GATE``, 1.88 ns at ss, 1.095 ns at
tt) and ``wire13137`` (``_45386_/A1``), and 1 load pin (``wire13136/X``, 102.2 fF against 81.49)
at ss. Antenna passed with no net over the rule, and hold, removal, clocks, DRC (236 KLayout
rules), LVS, routing, IR (0.363% on VDD, 0.342% on VSS) and power (142.4 mW at the workload)
passed. ``runs/signoff.csv`` was written by this run (``--record``: 18 figures, not compared).

With the pending rows in the checkout (commit 8a3a640), ``signoff run --only electrical,antenna
--out build/signoff/pending-check`` on the same database gave::

    PASS  antenna      1 of 1 items passed
    SIGNOFF PARTIAL nemesia_ecap (not signed off): 1 passed; open: electrical; ...

so each electrical failure stands under a row, and with the 28 checks that the full run passed,
nothing else fails. A full run with the rows, which would read SIGNOFF OPEN, was not made.

Worst slack per check, mode and corner (ns)::

    check          func ss   func tt   func ff   shift ss  shift tt  shift ff
    setup            1.073     2.746     3.212    10.643    11.546    11.943
    output setup     0.780     2.607     3.111    30.780    34.980    36.680
    hold             0.224     0.089     0.040     0.224     0.089     0.040
    removal          0.228     0.092     0.069     0.531     0.258     0.170

The worst setup path at ``func`` ss runs from the record buffer's SRAM read data
(``u_record_buffer.u_sram_low.u_macro/dout1[1]``) into ``u_link_out.capture_data[1]`` (+1.073 ns,
an estimate, since the SRAM has only a typical view), the worst output path from
``u_ahb_regs.channel_register[1].depth[1]`` to ``hrdata[9]`` against its port budget (+0.780 ns),
the worst hold path from ``channel_slice[4].u_channel.u_packer.record_sequence[6]`` into the scan
input of ``crc_value[19]`` (+0.040 ns at ff), and the worst removal path from the reset
synchronizer into ``channel_slice[4].u_channel.u_packer.samples_left[7]`` (+0.069 ns at ff). Run
09's sign-off had +1.012 ns of setup and +0.047 ns of hold.

Own checks, clock tree and views
--------------------------------

From the same ``make signoff`` (``build/nemesia_ecap/reports/signoff_summary.txt``):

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
     - pass: +0.4% at every corner; per layer met1 +30.6% at ss
   * - stage margins
     - pass: every row within 0.076 ns (below)
   * - clock-tree report
     - ``clk`` 3.769 to 5.859 ns at ss (spread 2.090 ns; run 09 2.084, run 06 1.809), SRAM clock
       pins 4.860 to 5.565 ns; ``hclk`` 2.985 to 3.531 ns; 3,877 hold buffers (run 09 3,816, run
       06 4,497)
   * - hand-off views
     - every read-back check passes; the Liberty model against flat timing fails on the ADC input
       by 2 ps: 52 ps optimistic against the 50 ps limit (run 09: within 17 ps)
   * - broken-input cases of the views and the clock report
     - pass (each check fails on its broken input)

The stage-margin table (margins derived on run 09)::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.280        0.994     1.066    -0.072
    synth  hclk      5.874     5.140        0.734     0.782    -0.048
    place  clk       2.010     1.020        0.990     1.066    -0.076
    place  hclk      2.172     1.440        0.732     0.782    -0.050
    cts    clk       1.123     0.130        0.993     1.066    -0.073
    cts    hclk      1.694     0.960        0.734     0.782    -0.048

The Liberty model against flat timing at ss (``make views``)::

    interface dir    flat_ns  model_ns   diff_ns  flat worst path
    adc      in       3.862     3.914    +0.052  adc_data[103] -> adc_data_port[103]$_DFF_PN0_/D
    trigger  in       1.540     1.522    -0.017  trig_valid -> trig_valid_port$_DFF_PN0_/D
    trigger  out      1.461     1.453    -0.007  u_trigger_rx.trig_busy$_DFF_PN1_/Q -> trig_busy
    record   in       1.073     1.070    -0.003  rec_ready -> u_record_buffer.block_complete[24]$_DFF_PN0_/D
    record   out      4.755     4.739    -0.016  u_link_out.rec_data[63]$_DFFE_PN0P_/Q -> rec_data[63]
    ahb      in       2.612     2.634    +0.021  hwdata[6] -> u_ahb_regs.channel_register[4].depth[2]$_DFFE_PN0P_/D
    ahb      out      0.779     0.777    -0.003  u_ahb_regs.channel_register[1].depth[1]$_DFFE_PN0P_/Q -> hrdata[9]

Why the ADC inputs moved from 14 ps (run 09) to 52 ps was not found in this session.

Trial E: a third round on run 10's database
--------------------------------------------

With the code of commit d8ed47e (clkbuf repeaters on signal nets upsized), a third closing round
ran with 4 threads on a copy of run 10's second-round database and its final extraction, while run
10's sign-off ran. It read 0 antenna nets and 35 slew, load and fanout lines against 0.95 ns,
upsized 5 drivers (``wire13136`` and ``wire13137`` from ``clkbuf_1`` to ``clkbuf_2``), added hold
buffers, destroyed the wires of 2,828 nets around the 90 cells on the changed nets and routed
without a stop (1,972 s), leaving 0 antenna nets. ``signoff run --only
electrical,antenna,slack,clocks`` on its final database, with an empty pending list::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=0.7777 hold_slack_ns=0.047398

So one more round with that code clears the class that run 10 left open. DRC, LVS and the other
checks were not run on this database, and it is not a release: it is a trial on a copy, outside
``make``. The upsizing was then made to grow with the miss (at least 1.5 times the ratio of slew
or load to its limit), since ``clkbuf_2`` on a net read at 1.88 ns leaves little room; that change
is not run.

Trials on run 09's databases
----------------------------

Each trial ran a closing round with 4 threads on a copy of a run 09 database and its extraction,
beside run 10.

.. list-table::
   :header-rows: 1

   * - trial
     - database and code
     - what it read and did
     - result
   * - A, third round
     - run 09's second round (``closing2``) with its sign-off extraction; commit 6d1c9e6
     - 1 antenna net, 4 slew pins (``wire8394/A`` 1.17 ns, ``hold12009/X``, SRAM ``din0[9]`` and
       ``clkbuf_leaf_2_clk/A`` at 1.00 ns); 3 diodes; ``hold12009`` ``buf_2`` to ``buf_4`` and
       ``u_commit.write_data[9]`` ``sdfxtp_2`` to ``sdfxtp_4``; 3 hold buffers; wires of 1,450
       nets destroyed; 1,522 s
     - 0 antenna nets
   * - A, fourth round
     - trial A's third round and its extraction; commit 6d1c9e6
     - 0 antenna nets; 5 slew pins, four new at 1.01 ns on nets that the third round had routed
       again, and ``clkbuf_leaf_2_clk/A`` at 1.00 ns, which the round leaves (clock net); 2 drivers
       upsized; 766 nets; 1,909 s
     - (judged after the fifth round)
   * - B, fifth round
     - trial A's fourth round; the code of commit 8908128 but for its net stripping (only nets
       whose every pin lies in the zone)
     - slew judged at 0.95 ns: 388 lines; ``delaynet_25_clk`` split by 5 ``clkbuf_16`` repeaters
       (its 12 loads, all at 0.97 to 1.00 ns, in 5 groups); 32 drivers upsized or buffered;
       ``repair_design`` found 13 slew violations on its own estimate and inserted 6 buffers;
       10,187 nets destroyed; routed in 1,542 s, 5 antenna nets, repaired and routed again (330
       nets) to 0; 3,151 s
     - sign-off of antenna, electrical, slack and clocks on it (``--only``): antenna clean; clocks
       pass, ``clk`` port registers 0.312 ns from the mean at ss (run 09: 0.372); 20 slew pins
       and 1 load pin over at ss, worst behind ``wire13164``, a repeater that the round's
       ``repair_design`` inserted (82.5 fF against 81.5, 1.513 ns); hold -0.134 ns at ff on 15
       scan endpoints, behind the clock repeaters, which no later round repaired
   * - C, first round
     - run 09's ECO database; code of commit 8908128 with the nets guided over the touched pins
       (global-route guides on li1 to met2 within 1 um) stripped as well
     - 205 more nets stripped
     - DRT-1231 at ``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B``, as in run 09
   * - D, first round
     - run 09's ECO database; only nets whose every pin lies in the zone stripped
     - a first try (0.9 ns limit, flops resized) stripped 22,589 nets and was stopped before it
       routed; the second (registers buffered) stripped 10,523
     - the second: DRT-1231 at the same pin

A probe on run 09's ECO database ran trial D's repair to the point before routing and read that
pin's surroundings: the flop is on no changed net and in no zone, none of its six nets is changed
or local to the zone, no cell within 30 um changed, and its reset net ``net5744`` (23 pins,
driven by ``place5744``, a ``buf_4`` 7 um away) keeps its wires. The router derives the access
points of every pin again in an incremental route, and this pin has none beside the ECO's kept
wires; stripping every net within 10 um of it (``scripts/route_retry.sh``) lets the route through.
Which wire covers it was not found.

What the trials decided: the clock net needs splitting, since its driver is the largest clock
buffer; ``repair_design`` does harm in a round (trial B) and was taken out (commit e7c9d35); a
round's own route moves nets near the limit by about 2% (trial A), hence the 0.95 ns limit; and
no choice of nets to strip was found that keeps the first round from stopping on run 09's ECO
database.
