Nemesia-ECAP runs
=================

One row per flow run that decided something. Slack is at ``ss_100C_1v60`` for setup and at
``ff_n40C_1v95`` for hold, mode ``func``, with OCV derates and uncertainty, ideal clocks before the
clock tree and propagated after it. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS clk / hclk (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - die (um), utilization
   * - `run01 <run01_sizing.rst>`_
     - ba65f07
     - synthesis, WINDOWS 2 to 6
     - -
     - -
     - -
     - -
     - -
     - 36,676 to 56,752 cells
   * - `run02 <run02_place.rst>`_
     - 99a8376
     - detailed placement
     - +1.879 / +2.732
     - 0
     - +0.059 (clk), -0.121 (asynchronous removal, 3 endpoints)
     - -
     - -
     - 3268.30 x 2178.72, 46.05%
   * - `run03 <run03_cts_groute.rst>`_
     - ba6f2ec
     - clock tree and global route
     - +0.632 / +1.448
     - 0
     - +0.001 (clk), +0.066 (hclk)
     - 0
     - -
     - 3268.30 x 2178.72, 46.05%
   * - `run04 <run04_first_pass.rst>`_
     - 5b26f7f, eeca978
     - GDS and full sign-off: SIGNOFF FAIL, 4 checks (pending)
     - +0.606 (sign-off) / +1.759
     - 0
     - -0.016 (removal, 7 endpoints); data +0.001
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run05 <run05_eco.rst>`_
     - eeca978, 50411b3
     - routed database after the ECO; sign-off timing and layout groups only: 13 pass, antenna and electrical fail
     - +0.640 (sign-off) / +1.791
     - 0
     - +0.046
     - 0
     - not run
     - 3268.30 x 2178.72, 46.05%
   * - `run06 <run06_release.rst>`_
     - de719cc; sign-off again at f16b2ac
     - ``make signoff`` from a clean checkout, GDS and full sign-off: SIGNOFF FAIL (stale pending rows, record), then SIGNOFF OPEN with run 06's pending list (antenna, electrical)
     - +0.695 (sign-off) / +1.538
     - 0
     - +0.048
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run07 <run07_trial.rst>`_
     - 8013e9d (flow), judged in a clone of f16b2ac
     - trial from run 06's tree to the routed database after the ECO; sign-off timing and layout groups only: 13 pass, antenna and electrical open
     - +0.651 (sign-off) / +1.663
     - 0
     - +0.046
     - 0
     - not run
     - 3268.30 x 2178.72, 46.05%
   * - `run08 <run08_trial.rst>`_
     - 70017ad (flow, from the working tree before it)
     - trials: placement regions to global placement; RC table on run 06's placed and tree databases; a closing round on run 06's final database, routed to 0 violations with 7 antenna nets left
     - placement +1.830 / +2.476, tree +0.850 / +2.360 with the table (run 06's databases)
     - -
     - -
     - -
     - -
     - 3268.30 x 2178.72, 46.05%
   * - `run09 <run09_closure.rst>`_
     - 70017ad; sign-off again at 11d68e6 (``--record``)
     - ``make signoff`` from a clean checkout, GDS and full sign-off: SIGNOFF FAIL (a stale pending row, record), then SIGNOFF OPEN with run 09's pending list (antenna 1 net, slew 4 pins); stage margins fail
     - +1.012, output +0.725 (sign-off) / +0.737 (flow)
     - 0
     - +0.047
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run10 <run10_closure.rst>`_
     - 6d1c9e6 through the ECO, 8908128 (first closing round), e7c9d35 (second round, the last); pending of d8ed47e
     - ``make signoff`` from a clean checkout, continued across commits in the same checkout: SIGNOFF FAIL (28 passed; electrical failed, empty pending list); antenna 0 nets; 7 slew pins at ss and 4 at tt, 1 load pin; stage margins pass; views fail on the ADC input (52 ps); trials on run 09's databases (closing rounds, DRT-1231) and a third round on run 10's
     - +1.073, output +0.780 (sign-off) / +1.066, +0.782 (flow)
     - 0
     - +0.040
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run11 <run11_release.rst>`_
     - 0788bb8, moved to 0415ea0 and f530448 during the run (views script, documents, pending list; no flow file)
     - release 1.0: ``make signoff`` from a clean checkout, three closing rounds, GDS and full sign-off: SIGNOFF OPEN (28 passed; electrical open, 2 slew pins at ss behind hold buffers); ``--release`` FAIL on that open item; every own check passes, views within 32 ps; trial F (a third round with commit 8b4d8bd)
     - +1.096, output +0.856 (sign-off) / +1.094, +0.869 (flow)
     - 0
     - +0.050
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run12 <run12_closure.rst>`_
     - bb3af65
     - ``make signoff`` from a clean checkout with 12 threads, cut to two closing rounds (``CLOSING_LAST=closing2`` in its last ``make`` call) to fit its time: SIGNOFF OPEN (28 passed; electrical open, one net at 1.155 ns at ss laid by the second round's route); antenna 0 nets and the SRAM address pins within the limit; every own check passes, views within 34 ps; incremental ECO trial on run 11's database
     - +1.075, output +0.774 (sign-off) / +1.069, +0.786 (flow)
     - 0
     - +0.049
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run12 release <run12_release.rst>`_
     - bb3af65; stream and sign-off at 51a4219 (grouped make targets, no flow file)
     - release 1.0: the same clone as run 12 on to the default third closing round, GDS and full sign-off: SIGNOFF PASS (29 passed) with an empty pending list, ``--release`` SIGNOFF PASS (30 passed); every own check passes, views within 34 ps; DRT-1231 cause completed (the router's shifted box tilings)
     - +1.075, output +0.762 (sign-off) / +1.069, +0.774 (flow)
     - 0
     - +0.045
     - 0
     - pass
     - 3268.30 x 2178.72, 46.05%
   * - `run13 trials <run13_trials.rst>`_
     - working tree of 4132f50 to afa228d, on run 12's databases, 4 threads each
     - placement P1 (port and SRAM read registers held at their pins) and trees T1 to T5 balanced through the clock gates; T5 at the tree stage: ``clk`` spread 0.955 / 0.476 / 0.308 ns at ss / tt / ff, port registers -0.355 to +0.212 ns, SRAM clocks -0.207 to +0.228 ns, 1,060 hold buffers, 453,007 um2 of cells without taps; T4 to global route: 6,691 diodes (55 on one net)
     - +1.192, +1.820 (T5, tree) / +1.148, +1.416 (T4, global route)
     - 0
     - +0.050 (T5, tree)
     - 0 (T4)
     - -
     - 3268.30 x 2178.72
   * - `run13 <run13_run.rst>`_
     - 394d413, moved to 4228d79 before its tree stage (balancing settings, power report)
     - first full ``make signoff`` of the release 1.1 flow, 10 threads: stopped in the ECO after 84 minutes (GRT-0232, the incremental global route of every net after the wires were destroyed); at global route ``clk`` spread 1.362 / 0.701 / 0.450 ns at ss / tt / ff, port registers -0.360 to +0.251 ns, SRAM clocks -0.150 to +0.522 ns, 0.9 ns of slew at a gate's clock pin, 6,892 diodes (55 on one net, release 1.0's repair); detailed route 2,660 s with no violation, 42 antenna nets
     - +0.971, +1.639 (global route)
     - 0
     - +0.033 (global route)
     - 0
     - 0 (detailed route)
     - 3268.30 x 2178.72
   * - `run14 trials <run14_trials.rst>`_
     - working tree of 37ed0a9 to da29afe, on P1's placement, 4 threads each
     - trees T17 to T21 (repeater beside the tapped net's driver, taps on 0.45 ns a repeater with
       0.1 ns to spare, delay chains) and padding after global route (T19c, T21); T21 at global
       route: ``clk`` spread 0.741 / 0.479 / 0.333 ns at ss / tt / ff, port registers -0.328 to
       +0.180 ns, SRAM clocks -0.227 to -0.035 ns, clock-pin slew 0.121 ns at tt, 1,408 diodes (17 on
       the clock root net)
     - +1.301, +1.825 (T21, tree) / +1.261, +1.280 (T21, global route)
     - 0
     - +0.045 (T21, tree) / +0.012 (T21, global route)
     - 0
     - -
     - 3268.30 x 2178.72
   * - run14 (in `run14 trials <run14_trials.rst>`_)
     - b695cd3
     - ``make signoff`` from a clean checkout, 12 threads, stopped in its global-route stage once
       trial T19 had shown the unpadded tree's port register at +0.567 ns there; its balancing gave
       T19's target, taps and delay cells, with 950 and 53 hold buffers against T19's 949 and 54
     - -
     - -
     - -
     - -
     - -
     - 3268.30 x 2178.72
   * - `run15 <run15_run.rst>`_
     - da29afe; f33e4d5 and f0f1da9 after detailed routing (ECO faults), four calls
     - first run of the release 1.1 flow to a final database and sign-off, cut to one closing round:
       SIGNOFF FAIL (24 passed; antenna one net, electrical 15 slew pins, clocks port registers to
       -0.751 ns, IR stopped on stale feed points, goals power 143.79 mW); cell area 486,800 um2
       (goal met), 1,515 diodes, 2,700 hold buffers, ``clk`` spread 1.288 ns at ss; DRC and LVS pass
     - +1.167 / +1.337 (flow, final)
     - 0
     - +0.047
     - 0
     - pass
     - 3268.30 x 2178.72
   * - `run16 <run16_run.rst>`_
     - 42b643c, one call
     - first run of the release 1.1 flow in one ``make signoff`` call, no DRT-1231 retry, three
       closing rounds: SIGNOFF FAIL (27 passed; electrical on one SRAM ``web0`` pin at 1.03 ns,
       which the closing rounds' name lookup skipped; goals open on power 143.70 mW); cell area
       487,230 um2, ``clk`` spread 0.923 ns at ss, 2,722 hold buffers, 1,619 diodes (12 on one
       clock net); tree-stage power trials T0b to T4 in its record
     - +1.313 / +1.290 (flow, final)
     - 0
     - +0.051
     - 0
     - pass
     - 3268.30 x 2178.72
   * - `run17 <run17_run.rst>`_
     - 886ee55, one call
     - clean build with the mended closing lookup, the run 16 RC table and margins and 0.05 ns hold
       repair at global route; stopped five minutes into sign-off at its session's end, and signed
       off outside make in the next: SIGNOFF FAIL (28 passed; record, run without --record; power
       open at 143.13 mW); 2,132 hold buffers, 1,598 diodes (10 on one net), stage margins failed
     - +0.634 / +1.693 (flow, final)
     - 0
     - +0.050
     - 0
     - pass
     - 3268.30 x 2178.72
   * - `run18 <run18_run.rst>`_
     - 07ad2ad, one call
     - one ``make signoff`` call, no DRT-1231 retry, two closing rounds that did work: SIGNOFF OPEN
       (28 passed, none failed; goals open on power 143.06 mW); cell area 4.7772e+05 um2, ``clk``
       spread 0.934 ns at ss, 1,781 hold buffers, 1,618 diodes (10 on one net); every own check
       passed but the direct-input band (-0.318 to -0.163 ns)
     - +0.668 / +1.726 (flow, final)
     - 0
     - +0.053
     - 0
     - pass
     - 3268.30 x 2178.72
   * - `run19 <run19_run.rst>`_
     - 85f0ab3, one call
     - one ``make signoff`` call, no DRT-1231 retry, SRAM clock gates and the routed input trim:
       SIGNOFF FAIL (26 passed; antenna one net, electrical 8 pins at up to 1.075 ns, both left by
       the third closing round; goals open on power 138.04 mW); cell area 4.7501e+05 um2, ``clk``
       spread 1.134 ns at ss (one register on a trunk net), 1,394 hold buffers, 1,627 diodes (10 on
       one net); port bands missed (inputs -0.323 to -0.207 ns, outputs -0.003 to +0.231 ns)
     - +0.856 / +1.346 (flow, final)
     - 0
     - +0.050
     - 0
     - pass
     - 3268.30 x 2178.72
   * - `run20 <run20_run.rst>`_
     - 22ae5a2, b405991, 13712e8; four calls in one clone
     - the repaired RTL on the fixed outline: one closing round (4,823 s), then the new antenna
       stage (2 nets to none) and driver stage (one driver, 8 slew pins to none); SIGNOFF OPEN (28
       passed, none failed; goals open on power 140.05 mW and cell area 498,220 um2); ``clk`` spread
       0.853 ns at ss, 1,669 hold buffers, 1,448 diodes (10 on one net); direct-input band missed
       (-0.260 to -0.165 ns)
     - +0.834 / +1.001 (flow, final)
     - 0
     - +0.019
     - 0
     - pass
     - 3268.30 x 2178.72, 46.33%
   * - `run21 <run21_run.rst>`_
     - 32fe24a, one call
     - one ``make signoff`` call from a clean checkout, no DRT-1231 retry: ``hresetn`` timed at the
       ``hclk`` flops it clears, one closing round (1,805 s) with no antenna passes, the antenna
       stage (16 nets to 1 in four passes, 4,149 s) and the driver stage; SIGNOFF FAIL (27 passed; ``antenna`` on one net, ``net5006``; goals open on power 139.64 mW
       and cell area 497,314 um2);
       ``clk`` spread 0.881 ns at ss, 1,545 hold buffers, 1,537 diodes (10 on one net); direct-input band missed
       (-0.320 to -0.211 ns); stage margins missed at two rows
     - +1.208 / +0.876 (flow, final)
     - 0
     - +0.040
     - 0
     - pass
     - 3268.30 x 2178.72, 46.33%
   * - run22 (no record file)
     - f4b496e, one call
     - one ``make signoff`` call from a clean checkout, stopped at closing round 1 with ``missing value
       to go with key``: the round's callers passed ``insert_pin_diodes`` a report path where it
       takes a dict of pins (mended in commit cb91018); no sign-off
     - -
     - -
     - -
     - -
     - -
     - 3268.30 x 2178.72, 46.33%
   * - `run23 <run23_run.rst>`_
     - cb91018, one call
     - one ``make signoff`` call from a clean checkout, no DRT-1231 retry: the antenna stage (15
       nets to none in two passes, one buffer beside a flop pin) and the driver stage, whose route
       left one net over the antenna rule; SIGNOFF FAIL (27 passed; ``antenna`` on ``net6099``;
       goals open on power 140.02 mW and cell area 497,849 um2); ``clk`` spread 0.818 ns at ss,
       port bands met, 1,631 hold buffers, 1,516 diodes (10 on one net); stage margins missed at
       two rows
     - +0.799 / +0.875 (flow, final)
     - 0
     - +0.035
     - 0
     - pass
     - 3268.30 x 2178.72, 46.33%
   * - `run24 <run24_run.rst>`_
     - 10424a6, one call
     - one ``make signoff`` call from a clean checkout, no DRT-1231 retry: the antenna stage (11 nets
       to none in two passes), the driver stage with no antenna net after its route; SIGNOFF OPEN
       (28 passed, none failed; goals open on power 140.03 mW and cell area 497,865 um2); ``clk``
       spread 0.893 ns at ss, 1,615 hold buffers, 1,495 diodes (10 on one net); port bands missed
       (inputs -0.283 to -0.191 ns, outputs -0.016 to +0.163 ns); stage margins missed at two rows
     - +0.866 / +0.925 (flow, final)
     - 0
     - +0.043
     - 0
     - pass
     - 3268.30 x 2178.72, 46.33%
   * - run25 (no record file)
     - f397d9f, one call
     - one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` call from a clean checkout on an 8-core
       machine, 8,418 s, no DRT-1231 retry; SIGNOFF OPEN (28 passed, goals open); its database is not
       on this machine, and the figures here are those of its stage-margin report: stage slack at
       ``func_slow`` synthesis 2.274 / 5.874, placement 1.739 / 2.228, tree 0.957 / 1.677 ns; the
       run 21 margins missed at two rows (synthesis ``clk`` +0.354, tree ``hclk`` -0.650 ns)
     - +0.854 / +1.150 (flow, final)
     - not read
     - not read
     - not read
     - pass
     - 3268.30 x 2178.72, 46.33%
   * - `run26 <run26_run.rst>`_
     - e56d379, one call
     - one ``make signoff`` call from a clean checkout, no DRT-1231 retry, 9,602 s: the antenna
       stage (16 nets to none in three passes, two buffers beside flop pins), the driver stage with
       one antenna pass inside ``make`` (one diode, none left); SIGNOFF OPEN (28 passed, none failed;
       goals open on power 140.01 mW and cell area 498,030 um2); stage margins of runs 23 to 25 met
       out of sample (within 0.170 ns); ``clk`` spread 0.862 ns at ss, 1,642 hold buffers, 1,516
       diodes (10 on one net); direct-input band missed (-0.264 to -0.167 ns)
     - +0.859 / +0.813 (flow, final)
     - 0
     - +0.037
     - 0
     - pass
     - 3268.30 x 2178.72, 46.33%
