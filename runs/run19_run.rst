Run 19: SRAM clock gating and the routed input trim, sign-off failed on three closing leftovers
=================================================================================================

Run 19 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 85f0ab3,
with an empty build folder, an empty HOME and the lock beside the checkout, started at 15:51 UTC on
2026-12-28 while CI and trials ran beside it on the same 15 cores. It took 13,150 s for the whole
call, with no DRT-1231 retry. Against run 18's commit it has the SRAM clock gates (55ebe44: an
``ecap_clock_gate`` in front of each used SRAM clock pin, Plan, SRAM clock gating) and the trim of
the input clock groups in the first closing round on the ECO route's extraction (85f0ab3).

The sign-off: ``SIGNOFF FAIL``, 26 passed; failed ``antenna`` (one net, ``net5875`` on met3 at
``channel_slice[0].u_channel.u_gate.open_length[8]``, ratio 3,176 against 2,952) and
``electrical`` (8 pins over the 1.0 ns slew limit at ss in both modes, worst
``channel_slice[2].u_channel.window[1].u_window.tag[2]/D`` at 1.075 ns); goals open on
``power_mw`` at 138.04 mW against at most 138.0. The run is not a release, and its
``runs/signoff.csv`` stays in the run's clone: the committed one is run 18's. ``make`` ended with
status 2. Own checks that failed: ``stage_margins`` (``hclk`` at synthesis 0.347 ns off, limit
0.3), ``clock_report`` (spread, input band, output band) and ``final_drv`` (the same antenna net
and slew pins as sign-off). Every other own check passed.

Stage times
-----------

Wall time at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - floorplan, grid
     - 3, 30
   * - global placement, placement
     - 492, 98
   * - clock tree with balancing, shift repair
     - 254, 37
   * - global route with padding, repair and antennas
     - 523
   * - detailed route
     - 1,116
   * - ECO (padding, port trim, hold repair, route of every net)
     - 1,209
   * - closing rounds 1, 2 and 3
     - 2,581, 1,749, 2,025
   * - final database
     - 12
   * - sign-off with the own checks beside it (``drc`` the last, at 2,164 s)
     - about 2,400

Closing rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - found (antenna nets; pins over 0.95 ns)
     - done
   * - 1
     - 34; 137 from the ECO's route
     - input clock groups trimmed (48 cells resized or removed, below), 34 drivers upsized or
       buffered, 27 hold buffers; three antenna passes, misses left after them
   * - 2
     - 1; 43
     - 12 drivers, 19 hold buffers; two antenna passes
   * - 3
     - 0; 7
     - 1 driver, 4 hold buffers; three antenna passes, after which one net stood over the rule, and
       the round's own route left 8 pins over 1.0 ns

All three rounds did work, against two in run 18, and the third left work: the flow stops after a
fixed third round whatever that round leaves. Round 1 changed more than run 18's (the trim's 48
cells among 137), and each later round's route moved other pins over the limit. The trim's share
of that churn is not separated from the rest.

SRAM clock gating
-----------------

Synthesis gave 105 clock gates (run 18: 93), the twelve new ones each in front of one SRAM clock
pin. The tree stage balanced the 12 SRAM groups at their gates' clock pins (``clock clk: ... gate
91 sram 12``), and the final database has every delay-line SRAM clock pin at -0.265 to -0.067 ns
from the register mean at ss (band -0.30 to 0). The bench, coverage and mutants passed on the new
RTL (``signoff run --only design,bench`` and ``--only coverage,mutants`` before the run; sign-off's
``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` on the run).

Power at the workload fell from 143.06 mW (run 18) to 138.04 mW. By cell, from sign-off's
``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - cells
     - run 18, mW
     - run 19, mW
   * - SRAM macros (internal and switching, before the 60 mW that the configuration adds)
     - 26.764
     - 21.088
   * - clock buffers and gates (``clkbuf_16``: 716 and 741 cells)
     - 24.465
     - 25.194
   * - flip-flops
     - 18.900
     - 18.978
   * - buffers
     - 8.676
     - 8.686
   * - hold buffers (1,781 and 1,394)
     - 0.834
     - 0.638
   * - other logic
     - 3.422
     - 3.457

The SRAMs' internal power fell by 5.675 mW, within 0.01 mW of the plan's 5.67 mW. The clock
network rose by 0.73 mW: 25 more ``clkbuf_16`` (0.61 mW, among them the trim's delay cells resized
to ``clkbuf_16``) and the twelve gates (0.14 mW, about 11 uW each against the 7 uW that the review
estimated). The goal is missed by 0.04 mW.

Input trim on the routed extraction
-----------------------------------

The first round took up the 18 of the 23 input groups that lay more than 0.02 ns from the band's
centre and changed 16 of them, 11 by removing the delay cell in front and resizing the rest. On
the ECO route's extraction, as the round measured it, every group but one ended within 0.05 ns of
the centre; ``clock_leaf_4448270`` went from +0.065 ns to -0.067 ns, since the sizes did not bring
it back far enough after its delay cell went. The final database reads -0.323 to -0.207 ns (band
-0.30 to -0.20; run 18: -0.318 to -0.163), so the late side is now inside and the early side
0.023 ns out. The output groups, which the round does not trim, drifted from the ECO's trim to
-0.003 to +0.231 ns (band 0 to +0.20; run 18: -0.000 to +0.159). Measured outside ``make`` with the
same measure on closing1.odb and closing2.odb: inputs -0.315 to -0.196 and -0.323 to -0.206 ns,
outputs -0.004 to +0.228 and -0.001 to +0.232 ns.

A version that tries the removal, keeps it only if the group ends nearer the centre and else puts
the delay cell and sizes back gave the same result as the committed one on run 18's final
database; it would have left ``clock_leaf_4448270`` at +0.065 ns, also outside. It is not in the
flow.

Clock spread
------------

The ``clk`` spread at ss is 1.134 ns (limit 1.0; run 18: 0.934), 0.628 ns at tt and 0.404 ns at ff.
One register sets its early end: ``u_trigger_rx.lag_compare[4].low_greater`` hangs on the tree
builder's level-5 net ``clknet_5_7_0_clk_regs`` (so since the tree stage, read from
``clock_tree.odb``) and is clocked at 4.962 ns, 0.22 ns before the next register (5.184 ns).
Without it the spread would read 0.912 ns. The late end is the second-level leaf
``clock_leaf_437869`` (12 ``u_trigger_rx`` registers at 6.096 ns). The balancing moves gate, SRAM
and port groups only, so an ungated register that the tree builder hangs on a trunk net is left
where it lands.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 18
     - run 19
   * - ``power_mw`` at the workload
     - <= 138.0
     - 143.06
     - 138.04: missed by 0.04
   * - ``cell_area_um2``
     - <= 495,000
     - 4.7772e+05
     - 4.7501e+05: met
   * - ``clk`` spread in ``func`` at ss (tt, ff)
     - <= 1.0 ns
     - 0.934 (0.508, 0.348)
     - 1.134 ns (0.628, 0.404): missed
   * - delay-line SRAM clock pins from the register mean at ss
     - -0.30 to 0 ns
     - -0.215 to -0.088
     - -0.265 to -0.067 ns: met
   * - direct-input registers from the mean at ss
     - -0.30 to -0.20 ns
     - -0.318 to -0.163
     - -0.323 to -0.207 ns: missed
   * - output registers from the mean at ss
     - 0 to +0.20 ns
     - -0.000 to +0.159
     - -0.003 to +0.231 ns: missed
   * - port registers, every corner
     - within 0.5 ns
     - -0.318 ns at worst
     - -0.323 ns at worst: met
   * - hold buffers by the hold-cell list
     - <= 2,000
     - 1,781
     - 1,394: met
   * - diodes (most on one net)
     - <= 3,000 (<= 10)
     - 1,618 (10)
     - 1,627 (10): met
   * - ``make signoff`` from a clean checkout
     - one call, no DRT-1231 retry, fewer closing rounds
     - one call, no retry, two rounds that did work
     - one call, no retry, three rounds that did work and a third that left work: missed

Hold buffers by stage: tree 587, shift 43, global route 1, ECO 184, closing rounds 27, 19 and 4.

.. list-table:: Worst slack of the sign-off timing, ns
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +0.862
     - +2.748
     - +3.204
     - +0.060
     - +0.049
     - +0.050
   * - shift
     - +10.813
     - +11.678
     - +12.008
     - +0.060
     - +0.049
     - +0.050

Worst paths: ``func`` setup at ss from ``rec_ready`` into ``u_record_buffer.block_complete[40]``;
setup at tt and ff from ``trig_data[13]`` into its port register; hold at ss and tt from
``channel_slice[0].u_channel.u_packer.crc_value[2]`` into ``assembly[55]``, at ff from
``channel_slice[1]``'s ``assembly[37]`` into ``pk_word[37]``. ``shift`` setup from
``u_cfg_cdc.config_snapshot[174]`` into ``config_clk[174]``, hold as in ``func``.

Stage margins (derived on run 17): ``hclk`` at synthesis reads 0.347 ns off the routed slack
(+1.346 ns), over the 0.3 ns limit; the other five within 0.222 ns.

.. image:: run19_layout.png
   :alt: final layout of run 19

Changes after this run
----------------------

* Commit 5d33bf1: the first closing round trims the output groups too; its sizes run from
  ``clkbuf_1`` (a smaller cell is slower but loads the stage before it less, so sizes move a group
  either way), a larger size kept only where it gains 3 ps; a late group's delay cell is removed
  only where that beats the sizes alone. On this run's ECO database outside ``make`` (the trim
  alone, no route) it changed 69 cells and left the input groups within -0.29 to -0.20 ns and the
  output groups within +0.05 to +0.19 ns on the extraction that the round reads. Of its 59
  resized cells, over 31 groups, 28 went to ``clkbuf_1`` and 12 to ``clkbuf_16``; this run's trim
  sent 22 of its 37, over 18 input groups, to ``clkbuf_16``.
* The whole first round of 5d33bf1 then ran on this run's ECO database outside ``make``
  (``make closing1.odb`` at 10 threads, 3,202 s, three antenna passes with misses left after
  them). On its own route and extraction the output groups read +0.074 to +0.187 ns, inside their
  band, and the input groups -0.283 to -0.082 ns: groups whose delay cells had gone to
  ``clkbuf_1`` read up to 0.13 ns later than the trim had measured them. The next commit takes
  ``clkbuf_1`` out of the sizes; that version has not been routed.
* Commit 5d33bf1: four closing rounds by default, so that a fourth reads what the third left.

Still open for the next run: an ungated register on a trunk net needs a leaf of its own at the tree
stage; the power margin (0.04 mW over here); a rule that runs another closing round while the last
one leaves work.
