Run 05: later tree, antenna margin and the ECO stage
=====================================================

The same placed database as runs 02 and 04 (copied into ``build/run05/``), taken through the tree
and global route of commit eeca978 (each SRAM clock pin far from its leaf gets a second buffer
beside the leaf's driver; antenna margin 50 at global route; hold margin 50 ps there), detailed
route with fill, then the ECO stage of commit 50411b3 (slew and load repair, then hold, on the
routed database's own extraction; only new and resized cells move, with a site free on each side,
and the nets of changed cells and of their neighbours within 10 to 20 um are routed again), the
final database and the flow's timing. ``make THREADS=8 BUILD=build/run05/nemesia_ecap``. No GDS
was judged: sign-off ran the timing and layout groups only, so DRC, LVS and the function and
logic groups were not run on this database.

Times: tree 170 s; global route with antennas about 4 minutes; detailed route 2,227 s plus two
antenna rounds (53 nets, then 2, then 0) for 5,256 s in all; the ECO 1,868 s, of which detailed
routing of 8,937 nets took about 29 minutes and ended with no violation.

.. image:: run05_layout.png
   :width: 800

Global-route congestion (no overflow; 3.32 m of wire):

.. image:: run05_congestion.png
   :width: 800

ECO
---

On run 05's extraction the repair resized 77 cells, added 70 buffers on 124 nets for slew and load,
and 51 hold buffers; 198 cells changed. On run 04's database the same stage stopped three times
on DRT-1231 at one pin (``u_record_buffer.block_complete[41]`` RESET_B), the last time with the
neighbours' nets rerouted as here; on run 05's it did not stop, so the cause is not known and the
stage may stop again on another database. Rerouting left 11 nets over the antenna rule (the ECO
has no antenna round yet).

Timing
------

Sign-off (``signoff run --only timing,layout`` on ``build/run05/nemesia_ecap/final.odb``), worst
slack over all path groups, in ns::

    mode   corner         setup      hold
    func   ss_100C_1v60   +0.640    +0.198
    func   tt_025C_1v80   +2.481    +0.083
    func   ff_n40C_1v95   +3.042    +0.046
    shift  ss_100C_1v60  +10.801    +0.198
    shift  tt_025C_1v80  +11.660    +0.083
    shift  ff_n40C_1v95  +11.998    +0.046

The flow's own report on its extraction: ``clk`` setup +0.631, ``hclk`` +1.791, hold +0.046 and
+0.051, removal +0.119 (``func``); shift hold +0.046. Clock tree at ss: ``clk`` insertion 3.62 to
5.47 ns, port registers -0.313 to +0.396 ns, SRAM clock pins -0.191 to +0.526 ns; ``hclk`` port
registers -0.473 to +0.326 ns. Clock-pin slew 131 ps at the typical corner (sign-off: 130.7 ps).

Sign-off verdict of the two groups
----------------------------------

``SIGNOFF FAIL`` (partial): 13 passed, 2 failed::

    PASS grid placement parasitics slack corners macros power constrained clocks exceptions sdc
         routing ir
    FAIL electrical   slew: 101 pins at ss, 34 at tt, 4 at ff (worst 3.17 ns at ss on a diode's
                      net); load: 9 pins at ss, among them SRAM read data pins at up to 58.6 fF
                      against 27.6 fF, and two wire buffers
    FAIL antenna      11 nets over the rule after the ECO's rerouting (ratios up to 901.8, met3)

Figures: 0 router violations, 2.62 m of signal wire, 369,090 vias, 54,712 placed cells, 49.0%
utilization, power 142.2 mW, IR drop 0.36% (6.5 mV).

A trial antenna round on the ECO's database (``repair_antennas`` with the flow's settings, 62
nets at global route down to 0 after five iterations, then detailed routing) stopped on DRT-1231
at ``u_ahb_regs.channel_register[5].depth[5]`` RESET_B, a pin of a cell that it had not changed.
The round was not kept in the flow.

Against run 04, the removal misses and the clock-pin slew are closed, and the electrical misses
fell from 896 to 101 slew and from 26 to 9 load pins at ss. Still open: an antenna round after the
ECO's rerouting, the slew and load misses that one round of repair left, and the SRAM read data
pins, whose capture registers are not at the pins.

Own checks
----------

The RC table fitted on run 04 (``flow/nemesia_ecap/rc_table.tcl``), checked on this run's global
route and extraction (``make rc-check`` with ``BUILD=build/run05/nemesia_ecap``): the
global-route wire capacitance over the 44,629 signal nets in both is +1.7% (slow), +1.8% (fast) and +1.8%
(typical) from the extracted, against the 10% bar.

The stage margins set from run 04 (``make stage-margins``): every stage's slack less its margin
lands within 0.046 ns of this run's routed slack (clk +0.631, hclk +1.791), against the 0.3 ns
bar. Synthesis and placement are run 04's own netlist and placement, so only the tree stage and
the routed slack are new here::

    stage  clock    wns_ns margin_ns predicted_ns routed_ns   diff_ns
    synth  clk       2.274     1.650        0.624     0.631    -0.007
    synth  hclk      5.874     4.100        1.774     1.791    -0.017
    place  clk       1.879     1.250        0.629     0.631    -0.002
    place  hclk      2.732     0.950        1.782     1.791    -0.009
    cts    clk       0.935     0.350        0.585     0.631    -0.046
    cts    hclk      2.607     0.850        1.757     1.791    -0.034
