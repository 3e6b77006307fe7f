Run 04: first full pass to GDS and sign-off
============================================

The placed database of run 02 taken through the clock tree, global route, detailed route with
fill, the final database, GDS and the full sign-off run in both modes at every corner.

What ran
--------

* Flow: commit 5b26f7f for the tree and global route (root buffers at the clock pins, leaf
  buffers for far and slow sinks and every SRAM clock pin, hold repaired again on global-route
  parasitics), with the detailed-route call of eeca978. ``make THREADS=8``. The ECO stage was not
  run: the router stopped in it on a pin without an access point (DRT-1231, see below), so the
  final database is the detailed-routed one.
* Sign-off: ``scripts/signoff.sh`` with ``--record`` and 8 jobs, which runs ``signoff run
  signoff/nemesia_ecap.toml``, then the scan shift simulation, the four-state reset run, the
  floorplan check, the RC check and the stage-margin check on the final database. The bash
  wrapper was stopped after sign-off had started, and the five own checks were run by the same
  make commands by hand; the floorplan check first stopped on a wire method (fixed in
  ``scripts/check_floorplan.tcl``, which now leaves routed layers to sign-off's routing check)
  and passed when run again.

Times: tree and functional repair 170 s, shift hold repair 72 s, global route with hold repair and
antennas 260 s, detailed route 2,520 s plus three antenna rounds (56, 8 and 2 nets over the rule
after each route) for 4,879 s in all, extraction at three corners 88 s, sign-off about 80 minutes,
of which KLayout's DRC took most.

.. image:: run04_layout.png
   :width: 800

Global-route congestion (no overflow on any layer; 3.32 m of wire, 13.8% of the capacity):

.. image:: run04_congestion.png
   :width: 800

Timing
------

The flow's own report on the final database with its extracted parasitics
(``reports/final.timing.txt``; OpenRCX with the kit's max, min and nominal rules)::

    scene        group        check       wns_ns      tns_ns violations
    func_slow    clk          setup        0.613       0.000         0
    func_slow    hclk         setup        1.759       0.000         0
    func_slow    asynchronous recovery     4.494       0.000         0
    func_fast    clk          hold         0.001       0.000         0
    func_fast    hclk         hold         0.023       0.000         0
    func_fast    asynchronous removal     -0.015      -0.074         6
    shift_slow   clk          setup       20.427       0.000         0
    shift_slow   hclk         setup       31.759       0.000         0
    shift_fast   clk          hold         0.001       0.000         0
    shift_fast   hclk         hold         0.023       0.000         0
    shift_fast   asynchronous removal      0.047       0.000         0

Sign-off's own timing of the same database (its extraction, both modes, every corner; worst
slack over all path groups, in ns)::

    mode   corner         setup      hold
    func   ss_100C_1v60   +0.606    +0.064
    func   tt_025C_1v80   +2.203    -0.015   removal at channel 4's u_packer.block[3] RESET_B
    func   ff_n40C_1v95   +2.880    -0.016   removal, same endpoint
    shift  ss_100C_1v60  +10.813    +0.095
    shift  tt_025C_1v80  +11.640    +0.016
    shift  ff_n40C_1v95  +11.990    +0.0002

The paths themselves are in sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The
worst ``clk`` setup path is still ``rec_ready`` into the record buffer's block-complete flags, as
in run 03.

Clock tree at ``ss_100C_1v60`` (``reports/final.func.clock.txt``): ``clk`` insertion 3.57 to
5.40 ns (mean 4.36, spread 1.84), port registers -0.275 to +0.426 ns from the mean, SRAM clock
pins -0.164 to +0.266 ns; ``hclk`` port registers -0.485 to +0.342 ns. Clock-pin slew at the
typical corner 0.162 ns at ``u_record_buffer.read_word[0..2]``, on a leaf that also carried the
long wire to the record buffer's read-port clock. 3,757 + 97 + 46 hold buffers.

Sign-off verdict
----------------

``SIGNOFF FAIL``: 25 checks passed, 5 not applicable, 4 failed::

    PASS lock design size structure equiv bench crossings grid coverage parasitics corners
         macros power placement gatesim constrained exceptions sdc mutants routing ir rtl
         lvs drc goals
    FAIL antenna      2 nets over the rule (ratio 2019.61 and 428.81 against 400, met1)
    FAIL electrical   slew and load at every corner: 896 pins over at ss, 199 at tt, 120 at ff
    FAIL slack        removal -0.0158 ns (ff), -0.0154 ns (tt)
    FAIL clocks       clock-pin slew 161.5 ps at tt (limit 150), 3 of 8,562 pins
    N/A  rebuilt frozen levels faults record (written with --record: runs/signoff.csv)

Figures: DRC 3 of 3 items and LVS 10 of 10 with the SRAMs as the kit's black boxes; routing 0
violations, 2.60 m of signal wire, 361,451 vias; power 141.7 mW at the workload (SRAMs 86.9 mW,
clock 21.1 mW); IR drop 0.36% (6.5 mV); 50,580 placed cells, 48.8% utilization with taps, tree
and repair buffers; 36,894 synthesized cells.

Own checks on the final database: scan shift simulation of the layout netlist (8 chains) PASS,
four-state reset run on the final netlist PASS, floorplan check PASS (1.5001:1, 46.05%, pins,
keep-outs, scan chains), RC check PASS, stage margins PASS. The RC table and the stage margins
were fitted on this run, so both pass here by construction; a later run tests them.

What this leaves open
---------------------

* Electrical: nothing repaired slew and load after the tree, and the antenna diodes and long
  clock-gate enable nets broke both (worst 4.09 ns at ss on the enable of channel 0's staging
  gate); the SRAM read data pins drive up to 64 fF against the view's 27.6 fF limit, and the
  SRAM address and mask pins carry the view's 0.04 ns limit, which no cell meets (now listed
  under ``[[timing.macro_pin]]``).
* Removal at ``u_packer.block[3]`` of channel 4, -0.015 ns at the typical and fast corners.
* Clock-pin slew 161.5 ps at the typical corner on three record-buffer registers.
* Two nets over the antenna rule after three rounds of repair.
* The ECO stage, which repairs design rules and hold on the extracted parasitics, stopped in
  detailed routing (DRT-1231 at ``u_record_buffer.block_complete[41]`` RESET_B) both without and
  with the rerouting of neighbouring nets.
