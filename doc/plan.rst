Nemesia-ECAP plan
=================

Nemesia-ECAP takes eight ADC channels at 80 MHz, delays each one in its own SRAM, cuts windows
around trigger events, and packs the windowed samples into CRC-protected records that leave over a
64-bit valid/ready link. It is one flat sky130hd block, ``nemesia_ecap``, with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. What is seen at the ports and registers is in
``interface.rst``. This page explains how the block is built, and derives its sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - domain
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - samples, delay lines, windows, packers, record buffer, link, trigger bus
   * - ``hclk``
     - 20 ns
     - 50 ns
     - AHB-Lite slave and register file

The two clocks are asynchronous. The only paths between them are the configuration and status
handshakes in ``ecap_cfg_cdc`` and each domain's running flag, each behind an ``ecap_sync``.

Each handshake loads a snapshot register in the source domain at a launch and toggles a request.
The destination sees the toggle through its synchronizer, loads its copy from the snapshot through
a clock gate and returns the toggle as the acknowledge. A source reset clears the request, and if
it is asserted during a launch, the snapshot can take bits of registers that are clearing. The
destination must therefore never take a request edge that the source reset made. Each destination
keeps a copy of the source's running flag (``u_hclk_up_sync`` in ``clk``, ``u_clk_up_sync`` in
``hclk``) that the source reset clears at once and that is released through the two stages. The
load is a register of the destination that is set only while that copy is high, so the copy never
reaches a clock gate enable at an arbitrary time. While the copy is low the acknowledge is held at
the request's reset value. The first request after the release is then taken however the two
clocks are aligned, and a transfer that had not begun to load is dropped.

``rst_n`` is asserted asynchronously and released through ``ecap_reset_sync``. ``hresetn`` is used as
delivered, since AHB-Lite releases it synchronously and a master may start a transfer in the first
cycle after it. Its release is timed in both modes as an AHB-Lite input, 0 to 10 ns after the
mean ``hclk`` arrival at the registers, so that every ``hclk`` flop that it clears has a recovery
and a removal check against it and all of them leave reset at the same edge; ``make reset-release``
requires both checks at each such pin. In test mode the ``rst_n`` synchronizer is bypassed. The
running flags need no bypass, since they gate only functional loads and scan reaches their flops.
The other domain's copy of each running flag takes its reset's release at any alignment, so that
path has no removal check and is bounded at 22.5 ns, the 10 ns budget plus one ``clk`` period:
``hresetn``'s in both modes, and ``rst_n``'s in shift, where each reset is an input of its own
clock.

Units
-----

Every unit is one module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``nemesia_ecap``
     - top: port registers for ADC and trigger bus, sample alignment registers, wiring
   * - ``ecap_timebase``
     - central 48-bit time for the late check, sync reload, sequence count
   * - ``ecap_trigger_rx``
     - trigger bus decode, late check, distribution registers per channel group, local time copies,
       ``trig_busy``
   * - ``ecap_channel``
     - one channel: holds the units below
   * - ``ecap_sample_in``
     - pairs two flagged samples into one 32-bit word
   * - ``ecap_delay_line``
     - sample count (write position), output position, port-0 scheduling of the SRAM
   * - ``ecap_window``
     - one window: arm, 48-bit open compare, descriptor, overwrite watch on its start sample
   * - ``ecap_gate``
     - window allocation, retirement at a sync, open order, oldest waiting descriptor to the packer,
       record blocks of the windows that open
   * - ``ecap_packer``
     - reads the window's samples back, marks lost samples, builds labelled 64-bit words, CRC-32,
       the channel's backlog
   * - ``ecap_commit``
     - round-robin grant over the packers, block allocation, record buffer write
   * - ``ecap_record_buffer``
     - two SRAMs as 512 x 64, block completion, in-order release, free count
   * - ``ecap_link_out``
     - read capture, skid buffer, ``rec_*`` port registers
   * - ``ecap_ahb_regs``
     - AHB-Lite slave, registers
   * - ``ecap_cfg_cdc``
     - configuration to ``clk`` and status to ``hclk``
   * - ``ecap_sram_512x32``, ``ecap_clock_gate``, ``ecap_sync``, ``ecap_reset_sync``
     - wrappers for the SRAM macro, the clock gate cell, the synchronizer and the reset synchronizer

Unit boundaries
---------------

Cycle numbers here count from the pin cycle of the input concerned.

Channel inputs from the top:

* ``sample_data[13:0]``, ``sample_ovr``, ``sample_sync``: the sample of pin cycle c, in cycle c + 2.
  ``sample_sync`` is high for the sample of a sync's pin cycle.
* ``dist_arm``, ``dist_time[47:0]``, ``dist_tag[15:0]``, ``dist_seq[31:0]``: a trigger of pin cycle m
  that is synced, not late, and selected by mask and enable for this channel, in cycle m + 3.
* ``dist_sync``: a sync of pin cycle s, in cycle s + 3.
* ``now[47:0]``: the window time. In cycle c it is the time of cycle c, except that after a sync in
  pin cycle s it keeps counting in the old time base up to cycle s + 3 and holds the new one from
  cycle s + 4 on.
* ``cfg_depth[9:0]``, ``cfg_length[11:0]``, ``cfg_envelope``: configuration in the ``clk`` domain.

Channel outputs to the commit arbiter, all from registers:

* ``pk_valid``, ``pk_word[63:0]``: a record word, held until granted.
* ``pk_first``: the word is the first of a block (it carries the label).
* ``pk_index[2:0]``: the word's place in its block.
* ``pk_record_last``, ``pk_truncated``: the word is the record's last, and the record lost samples.
* ``pk_grant`` (input): a one-cycle pulse, from a register in the arbiter, meaning that the word
  presented in this cycle is taken at this edge. The arbiter never grants one packer in two
  consecutive cycles.

Channel status outputs, all from registers: ``ev_no_window`` (one pulse per refused arm),
``ev_retired[2:0]`` (windows retired in the cycle before) and ``lag[10:0]`` (the channel's backlog
in halfwords, 0 when idle, saturating at 2047, and 2047 while the packer sends a lost tail).

A window opens in the cycle in which ``now`` equals its open time. Its first sample is the one of
pin cycle c - D - 4, which reached the channel in cycle c - D - 2.

Data flow
---------

Each channel writes its flagged samples into its delay line, two to a 32-bit word, so port 0 of the
SRAM writes in every second cycle and serves the packer's reads in the other. Port 1 is tied off.
Nothing is read out at the output position itself. The output position is an index, the sample that
entered D + 4 cycles ago, and a window that opens there only records where its start sample is. The
packer then reads the samples back by address, up to two per read. A pair may be read from the cycle
after the write cycle that stored it, and the next write to its word is its overwrite, 1,024 samples
later. Both are judged from the sample count, never from the depth, so a depth written while a window
is open or waiting changes nothing for that window. Its first sample is D + 4 samples old at the
opening, so the packer can trail the opening by up to about 1024 - D - 4 samples before a sample is
overwritten.

Triggers and syncs pass one pipeline in bus order: a port register at the north edge, a central
stage with the late check and the sequence count, and a distribution register for each group of
four channels, which delivers them to the channels in the third cycle after the pin cycle. The window
time ``now`` is kept as one counter copy per channel group, next to its windows, and a sync reloads
each copy when it passes that group's distribution register. Because a sync and the triggers ahead
of it reach the windows in bus order, the windows of those triggers are still in the old time base
when the sync retires them, and the triggers behind it are judged in the new one.

Each packer builds the halfword stream of one record at a time (header, samples, trailer, padding),
puts a label at the start of every 64-byte block and offers 64-bit words to the commit arbiter. The
arbiter grants one word per cycle round-robin, allocates record-buffer blocks in grant order, and
writes the word through a register next to the two record-buffer SRAMs. The link reader releases
blocks strictly in allocation order, once complete.

Sizes and margins
-----------------

The macro is 683.1 by 416.54 um (0.2845 mm2), so the ten SRAMs take 2.845 mm2. The floorplan rule
is 46% utilization, defined as the standard-cell area of the scan-inserted netlist, before taps,
clock tree and repair buffers, plus the macro area, over the core area. With about 0.48 mm2 of cells
the core is (0.48 + 2.845) / 0.46 = 7.23 mm2, which at 1.5:1 is 3,290 by 2,195 um. The outline was
computed from each synthesis until RTL freeze and has been fixed since (RTL freeze, below).

In height the core holds the 60 um trigger strip, the north macro row (416.5 um), the central band,
the south row and a 20 um margin below it, which leaves a band of about 1,280 um. In width a row
of four macros with 60 um gaps is 2,912 um, and with the 60 um west strip it leaves about 320 um at
the east edge for the link registers and the AHB slave. The record buffer pair (833 um tall) stands
in the band's east end under the last macro of each row.

Timing budgets at ``ss_100C_1v60``, from the locked port delays:

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - left after uncertainty
   * - trigger bus to its port register
     - 12.5 - 8.1 = 4.4 ns
     - 4.0 ns
   * - ``trig_busy`` from its register
     - 4.4 ns
     - 4.0 ns
   * - ADC inputs to their port registers
     - 12.5 - 5.0 = 7.5 ns
     - 7.1 ns
   * - ``rec_ready`` to the link load enables, ``rec_data`` and ``rec_valid`` out
     - 12.5 - 5.6 = 6.9 ns
     - 6.5 ns
   * - AHB-Lite inputs and outputs
     - 20 - 10 = 10 ns
     - 9.4 ns
   * - SRAM read data to its capture register
     - 6.25 ns less up to 0.53 ns of macro delay, with 10% derate
     - about 5.2 ns

The SRAM gives read data after the falling edge of its clock, so its capture register sits at the
macro's pins with no logic in front. The SRAM view is typical only, so the SDC derates it by 10%
in place of the 5% that the cells get.

Lossless envelope
-----------------

When one trigger opens a window of L samples on all eight channels, every packer has a record to
build and the arbiter gives each one word in eight cycles. A block carries 31 halfwords of the
record and a label, so a packer commits 31 halfwords in 64 cycles: two cycles per sample and two
more per block. Sample i is read shortly before its word is committed, about 2i + 16 cycles after
the window opened, and is then D + 4 + i plus a few cycles old. It survives if it is read before
its place in the 1,024-sample delay line is written again, so the last sample bounds the window:

    D + 4 + L + 2 * ceil((L + 12) / 31) + C <= 1024

The constant C covers the header, the read-ahead of the packer and the grant phase. Sweeping the
depth with all eight channels triggered at once (``make envelope-sweep`` at commits 23cce81 and
27841b4, which agree, RTL with Verilator, AHB seed 1) gives the smallest lossless C as 7 for L = 16, 5 for L = 64 and 200,
and 7 for L = 512:

=====  =======================  ===
L      largest lossless depth   C
=====  =======================  ===
16     995                      7
64     945                      5
200    801                      5
512    467                      7
=====  =======================  ===

The sweep runs 33 depths for each length, from C = 0 (depth 1000 for L = 16) down, and every
depth below the largest lossless one was lossless too. Other AHB seeds were not swept. The specification takes C = 8, and
the bench run ``envelope`` triggers all eight channels at that edge for L = 512 and L = 16 with no
sample allowed to be lost. At the workload's L = 512 the edge is D = 466, and D = 600 loses the
tail of every record, as the design review found.

The bound assumes idle packers at the opening. A packer that still has B halfwords to send when a
window opens starts the new record only after them. With all eight channels busy it sends one
halfword every two cycles, so the delay is 2B cycles and 2B joins the left-hand side (B alone when its
channel is the only one active). ``trig_busy`` compares each channel's backlog B with
``BUSY_CFG.lag``. Setting the threshold to half the envelope's margin,
(1024 - D - 4 - L - 2 * ceil((L + 12) / 31) - C) / 2, makes ``trig_busy`` rise whenever one more
window on a busy channel could lose samples.

The backlog counts halfwords still to be sent, not samples still to be read. The next record starts
only after the last halfword of the one before, and that record's labels, trailer and padding delay
it just as its samples do. A 512-sample record with 105 samples still unread has about 120 halfwords
to go, 30 cycles more than a count of samples gives and more than the constant C covers. For the
same reason a lost tail counts in full, because every lost sample is still sent as 0xC000 in its own
slot. While a tail is being lost the channel is already outside its envelope, so ``lag`` then reads
full scale and ``trig_busy`` stays high whatever the threshold.

The backlog is one counter per channel in the packer. In the cycle after a window opens it gains 32
halfwords for each block of the record, and it loses one for each halfword that the packer emits,
lost samples and padding included, so it returns to exactly 0 when the last record is out. The gate
registers the blocks of the configured length, ceil((L + 12) / 31) = floor((L + 42) / 31), beside
the length itself. It divides by 31 without a divider: with x = L + 42, floor(x / 31) is
x / 32 + s / 32 + (1 when (s / 32 + s mod 32) >= 31), where s = x / 32 + x mod 32 and every division
is a shift. This is exact for every length up to 4,095. Windows that open in the same cycle add their
blocks together.

The status flag uses D + L + L / 16 + 40 > 1024, which is
stricter than the bound for every length up to 4,095.

Floorplan
---------

The floorplan script builds the outline fixed at RTL freeze (below) and places every macro and
pin group in it by query, from the data flow. Run 02 of ``runs/`` was the first to build it.

* The eight delay-line SRAMs stand in two rows of four, 60 um apart: the north row (channels 0 to
  3) in R0 under a 62.5 um trigger strip, the south row (channels 4 to 7) in MX 21.9 um above the
  core edge, so the tied-off port-1 pins that face south can still be reached. Each row's port-0
  pins face the central band, which is 1,239 um tall (strip, offset and band as built in run 02).
* The record buffer pair stands at the east end of the band, ``rb0`` in R0 above ``rb1`` in MX, 60 um
  apart, so both write ports face the channel between them.
* Each macro's top edge is 0.8 um above a multiple of 6.9 um, which routed cleanly for these SRAMs
  on sky130hd, and each has a 10 um halo kept free of standard cells.
* Pins: ADC inputs on the west edge in channel order beside their rows, ``clk`` and ``rst_n`` at the
  west centre, the trigger bus centred on the north edge, the record link, AHB-Lite and ``hclk`` on
  the east edge with the test ports at its south end. The south edge has no pins.
* The grid has met1 rails, met4 vertical straps and met5 horizontal straps, with block pins
  ``VDD`` and ``VSS`` on met5. The met5 straps cross every SRAM and join its met4 ``vccd1`` and
  ``vssd1`` rings.

Placement
---------

Global placement is timing driven at a target density of 0.55, and the repair that follows buffers
every wire over 1 mm. In run 06 it packed nearly all channel logic into one cluster of about 1,200
by 700 um in the middle of the band, up to about 1 mm from the outer delay lines. Run 06's placed
database has 656 signal nets over 500 um of half perimeter, 25 of them on an SRAM pin and 14 on a
port.

``flow/nemesia_ecap/regions.tcl`` places by the data flow instead, for global placement only. Each
unit's cells are grouped and held in a region beside the macro or pins that they serve:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - region
   * - channel 0 to 3
     - the channel's unit
     - a band 280 um deep under its SRAM, as wide as the SRAM and halo; channel 3 steps down beside
       the record buffer
   * - channel 4 to 7
     - the channel's unit
     - a band above its SRAM; channel 7 steps up beside the record buffer
   * - record
     - commit arbiter, record buffer, link output
     - a column 200 um wide west of rb0 and rb1, and the east strip up to the link pins
   * - AHB
     - AHB slave and configuration crossing
     - east of channel 3's SRAM, and the east strip by the AHB pins
   * - ADC
     - ADC port registers
     - a strip 100 um wide along the west edge of the band
   * - free
     - trigger port registers, trigger receiver, timebase, reset synchronizer
     - none, so that they settle between the groups they feed

After flat synthesis only registers keep their unit's name, so an unnamed cell joins the group that
three quarters of its labelled neighbours share, over nets of up to 32 loads, repeated until no cell
changes. Logic between two units stays free. The regions are removed before repair, so that
buffers, the clock tree and the legalizer are not fenced. The global placer counts the soft
blockages between the SRAMs (about 0.1 mm2 in run 08) as fixed area inside every region, so each
region holds that much more than its cells.

The regions are switched off (``place_regions``). In the run 08 trial they placed as intended, but
the half perimeter of all nets rose from 1.74 m (run 06) to 3.79 m, timing-driven placement stopped
in the resizer (RSZ-2008, on a grant from the commit arbiter to a far packer), and the repair after
placement had not finished after 27 minutes with the 1 mm wire limit (run 06: 104 s). Holding
only the sample input and delay line by each SRAM (the second run 08 trial) let timing-driven
placement run through, but the packers and windows stayed in the middle, and the placed database
had more long nets (863 over 500 um, against 766 in run 09 without regions) and less setup slack
(0.947 and 0.993 ns for ``clk`` and ``hclk``, against 2.010 and 2.172 ns in run 09). What pulls the
channel logic to the middle is its wiring to the shared units, so spreading it needs those buses
pipelined per channel group, an RTL change that no report has called for yet.

Edge registers
~~~~~~~~~~~~~~

Left free, the port registers went into the channel cluster, so their pins drove the long wires
(up to 118 fF on ``adc_data`` in run 12), and the SRAMs' read capture registers, which have half a
cycle from the SRAM's falling-edge read, went with the packers. During global placement the flow
now holds both kinds at their pins (``anchor_edge_registers`` in ``flow/lib/place.tcl``,
``place_anchor_registers``), as FIRM instances 2 um inside the core edge or outside the macro's
halo, and releases them for legalization afterwards:

.. list-table::
   :header-rows: 1

   * - kind
     - found by
     - registers
   * - SRAM read capture
     - D pin on a net that an SRAM output drives
     - 576 (the ``entry0`` and ``entry1`` registers of each packer, and the link's read registers)
   * - direct input
     - D pin that an input port reaches through buffers only
     - 194
   * - output
     - Q pin that reaches an output port through buffers only
     - 67

On run 12's grid, outside ``make`` with 4 threads (trial P1), the placed database had 2.086 m of
half perimeter against 2.038 m in run 12, 878 signal nets over 500 um against 766 and 11 over
1,000 um against 12, and ``clk`` setup +2.068 ns against +2.010 ns at ss. The channel cluster
stays in the middle of the band, so a held register moves a long wire from one side of it to the
other, as finding 15 of the review foresaw. Which channels should move towards their SRAMs is
taken up under Power by net group, below.

Power by net group
------------------

Sign-off puts release 1.0 at 142.4 mW at the workload (run 12). Of this, 60 mW is the SRAM
specification's figure for the ten macros, and 82.4 mW is what OpenSTA finds in the instances, made
up of 58.2 mW internal, 24.0 mW switching and 0.2 mW leakage power. The SRAM macros take 26.5 mW of
the internal power, the flops 15.5 mW, the clock tree buffers and gates 9.3 mW, the other buffers
3.1 mW, the logic 2.4 mW and the hold buffers 1.3 mW.

The switching power belongs to the nets. We charge each net with its driver's switching power and
group the nets by their place in the data flow. A bus keeps the nets of the buffers and inverters
along it, so a long wire counts in full whichever repeater drives it. The ADC samples, for example,
run from the port registers through each channel's alignment register to its pairing registers, and
the trigger distribution runs from the trigger pins through the port registers, the central stage
and the group registers to the windows. The toggle rate is given in million transitions per second.

.. list-table:: Switching power by net group, run 12 (release 1.0)
   :header-rows: 1

   * - group
     - nets
     - routed length (mm)
     - mean toggle rate (M/s)
     - switching (mW)
   * - clock network
     - 1,606
     - 239.7
     - 74.6
     - 10.35
   * - SRAM write buses, eight delay lines
     - 1,029
     - 98.3
     - 26.0
     - 1.15
   * - SRAM read buses, eight delay lines
     - 982
     - 45.3
     - 13.0
     - 0.27
   * - ADC pins to port registers
     - 443
     - 135.7
     - 44.0
     - 1.39
   * - ADC samples, port registers to channels
     - 430
     - 81.9
     - 41.9
     - 0.98
   * - trigger distribution, pins to windows
     - 1,899
     - 256.6
     - 21.3
     - 2.40
   * - commit trunk, packers to record buffer
     - 988
     - 65.2
     - 8.5
     - 0.50
   * - record buffer read and link output
     - 993
     - 99.9
     - 48.5
     - 1.97
   * - AHB and configuration
     - 2,174
     - 210.7
     - 0.07
     - 0.00
   * - inside the channels
     - 26,781
     - 1,008.8
     - 6.7
     - 4.34
   * - rest
     - 9,019
     - 367.8
     - 4.1
     - 0.66
   * - all nets
     - 46,344
     - 2,609.8
     -
     - 24.01

The nets driven straight from an input pin are counted in the nets and lengths, but their 0.54 mW
(0.41 mW of it on the ADC pins) comes from the board's drivers and is not part of the 24.01 mW.

The clock network is the largest group, with 10.35 mW of switching and another 9.3 mW inside its
cells. The ADC inputs cost 2.4 mW together, since the workload's samples toggle at 44 M/s a bit. In
run 12 the port registers of channels 2, 3, 6 and 7 were placed 1.4 to 2.3 mm east of the west edge,
so those pins drive 25 to 38 mm of wire per channel through repair buffers. The trigger distribution
costs 2.4 mW although triggers are rare. The workload drives random data on ``trig_data`` between
messages, and the port, central stage and group registers take the bus in every cycle, so the 48
time and 16 tag bits toggle at about 40 M/s each all the way to the windows of all eight channels.
Holding those registers between messages would be an RTL change. Most of the record buffer's group
(1.5 mW on 60 mm of wire) is its read data, which leaves from the top of ``rb0`` and the bottom of
``rb1`` and runs around the macros to the link registers between and east of them. The read buses of
the delay lines cost little (0.27 mW), since the read data toggles at 13 M/s on average and runs
about 180 um a bit to its capture registers. The channels' own logic spends 0.44 to 0.66 mW each.

Release 1.1 places each channel's logic as a whole, either (a) beside its own SRAM or (b) in the
band, and chooses per channel from the workload's toggle rate times each bus's floorplan length. The
second table makes that comparison for the five buses between a channel and the rest of the block.
In (a) the channel is taken at the centroid of its delay line's port-0 pins, on the edge that faces
the band. In (b) it is taken at the centroid of its cells in run 12's final database, which is where
release 1.0 put it. Every bit then runs Manhattan from that point to its own far end, which is its
ADC pin on the west edge (the port registers stand at the pins in release 1.1), its SRAM pin, its
group's distribution register or the arbiter at the west mouth of the channel between ``rb0`` and
``rb1``. Each group register serves four channels, so in (a) it is taken at the centre of its four
channels' pin edges and in (b) where run 12 placed it. Each bit costs its toggle rate times its
length times 0.171 fF/um times half the square of the 1.8 V supply. The 0.171 fF/um is the average
extracted wire capacitance per routed um over run 12's signal nets, which we use in place of the
usual 0.2 fF/um for met1 to met4. Pin loads are equal in both placements and are left out.

.. list-table:: Channel bus power, (a) beside its SRAM / (b) in the band, in mW, by arithmetic on run 12's floorplan
   :header-rows: 1

   * - channel
     - ADC samples in, 15 bits at 44.1 M/s
     - SRAM write and read, 43 bits at 26.6 M/s and 32 at 16 to 20 M/s
     - trigger distribution, 146 bits at 18.6 M/s
     - commit trunk, 72 bits at 4.3 M/s
     - total
     - less power
   * - 0
     - 0.07 / 0.28
     - 0.08 / 0.66
     - 0.84 / 0.26
     - 0.24 / 0.13
     - 1.24 / 1.33
     - (a), by 0.09
   * - 1
     - 0.24 / 0.25
     - 0.08 / 0.29
     - 0.28 / 0.19
     - 0.18 / 0.13
     - 0.77 / 0.86
     - (a), by 0.09
   * - 2
     - 0.40 / 0.39
     - 0.08 / 0.18
     - 0.28 / 0.27
     - 0.11 / 0.09
     - 0.87 / 0.92
     - (a), by 0.05
   * - 3
     - 0.56 / 0.44
     - 0.08 / 0.30
     - 0.84 / 0.39
     - 0.06 / 0.07
     - 1.54 / 1.19
     - (b), by 0.34
   * - 4
     - 0.16 / 0.26
     - 0.08 / 0.81
     - 0.84 / 0.34
     - 0.24 / 0.10
     - 1.32 / 1.51
     - (a), by 0.19
   * - 5
     - 0.27 / 0.30
     - 0.08 / 0.50
     - 0.28 / 0.26
     - 0.18 / 0.09
     - 0.80 / 1.16
     - (a), by 0.36
   * - 6
     - 0.37 / 0.40
     - 0.08 / 0.34
     - 0.28 / 0.43
     - 0.11 / 0.06
     - 0.85 / 1.23
     - (a), by 0.39
   * - 7
     - 0.48 / 0.47
     - 0.08 / 0.49
     - 0.84 / 0.53
     - 0.06 / 0.04
     - 1.46 / 1.53
     - (a), by 0.06
   * - all
     - 2.55 / 2.79
     - 0.63 / 3.57
     - 4.48 / 2.67
     - 1.19 / 0.70
     - 8.85 / 9.74
     - 8.50 with this choice

Seven channels cost less beside their SRAM and channel 3 costs less in the band. Beside its SRAM a
channel saves on its SRAM buses (about 140 um a bit against 260 to 1,750 um) and, west of the
cluster, on its ADC samples. It pays on the trigger distribution, because one group register then
serves four channels spread 2.2 mm along the row, and for the outer channels 0, 3, 4 and 7 that
branch is 1,115 um a bit against 350 to 710 um in the band. The trigger distribution alone decides
channel 3, which without it would also be cheaper beside its SRAM (0.70 against 0.80 mW). The
margins of channels 0, 1, 2 and 7 are under 0.1 mW, which is finer than this model can resolve.

The model puts each channel at one point and gives every bit a wire of its own, so it compares the
two placements rather than predicting routed power. For the same groups run 12's routed nets draw
6.7 mW in the first table, central trigger stages and record buffer writes included, against 9.74 mW
in column (b).

Some hops are long in either placement and run register to register, so they are buffered rather
than moved. The ADC samples of channels 2, 3, 6 and 7 cross 2,040 to 3,050 um a bit from the port
registers at the west pins to the channel's alignment register, with no stage between them in the
frozen RTL. The trigger distribution runs 250 to 1,115 um a bit from a group register to the
windows, after about 590 um from the north port registers to the central stage (run 12). The record
buffer's read data is fixed by the orientation of its two macros.

The first table and the internal power are read from the tools. ``scripts/power_groups.tcl`` runs
OpenSTA on run 12's final database with its typical extraction, the clocks and board drivers of the
functional SDC and the workload activity of run 12's sign-off, and takes routed lengths from OpenDB.
It reads the SRAM Liberty without the clock-to-output arcs of ``dout0`` and ``dout1``, because
OpenSTA carries no annotated activity across them and would leave the read data idle. It gives the
same 82.36 mW of instance power as sign-off's own power table. The second table is arithmetic on run
12's floorplan, with macro, pin and cell positions read from the same database and the toggle rates
from the same activity.

The choice of a placement per channel is not in the flow yet. Release 1.1's flow holds only the
edge registers (Placement), and the channel logic still gathers in the band as in column (b). By
this table the whole choice is worth about 1.2 mW of the 4.4 mW that release 1.1 must save, against
about 20 mW in the clock network, so the clock tree comes first. ``make power-groups`` gives both
tables for any final database once sign-off has written its activity.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Run 18's final database reads 143.06 mW at the workload against the goal of 138.0 mW, and
``make power-groups`` on it puts 26.51 mW in the ten SRAMs' internal power. The macro's Liberty
view gives each clock pin a scalar energy of 13.808 pJ for each rising and each falling edge under
every ``when`` condition, chip select high or low, so a clock pin that toggles at 80 MHz costs
13.808 pJ x 2 x 80 MHz = 2.209 mW whether its port is selected or not; twelve pins toggle (each
delay line's ``clk0``, both pins of each record-buffer SRAM), 12 x 2.209 = 26.51 mW, all of the
Liberty figure. Sign-off's workload activity of run 18 holds each delay line's ``csb0`` high (port
idle) 28.2% of the time and each record-buffer SRAM's ``csb0`` and ``csb1`` 7.8% of it. Clock edges
that reach an idle port do nothing at its pins but let its read data go undefined, so dropping them
saves 8 x 2.209 x 0.282 + 4 x 2.209 x 0.078 = 4.98 + 0.69 = 5.67 mW, for about 137.4 mW, a margin
of 0.6 mW that is about the spread of runs 16 to 18 (143.70, 143.13 and 143.06 mW). Run 19 measured
the SRAMs 5.675 mW lower, as estimated, and the clock network 0.73 mW higher (the twelve gates at
about 11 uW each, and more ``clkbuf_16``), for 138.04 mW.

The RTL change (after the freeze below, with this report as its reason): ``ecap_sram_512x32`` puts
an ``ecap_clock_gate`` in front of each used clock pin, with its test enable on ``scan_en`` as every
other gate of the block, so shift mode clocks the macros every cycle as release 1.0 did. A port's
enable is high in every cycle in which its chip select is low: ``~sram_csb`` for a delay line
(from registers), ``write_valid`` for port 0 of the record buffer (a register) and ``block_ready``
for its port 1, which is high in every cycle that reads and comes from registers, where
``read_enable`` would bring the ``rec_ready`` pin to the gate's enable with 0.68 ns less room than
the macro's own ``csb1`` check (0.338 ns of gate delay and 0.445 ns of gate setup at ss, against
0.103 ns of macro setup). Each consumer of the read data captures it only in the cycle after its
read, so holding ``dout`` over idle cycles, where the kit's model let it go X, changes no port's
cycle behaviour; the locked bench passes unchanged on the new RTL. The flow keeps a gated SRAM
clock pin on the registers' tree and balances it at its gate's clock pin with the SRAM offset
(``flow/lib/clock.tcl``, ``flow/nemesia_ecap/cts.tcl``). The change was reviewed before it was
written (Design review, row 42 onwards).

RTL freeze
----------

The RTL was frozen at commit ba65f07. The SRAM clock gating above and the repairs that the README
lists have changed it since, and its netlist stays within half a point of 46% on the fixed core.
The outline comes from the frozen RTL's netlist (``WINDOWS = 2``): 380,651 um2 of standard cells
with every flop at its scan twin's area, plus 2,845,385 um2 of macros, at 46% utilization and 1.5:1 gives a die of 3,268.30 by
2,178.72 um (7.121 mm2) and a core of 3,248.06 by 2,156.96 um. The core's corner at (10.12, 10.88)
um is the first site and row boundary at least 10 um inside the die. These figures are written into the
flow settings (``die_outline`` and ``core_outline`` in ``flow/nemesia_ecap/setup.tcl``), and the
floorplan script builds them whatever netlist it reads.

After the freeze, every RTL change needs a reason from a report, a review or a failing test. The
floorplan check (``make check-floorplan``) takes the new netlist's standard cells, counted as
above, and the macros on the fixed core, and fails if they are more than half a point from 46%. It
also fails if the database's die or core differs from the fixed figures by one database unit. The
outline is computed again only for a change that fails the first of these.

Clock structure
---------------

``clk`` enters at the west centre and feeds the port registers on the west, north and east edges,
the twelve SRAM clock pins (``clk0`` of each delay line, ``clk0`` and ``clk1`` of each
record-buffer SRAM) and the channel logic in the band. The clock gates (``ecap_clock_gate``) sit in
front of the window banks, the configuration shadows and the packer staging registers, with
their test enable on ``scan_en``. ``hclk`` serves only the AHB slave, the register file and the
``hclk`` half of the crossings, all in the east strip. The tree is built at the slow corner, with the
SRAM clock pins and the port registers balanced against the rest, and the SDC is read again after
the tree so that the port budgets count from the built clock arrival.

Every clock cell comes from two lists that ``scripts/make_cell_lists.tcl`` writes from the kit,
removing cells with a stated reason. The tree list (``flow/cells/clock_buffers.txt``) holds
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, since the smaller sizes give more than 150 ps of slew
at tt into 30 fF, less than one leaf cluster's load. The delay list
(``flow/cells/clock_delay_cells.txt``) holds ``clkbuf_2`` to ``clkbuf_16`` for the delay stages and
the trim sizes, which drive one cell or a few nearby clock pins, and leaves out ``clkbuf_1`` (see
the routed trim below). The flow picks a cell by the drive in its name, which the generator checks
against each cell's output max_capacitance at tt: the strongest tree buffer at each root, the next
one down for leaves and repeaters, and the weakest delay cell for the delay stages.

As built (``flow/lib/clock.tcl``): the SRAM clock pins are taken off the tree while it is built and
then hung on the nearest register leaf of their clock, each through a buffer of its own beside the
pin, and through a second one beside the leaf's driver where the pin is more than 80 um from it. A
root buffer stands at each clock pin, so the port's own driver sees a short net. Registers and
clock gates more than 80 um from their leaf driver, or with more than 0.18 ns of clock-pin slew at
the slow corner, get leaf buffers in groups within 50 um. In run 09 this gave ``clk`` an insertion
delay of 3.76 to 5.85 ns at ss, with port registers within -0.42 to +0.19 ns of the mean, SRAM
clock pins within -0.23 to +0.35 ns and 123 ps of clock-pin slew at the typical corner (run 06:
3.6 to 5.4 ns and 131 ps). The spread of 2.08 ns (2.09 ns in run 10, 1.81 ns in run 06) comes
mostly from the clock-gated branches, which the tree builder balances only coarsely (in run 04's
tree after repair, 0.57 ns among the ungated registers and 1.86 ns among the gated ones), and costs
3,816 hold buffers in run 09 (3,877 in run 10). The tree builder's level balancing
(``-balance_levels``) is obsolete in this tool version and changed nothing in the run 08 trial, so
balancing the gated branches needs a tree built above the gates, which is still open.

Run 11's final database at ss shows where the balance is lost. Its 2,993 ungated registers lie
within 4.135 to 5.286 ns, while the means of the 91 gated branches range from 3.579 to 5.364 ns.
Below each gate the branch adds 0.76 to 1.68 ns, which hardly varies with the branch's mean
(correlation 0.02), but the gates' own ``CLK`` pins are reached between 2.155 and 4.440 ns
(correlation 0.90 with the branch's mean). The tree builder drives the 91 gates from a tree of
their own ("for macros" in its log), three levels deep with 2.6 mm of wire to the average gate,
and that long, shallow tree is where the spread comes from. A fix must give each gate an arrival
of the registers' mean less its own branch delay, either by clustering the gates into a deeper tree
or by hanging each gate on a register-tree buffer of the right depth after the tree is built, as
is done for the SRAM clock pins. The counts come from a one-off OpenSTA script on that database
(one corner, ``func``), not from a flow report.

Run 11's figures also size the two halves of such a fix. Against the ungated registers' mean of
4.521 ns, the mean of 48 of the 91 gated branches is earlier and that of 43 later. Delay alone, in front of each
early gate (0.274 ns on average, 0.941 ns at most), would bring every early branch's mean to the
ungated mean and cut the spread over all registers from 2.085 to 1.503 ns, by arithmetic on those
arrivals with nothing rebuilt. The rest of the spread is in the late branches, whose registers
reach 5.638 ns against 5.286 ns for the latest ungated one, and only an earlier tap for their gates
removes it.

A first version of the delay half, ``balance_clock_gates``, was tried on run 12's placed database
outside ``make`` (trial G, 12 threads). It put a ``clkdlybuf4s25_2`` or a ``clkbuf_4`` in front of
each gate whose branch was early, and at the tree stage, read by the flow's tree-stage report in
``func`` at ss:

.. list-table::
   :header-rows: 1

   * - tree stage
     - run 12
     - trial G
   * - ``clk`` insertion min, mean, max (ns)
     - 3.821, 5.019, 5.983
     - 4.627, 5.104, 5.983
   * - spread (ns)
     - 2.162
     - 1.356
   * - port registers from the mean (ns)
     - -0.332 to +0.122
     - -0.418 to +0.037
   * - hold buffers, functional and shift repair
     - 3,086 and 55
     - 1,963 and 59
   * - ``clk`` setup slack (ns)
     - +1.123
     - +1.026

Taken through global route it gave no overflow, ``clk`` setup +0.958 ns against +1.110 ns, a spread
of 1.304 against 1.953 ns at ss, and port registers -0.400 to +0.009 ns from the mean against
-0.287 to +0.097 ns. The port registers are ungated and among the earliest sinks, so raising the
early branches alone moved the mean away from them. That version was replaced by the balancing
below, which sets the port registers and the SRAM clock pins as well and taps the late gates
earlier.

Balancing through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``balance_clock_tree`` (``flow/lib/clock.tcl``) runs in the tree stage after the SDC is read on
the built tree. It sets groups of sinks to a target arrival, each behind one driver:

.. list-table::
   :header-rows: 1

   * - group
     - driver
     - target against the ungated registers' mean at ss
   * - the registers below one clock gate (91 gates)
     - the gate
     - 0, or the offset of the port registers below it
   * - direct input registers, those whose D pin an input port reaches through buffers only
     - a leaf buffer of their own per leaf net
     - -0.25 ns
   * - output registers, those whose Q pin reaches an output port through buffers only
     - a leaf buffer of their own per leaf net
     - +0.08 ns
   * - each SRAM clock pin
     - its own leaf buffer
     - -0.15 ns

The reference is the mean late arrival at ss of the ungated registers that are not port registers.
At the tree stage every target is taken 0.1 ns earlier than the table says (the bias), for the
reason given under the padding below. A late group is first tapped at the nearest level of its
branch, up to 16 levels, whose arrival is at least 0.1 ns earlier than the group needs, read at that
level's buffer input. The tap is then reached through ``clkbuf_8`` repeaters: one beside the group,
and for a tap more than 60 um away one beside the tapped net's driver and one more for each 500 um,
so that each tap hangs a short stub on the tapped net; their delay (taken as 0.45 ns each) counts
against the level's arrival when the level is chosen. Every tap is chosen on the tree as built, the
rewiring follows, and buffers left without loads are removed. Early groups then get chains of
``clkbuf_2`` stages in front of their driver, up to four a group and pass, as many as the error
takes at the stage delay measured on the stages already placed, so that no group is padded and
stripped in turn. A group that ends late loses its own stage, or is tapped one level further up
within 150 um, three times at most. The passes end when no group is outside 0.08 ns of its target,
or after ten.

After global route (``pad_clock_groups``, run twice) the groups are read again on the global-route
parasitics against the same targets without the bias: an early group gets as many ``clkbuf_2``
stages as its error takes at 0.178 ns each, and a late group loses as many of the stages that stand
in front of it, within an incremental global route. The placement estimates do not see the routes'
detours, chiefly round the SRAMs: the last 560 um stretch of trig_busy's repeater chain went from
0.473 to 0.637 ns and that register from +0.238 or less to +0.567 ns of the mean (trial T19), past
sign-off's 0.5 ns. A late group can be mended there only where stages stand in front of it, hence the
bias.

Each of these rules answers a trial on P1's placement (runs/run13_trials.rst, runs/run14_trials.rst).
Taps straight onto nets high in the tree left up to 1.1 ns of clock-pin slew at ss (T5), since such
a net has a slow edge along its whole length. Repeaters on every clock wire over 300 um
(``repair_clock_nets``) added levels to the trunk and moved the mean arrival from 5.5 to 9.0 ns
(T6). Taps limited to 150 um without repeaters left most late groups late (T7), and in T8 the first
repeater left every other arrival to be found again, so only one group was tapped. A second and
third round of taps on the repeaters' measured delay (0.45 ns, wire included) loaded the upper tree
and moved the target by 0.6 ns (T12). A ``clkdlybuf4s25_2`` as the delay stage was taken for the
cause of 1.2 ns of slew at a gate's clock pin (T11), but with ``clkbuf_2`` stages (T13) the slew
stayed: it was on a gate that no tap had moved, on a net that had taken 19 repeaters' inputs, each
with its whole wire. Leaf buffers for every slow sink after the taps (T14) moved the reference
registers' mean from 5.5 to 6.3 ns and left groups 3 ns early, a limit of three taps a net (T15)
pushed taps towards the root, whose load moved the mean from 5.5 to 6.2 ns, and one ``clkbuf_16``
for all the taps of a net (T16) cost more than the taps won. The repeater beside the tapped net's
driver took the worst clock-pin slew from 1.226 to 0.186 ns at ss (T17 to T19); with it and 0.3 ns
taken a repeater, gates stayed up to 0.61 ns late (T17); a second round of taps mended that (T18),
as did 0.45 ns taken with the 0.1 ns margin in one round (T19, whose second round in T20 tapped one
more group).

The offsets come from hold at the fast corner, where the registers at the pins have almost no wire
delay to meet it with. The SDC gives every ``clk`` input a minimum delay of 0.0 ns, counted from the
mean clock arrival (the midpoint of early and late at the reference register), so at a direct input
register whose clock arrives at the mean plus an offset d the hold slack is about

    0.95 t_data - 0.05 L - 1.05 d - 0.05 ns - t_hold

with t_data the data path from the pin, L the mean insertion delay and 0.05 ns the uncertainty. Only
the capture side carries the 5% derate, since the reference is the midpoint. At ff, with L about
1.9 ns, a register at the mean (d = 0) needs about 0.15 ns of data path beyond its hold time
(finding 13 of the review). An offset of -0.25 ns at ss scales with the insertion to about -0.09 ns
at ff (1.9 over 5.4 ns), which pays for the derate, and the input buffer and the wire give the
rest. The scaling holds for delay cells and buffers, and less well for a group tapped further up on
a long wire, so the clock-tree report gives each group's offset at every corner on the final
database. Output registers run at the mean or just after it, since their budget counts the other
way: the output hold check wants the launch no earlier than the mean. The delay-line SRAMs take their
write data from registers beside them, so their clock runs early for the same reason, within the 0
to -0.30 ns that the target allows; the SRAM's hold figures rest on its typical-only view and are
estimates. The offsets are set on ``clk`` only, and ``hclk``'s port registers, balanced by the tree
builder alone, are held to sign-off's 0.5 ns distance from their own mean.

The loop's tolerance (0.08 ns) is coarser than the input target's band (0.20 to 0.30 ns early),
since the finest delay cell gives about 0.18 ns at ss, so an input group may settle up to 0.03 ns
outside the band, which the clock-tree report then fails. Sinks move again between the tree stage
and the final database as the placement estimates give way to routed wires (0.19 ns of spread in
trial T4 at global route). The padding after global route (above) is the last step that balances: in
the global-route stage it runs first, before the SRAM output buffers, the design-rule and hold
repair and the antenna repair, and it counts a group's stages as ``floor((abs(error) + 0.08) /
0.178)``, so a group within 0.08 ns is left alone. After it, the ECO and the closing rounds can
still split a clock net whose slew passes 0.98 ns at ss, and the routed wires move the sinks again
(run 12's port registers by 0.07 ns from global route to the final database); the clock-tree report
measures the result on the final database.

The ECO pads the groups once more on the routed extraction, since the clock runs faster on routed
wires than on global route's estimates (0.41 ns at the mean in run 16). It then trims each port
group that whole stages left outside its band by resizing the group's own leaf buffer among
``clkbuf_2``, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, keeping the size that lands nearest the
band while the group's clock pins stay within 0.18 ns of slew at ss (``trim_port_groups``). On run
16's final database, outside ``make``, this resized ten leaf buffers and took the output groups from
-0.017 to +0.002 ns at their earliest, into the 0 to +0.20 ns band. The input groups moved from
-0.360 to -0.340 ns at their earliest, and their latest stayed at -0.166 ns, so the input band is
still missed there. These offsets are each group's mean late arrival, which reads up to 0.02 ns
apart from the clock-tree report's midpoint of early and late. Run 18 routed the trim: it resized
11 of the 22 input groups' leaf buffers, and its final database still read -0.318 to -0.163 ns,
since the ECO's estimates of its new delay cells' nets put the padded groups up to 0.07 ns early
of where the ECO's own route left them, and groups that had just entered the band drifted out.

The first closing round therefore trims the input groups again, on the ECO route's extraction
(``trim_port_groups_routed``), and measures them as the clock-tree report does: each group's mean
from the mean of every register of the clock, gated or not, at the midpoint of early and late
arrivals, which under the SDC's 0.95 and 1.05 derates on clock cells and wires is the late arrival
divided by 1.05. A group more than 0.02 ns from its band's centre (-0.25 ns) gets its leaf buffer
and then each delay cell that feeds it alone resized in turn to the size nearest the centre, with
the same 0.18 ns slew bound. Sizes make no group earlier, since a larger cell loads the stage
before it, so a group late past its band first loses the delay cell in front of it and is brought
back by the sizes, which move a group later by up to 0.07 ns. The closing route lays again only the
changed cells' nets and the rewired leaf buffers', so the groups keep their place. On run 18's final
database outside ``make`` (it reads the same offsets as the clock-tree report, -0.318 to -0.163 ns),
this removed five delay cells and resized 23 cells, and left every input group within -0.294 to
-0.206 ns, the three that it did not move included. In run 19 it changed 16 of 23 groups; one
group whose delay cell went ended 0.017 ns early of the band, since the sizes brought it back only
part of the way, and the final database reads -0.323 to -0.207 ns. The output groups, which it does
not trim, drifted to -0.003 to +0.231 ns (band 0 to +0.20 ns) after the ECO (runs/run19_run.rst).

Since then the round trims the output groups too, a larger size is kept only where it gains 3 ps
over a smaller one (``clock_trim_gain``), since run 19's trim put 22 cells at ``clkbuf_16`` and its
clock network rose by 0.73 mW, and a late group's delay cell is removed only where that, with the
sizes after it, brings the group nearer the centre than the sizes alone; else the cell and the
sizes are put back. A trial of the first round on run 19's ECO database, outside ``make`` and with
``clkbuf_1`` among the sizes, changed 69 cells and left the input groups within -0.29 to -0.20 ns
and the output groups within +0.05 to +0.19 ns as the trim measured them; on the round's own route
and extraction the outputs read +0.074 to +0.187 ns, inside their band, but the inputs -0.283 to
-0.082 ns, the groups whose delay cells had gone to ``clkbuf_1`` up to 0.13 ns later than
measured. ``clkbuf_1`` is therefore out of the sizes (the delay list, ``clkbuf_2`` to
``clkbuf_16``); the round as it now stands has not been routed.

The tree builder's own leaf buffers are ``clkbuf_8`` (``cts_sink_buffer``), not the ``clkbuf_16``
that it picks by default, since a leaf drives at most 14 sinks within 50 um, and its dummy loads
are left out (``cts_dummy_loads``), since the balancing sets the branches by delay cells instead.
On run 12's placed database and on the placement of trial P1 (below), outside ``make`` with 4
threads each, the tree stage gave in ``func``:

.. list-table::
   :header-rows: 1

   * - tree stage
     - run 12
     - T3, run 12's placement
     - T4, trial P1's placement
   * - ``clk`` spread at ss, tt, ff (ns)
     - 2.162, 1.196, 0.768
     - 1.096, 0.583, 0.377
     - 0.972, 0.543, 0.380
   * - ``clk`` insertion mean at ss (ns)
     - 5.019
     - 5.422
     - 5.396
   * - port registers from the mean at ss (ns)
     - -0.332 to +0.122
     - -0.593 to +0.203
     - -0.545 to +0.219
   * - SRAM clock pins from the mean at ss (ns)
     - -0.048 to +0.638
     - -0.495 to -0.044
     - -0.489 to +0.233
   * - hold buffers, functional and shift repair
     - 3,086 and 55
     - 1,066 and 55
     - 1,228 and 50
   * - ``clk`` setup slack (ns)
     - +1.123
     - +1.284
     - +1.202

T3 and T4 still chose each delay cell by a fixed threshold, and in their last eight passes about
40 groups were padded and stripped in turn. This left some input registers and SRAM pins up to
0.6 ns early, past sign-off's window. The measured-delay choice above was written after them.

After routing, a closing round splits a clock net whose extracted slew reaches 0.98 ns at one of
its pins, with ``clkbuf_16`` repeaters (Routing and repair, below). In run 10 this split
``delaynet_25_clk``, whose driver is already the largest clock buffer.

Wire estimates and stage margins
--------------------------------

Every stage estimates wires with the RC table in ``flow/nemesia_ecap/rc_table.tcl``, which
``scripts/rc_fit.py`` writes from the extraction of a routed database and the global route of the
same run (``make rc-fit``). Placement and the clock tree estimate with ``set_wire_rc``, the routed
mix of layers at the capacitance and resistance per um that a fit of the extracted nets gives each
layer. Global route estimates with ``set_layer_rc``, where each layer is fitted on its own (below).
Up to run 07 the stages used the platform's RC, which takes met1 for every signal wire, and the
table served only its own check. On run 06's databases, read in the run 08 trials, the table of
that time gives less setup slack at ``func_slow``:

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk``, platform RC
     - ``clk``, table
     - ``hclk``, platform RC
     - ``hclk``, table
   * - placement
     - 1.879
     - 1.830
     - 2.732
     - 2.476
   * - clock tree
     - 0.935
     - 0.850
     - 2.607
     - 2.360

Up to release 1.0 the table carried one capacitance scale for every layer, set on run 06 so that
the global route's total matched the extraction. The total held, but the global router lays its
wire on other layers than the detailed router does. On run 12 it laid 1,322 mm of met1 where the
detailed router laid 854 mm, and 763 mm of met2 against 790 mm, so met1 read about 30% high and
met2 18% low. Each layer is now fitted on its own. The extraction gives only a total per net, so
a layer's share of it is the layer's routed wire times the capacitance per um that a
least-squares fit of the extracted nets gives the layer. The table's capacitance on the layer is
that share over the layer's global-route wire. Resistance is scaled the same way, which takes met1
from 1.68 to 1.09 ohm/um at ss and met2 from 1.67 to 1.73 ohm/um, and the vias keep the routed fit.
The table of release 1.0 was fitted on run 12's final database (after three closing rounds) and
its ``groute.odb``. ``make rc-check`` gives at ss, in percent of the extracted capacitance:

.. list-table::
   :header-rows: 1

   * - layer
     - run 06 table, run 12
     - run 12 table, run 12
     - run 06 table, run 11
     - run 12 table, run 11
   * - met1
     - +29.6
     - 0.0
     - +29.4
     - -0.1
   * - met2
     - -17.7
     - 0.0
     - -17.6
     - +0.1
   * - met3
     - -12.5
     - 0.0
     - -12.7
     - -0.2
   * - met4
     - -8.1
     - 0.0
     - -6.1
     - +2.2
   * - total
     - +0.3
     - 0.0
     - +0.4
     - +0.1

On run 12 the new table meets its own data, so it reads zero by construction. Run 11, which the
fit did not see, shows what a later run can expect. The check holds each layer within 10% as well
as the total (``rc_layer_cap_error_pct``, limit ``layer_limit_pct`` in ``scripts/rc_check.tcl``),
so the run 06 table now fails it. Before this fit the check shared the extraction over the layers
by the table's own capacitance, which gave met1 +30.7% on the same data. Net by net, the
global-route estimate stays rough, because short nets read high on wire between gcell centres.
Over nets above 10 um the median error is 25.2% at ss, against 26.0% with one scale.

The table now in the flow is fitted on run 16's final database and its ``groute.odb`` (commit
6ba92bf). Run 16's global route lays 1,332.6 mm of met1 where the detailed router laid 895.1 mm,
and 758.1 mm of met2 against 779.7 mm, so one scale would read met1 +26.9% and met2 -17.2% at ss.

The margins in ``flow/nemesia_ecap/stage_margins.tcl`` are each stage's worst setup slack at
``func_slow`` less the routed and extracted worst slack, as the mean over three clean layouts of
the netlist and constraints as they stand: runs 23, 24 and 25, one ``make signoff`` call each
from a clean checkout of commits cb91018, 10424a6 and f397d9f, which differ only after routing.
Runs 23 and 24 ran at 12 threads on this machine and have records in ``runs``; run 25 ran at 8
threads on an 8-core machine, and its figures are those of its stage-margin report, since its
database is not on this machine. No stage of the flow reads the table. ``make stage-margins``, an
own check of ``make signoff``, holds each stage's slack less its margin within 0.3 ns of the routed
slack. In ns:

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk`` slack, runs 23 to 25
     - ``clk`` margin
     - ``hclk`` slack, runs 23 to 25
     - ``hclk`` margin
   * - synthesis
     - 2.274
     - 1.434
     - 5.874
     - 4.891
   * - placement
     - 1.739
     - 0.899
     - 2.228
     - 1.245
   * - clock tree
     - 0.957 to 0.960
     - 0.119
     - 1.677
     - 0.694
   * - routed
     - 0.799, 0.866, 0.854
     -
     - 0.875, 0.925, 1.150
     -

The stages before routing give the same slack in the three runs, but for 0.003 ns on the tree
``clk`` row, so what the margins have to absorb is the routed slack's spread. At 12 threads the
databases repeat byte for byte up to placement, and from the clock tree on they differ between runs
of the same inputs, though the tree's worst slack reads the same. The routed ``hclk`` worst path is
one path, the register bank to ``hrdata[9]`` (``channel_register[1].depth[5]``), with the next at
least 0.55 ns better in runs 24 and 26. Its two long nets, driven by ``place6516`` and
``place4094``, carry more load routed than the tree stage's estimate, and what the global route and
the repairs after it do on them differs between layouts: in runs 23 and 24 ``place4094``'s net was
split by a ``buf_8`` that the global-route stage puts on a net in place of more diodes than a net
may carry, and ``place4094`` ended as a ``buf_4``; in run 26 it stayed a ``buf_2`` that drives 0.121
pF at a 0.919 ns slew. So the path loses 0.752 to 0.864 ns from the tree to the final database. The
routed ``clk`` worst path (``rec_ready`` into ``block_complete[56]``) moves far less.

In sample, every row reads within 0.042 ns on ``clk`` and within 0.167 ns on ``hclk`` (run 25).
Run 26, one ``make signoff`` call from a clean checkout of commit e56d379 that the table never saw,
reads within 0.019 ns on ``clk`` and 0.170 ns on ``hclk`` (routed +0.859 and +0.813 ns), and
``stage_margins`` passed inside that call (``runs/run26_run.rst``). Over runs 23 to 26 the routed
``hclk`` slack lies between +0.813 and +1.150 ns, a range of 0.337 ns, more than the 0.3 ns limit,
so a margin holds every such layout only while it sits near the middle of that range, as the mean
of runs 23 to 25 does (+0.983 ns). A layout whose ``hclk`` path lands below +0.683 or above +1.283
ns would miss.

A table derived on a layout of other constraints does not carry over. Run 21 was laid out under the
functional constraints of commit 32fe24a, before commit 1f92bf7 bounded ``hresetn``'s path into the
``clk`` side's copy of the ``hclk`` running flag by the ``clk`` clock in place of the copy's cells.
That is the only change to the inputs of placement since run 21, and runs 23, 24 and 26 give the
same placement database, so run 21's placement and tree slack (2.208 and 1.423 ns on ``clk``, 2.238
and 2.053 ns on ``hclk``) is not what the inputs as they stand give. A table derived on run 21
missed runs 23, 24 and 25 by up to 0.409, 0.425 and 0.650 ns.

Run 12's own check in ``make signoff`` read the extraction of its two-round database (met1 +30.8%),
because ``scripts/signoff.sh`` calls ``make`` with the final database marked old (``-o``), which
kept the net file of the second ``make`` call. The check now fails on a net file older than the
database that it names.

Routing and repair
------------------

Global routing puts a buffer beside each SRAM output, repairs slew, load and hold on its own
parasitics, repairs antennas (below), and repairs slew and load again after them. Its hold repair
uses a 0.05 ns margin beyond the SDC's uncertainty, as the ECO and the closing rounds do. At 0.1 ns,
run 16's global route found 1,571 endpoints under the margin on its estimates and added about 1,480
of the final database's 2,722 hold buffers, while the ECO, which repairs hold again on the routed
extraction, found 53. The tree and shift stages repair hold to the SDC's uncertainty alone
(``tree_hold_margin`` 0.0, since commit 07ad2ad): at 0.05 ns they added 1,495 and 193 buffers in
run 17 on placement estimates, at 0.0 ns 744 and 104 in run 18 on the same placement, whose final
database counts 1,781 hold buffers against run 17's 2,132, with hold at +0.053 ns at ff.
Detailed routing then runs with fill in place, and the ECO puts diodes on the router's antenna misses,
repairs slew, load and hold on the extraction, and routes every signal net again from its guides.
After detailed routing a diode goes beside each pin that ``check_antennas -verbose`` finds over the
rule on the routed wires (``insert_pin_diodes``), one a pin, in the ECO and in the closing rounds.
``repair_antennas`` judged the global route instead, in which the jumpers laid at global route no
longer stand: on run 15's routed database it put 2,369 diodes on 608 nets where the wires broke the
rule at 95 pins on 73 nets, and it stopped on a diode name that stood already (SIGSEGV), since
global route's trade of diodes for buffers leaves gaps in their numbers.

Every net that bears the name of an instance is renamed with ``_net`` before each database is saved
(``rename_clashing_nets``). The SPEF names an internal node of a net ``net:index``, and the reader
takes such a name for a pin of the instance of that name, finds none and drops the node (STA-1652),
so the net is timed without its wire. ``insert_buffer`` had named 1,809 nets of run 15's routed
database after their buffers, 1,489 clock nets of the balancing and 320 SRAM read-data nets behind
the macro output buffers; on its extraction the ECO found 479 hold endpoints and inserted 560 hold
buffers, and with the nets renamed and the database extracted again, 31 endpoints and 31 buffers.
Run 12's ECO and closing-round logs hold no STA-1652 warning, so release 1.0 was not touched by
this.

The antenna rule that counts here is the side-area ratio. Met3 and met4 carry 1.6 um2 of side per
um of wire, a flop's D pin has 0.144 um2 of gate and an SRAM input 0.06 um2 in our view, and each
diode after the first raises the allowed ratio by only about 175, so a wire of a few hundred
microns that ends on such a pin takes tens of diodes. In run 12, 257 of the 952 nets with diodes at
global route carried more than 10 and 5,708 of the 7,755 diodes. Of these nets 238 had one or two
loads, most of them a buffer driving a register, an SRAM pin or the next buffer 290 to 950 um away
(median 460 um). Global routing therefore repairs antennas in this order. Jumpers come first, with a
50% ratio margin, since they add no cell, but a jumper lifts a piece of wire by one layer, so it
serves met1 to met3 and never met4, the top signal layer. Diodes follow with a 20% margin. A net
that then carries more than 10 diodes gives them up, and the pins beside them, grouped within
100 um, get a ``buf_8`` at each group's centre, whose input has 0.74 um2 of gate, so the long wire
takes one diode or none (``buffer_antenna_nets`` in ``flow/lib/route.tcl``, at most two rounds).
The margin was chosen from trials on run 12's tree database with 4 threads outside ``make``: the
global step, and for the new order one detailed route. Timing is the check step's, on a fresh global
route, with run 12's database timed again the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - flow before the change
     - new order, 50% diode margin
     - new order, 20% diode margin
   * - diodes at global route (most on one net)
     - 7,755 (55)
     - 7,431 (55)
     - 2,316 (39)
     - 1,420 (10)
   * - jumpers
     - 564
     - 569
     - 526
     - 537
   * - buffers in place of diodes
     - 0
     - 0
     - 279
     - 103
   * - nets over the rule at global route
     - 2
     - 4
     - 3
     - 3
   * - overflow, wire of a fresh global route
     - 0, 3.399 m
     - 0, 3.406 m
     - 0, 3.398 m
     - 0, 3.384 m
   * - ``clk`` setup and hold at global route (ns)
     - +1.140, +0.031
     - +1.144, -0.039
     - +1.143, +0.038
     - +1.060, +0.026
   * - nets over the rule after the detailed route
     - 44
     - not run
     - 40
     - 60

The 20% margin leaves 20 more nets over the rule after the detailed route than 50% does, 17 of them
nets that carried diodes at 50%. At either margin nearly every miss is a piece of wire that the
router lays without diffusion on it (56 of 60 at 20%, 36 of 40 at 50%), on a net that had no diode
at global route (58 of 60, all 40), and jumpered nets are not among them (1 of 60). The ECO puts
diodes on these nets before it routes every net again, so they cost no route of their own, while
the 50% margin costs 896 diodes more. At 50% one signal net was left at 39 diodes after a single
round of buffers, which the second round now takes (2,277 diodes in all when run again with it),
and two clock nets at 11 and 12, which keep their diodes because the tree is not rebuilt here. The
step as written here, run again at 20% from the same database, gave that column's global-route
figures exactly. The antenna steps take about 320 s against 160 s before. Neither trial went on to the ECO
or the closing rounds, so the final diode count and the number of rounds are not measured.

One closing round follows by default (``CLOSING_LAST`` in the Makefile, ``closing1``), on the
ECO's extraction; the antenna and driver stages below take what its own route leaves. Rounds 2 to
4 remain, each on the extraction of the round before it, and run when ``CLOSING_LAST`` names them
(four were the default from run 19 to commit 32fe24a). A round
that reads no violation saves the database unchanged. Where antenna, slew, load or fanout
violations remain, a round adds a diode beside each pin over the rule, then acts on the extracted slew and load
violators itself, judged against 0.95 ns in place of the 1.0 ns limit so that a net close to the
limit is mended before the round's own route lays it again:

* A clock net with a pin at 0.98 ns or more is split. Its loads farther than 250 um from the driver
  are grouped within 300 um of each other, and each group gets a ``clkbuf_16`` halfway between the
  driver and the group (run 10: 5 repeaters on ``delaynet_25_clk``).
* The driver of a violating signal net is swapped for the smallest size of its family with at
  least max(2, 1.5 x worst slew or load / limit) times its drive, or the largest size when none is
  that strong. A ``clkbuf`` repeater on a signal net is upsized like any other driver, and a driver
  already at its family's largest size gets a ``buf`` of that drive beside its output (since commit
  8b4d8bd, after run 11). When that driver is itself a ``buf`` of the largest size, the buffer
  would carry the same wire, so its loads are split instead (``split_signal_loads``, since commit
  0438250, after run 17's third round put a ``buf_16`` beside a ``buf_16``): loads within 60 um of
  the driver stay on it, the others are grouped within 120 um of each group's first load, and each
  group gets a ``buf_8`` at its centre. Run 19's first round split one net this way (``net7814``,
  five buffers).
* A register or latch keeps its size and gets a ``buf_4`` beside its output instead, because
  resizing it would route its clock and reset nets again.

``repair_design`` is not run in a round: with the extraction read from SPEF it estimates the nets
it judges by wire-load models (EST-0027). In run 09's second round it found 4 of the 12 pins that
the extraction showed, and in a trial round on run 09's database (trial B of run 10) a repeater
that it inserted drove 82.5 fF at 1.513 ns once routed. The round then repairs hold, legalizes
only the new and resized cells, and routes again the nets of those cells and every net of the
cells within 10 um of a pin on a changed net, keeping the other wires. A round can repair the
antenna misses that its own route leaves and route again in the same session
(``closing_antenna_passes``, since commit bb3af65), but makes no such pass since commit 32fe24a.

Those passes routed again every net around each cell on a violating net, and the new wires could
break the rule on other long nets. In run 20 the first round's three passes routed 3,993, 1,541 and
1,364 nets again around their diodes and found 13, 6 and 5 nets over the rule in turn, leaving 2,
in 3,150 s. The antenna stage after the last round (``make antennas``, ``flow/nemesia_ecap/antennas.tcl``) adds a
diode beside each pin over the rule in the same way, but routes again only the violating nets and
the nets of the cells within 10 um of each new diode, in at most four passes. In run 20 it took the
2 nets to 1 and then to none, routing 242 and 88 nets again, in 1,574 s at 12 threads.

A diode does too little on some pins. In run 21 a met4 wire from a ``buf_4`` into ``addr0[0]`` of
channel 5's delay-line SRAM was over the rule by a side-area ratio of 3,585 after the closing round
and by 1,036, 3,255, 688 and 3,379 in the antenna stage's four passes, while each diode beside the
pin raised the allowed ratio by 174 (from 3,304 to 3,826), and the net was left over the rule at
sign-off. The stage therefore puts a ``buf_8`` beside a pin in place of a diode on a macro's input,
outside the nearest macro edge past the halo as for the SRAM output buffers, and on any pin that a
diode of an earlier pass in the stage did not mend; clock nets keep to diodes
(``buffer_antenna_pins`` in ``flow/lib/route.tcl``). The long wire then ends on the buffer's input,
with 0.74 um2 of gate against the SRAM input's 0.06 um2. In run 23 the stage's first pass put 25
diodes beside 25 pins on the 15 nets that the closing round left over the rule and left one, a
wire into the D pin of ``channel_slice[2].sample_data[8]``; its second pass put a buffer beside that
pin and left none, in 816 s at 12 threads.

Nothing in the antenna stage judges slew, and in run 20 its second pass laid ``net7054`` again with
a diode on it, at 1.107 ns at ss. The driver stage (``make drivers``,
``flow/nemesia_ecap/drivers.tcl``) therefore reads the antenna stage's extraction, mends each net
over the SDC's own limit of 1.0 ns as a closing round does, and routes again only the changed
cells' nets and their neighbours'. The limit itself is judged there, not the rounds' 0.95 ns, so
that few nets move. In run 20 it took that net's ``buf_2`` driver to ``buf_4`` and routed 102 nets
again, in 654 s. Its own route can take a net over the antenna rule: in run 23 the 194 nets that it
laid again around two changed drivers left ``net6099`` on met3 at a ratio of 934.82 against 400, and
sign-off failed ``antenna`` on it. The stage therefore ends with the antenna stage's passes
(``antenna_passes`` in ``flow/lib/route.tcl``, at most four) on what its route left, and reports them
as ``drivers.antennas.*``. The final database is built from its output.

Run 10 ran two rounds, of which the first still ran ``repair_design``, and a third round on its
database cleared the slew and load pins that they left (trial E of ``runs/run10_closure.rst``).
Run 11 ran all three rounds as above but for the buffer beside a driver at its largest size: they
took the antenna nets from 24 to 0 and left two slew pins at ss, SRAM address inputs behind
``clkdlybuf4s25_2`` hold buffers, which have no larger size (``runs/run11_release.rst``).
Run 12 ran two rounds with both later fixes, the buffer beside such a driver and the repeated
antenna repair (``runs/run12_closure.rst``). Every SRAM pin and every net that a round read ended
within the limit and no net was left over the antenna rule, but the second round's own route laid
one net at 1.155 ns that no round read afterwards, so a third round stays the default. Each round
took 92 and 69 minutes with 12 threads, DRT-1231 retries included, of which every incremental route
cost 23 to 29 minutes however few nets it laid again. The same run then went on to the third
round (``runs/run12_release.rst``): it put a ``buf_4`` beside that register and two others,
upsized 5 drivers, added 3 hold buffers, routed 3,638 nets around its 11 changed cells again in 15
minutes without a stop and left no net over the antenna rule, and the final extraction showed no
pin over a slew or load limit at any corner. That database passed sign-off and is release 1.0.

The neighbours' nets lose their wires because a kept wire can cover every access point of a pin
whose net is routed again, and the router then stops (DRT-1231): on run 06's database in the run 08
trial, at flop reset pins, when only the changed nets were routed again. That does not prevent
every stop. In run 09 the first round stopped twice on flop reset pins, and on run 09's ECO
database the first round stopped at the same pin with two other choices of nets to strip (trials
C and D of run 10: the nets guided over the zone's pins as well; only the nets whose every pin lies
in the zone). That pin,
``u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B``, was on no changed net and in no
zone, no cell within 30 um had changed, and in the trial that stripped only local nets none of its
nets had lost its wires. ``scripts/route_retry.sh`` therefore runs a round again after DRT-1231
with every net around the reported pin stripped, which routed through on the third attempt in run
09's first closing round and on the second in run 10's. The trials on run 09's databases are
recorded as run 10's trials (``runs/run10_closure.rst``).

The cause was read on run 10's ECO database and in the detailed router's source
(``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``). The router works in boxes
of 7 by 7 gcells (48.3 um here) in its first pass. In an incremental route a box takes in every pin
on which a kept wire segment of its net ends inside the box (an end on the box's edge counts), keeps
only the pin's access points that lie inside the box, and stops with DRT-1231 when none does. The flop's ``RESET_B`` pin spans x = 1590.225 to 1593.955 um and so crosses the box
edge at 1593.900 um (231 gcells of 6.9 um) by 55 nm, while its three access points lie at 1590.370,
1593.670 and 1593.810 um. A kept met1 segment of its net (``net5744``) begins exactly on that edge,
on the pin, and runs east, so the box east of the edge takes the pin in with no access point. The ECO routes every net from its guides without kept wires and never meets the
case, and the retry strips that net. A test by access points alone cannot find these pins: the
database's scripting interfaces give only each pin's preferred access point, and with that a count
on run 10's ECO database flags 2,476 pins, too many to tell the real cases.

Run 12's two stops gave the rest of the cause (``runs/run12_release.rst``). The router does not
keep one tiling of boxes: its iteration table shifts the 7-gcell tiling by 0, -2, -5 and -6 gcells
from pass to pass, so a box edge lies on every gcell line whose index is 0, 5, 2 or 1 modulo 7.
Run 12's first round stopped in its first pass (offset 0) at ``value[2]/RESET_B``, where a kept
segment of ``net5744`` ends on the edge at 1593.900 um (gcell 231). Its second round stopped in its
third pass (offset -5) at ``value[8]/RESET_B`` of the same group and net, whose kept met1 wire runs
over the pin (x = 1604.025 to 1607.755 um) and is cut at 1607.700 um, gcell 233, an edge of the
tiling at offset -5; the first round's retry had laid ``net5744`` again with that cut. Each stop is
a net whose kept wire is cut on a box edge of some pass inside one of its own pins, which the wire
alone shows, without access points.

After release 1.0, every route with kept wires first strips the wires of such nets, keeping
their guides (``box_edge_pin_nets`` in ``flow/lib/route.tcl``: a point of the net's kept wire that
lies inside one of its pins, on a gcell line of one of the four tilings). On the databases before
the three known stops it flags 370 to 392 nets, among them every net of the three stops, and a
scan takes 12 to 15 s. Run 12's second round, run again with it from that run's first-round
database and extraction with 12 threads (outside ``make``), stripped 302 such nets beyond the
7,949 around its changed cells and routed through without a stop, to the end of its route in
1,272 s from the start of the stage; in run 12 the same round stopped after 1,174 s and its retry
took another 1,434 s to the same point. Its route left 8 nets over the antenna rule against run
12's 6, and its repair passes took them to 1, 1 and 0, where run 12's one pass had reached 0, so the
whole round took 4,803 s against run 12's 4,126 s with the retry (a CI run shared the machine
during its first two passes). Each pass stripped 304 to 314 such nets again and none stopped.
``scripts/route_retry.sh`` stays behind it for a stop of another kind.

An ECO that routes only what it changed was tried on run 11's routed database with the closing
rounds' procedure in place of the full strip (3 threads, beside run 12). Its repair changed 383
cells, whose nets reach 3,528 cells spread over the die, and the 10 um neighbourhood of those
took in the wires of 30,330 of the 45,670 routed signal nets. The first iteration of that route
found 25,818 violations, against 26,560 in run 11's own ECO, which routed every net, and the trial
was stopped there, because routing two thirds of the nets saves little over routing them all. The ECO therefore
keeps its full strip, and its repair would have to touch fewer cells before an incremental route
pays.
