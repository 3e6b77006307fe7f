Run 13 trials: edge registers and a tree balanced through the clock gates
=========================================================================

Release 1.0's tree (run 12) spread the ``clk`` arrivals over 2.1 ns at ss and bought about 3,900
hold buffers, and its port registers sat inside the channel cluster, so their pins drove the long
wires. These trials tried the release 1.1 placement and tree on run 12's databases, outside
``make`` and with 4 threads each, from the working tree of commits 4132f50 to afa228d as it then
stood. Each figure below is read from the flow's own stage reports of the trial's database.

P1 held the port registers and the SRAM read capture registers at their pins during global
placement (``anchor_edge_registers``), from run 12's grid database. T1 to T5 built the tree with
``balance_clock_tree``:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - tree
     - outcome
   * - T1, T2
     - run 12's
     - first version, one action a group and pass; T2 with ``clkbuf_8`` leaves and no dummy loads
     - stopped in the second pass (EST-0104: ``insert_buffer`` refuses to start while rewired nets
       wait for their estimates); after that fix, eight passes without settling, with the
       target drifting 0.3 ns as the hops loaded the upper tree
   * - T3
     - run 12's
     - late groups tapped once at the level that their lateness asks for, then delay cells by a
       fixed threshold
     - about 40 groups padded and stripped in turn in every late pass
   * - T4
     - P1's
     - as T3
     - as T3; taken through global route
   * - T5
     - P1's
     - delay cells chosen by their measured delay (``clkdlybuf4s25_2`` 0.50 ns, ``clkbuf_2`` 0.18
       to 0.29 ns at ss)
     - settled in seven passes: gates -0.121 to +0.192 ns from their target, inputs -0.329 to
       -0.172, outputs -0.013 to +0.150, SRAMs -0.227 to +0.224 (the late SRAM groups could be
       tapped up only once; three times since)

T6 to T13 then went after the late groups and the slew at their clock pins, each on P1's
placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome at the tree stage
   * - T6
     - ``repair_clock_nets`` at 300 um after the taps
     - 202 repeaters on 76 nets, the trunk among them; target mean 5.5 to 9.0 ns; stopped
   * - T7
     - taps only where the new driver stands within 150 um, no repeaters
     - 34 groups tapped; gates to +0.911, SRAMs to +0.672, inputs +0.114 to +0.390 ns late
   * - T8
     - repeaters on the way to far taps, laid as each tap was made
     - one group tapped: the first repeater left every other arrival to be found again; stopped
   * - T9
     - every tap chosen first, then rewired, then repeaters laid; 6 levels
     - spread 1.063 ns at ss, port registers -0.242 to +0.638 and SRAMs -0.199 to +0.764 ns
       (the balancing's own figures for inputs +0.219 to +0.719 ns); 1.010 ns of slew at ss on a
       gate's clock pin
   * - T11
     - a repeater beside every tapped group, 16 levels
     - spread 0.860 ns at ss; inputs -0.135 to +0.361, SRAMs -0.230 to +0.673 ns; 1,185 and 45
       hold buffers; still 1.226 ns of slew at a gate's clock pin
   * - T12
     - three rounds of taps on the repeaters' measured delay (0.45 ns each)
     - the target moved 5.489, 5.684, 6.089 ns as the taps loaded the upper tree; stopped
   * - T13
     - one round; ``clkbuf_2`` stages in place of ``clkdlybuf4s25_2``
     - spread 0.906 / 0.444 / 0.319 ns at ss / tt / ff, port registers -0.294 to +0.365, SRAMs
       -0.246 to +0.657 ns, 1,300 and 60 hold buffers, ``clk`` setup +1.175 ns; the 1.226 ns of
       slew stayed, on a gate that was never tapped: its net (``delaynet_16_clk``) had taken 19
       repeaters' inputs from the taps
   * - T14
     - as T13, then leaf buffers for every sink left slow or far; three taps a net at most
     - 89 more leaf buffers; the reference mean moved from 5.489 to 6.262 ns and left groups 3.2 ns
       early, beyond what ten passes of ``clkbuf_2`` stages make up; stopped
   * - T15
     - as T13 with three taps a net at most
     - the taps went nearer the root and moved the reference mean from 5.489 to 6.235 ns; groups
       3.2 ns early; stopped

   * - T16
     - as T13, with the taps on one net behind one ``clkbuf_16`` beside its driver
     - the tap buffer and the repeaters (0.42 ns each as measured, against 0.2 ns taken) cost more
       than the taps won: gates to +1.167, inputs +0.449 to +0.997 ns late; slew not read; reverted

The flow stands at T13's rules (commit b0671f5). T13's tree database went on through global route
with release 1.0's antenna repair (``groute.func.clock.txt``, ``groute.func.timing.txt``):

.. list-table::
   :header-rows: 1

   * - T13
     - tree stage
     - global route
   * - ``clk`` spread at ss (ns)
     - 0.906
     - 1.137
   * - port registers from the mean at ss (ns)
     - -0.294 to +0.365
     - -0.314 to +0.690
   * - SRAM clock pins from the mean at ss (ns)
     - -0.246 to +0.657
     - -0.276 to +0.638
   * - worst clock-pin slew at ss, tt (ns)
     - 1.226, 0.776
     - 1.112, 0.699
   * - ``clk`` setup, hold at ff (ns)
     - +1.175, +0.039
     - +1.085, +0.071
   * - diodes (most on one net)
     - -
     - 6,947 (55)

The same tree database went through global route once more with the new antenna repair
(commit d1ee0c7, trial A13): no overflow, 1,378 diodes on 501 nets, 25 at most on one net, which is
a clock net (``clknet_1_0_0_clk``) that the repair leaves alone, ``clk`` setup +1.107 ns and hold
+0.046 ns at ff, spread 1.145 ns at ss and port registers -0.311 to +0.711 ns from the mean.

At global route one port register stands 0.69 ns after the mean, past sign-off's 0.5 ns, so the
drift from the placement estimates to routed wires must be balanced again after global route
before the tree can meet the targets; that step is not written.

Placement (``place.func.timing.txt`` and ``place.net_lengths.txt``):

.. list-table::
   :header-rows: 1

   * - placed database
     - run 12
     - P1
   * - registers held at the edges
     - none
     - 576 SRAM read capture, 194 direct input, 67 output
   * - half perimeter after legalization (m)
     - 2.038
     - 2.086
   * - signal nets over 500 um, over 1,000 um
     - 766, 12
     - 878, 11
   * - ``clk`` and ``hclk`` setup at ss (ns)
     - +2.010, +2.172
     - +2.068, +1.952

Tree stage, ``func`` (``cts.func.clock.txt``, ``cts.func.timing.txt``, hold buffers from the
repair logs, area from the database without taps, fill and decap):

.. list-table::
   :header-rows: 1

   * - tree stage
     - run 12
     - T3
     - T4
     - T5
   * - ``clk`` spread at ss, tt, ff (ns)
     - 2.162, 1.196, 0.768
     - 1.096, 0.583, 0.377
     - 0.972, 0.543, 0.380
     - 0.955, 0.476, 0.308
   * - port registers from the mean at ss (ns)
     - -0.332 to +0.122
     - -0.593 to +0.203
     - -0.545 to +0.219
     - -0.355 to +0.212
   * - SRAM clock pins from the mean at ss (ns)
     - -0.048 to +0.638
     - -0.495 to -0.044
     - -0.489 to +0.233
     - -0.207 to +0.228
   * - hold buffers, functional and shift repair
     - 3,086 and 55
     - 1,066 and 55
     - 1,228 and 50
     - 1,014 and 46
   * - ``clk`` setup at ss (ns)
     - +1.123
     - +1.284
     - +1.202
     - +1.192
   * - clock buffers, dummy loads, delay cells
     - 1,595, 415, 3,086
     - not counted
     - not counted
     - 1,671, 48, 1,109
   * - cell area without taps (um2)
     - 487,837
     - not counted
     - not counted
     - 453,007

T4's database went on through global route with release 1.0's antenna repair: no overflow,
3,285,310 um of wire (run 12: 3,292,093), ``clk`` setup +1.148 ns and hold +0.007 ns at ff, and a
``clk`` spread of 1.160 ns at ss, so the spread grows by about 0.19 ns from the placement estimates
to the global route's. Its port registers read -0.541 to +0.395 ns from the mean, past sign-off's
0.5 ns, which T5's settled balancing was written to prevent. The antenna repair put 6,691 diodes on
927 nets, up to 55 on one net, close to run 12's 7,755 and 55: the diodes need the repair itself
changed, not the tree.

.. figure:: run13_trials_cts.png

   T5's tree database: the channel logic still in one cluster in the band, the held registers
   along the west edge and under and over the SRAM rows.

Not measured in the trials: power (no activity was read before routing), the routed spread, and
anything after global route. The T1 and T2 databases were not kept.
