Nemesia-ECAP integration
========================

Nemesia-ECAP is a flat sky130hd hard block, ``nemesia_ecap``, with about 54,000 placed cells
(54,454 in run 12) and ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It has two clocks (``clk`` at 80 MHz for the samples,
the trigger bus and the record link, ``hclk`` at 50 MHz for AHB-Lite), one supply pair on met5, and
signal pins on met2 and met3 along three edges. The south edge has no pins, so that the digitizer
can place two blocks with their south edges abutted. This page gives what the chip needs from the
block and what the block expects from the chip. What happens at the ports cycle by cycle is in
``interface.rst``.

Release 1.0 is the final database of run 12 (``runs/run12_release.rst``): ``make signoff`` in a
clean clone of commit bb3af65 with three closing rounds, its stream and sign-off made after the
clone moved to commit 51a4219, which changes only how ``make`` groups the final stage's files. The
block is signed off: its sign-off gave SIGNOFF PASS with nothing pending, and ``signoff run
--release`` on the same database SIGNOFF PASS. Each figure names its run. The outline, pins and
straps are the same in every run since run 06, so their figures were read on run 06 and not read
again; the views, the clock insertion and the sign-off figures are run 12's.

Outline and placement
---------------------

Coordinates are in um, in the block's own frame, with the origin at the lower left corner of the
die and the block in R0.

.. list-table::
   :header-rows: 1

   * - item
     - value (run 06)
   * - die
     - 3,268.30 x 2,178.72 (7.121 mm2), 1.5001:1
   * - core
     - 3,248.06 x 2,156.96, lower left corner at (10.12, 10.88)
   * - signal layers
     - met1 to met4 inside the block, pins on met2 (north) and met3 (west and east)
   * - supply layers
     - met1 rails, met4 and met5 straps, pins ``VDD`` and ``VSS`` on met5
   * - macros
     - eight delay-line SRAMs in two rows of four (north row R0, south row MX), two record-buffer
       SRAMs at the east end of the band between them

For the two south edges to meet, the second block is mirrored about the x axis (MX). MX keeps the
record link, AHB-Lite and test ports of both blocks on the east side and the ADC pins on the west,
and turns the second block's trigger bus to face away from the joint. In the second block every pin
lies at y' = 2,178.72 - y of its own frame. A rotation by 180 degrees would also join the south
edges, but it moves the east ports to the west.

Nothing signals across the joint, and neither block draws anything close to it. In the GDS of run 06
no shape on any drawn layer lies within 10.6 um of the south edge:

.. list-table::
   :header-rows: 1

   * - layer
     - nearest shape to the south edge (um, run 06)
   * - met1, met2, met3, met4
     - 10.64, 10.70, 10.72, 10.64
   * - met5
     - 23.68 (the lower side of the lowest ``VSS`` strap)
   * - nwell
     - 12.19
   * - cell rows
     - 10.88 (the core edge), and below the south SRAM row only east of that row, since the
       strip under it is left to the routes of the SRAMs' tied port-1 pins

Two abutted blocks therefore keep more than 21 um between their shapes, which no spacing rule of the
kit reaches. We measured this on one block's GDS with KLayout. The pair has not been streamed and
checked together.

Pins
----

Each pin is a rectangle that touches the die edge: 1.0 um deep and 0.30 um wide on met3 (west and
east), 0.14 um wide and 1.0 um deep on met2 (north). Positions are pin centres along the edge, y on
the west and east edges and x on the north edge. On the east edge bit 0 of each bus is at the
bottom. Pitches are whole routing tracks: 5.44 and 2.72 um are eight and four met3 tracks,
2.76 um is six met2 tracks.

.. list-table:: Pin map (run 06, read from the final database)
   :header-rows: 1

   * - ports
     - dir
     - edge
     - layer
     - pitch (um)
     - span along the edge (um)
   * - ``adc_data[14n+13:14n]``, ``adc_ovr[n]`` of channel n
     - in
     - west
     - met3
     - 5.44
     - one group of 15 per channel, ``adc_data[14n+13]`` at the top and ``adc_ovr[n]`` at the
       bottom: channel 0 1,570.46 to 1,646.62, channel 1 1,431.06 to 1,507.22, channel 2 1,290.98
       to 1,367.14, channel 3 1,150.90 to 1,227.06, channel 4 946.22 to 1,022.38, channel 5 795.94
       to 872.10, channel 6 646.34 to 722.50, channel 7 496.06 to 572.22
   * - ``clk``, ``rst_n``
     - in
     - west
     - met3
     - 5.44
     - ``rst_n`` 1,086.98, ``clk`` 1,092.42
   * - ``trig_valid``, ``trig_sync``, ``trig_data[71:0]``, ``trig_busy``
     - in, out
     - north
     - met2
     - 2.76
     - 1,532.03 to 1,736.27, in this order from west to east: ``trig_valid``, ``trig_sync``,
       ``trig_data[71]`` (1,537.55) down to ``trig_data[0]`` (1,733.51), ``trig_busy``
   * - ``rec_ready``, ``rec_valid``, ``rec_data[63:0]``
     - in, out
     - east
     - met3
     - 5.44
     - ``rec_ready`` 892.50, ``rec_valid`` 897.94, ``rec_data`` 903.38 to 1,246.10
   * - ``hrdata[31:0]``, ``hresp``, ``hreadyout``
     - out
     - east
     - met3
     - 2.72
     - ``hrdata`` 1,289.62 to 1,373.94, ``hresp`` 1,376.66, ``hreadyout`` 1,379.38
   * - ``hwdata[31:0]``, ``hclk``
     - in
     - east
     - met3
     - 2.72
     - ``hwdata`` 1,382.10 to 1,469.14, with ``hclk`` at 1,409.30 between ``hwdata[9]`` and
       ``hwdata[10]``
   * - ``hready``, ``hsize[2:0]``, ``hwrite``, ``htrans[1:0]``, ``haddr[11:0]``, ``hsel``,
       ``hresetn``
     - in
     - east
     - met3
     - 2.72
     - ``hready`` 1,471.86, ``hsize`` 1,474.58 to 1,480.02, ``hwrite`` 1,482.74, ``htrans``
       1,485.46 to 1,488.18, ``haddr`` 1,490.90 to 1,520.82, ``hsel`` 1,523.54, ``hresetn``
       1,526.26
   * - ``scan_out[7:0]``, ``scan_in[7:0]``, ``test_mode``, ``scan_en``
     - out, in
     - east
     - met3
     - 2.72
     - ``scan_out`` 32.30 to 51.34, ``scan_in`` 54.06 to 73.10, ``test_mode`` 75.82, ``scan_en``
       78.54

That makes 369 signal pins: 122 on the west edge, 75 on the north edge and 172 on the east edge.
The south edge has none.

Supplies
--------

The block has one supply pair, ``VDD`` at 1.80 V and ``VSS``, and its pins are its met5 straps.
They run east to west across the whole core and cross every SRAM, where they join the met4 sides of
the SRAM's ``vccd1`` and ``vssd1`` rings. Under them are met4 straps every 27.14 um and the met1
rails of the cell rows.

.. list-table:: met5 straps of release 1.0 (run 06)
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch (um)
     - centre of the lowest and the highest (y, um)
     - ends (x, um)
   * - ``VSS``
     - 79
     - 1.6
     - 27.2
     - 24.48 and 2,146.08
     - 10.12 and 3,258.18
   * - ``VDD``
     - 79
     - 1.6
     - 27.2
     - 38.08 and 2,159.68
     - 10.12 and 3,258.18

The chip's met5 grid must meet every strap at both of its ends, on the west and the east edge, where
the straps stop 10.12 um inside the outline. Sign-off fed the block there, 0.8 um
inside each strap end (``signoff/nemesia_ecap.sources.toml``, written by
``scripts/power_sources.tcl``), so the measured drop below holds only for a chip grid that feeds
both ends of all 158 straps.

The twin abuts the south edge in MX, so a strap h above that edge faces the twin's copy of it 2h
away. One chip grid on the 27.2 um pitch meets both blocks only if 2h is a whole number of pitches
for each net. The current flow puts the lowest ``VSS`` strap 27.2 um and the lowest ``VDD`` strap
40.8 um above the south edge (``met5_offset`` of 16.32 um above the core edge). The two lowest
``VSS`` straps are then 54.4 um apart across the joint, which is two pitches, and the two lowest
``VDD`` straps 81.6 um, three pitches. A chip grid with ``VSS`` at whole pitches from the joint and
``VDD`` halfway between them therefore meets every strap of both blocks. ``make check-floorplan``
fails a database on which this does not hold.

The straps of the current flow lie 2.72 um north of those in the table, which are release 1.0's.
The flow's grid stage (``pdn.odb`` of the current flow, built on run 12's floorplan, to be restated
by the release 1.1 run) has 79 straps of each net between the same ends, ``VSS`` from 27.20 to
2,148.80 um and ``VDD`` from 40.80 to 2,162.40 um. In release 1.0 the lowest straps of the two
blocks are 48.96 um apart, 1.8 pitches, and a chip that takes release 1.0 needs the grid in each
block's own phase.

The IR-drop limit is shared between the levels, since their drops add.

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - item
     - value
   * - block limit, from the strap ends to every cell and SRAM pin
     - 3% per rail
   * - measured on ``VDD`` (run 12)
     - 0.363% (6.54 mV)
   * - measured on ``VSS`` (run 12)
     - 0.342% (6.15 mV)
   * - power at the workload (run 12, sign-off's power check)
     - 142.4 mW, of which SRAMs 86.8 mW and clock 21.1 mW, so about 79 mA from 1.80 V per block
   * - SRAM power taken for the drop
     - 6 mW per macro, the specification's figure

The block's share of the chip's budget is the 3% per rail that it was closed to. Run 12 used 0.363%
of it, but a later run may use more, so the chip should hold its own drop up to the strap ends
within its budget less 3%.

Clocks
------

``clk`` enters at the west edge and ``hclk`` at the east edge, each into a ``clkbuf_16`` root buffer
beside its pin. The tree was built at ss. Each SRAM clock pin hangs on the nearest ungated
register leaf of its clock through a buffer of its own. ``clk`` reaches about 8,000 registers (7,967 in run 03's tree
report) and the 12 SRAM clock pins that it uses (the eight delay lines' port 1 is tied off), ``hclk``
about 600 registers (595 in run 02's scan chains).
The two clocks are asynchronous, and the block crosses between them only through its own
synchronizers.

The insertion delay below is the delay from the clock pin to each register and SRAM clock pin, taken
midway between the early and late arrival so that the SDC's equal derates cancel. The chip should
balance its tree to the mean, since the port budgets count from the mean arrival at the block's
registers (below). Both modes give the same delays, because the tree does not depend on
``test_mode`` or ``scan_en``.

.. list-table:: Insertion delay in ns (run 12, ``make clock-report``, final database with its own extraction)
   :header-rows: 1

   * - clock
     - corner
     - registers min, max
     - SRAM pins min, max
     - mean
     - spread
     - worst setup skew
   * - ``clk``
     - ``ss_100C_1v60``
     - 3.750, 5.839
     - 4.833, 5.537
     - 4.787
     - 2.089
     - 3.413
   * - ``clk``
     - ``tt_025C_1v80``
     - 2.097, 3.243
     - 2.757, 3.131
     - 2.694
     - 1.146
     - 2.104
   * - ``clk``
     - ``ff_n40C_1v95``
     - 1.378, 2.123
     - 1.818, 2.064
     - 1.773
     - 0.745
     - 1.520
   * - ``hclk``
     - ``ss_100C_1v60``
     - 2.974, 3.529
     - none
     - 3.137
     - 0.555
     - 2.506
   * - ``hclk``
     - ``tt_025C_1v80``
     - 1.678, 1.990
     - none
     - 1.755
     - 0.312
     - 1.672
   * - ``hclk``
     - ``ff_n40C_1v95``
     - 1.101, 1.299
     - none
     - 1.150
     - 0.198
     - 1.304

The worst skew is as ``report_clock_skew`` gives it, with derates, uncertainty (0.4 ns on ``clk``,
0.6 ns on ``hclk``) and CRPR. The spread comes mostly from the clock-gated branches, which arrive
earliest, and 3,870 hold buffers (run 12; 3,832 in run 11, 4,497 in run 06) make up for it inside
the block. Run 12's tree arrives about 0.22 ns later than run 11's at ss, with the same spread.
The registers on port paths lie closer to the mean: ``clk`` from -0.357 to +0.261 ns and ``hclk``
from -0.163 to +0.393 ns at ss (run 12, the flow's final timing); sign-off's ``clocks`` check,
which holds them within 0.5 and 0.6 ns of the mean, passes on run 12.

Port budgets
------------

The block was closed to these external delays. Each counts from the mean arrival of its clock at
the block's registers, that is from the clock at the pin plus the mean insertion delay above. Every
input is driven by ``sky130_fd_sc_hd__buf_4`` and every port loaded with 20 fF. Setup carries 0.4 ns
of uncertainty on ``clk`` and 0.6 ns on ``hclk``, hold 0.05 ns on both, with 5% derates on cells and
wires and 10% on the SRAMs.

.. list-table:: Mode ``func`` (``constraints/nemesia_ecap.func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - external delay max, min (ns)
     - left inside the block at ss
   * - ``adc_data``, ``adc_ovr`` in
     - ``clk`` (12.5 ns)
     - 5.0, 0.0
     - 7.5 ns to the port registers, no logic before them
   * - ``trig_valid``, ``trig_sync``, ``trig_data`` in
     - ``clk``
     - 8.1, 0.0
     - 4.4 ns to the port registers, no logic before them
   * - ``trig_busy`` out
     - ``clk``
     - 8.1, 0.0
     - 4.4 ns from its register
   * - ``rec_ready`` in
     - ``clk``
     - 5.6, 0.0
     - 6.9 ns to the link output register's and skid buffer's load enables
   * - ``rec_data``, ``rec_valid`` out
     - ``clk``
     - 5.6, 0.0
     - 6.9 ns from their registers
   * - ``rst_n`` in
     - none
     - at most 12.5 ns to the reset synchronizer, no removal check
     - asynchronous
   * - ``hresetn`` in
     - ``hclk``
     - 10.0, 0.0
     - 10 ns to every ``hclk`` flop that it clears, with recovery and removal checked there; at
       most 22.5 ns, with no removal check, to the ``clk`` side's copy of the ``hclk`` running
       flag, whose two stages take the release at any alignment
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata`` in
     - ``hclk`` (20 ns)
     - 10.0, 0.0
     - 10 ns through address-phase decode
   * - ``hreadyout``, ``hresp``, ``hrdata`` out
     - ``hclk``
     - 10.0, 0.0
     - 10 ns, ``hrdata`` through a read mux on the registered address
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - none
     - held at 0 by case analysis, ``scan_out`` held at 0 by ``test_mode``
     - not timed in ``func``

In mode ``shift`` both clocks run at 50 ns, and every port has 10 ns in and out, with the test
ports timed against both clocks (``constraints/nemesia_ecap.shift.sdc``). The paths between ``clk``
and ``hclk`` inside the block are bounded to 12.5 ns each way by ``set_max_delay``, with no hold
check, in both modes.

Sign-off of run 12 gave +1.075 ns of setup at ss (``rec_ready`` into the record buffer against its
budget), +0.762 ns on the ``hrdata`` outputs against theirs, and +0.045 ns of hold at ff over all
paths in ``func``, and +10.629 and +0.045 ns in ``shift`` (run 11: +1.096, +0.856, +0.050).

Resets and start-up
-------------------

Each clock domain has its own reset, and the block needs no order between them.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted
     - released
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - asynchronously
     - at any time, and an internal synchronizer takes the domain out of reset two or three
       ``clk`` cycles after the pin rises
     - 8 ``clk`` cycles and 5 ``hclk`` cycles
   * - ``hresetn``
     - ``hclk``
     - asynchronously
     - synchronously to ``hclk``, as AHB-Lite requires, at most 10 ns after the edge, and a
       transfer in the first cycle after it is served
     - 4 ``hclk`` cycles and 6 ``clk`` cycles

Both clocks must run while either reset is low, since each minimum counts cycles of both. With
both resets high either clock may stop. The other domain goes on, and a configuration or status
transfer finishes once the stopped clock runs again. A reset
of one domain alone leaves the other running (``interface.rst``, Resets).

After ``rst_n`` the block keeps ``trig_busy`` high until the ``clk`` domain is out of reset and has
received its configuration from the register file. That transfer starts only once ``hresetn`` is
high too, and the interface bounds it by 1 us. The bench checks that ``trig_busy`` is high during
``rst_n`` and drives a sync in the first cycle in which it is low; it does not report how many
cycles that takes. The first cycle with
``trig_busy`` low is the first in which the block takes a trigger-bus message, and the block is then
still unsynced. The trigger source must send a sync next, before any trigger, since triggers before
the first sync are refused and counted in ``CNT_UNSYNCED``.

On the digitizer both blocks listen to one trigger bus, so the source must wait until both have
lowered ``trig_busy`` before it sends that first sync, or one block misses it and refuses every
trigger until the next sync. A sync also clears each block's sequence count, which keeps the
sequence numbers of the two blocks equal. A window that opens within D + 6 cycles after the
release of ``rst_n`` records undefined values in its first samples (D is the channel's depth).

Test mode and scan
------------------

Every flop is a muxed-D scan flop on one of eight chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]`` and stays in one clock domain, so it needs no lockup latch.

.. list-table:: Scan chains (runs 06 and 09, ``reports/scan_chains.txt``)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 1,138
   * - 3
     - ``clk``
     - 1,139
   * - 7
     - ``hclk``
     - 595

That makes 8,562 flops. To shift, hold ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and
``hresetn`` high (the flops keep their asynchronous resets, and in test mode ``rst_n`` drives the
``clk`` domain's reset directly, past its synchronizer), and clock ``clk`` and ``hclk`` at up to
20 MHz. Chains 0 to 6 then need 1,139 ``clk`` cycles and chain 7 595 ``hclk`` cycles. With
``scan_en`` high every clock gate is open. ``scan_out`` is gated by ``test_mode`` and stays at 0 in
use.

``make scan-sim`` shifts a 1,267-bit pattern through every chain of the final netlist, and it passed
in run 06. Capture with ``test_mode`` high is not a timed mode of its own, and the repository
contains no ATPG patterns.

SRAM timing view
----------------

The SRAM has only a typical Liberty view (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``).
The flow and sign-off read it at every corner, with 10% derates on its delays instead of the 5% that
the cells get. The flow's copy drops the view's 0.04 ns slew limit on the address and mask pins,
which the SDC holds to 1.0 ns instead.

Every figure on a path into or out of an SRAM is therefore an estimate: the half cycle from the
delay-line and record-buffer read data to their capture registers, setup and hold at the SRAMs'
address, data and enable pins, the read-data pin loads against the view's 27.56 fF (two over it at
ss in run 06, none in run 09), and the 6 mW per SRAM taken for power and IR drop. No port path passes
through an SRAM, since every input ends and every output starts at a register (``interface.rst``,
Conventions), so the block's Liberty views do not rest on the SRAM's delays.

Views and rebuilding
--------------------

Chip integration takes the block from this repository alone. From a clean checkout, with the tools
in the README's Tools section, ``PDK_ROOT`` and ``FLOW_HOME`` set:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff``
     - the whole block from the RTL: synthesis to the final database, GDS, extraction at three RC
       corners and timing in both modes, then ``signoff run`` and the project's own checks (6 h
       16 min with 8 threads to the end of the sign-off in run 11, with three closing rounds;
       5 h 48 min of stages with 12 threads in run 12, with three, over four ``make`` calls)
   * - ``make views``
     - the hand-off views of that database in ``build/nemesia_ecap/views/``, and their read-back
       checks, from the database as it stands, which it never rebuilds
   * - ``make clock-report``
     - the insertion delay table above, in ``build/nemesia_ecap/reports/clock_tree.txt``

.. list-table:: Views in ``build/nemesia_ecap/views/``
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``gds/nemesia_ecap.gds``
     - the layout with fill, with the cells' and SRAMs' GDS merged
   * - LEF
     - ``lef/nemesia_ecap.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` as the met5 straps, obstructions over
       met1 to met4
   * - Liberty
     - ``lib/nemesia_ecap.func.ss_100C_1v60.lib``, ``.func.tt_025C_1v80.lib``,
       ``.func.ff_n40C_1v95.lib``, ``.shift.ss_100C_1v60.lib``
     - timing models, ``func`` at each corner and ``shift`` at ss
   * - netlist
     - ``verilog/nemesia_ecap.v``, ``verilog/nemesia_ecap.supplies.v``
     - Verilog without and with the ``VDD`` and ``VSS`` pins
   * - SPEF
     - ``spef/nemesia_ecap.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics with the kit's max, nominal and min rules, for ss, tt and ff
   * - SDC
     - ``sdc/nemesia_ecap.func.sdc``, ``sdc/nemesia_ecap.shift.sdc``
     - the block's constraints of each mode

The Liberty models carry the SDC's on-chip-variation derates already (5% on cells, 10% on the
SRAM, and 5% on wire delays, which the model takes as each wire's resistance scaled by 1.05 for
late and 0.95 for early paths), so the chip must not derate them again. They are written without the SDC's driving cells
and its 20 fF board load on the inputs, so an input pin's capacitance is the block's own wire and
gate (4 fF on ``rec_ready`` in run 12's model), and the chip's timing supplies its own drivers
and wires.

On run 12's database (``make views`` inside its ``make signoff``) every read-back check passes:
LEF and GDS hold the database's 369 signal pins on the same layers and edges and the 158 met5
straps, each Liberty model times every signal port but those left untimed by the SDC (35 in
``func``, 19 in ``shift``), both netlists link (54,464 instances without fill and taps), and every
loaded net has parasitics. The model at ss against flat timing of the same database, worst setup
slack per interface (ns):

.. list-table::
   :header-rows: 1

   * - interface
     - flat
     - Liberty model
     - difference
   * - ADC inputs
     - 3.889
     - 3.884
     - -0.005
   * - trigger inputs
     - 1.554
     - 1.520
     - -0.034
   * - ``trig_busy``
     - 1.439
     - 1.412
     - -0.026
   * - ``rec_ready``
     - 1.074
     - 1.053
     - -0.021
   * - record link outputs
     - 4.745
     - 4.711
     - -0.034
   * - AHB-Lite inputs
     - 2.613
     - 2.629
     - +0.016
   * - AHB-Lite outputs
     - 0.761
     - 0.743
     - -0.019

``write_timing_model`` sets the SDC's derates aside. The models made up for the cell derates from
the start, but for the 5% derate on wire delays only since run 11: in run 10 the model read the ADC
inputs 52 ps optimistic (3.914 against 3.862 ns on ``adc_data[103]``), and flat timing of run 10
without the wire derate reads 3.926 ns there. Scaling each wire's resistance is close to that
derate but not the same, since it also slows the slew that a wire passes on.

The flow places no buffer beside the input pins, so some pins drive long wires to their first cell.
In run 12 the model gives ``adc_data`` up to 118 fF, ``adc_ovr`` 103 fF and ``haddr`` 45 fF,
against 4 to 8 fF on the trigger, reset, ``rec_ready`` and AHB control inputs. The model's setup
constraints are single values, taken without the board's slow edge into such a load. In run 06
the ``hwdata`` pins reached 185 fF and the AHB-Lite inputs read 103 ps optimistic in the model (58
ps of it at ``hwdata[7]`` itself), so the chip should drive each input for the capacitance that
its model gives. A buffer beside each input pin is still open.
