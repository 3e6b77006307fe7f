Run 02: first placement of the full design
==========================================

``make place`` on commit 99a8376 with ``WINDOWS = 2``: synthesis, floorplan, power grid, scan
replacement, timing-driven global placement, chain stitching, port buffering, ``repair_design`` and
detailed placement, on 4 threads. Global placement took 719 s, the rest about 4 minutes.

.. image:: run02_place.png
   :width: 800

Floorplan (``reports/floorplan.txt``)::

    die 3268.30 x 2178.72 um (1.5001:1), core 3248.06 x 2156.96 um at (10.12 10.88)
    standard cells 380651 um2 with scan twins, macros 2845385 um2, utilization 46.05%
    north strip 62.54 um, south gap 21.88 um, band 449.30 to 1688.76 um, record buffer gap 59.56 um

The scan-inserted cell area came out at 0.38 mm2, below the plan's 0.48 mm2, so the outline is
smaller than the plan's 3,290 by 2,190 um. The floorplan check passed every item, and the same
check failed on a copy of the database with one south-row macro turned to R0.

Timing after detailed placement (``reports/place.func.timing.txt``), ideal clocks::

    scene        group        check    wns_ns      tns_ns violations
    func_slow    clk          setup     1.879       0.000         0
    func_slow    hclk         setup     2.732       0.000         0
    func_slow    asynchronous setup     5.648       0.000         0
    func_fast    clk          hold      0.059       0.000         0
    func_fast    hclk         hold      0.163       0.000         0
    func_fast    asynchronous hold     -0.121      -0.361         3

Both clocks meet setup at the slow corner with margin, well inside the bar of -0.625 ns for
``clk`` and -1.0 ns for ``hclk``. The worst ``clk`` paths are the ``trig_busy`` output (1.88 ns
left of its 4.0 ns) and ``rec_ready`` into the record buffer's block-complete flags through about
ten gates (2.18 ns). The three asynchronous hold misses are removal checks at the fast corner before
the clock tree and hold repair, which have not run yet. In ``shift`` setup has more than 21 ns.

Scan (``reports/scan_chains.txt``): 8,562 scan flops in seven ``clk`` chains of 1,138 or 1,139 flops
and one ``hclk`` chain of 595, none ending on a synchronizer's first stage.

What the picture shows: the placer pulled most channel logic into one dense cluster in the middle
of the band, between the commit arbiter, the trigger distribution and the channels, rather than
beside each channel's own SRAM. Timing is met, but the cluster's density is the first thing to
watch at global routing, which has not run yet, so congestion and overflow are not known.

Not run: clock tree, global and detailed routing, parasitic extraction, hold repair, sign-off
timing.
