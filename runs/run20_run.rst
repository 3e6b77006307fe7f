Run 20: the repaired RTL laid out, SIGNOFF OPEN with the power and area goals pending
=====================================================================================

Run 20 is the first layout of the RTL with the repairs of commits 2f99ee8 (the packer judges its
reads from the delay line's sample count, and ``trig_busy`` follows each channel's backlog) and
6d6cfd9 (each crossing's destination loads only while its copy of the source's running flag is
high), with the die and core fixed at RTL freeze and every clock cell taken from the generated
lists. It ran as four ``make`` calls in one clean clone, with an empty HOME and the lock beside
the checkout, all at 12 threads:

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - command
     - what it built
   * - 1, 07:20 UTC on 2026-12-29
     - 22ae5a2
     - ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
     - synthesis to the first closing round; stopped for time at about 11:03, during the second
       round's second antenna pass, which saved nothing
   * - 2, 14:45 UTC
     - 22ae5a2
     - the same with ``CLOSING_LAST=closing1``
     - final database from ``closing1.odb``, GDS, extraction and sign-off: ``SIGNOFF FAIL``
   * - 3, 17:24 UTC
     - b405991
     - the same with ``-o constraints/nemesia_ecap.shift.sdc``
     - the new antenna stage on ``closing1.odb``, then final database, GDS, extraction and
       sign-off again: ``SIGNOFF FAIL``, ``electrical`` alone
   * - 4, 18:41 and 19:25 UTC
     - 13712e8
     - ``make drivers``, then ``make signoff`` as the third call
     - the driver stage on the antenna stage's extraction, then final database and sign-off again;
       ``SIGNOFF OPEN``, 28 passed, none failed, goals open

Commit 22ae5a2 has the same RTL, constraints and flow as commit 630e089, which added only tests and
documents. Commit b405991 adds the antenna stage (a32c2b9), the shift bounds of the two reset
crossings (b096643) and the pending rows of the two goals (below). The ``-o`` keeps make from
building every stage again for the shift constraints, which the tree's shift stage reads for its
hold repair: the stages up to ``closing1.odb`` were laid out with the shift constraints of 22ae5a2,
whose only difference is the setup-side bound of the two paths that b096643 changes (both carry a
false hold). ``make signoff`` from a clean checkout of 13712e8 builds every stage with the new file,
four closing rounds and both new stages; it has not been run.

The second call's sign-off was ``SIGNOFF FAIL`` (26 passed; failed ``antenna``, ``slack`` and
``goals``). The third call's was ``SIGNOFF FAIL`` (27 passed; failed ``electrical``; goals open).
The fourth call's was ``SIGNOFF OPEN`` (28 passed, none failed; goals open on ``power_mw`` at 140.05
mW and ``cell_area_um2`` at 498,220 um2, both pending), and its ``runs/signoff.csv`` is the
committed one. The tables below are the third call's where they do not name the fourth; the fourth
call's are in its own section.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis (39,401 cells, 46.33% of the fixed core)
     - 54
   * - floorplan, grid
     - 6, 36
   * - global placement, placement
     - 563, 123
   * - clock tree with balancing, shift repair
     - 372, 56
   * - global route with padding, repair and antennas
     - 779
   * - detailed route
     - 1,855
   * - ECO (padding, port trim, 75 diodes, 337 hold buffers, route of every net)
     - 1,571
   * - closing round 1
     - 4,823
   * - antenna stage (third call)
     - 1,574
   * - final database, DEF and netlist, GDS, extraction, timing of both modes (third call)
     - 30, 8, 81, 439
   * - sign-off with the own checks beside it (second call; ``drc`` the last, at 3,520 s)
     - about 4,200

The first closing round took 4,823 s against run 19's 2,581. Its trim changed 65 cells of the port
clock groups, which lie along all four edges, and it routed again every net of the cells on their
nets and of their neighbours: 17,045 nets of 47,845, in the round's first route
(1,510 s). At that pace the four rounds of the default would have ended the first call about six
hours after its start, so it was stopped once the first round had saved its database.

Closing round 1 and the antenna stage
-------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - antenna nets found
     - done
   * - closing round 1, from the ECO's route
     - 20, and 126 pins over 0.95 ns
     - port groups trimmed (65 cells), 33 drivers upsized or buffered, 48 hold buffers, 32 diodes;
       its route left 13 nets
   * - its antenna passes 1, 2 and 3
     - 13, 6, 5
     - 16, 6 and 6 diodes, routing again 3,993, 1,541 and 1,364 nets around them; 2 nets left
   * - antenna stage, passes 1 and 2
     - 2, 1
     - 2 diodes (242 nets routed again), then 1 (88 nets); none left

Each antenna pass of a closing round routes again every net of the cells on a violating net and of
their neighbours, and those new wires broke the rule on two to five other nets a pass. The antenna
stage (``make antennas``, ``flow/nemesia_ecap/antennas.tcl``) routes again only the violating nets
and the nets within 10 um of each new diode. Both passes also route again the 411 to 417 nets whose
kept wires end on a worker box edge inside a pin, as every route of the flow does. The second call's
sign-off read the two nets that the round left (``net7051`` on met3 at ``_54668_/A1``, ratio 432
against 400, and ``net7041`` on met1 at ``place7040/A``, ratio 430); the first stage pass mended
both and broke ``net7054``, which the second mended.

After the round the worst slew was 0.99 ns (limit 1.0) and the second call's ``final_drv`` found no
pin over a slew, load or fanout limit at any corner in either mode.

Reset crossings in shift
------------------------

The second call's sign-off failed ``slack`` on recovery in ``shift`` at every corner: ``rst_n``
into ``u_cfg_cdc.u_clk_up_sync`` by 4.970 ns at ss and ``hresetn`` into ``u_cfg_cdc.u_hclk_up_sync``
by 2.824 ns. Commit 6d6cfd9 put both copies of the running flags among the crossing cells of the
``shift`` constraints, whose bound of 12.5 ns from the source clock also took in the reset's 10 ns
input budget and the clock's mean latency (5.78 ns for ``clk`` at ss), since in ``shift`` each reset
is a clocked input. ``func`` bounds the same paths from an unclocked arrival and passed. The two
paths now keep the budget plus one ``clk`` period, 22.5 ns (commit b096643). The flow's stage
timing tables list the clock groups and the asynchronous checks but not the ``set_max_delay``
group, so the flow's own ``shift`` table showed recovery at +28.5 ns and missed this.

Sign-off
--------

The third call's sign-off: ``SIGNOFF FAIL``, 27 passed; failed ``electrical``, with 8 pins of one
net over the 1.0 ns slew limit at ss in both modes (worst ``_54658_/B`` at 1.107 ns); goals open on
``power_mw`` (140.05 mW against at most 138.0) and ``cell_area_um2`` (498,218 um2 against at most
495,000), both pending in ``signoff/pending``. ``antenna`` and ``slack``, which failed in the second
call, passed, and ``drc`` (3,412 s) and ``lvs`` passed as before. The own checks that failed are
``stage_margins`` (``hclk`` 0.689 ns off the routed slack at synthesis and 0.407 ns at placement,
limit 0.3), ``clock_report`` (direct-input band, below), ``final_drv`` (the same 8 pins), and
``rc_table`` and ``closure_cases``, which found the wire file of the second call's final database
and refused it as older than the new one: the own checks hold ``final.odb`` old so that make builds
no stage again, and that kept the file too. Commit c1f4383 removes such a file first. Run by hand
on a fresh file of the fourth call's final database, both passed (wire capacitance +0.9% at ss,
limit 10%). The other own checks passed.

The 8 pins are the loads of ``net7054``, driven by ``place7054`` (``buf_2``), on which the antenna
stage's second pass put a diode and which it routed again. The closing round had judged that net on
its own route, and nothing after the antenna stage judged slew. The driver stage (commit 13712e8,
``make drivers``, ``flow/nemesia_ecap/drivers.tcl``) reads the antenna stage's extraction, mends each
net over the SDC's limit as a closing round does and routes again only the changed cells' nets and
their neighbours'. On this run's antenna database it found the 8 pins, took ``place7054`` to
``buf_4``, routed 102 nets again and left no net over the antenna rule, in 654 s.

Fourth call
-----------

The driver stage took ``place7054`` from ``buf_2`` to ``buf_4`` and routed 102 nets again, with no
net over the antenna rule after it, and the final database built from it passed every sign-off
check: ``electrical`` found no pin over a limit, and ``antenna``, ``slack``, ``drc`` and ``lvs``
passed. The goals stay open at 140.05 mW and 498,220 um2. Its worst slack: ``func`` setup +0.845 ns at
ss (+2.773 tt, +3.216 ff), hold +0.019 ns at ff (+0.054 tt, +0.129 ss); ``shift`` setup +10.690
ns at ss, removal +0.005 ns at ff, the reset crossings +5.030 ns at ss. Its clock report: spread
0.853 ns at ss (0.497 tt, 0.340 ff), SRAM clock pins -0.227 to -0.045 ns, direct inputs -0.260 to
-0.165 ns (missed), outputs +0.060 to +0.191 ns, 1,669 hold buffers; 1,448 diodes (10 on one net).
Stage margins: ``hclk`` 0.692 ns off at synthesis and 0.410 ns at placement (limit 0.3). The own
checks that failed were, as in the third call but for ``final_drv``, ``stage_margins``, ``clock_report`` (direct-input band), and ``rc_table`` and ``closure_cases`` on
the stale wire file, which passed when run by hand as above. Every other own check passed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 19
     - run 20
   * - ``power_mw`` at the workload
     - <= 138.0
     - 138.04
     - 140.05: missed (pending)
   * - ``cell_area_um2``
     - <= 495,000
     - 475,010
     - 498,218: missed (pending)
   * - ``clk`` spread in ``func`` at ss (tt, ff)
     - <= 1.0 ns
     - 1.134 (0.628, 0.404)
     - 0.853 ns (0.497, 0.339): met
   * - delay-line SRAM clock pins from the register mean at ss
     - -0.30 to 0 ns
     - -0.265 to -0.067
     - -0.227 to -0.045 ns: met
   * - direct-input registers from the mean at ss
     - -0.30 to -0.20 ns
     - -0.323 to -0.207
     - -0.261 to -0.164 ns: missed
   * - output registers from the mean at ss
     - 0 to +0.20 ns
     - -0.003 to +0.231
     - +0.060 to +0.190 ns: met
   * - port registers, every corner
     - within 0.5 ns
     - -0.323 ns at worst
     - -0.261 ns at worst: met
   * - hold buffers by the hold-cell list
     - <= 2,000
     - 1,394
     - 1,669: met
   * - diodes (most on one net)
     - <= 3,000 (<= 10)
     - 1,627 (10)
     - 1,448 (10): met
   * - ``make signoff`` from a clean checkout
     - one call, no DRT-1231 retry, fewer closing rounds
     - one call, no retry, three rounds that did work and a third that left work: missed
     - four calls in one clone, one closing round, no DRT-1231 retry: missed

Power by cell type, from sign-off's ``power/instances.tsv`` of the second call (the antenna stage
adds three diodes):

.. list-table::
   :header-rows: 1

   * - cells
     - run 19, mW
     - run 20, mW
   * - SRAM macros (internal and switching, before the 60 mW that the configuration adds)
     - 21.088
     - 21.089
   * - clock buffers and gates
     - 25.194
     - 26.418
   * - flip-flops
     - 18.978
     - 19.713
   * - buffers
     - 8.686
     - 8.420
   * - hold buffers (1,394 and 1,669)
     - 0.638
     - 0.744
   * - other logic
     - 3.457
     - 3.661

The repaired RTL has 2,669 more synthesized cells than release 1.0 (39,563 against 36,894 as
sign-off counts them). The flip-flops and their clock account for 1.96 mW of the 2.00 mW rise over
run 19, and the cell area rose by 23,200 um2 to 498,210 um2. Both goals stay open in ``signoff/pending`` with these reasons.
The run 20 grouping of cells by master was made for this record and may differ from run 19's by a
few cells.

.. list-table:: Worst slack of the third call's sign-off timing, ns
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +0.844
     - +2.773
     - +3.216
     - +0.128
     - +0.054
     - +0.019
   * - shift
     - +10.687
     - +11.569
     - +11.951
     - +0.128
     - +0.054
     - +0.019

Worst paths: ``func`` setup at ss from ``rec_ready`` into ``u_record_buffer.block_complete[56]``, at
tt and ff from ``trig_data`` into its port registers; hold at ss from ``u_commit.write_data[10]``
into the record buffer's SRAM, at tt and ff from ``channel_slice[4]``'s ``open_time[43]`` into the
packer's ``pk_truncated``. The reset crossings in ``shift`` now read +5.030 ns at ss (recovery,
``rst_n`` into ``u_clk_up_sync``). Removal is closest in ``shift`` at ff, +0.005 ns, which is the
``hold_slack_ns`` figure of +0.0045 ns.

.. image:: run20_layout.png
   :alt: final layout of run 20

Not run or still open
---------------------

* ``electrical``: 8 pins of ``net7054`` at up to 1.107 ns in the third call, mended by the driver
  stage in the fourth.
* ``make signoff`` from a clean checkout (every stage with the new shift constraints, four closing
  rounds, the antenna and the driver stage) has not been run, and closing rounds 2 to 4 did not run
  in this run.
* The first closing round took 4,823 s, most of it in routing again the nets around the 65 cells
  that the port trim changed and around each pass's diodes.
* ``clock_report``: the direct-input registers read -0.259 to -0.164 ns from the mean at ss, against
  the band of -0.30 to -0.20 ns.
* ``stage_margins``: ``hclk`` reads 0.689 ns off the routed slack at synthesis and 0.407 ns at
  placement (limit 0.3), on margins derived on run 17, before the RTL repairs.
* ``power_mw`` and ``cell_area_um2`` over the release 1.1 targets (pending).
* ``hresetn`` has no removal check: its release is bounded by ``set_max_delay`` and its hold is
  false, so the margin of its release against ``hclk`` rests on the chip's integration.
* The flow's stage timing tables leave out the ``set_max_delay`` path group.
