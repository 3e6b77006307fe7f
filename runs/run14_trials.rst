Run 14 trials: tap repeaters, delay chains and padding after global route
=========================================================================

Trial T13 (runs/run13_trials.rst) left two faults in the balanced tree: a net that took 19 taps drove
a gate's clock pin at 1.226 ns of slew at ss, and at global route a port register stood 0.69 ns after
the mean, past sign-off's 0.5 ns. These trials went after both on trial P1's placement, outside
``make`` and with 4 threads each, from the working tree of commits 37ed0a9 to da29afe as it then
stood, beside the full runs 14 and 15 on the same 15 cores. Each figure is read from the flow's own
stage reports and logs of the trial's database (``cts.func.clock.txt``, ``cts.func.timing.txt``,
``groute.func.clock.txt``, ``groute.func.timing.txt``, ``groute.diodes.txt``) or, for the groups,
from ``balance_clock_tree``'s and ``pad_clock_groups``' lines in the stage log.

The slew came from the taps' wires. A tap's repeater stood beside its group, so the tapped net
carried the whole wire to each repeater: on T13's tree ``delaynet_16_clk``, driven by a
``clkbuf_16``, had 26 loads, 19 of them repeaters up to 500 um away, and every pin on it read 1.23 ns
at ss. From T17 on, a tap further than 60 um also gets a repeater beside the tapped net's driver, so
that the tapped net carries a short stub for each tap.

Tree stage, groups from their targets at ss as ``balance_clock_tree`` left them (offset included in
the target, so a gate's 0 and an input group's -0.25 ns both read 0 here when met):

.. list-table::
   :header-rows: 1

   * - trial
     - change from the one before
     - gates, SRAMs, inputs, outputs from the target mean (ns)
     - taps, delay cells
   * - T17
     - repeater beside the tapped net's driver; 0.3 ns taken a repeater
     - -0.095..+0.610, -0.172..+0.483, -0.338..+0.499, +0.030..+0.330 (ten passes of one cell a
       group left groups 0.75 ns early, and taps chosen on 0.3 ns against 0.438 ns measured left
       gates late)
     - 97, 212
   * - T18
     - a second round of taps
     - -0.095..+0.169, -0.240..+0.211, -0.340..-0.174, +0.062..+0.173
     - 143, 368
   * - T19
     - one round; 0.45 ns taken a repeater, taps 0.1 ns further than the lateness asks, up to four
       delay cells a group and pass
     - -0.092..+0.079, -0.224..-0.090, -0.336..-0.171, -0.011..+0.120
     - 113, 536
   * - T20
     - as T19 with a second round of taps
     - within 0.004 ns of T19's; the second round tapped one group; stopped after the balancing
     - 115, 541
   * - T21
     - as T19, every target taken 0.1 ns earlier (the bias)
     - -0.195..-0.030, -0.324..-0.177, -0.440..-0.282, -0.084..+0.045
     - 117, 638

These ranges are against the mean of the ungated registers that are not port registers; the
clock-tree report below takes the mean of all registers. Tree stage, clock-tree report and timing:

.. list-table::
   :header-rows: 1

   * - tree stage
     - T13
     - T18
     - T19
     - T21
   * - ``clk`` spread at ss, tt, ff (ns)
     - 0.906, 0.444, 0.319
     - 0.863, 0.459, 0.313
     - 0.848, 0.434, 0.301
     - 0.880, 0.481, 0.332
   * - port registers from the mean at ss (ns)
     - -0.294 to +0.365
     - -0.354 to +0.285
     - -0.375 to +0.238
     - -0.395 to +0.157
   * - SRAM clock pins from the mean at ss (ns)
     - -0.246 to +0.657
     - -0.220 to +0.171
     - -0.229 to -0.038
     - -0.273 to -0.116
   * - worst clock-pin slew at ss, tt (ns)
     - 1.226, 0.776
     - 0.186, 0.118
     - 0.186, 0.118
     - 0.186, 0.118
   * - hold buffers, functional and shift repair
     - 1,300 and 60
     - 1,173 and 61
     - 949 and 54
     - 1,148 and 56
   * - ``clk`` setup at ss, hold at ff (ns)
     - +1.175, +0.039
     - +1.294, +0.050
     - +1.247, +0.050
     - +1.301, +0.045

T18 and T19 went on through global route with the new antenna repair and no padding. There the
port register ``trig_busy`` stood at +0.512 ns (T18) and +0.567 ns (T19) from the mean, past
sign-off's 0.5 ns. On T19 it sat at +0.238 ns or less at the tree stage; arrivals read on both
databases put the drift in one stretch of its repeater chain, 560 um long once legalized, whose
stage went from 0.473 to 0.637 ns (slew at its end 0.321 to 0.527 ns): the route goes round what
the placement estimate goes through. Gates reached +0.281 ns and outputs +0.588 ns of their targets.

``pad_clock_groups`` answers this after global route: on the global-route parasitics an early group
gets ``clkbuf_2`` stages and a late one loses the stages in front of it. T19c ran one pass of it on
T19's tree database; T21 ran one pass on its own biased tree. (The flow now runs two passes.)

.. list-table::
   :header-rows: 1

   * - global route
     - T18
     - T19
     - T19c
     - T21
   * - padding
     - none
     - none
     - one pass: 11 early groups padded with 11 cells, 42 late groups lost 48, none left late
     - one pass: 49 early groups padded with 49 cells, 13 late groups lost 16, none left late
   * - groups after it: gates, SRAMs, inputs, outputs (ns)
     - -
     - -0.131..+0.281, -0.298..+0.030, -0.396..+0.227, +0.024..+0.588 (before padding, as read
       by T19c)
     - -0.124..+0.141, -0.219..-0.051, -0.512..-0.176, -0.026..+0.162
     - -0.208..+0.111, -0.263..-0.086, -0.365..-0.180, -0.092..+0.072
   * - ``clk`` spread at ss, tt, ff (ns)
     - 0.945, 0.522, 0.352
     - 0.959, 0.525, 0.343
     - 0.876, 0.472, 0.329
     - 0.741, 0.479, 0.333
   * - port registers from the mean at ss (ns)
     - -0.433 to +0.512
     - -0.391 to +0.567
     - -0.467 to +0.132
     - -0.328 to +0.180
   * - SRAM clock pins from the mean at ss (ns)
     - -0.205 to +0.147
     - -0.295 to +0.115
     - -0.289 to -0.040
     - -0.227 to -0.035
   * - worst clock-pin slew at ss, tt (ns)
     - 0.195, 0.123
     - 0.193, 0.122
     - 0.193, 0.122
     - 0.191, 0.121
   * - ``clk`` setup at ss, hold at ff (ns)
     - +1.263, +0.031
     - +1.216, +0.052
     - +1.157, +0.042
     - +1.261, +0.012
   * - diodes (most on one net)
     - 1,399 (15, ``clknet_1_0_0_clk``)
     - 1,403 (11, the same net)
     - 1,396 (16, the same net)
     - 1,408 (17, ``clk_pin7805``, the root net)

In T19c one input group ended 0.26 ns early after its pass, since the stages taken out in front of
late groups and put in front of early ones did not all have the 0.178 ns taken; the second pass is
for such groups. Clock nets keep their diodes, since the antenna repair leaves them alone: the
tree builder's upper net ``clknet_1_0_0_clk`` took 11 to 16, and in T21 the root net
``clk_pin7805`` took 17, so the per-net target of 10 is missed there. T21's global route gave every
clock figure of the targets table within its target at ss (spread 0.741 ns, port registers -0.328
to +0.180 ns, SRAM clock pins -0.227 to -0.035 ns), but the input band (-0.30 to -0.20 ns) is missed at both
ends: ``adc_data[13]``'s register at -0.328 ns and ``rec_ready``'s ``block_complete[3]`` at
+0.180 ns.

The flow stands at T19's rules with the bias of T21 and two passes of padding (commit da29afe),
which run 15 builds from a clean checkout. Run 14, a clean build of commit b695cd3 (T19's rules, no
padding), was stopped in its global-route stage once T19 had shown trig_busy at +0.567 ns there;
its balancing gave T19's figures to the picosecond (target 5.727 ns, every group range, 113 taps,
536 delay cells) and its hold repair 950 and 53 buffers against T19's 949 and 54, so the flow's own
placement is, as far as these figures show, P1's. Its stage times at 12 threads, with these trials beside it: synthesis 52 s, floorplan and
grid 60 s, global placement 914 s, placement 197 s, tree 652 s, shift repair 89 s.
