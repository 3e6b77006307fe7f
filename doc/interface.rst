Nemesia-ECAP interface
======================

This page gives what is seen at the ports and registers of ``nemesia_ecap``, in enough detail to
verify the block from it. The plan (``plan.rst``) explains how the block does it.

Conventions
-----------

A *pin cycle* of ``clk`` is the period during which an input is presented; the input is taken at
the rising edge that ends it. Cycle numbers below count ``clk`` periods. Every ``clk`` input but
``rec_ready`` has its own port register, and every ``clk`` output leaves from a register.
``rec_ready`` drives the load enables of the link output register and its skid buffer directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - sample clock, 80 MHz
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``adc_data[111:0]``
     - in
     - ``clk``
     - channel n sample in bits ``14n+13`` to ``14n``, a new sample in every cycle
   * - ``adc_ovr[7:0]``
     - in
     - ``clk``
     - over-range flag of each channel's sample
   * - ``trig_valid``
     - in
     - ``clk``
     - a trigger bus message is present
   * - ``trig_sync``
     - in
     - ``clk``
     - with ``trig_valid``: the message is a sync
   * - ``trig_data[71:0]``
     - in
     - ``clk``
     - timestamp ``[71:24]``, event tag ``[23:8]``, channel mask ``[7:0]``
   * - ``trig_busy``
     - out
     - ``clk``
     - the block asks the trigger source to hold back
   * - ``rec_data[63:0]``
     - out
     - ``clk``
     - record link word
   * - ``rec_valid``
     - out
     - ``clk``
     - ``rec_data`` holds a word
   * - ``rec_ready``
     - in
     - ``clk``
     - the sink takes the word at this edge
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - chain outputs, held at 0 while ``test_mode`` is low

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Time base
---------

The block keeps a 48-bit time, which advances by one in every ``clk`` cycle and wraps at 2\ :sup:`48`.
A sync message (``trig_valid`` and ``trig_sync`` high) with timestamp V in pin cycle m sets the time
of cycle m to V, so cycle m + j has time V + j until the next sync. Tag and mask of a sync are not
used. A trigger and a sync cannot share a cycle, since ``trig_sync`` selects which of the two a
cycle carries, and ``trig_sync`` alone, without ``trig_valid``, is no message. The sample that is at ``adc_data`` in the sync's own pin cycle carries the sync marker.

Until the first sync after ``rst_n`` the block is *unsynced*: trigger messages are refused and
counted in ``CNT_UNSYNCED``, and make no record.

A sync also clears the sequence count. Every trigger message taken while synced, whatever its mask,
gets the current sequence count as its sequence number and then advances the count by one. The
first trigger after a sync therefore has sequence number 0.

Samples and delay
-----------------

Each channel stores one 16-bit flagged sample per cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 13:0
     - ADC data from ``adc_data``
   * - 14
     - over-range, from ``adc_ovr``
   * - 15
     - sync marker

Each channel has a programmed depth D (register ``CH_DEPTH``). A window whose open time is T opens
in the cycle whose time is T, and its first sample is the one that was at the pins D + 4 cycles
before that cycle. The constant 4 is the delay line's fixed latency K. Sample i of the window is the
one that was at the pins D + 4 - i cycles before the opening cycle, so a window of length L holds
L consecutive samples.

Triggers and windows
--------------------

A trigger message (``trig_valid`` high, ``trig_sync`` low) in pin cycle m with timestamp T, tag G
and mask M is handled as follows, in order.

#. Unsynced: refused, counted in ``CNT_UNSYNCED``.
#. Otherwise it takes a sequence number and is counted in ``CNT_TRIGGERS``.
#. Late: if T minus the time of cycle m, as a signed 48-bit number, is less than 4, the message is
   dropped and counted once in ``CNT_LATE``. The first cycle in which a window can open is m + 4.
#. Each channel n with bit n set in both M and ``CTRL.enable`` arms one of its windows with
   (T, G, sequence number). A channel whose windows are all in use drops its part and counts one in
   ``CNT_NO_WINDOW``. The other channels of the message are not affected.

A window is in use from its arming until its record is started by the channel's packer, which is no
earlier than the window's opening cycle. The block has ``WINDOWS`` windows per channel (2 in this
build).

A window opens in the first cycle, from cycle m + 4 on, whose time equals T. It then covers
``CH_LENGTH`` samples, taken as the length at the opening cycle. Windows of one channel may
overlap and may open on the same sample. Two windows that open on the same sample make two records
with the same samples, and the order of those two records on the link is free.

A sync in pin cycle s retires every armed window of a trigger from before cycle s that has not
opened by cycle s + 3, counting each in ``CNT_RETIRED``. Such windows make no record. Windows opened
by cycle s + 3 run to their length. The window of a trigger from before the sync compares T with the
old time up to cycle s + 3. Messages are applied in bus order: a trigger after the sync is
judged against the new time, and one before it against the old.

Records
-------

Each opened window makes one record. The record is a stream of 16-bit halfwords:

.. list-table::
   :header-rows: 1

   * - halfword
     - content
   * - h0
     - event tag
   * - h1
     - channel number in bits 2:0, 0 in bits 7:3, flags in bits 15:8
   * - h2, h3, h4
     - open time T, bits 15:0, 31:16, 47:32
   * - h5, h6
     - sequence number, bits 15:0, 31:16
   * - h7
     - length L (the programmed length)
   * - s0 to s(L-1)
     - the window's samples
   * - t0
     - index of the first lost sample, L when none is lost
   * - t1
     - bit 0: truncated (some sample lost); bits 15:1 are 0
   * - t2, t3
     - CRC-32, bits 15:0 and 31:16

Flag bit 8 (bit 0 of the flags byte) is set when the channel's configuration was outside the
lossless envelope (see ``STATUS``) at the opening cycle. The other flag bits are 0.

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial 0x04C11DB7, start value 0xFFFFFFFF, final
inversion; "123456789" gives 0xCBF43926). It covers the bytes of h0 to t1 in link order, with each
halfword's low byte first.

A sample is lost when its place in the delay line was overwritten before the packer read it. A lost
sample is sent as 0xC000, and t0 and t1 say which samples were lost. Loss is always a tail of the
record: from the first lost sample on, every sample is lost.

Blocks and labels
-----------------

Records travel in 64-byte blocks of eight link words. Each block is a 16-bit label followed by 31
halfwords of one record's stream. The last block of a record is padded with zero halfwords. A record
of length L takes ceil((L + 12) / 31) blocks, so a 512-sample record takes 17.

.. list-table::
   :header-rows: 1

   * - label bits
     - content
   * - 15
     - last block of the record
   * - 14:11
     - 0
   * - 10:8
     - channel number
   * - 7:0
     - block number within the record, from 0

Halfword k of a block (the label is k = 0) is in ``rec_data[16j+15:16j]`` of the block's word
k / 4, with j = k mod 4. So the first byte of a block is ``rec_data[7:0]`` of its first word.

When several packers have a word ready in the same cycle, a round-robin arbiter takes one word a
cycle, and record-buffer blocks are given out in the order in which their first words are taken.
Blocks leave in that order, each only once it is complete. Blocks of different records interleave
on the link, but a block's eight words are sent in order with no other word between them, and a
record's blocks are sent in order. Records of one channel are sent
in the order in which their windows opened, apart from windows that opened on one sample.

Record link
-----------

A word is transferred at each rising edge of ``clk`` at which ``rec_valid`` and ``rec_ready`` are
both high. ``rec_valid`` rises once a complete block is waiting, whatever ``rec_ready``. Once
``rec_valid`` is high, it and ``rec_data`` hold until the word is transferred.
``rec_ready`` may change in any cycle and may be high while ``rec_valid`` is low. With ``rec_ready``
held high the link carries one word in every cycle in which a complete block is waiting, so with
windows of length L eight channels can each be open at most L / (64 * ceil((L + 12) / 31)) of the
time (47% at L = 512).

The record buffer holds 64 blocks. While it is full, packers wait, and their samples keep aging in
the delay lines, so a long stall shows as lost samples in the tails of later records. No record is
dropped for a full buffer.

Lossless envelope
-----------------

When one trigger opens a window of length L on any set of channels with their packers idle, every
sample reaches the link intact when

    D + 4 + L + 2 * ceil((L + 12) / 31) + C <= 1024

with C = 8, which the plan derives from the pipeline. A window of 512 samples is therefore lossless up
to a depth of 466, and the workload's depth of 256 leaves 210 samples of margin. ``STATUS.envelope`` flags each channel whose depth and
length break a conservative form of this bound.

A channel whose packer is still busy when a window opens starts that window's record late. With all
eight channels busy a backlog of B halfwords (see `Trigger busy`_) delays it by 2B cycles, so 2B joins
the left-hand side. With ``BUSY_CFG.lag`` set to half the margin,
(1024 - D - 4 - L - 2 * ceil((L + 12) / 31) - 8) / 2, ``trig_busy`` is high whenever one more window
on a busy channel could lose samples. A trigger source loses none if it sends only while
``trig_busy`` is low and waits after each trigger until ``trig_busy`` can show its windows, 6 cycles
after they open. For L = 512 the setting is 105 at D = 256 and 212 at D = 42.

Trigger busy
------------

``trig_busy`` is a request to the trigger source, and the block still takes every message that
arrives while it is high, except during reset. It is high when any of these holds:

* the ``clk`` domain is in reset, or has not yet received its configuration after ``rst_n``;
* fewer than ``BUSY_CFG.blocks`` blocks of the record buffer are free;
* some channel's backlog is more than ``BUSY_CFG.lag``.

A channel's backlog is the number of halfwords that its packer has still to send for the windows
that have opened. Each window adds 32 for every block of its record (labels, header, samples,
trailer and padding) when it opens, and each halfword sent takes one off, so the backlog covers the
rest of the record in progress and all of every record that waits for the packer. It is 0 when the
channel is idle and saturates at 2047. A packer that is sending the lost tail of a record counts as
2047 until it has sent that record's last sample, so ``trig_busy`` stays high while any channel is
losing samples, whatever the threshold. ``trig_busy`` follows a change of the backlog within 6
cycles.

After ``rst_n`` the first cycle with ``trig_busy`` low is the first one in which a message is
taken. The block is then still unsynced, so the trigger source must send a sync once
``trig_busy`` has fallen and before any trigger.

Registers
---------

All registers are 32 bits at word addresses. Reads and writes take no wait state, ``hresp`` is
always OKAY, and ``hreadyout`` is always high. Byte and halfword writes change only the lanes that
``hsize`` and ``haddr[1:0]`` select. Writes to read-only or unmapped addresses are ignored, and
reads of unmapped addresses return 0. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45434150
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x0100_WW08
     - 7:0 channels (8), 15:8 ``WINDOWS``, 31:16 version 0x0100
   * - 0x008
     - ``CTRL``
     - RW
     - 0x000000FF
     - 7:0 channel enable
   * - 0x00C
     - ``BUSY_CFG``
     - RW
     - 0x03FF0010
     - 6:0 free-block threshold, 0 to 64 (a larger value holds ``trig_busy`` high), 25:16 backlog
       threshold ``lag`` in halfwords
   * - 0x010
     - ``STATUS``
     - RO
     - 0x01000004
     - 0 ``clk`` domain ready (out of reset and holding its configuration, seen up to three
       ``hclk`` cycles late), 1 synced, 2 configuration transfer pending, 15:8 envelope flag per
       channel, 22:16 free blocks, 24 ``trig_busy``
   * - 0x020
     - ``CNT_TRIGGERS``
     - RO
     - 0
     - 15:0 trigger messages taken while synced
   * - 0x024
     - ``CNT_SYNCS``
     - RO
     - 0
     - 15:0 sync messages taken
   * - 0x028
     - ``CNT_UNSYNCED``
     - RO
     - 0
     - 15:0 triggers refused while unsynced
   * - 0x02C
     - ``CNT_LATE``
     - RO
     - 0
     - 15:0 late triggers
   * - 0x030
     - ``CNT_NO_WINDOW``
     - RO
     - 0
     - 15:0 channel arms refused because every window was in use
   * - 0x034
     - ``CNT_RETIRED``
     - RO
     - 0
     - 15:0 windows retired by a sync
   * - 0x038
     - ``CNT_RECORDS``
     - RO
     - 0
     - 15:0 records whose last word reached the record buffer
   * - 0x03C
     - ``CNT_TRUNCATED``
     - RO
     - 0
     - 15:0 of those records, the ones with a lost sample
   * - 0x100 + 8n
     - ``CH_DEPTH`` n
     - RW
     - 0
     - 9:0 depth D of channel n. A write that makes it above 1000, after its byte lanes are
       merged, stores 1000.
   * - 0x104 + 8n
     - ``CH_LENGTH`` n
     - RW
     - 0
     - 11:0 window length L of channel n (0 makes records with no samples)

The counters are in the ``clk`` domain. They wrap at 2\ :sup:`16`, are cleared by ``rst_n`` only,
and read as their value at most 1 us before the read. After ``hresetn``, and from the second
``hclk`` edge after ``rst_n`` is asserted, until the first status transfer after the reset has
arrived, at most 1 us after both resets are high, the counters read 0 and ``STATUS`` reads 0 in
bits 1 and 22:16 and 1 in bit 24.

``STATUS.envelope`` bit n is set when ``CH_DEPTH`` n + ``CH_LENGTH`` n + ``CH_LENGTH`` n / 16
(integer division) + 40 is more than 1024.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Register values reach the ``clk`` domain together, as one consistent set, through a handshake. A
write's value is in force in the ``clk`` domain at most 1 us after the write's data phase. An AHB
write to a register while an earlier value is crossing is kept, and follows in the next transfer, so
the ``clk`` domain takes the earlier value first and then the later one. ``STATUS`` bit 2 is high
from any write to a read-write register, even one that changes no bit, until its value is in force.
Depth and length apply to windows that open after they
are in force; enable applies to trigger messages taken after it is in force.

Resets
------

Each domain has its own reset, asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what the other domain sees
   * - ``rst_n``
     - 8 ``clk`` cycles and 5 ``hclk`` cycles
     - time, sequence count, windows, packers, record buffer, link, counters, the ``clk`` copy of
       the configuration; the block becomes unsynced
     - register values are kept and sent again once the ``clk`` domain is out of reset;
       ``STATUS`` bit 0 is low until the ``clk`` domain is ready again (``STATUS`` row)
   * - ``hresetn``
     - 4 ``hclk`` cycles and 6 ``clk`` cycles
     - register values, the received status copy
     - capture goes on; the reset register values take effect in the ``clk`` domain as after a write

The ``rst_n`` release is synchronized to ``clk``, so the domain leaves reset two or three cycles
after the pin rises. ``hresetn`` is used as delivered: a transfer in the first ``hclk`` cycle after
its release is served. In test mode (``test_mode`` high) ``rst_n`` drives the ``clk`` domain's
reset directly.

A reset of one domain alone never leaves a mixed value in the other. A configuration or status
transfer that the other domain has not begun to take when the reset is asserted is dropped, and the
other domain keeps its copy until the source sends again after the release. For example, if
``hresetn`` is asserted less than one ``hclk`` cycle and two ``clk`` cycles after the data phase of
a write, the written value never comes into force: the ``clk`` domain goes on with the old
configuration until the reset values take effect. A later ``hresetn`` may let the written value
come into force first. The minimum low times let the other domain see the cleared request before
the reset is released.

Samples that entered before the ``clk`` domain left reset are not defined, so a window that opens
within D + 6 cycles after the release records undefined values in its first samples.

No port takes a transfer while the logic behind it is in reset: during ``rst_n`` the trigger bus,
the ADC inputs and ``rec_ready`` are ignored, ``rec_valid`` is low and ``trig_busy`` is high; during
``hresetn`` no AHB transfer is taken and ``hreadyout`` is high. A ``rst_n`` in the middle of a record
cuts it off on the link. The receiver sees a record that stops after any word, even inside a
block, and the next block after the reset begins a new record.
