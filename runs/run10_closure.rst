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

So the run is not a single clean checkout of one commit. ``git diff 6d1c9e6 e7c9d35 -- flow
scripts Makefile mk`` shows what changed: the closing-round procedures in ``flow/lib/route.tcl``,
three settings in ``flow/nemesia_ecap/setup.tcl`` that only the closing rounds read, the slew limit
that the closing stage sets, and the stage margins (read by the own check alone).

RESULTS_PLACEHOLDER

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
     - 22,589 nets stripped (0.9 ns limit, flops resized), then 10,523 (registers buffered)
     - DRT-1231 at the same pin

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
