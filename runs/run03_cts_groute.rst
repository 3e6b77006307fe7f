Run 03: clock tree and global route
===================================

``make THREADS=8 cts groute`` on the placed database of run 02's flow with the scan ports buffered
(commit ba6f2ec). The earlier stages were not rebuilt, since only comments and the later stages'
settings had changed in their inputs. Tree and functional repair took 124 s, shift hold repair 53 s,
global route with antenna repair 214 s, and the checks of both modes at both corners about 6
minutes.

.. image:: run03_congestion.png
   :width: 800

The clock tree is built at the slow corner. The SDC is read again on the built tree, so the port
budgets count from the mean clock arrival, and setup and then hold are repaired at both corners:
3,941 hold buffers in ``func`` and 47 more for the shift paths.

Timing with global-route parasitics (``reports/groute.timing.txt``)::

    scene        group        check       wns_ns      tns_ns violations
    func_slow    clk          setup        0.632       0.000         0
    func_slow    hclk         setup        1.448       0.000         0
    func_slow    asynchronous recovery     3.895       0.000         0
    func_fast    clk          hold         0.001       0.000         0
    func_fast    hclk         hold         0.066       0.000         0
    func_fast    asynchronous removal      0.186       0.000         0
    shift_slow   clk          setup       21.103       0.000         0
    shift_slow   hclk         setup       31.448       0.000         0
    shift_fast   clk          hold         0.001       0.000         0
    shift_fast   hclk         hold         0.066       0.000         0
    shift_fast   asynchronous removal      0.016       0.000         0

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - placed (run 02)
     - after the tree
     - after global route
   * - ``clk`` setup WNS at ss
     - +1.879 ns (ideal clocks)
     - +0.972 ns
     - +0.632 ns
   * - ``hclk`` setup WNS at ss
     - +2.732 ns
     - +2.350 ns
     - +1.448 ns
   * - ``clk`` hold WNS at ff
     - +0.059 ns
     - +0.050 ns
     - +0.001 ns

The worst ``clk`` path is still ``rec_ready`` into the record buffer's block-complete flags
(0.632 ns). ``hclk`` is limited by the register read mux to ``hrdata``.

Global route (``reports/groute.route.txt``): no overflow on any layer, usage 18.2% on met1, 16.5% on
met2, 11.8% on met3 and 6.6% on met4, 3.31 m of wire. ``check_antennas`` found no violation after
repair. The congestion map shows the central cluster of channel logic at or above 90% on met1 and
met2, a hot column under the trigger pins between ``dl1`` and ``dl2``, and the channel between the
two record-buffer SRAMs; the west half of the band is nearly empty.

Clock tree at ss (``reports/groute.func.clock.txt``)::

    clk   func_slow   registers  7967  insertion min 4.290 mean 5.203 max 5.973 ns  spread 1.684 ns
          port registers   469  from mean -0.322 to +0.461 ns
          SRAM clock pins  12  from mean -0.868 to -0.460 ns
    worst clock-pin slew 0.491 ns at channel_slice[4].sample_sync$_DFF_PN0_/CLK

What this leaves open, for the next run:

* The insertion delay of 5.2 ns and the clock-pin slew of 0.49 ns at ss are too large. The tree's
  root sits 0.8 to 1.4 mm from the ``clk`` pin at the west centre and the port net alone has a
  slew of about 1.5 ns, over the SDC's 1.0 ns limit. A root buffer at each clock pin and tighter
  clustering of the gated branches are the fixes to try; sign-off holds clock-pin slew to 150 ps at
  the typical corner, which was not measured here.
* The SRAM clock pins arrive 0.46 to 0.87 ns before the mean of the registers. They hang on the
  nearest leaf, up to 520 um away; each should get its own buffer at the pin.
* Hold at ff is +0.001 ns after global route, so hold needs another repair after routing.
* The placer's central cluster, which a fence or region per channel beside its SRAM would spread.

Not run: detailed routing, extraction, sign-off timing, DRC, LVS, IR drop.
