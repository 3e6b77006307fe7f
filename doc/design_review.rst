Nemesia-ECAP design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later by reading the plan against the requirements. Each row is a case that
failed on the plan as it then stood, the fix that the specification now carries, and the bench run
or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``rec_ready`` on a plain flop, a correct source can reload its output register only
       every other cycle, so the link carries 32 bits a cycle, enough for 23.5% open.
     - high
     - ``rec_ready`` drives the load enable of the output register and of a two-entry skid buffer
       directly, within the 6.5 ns left of the link budget.
     - ``workload`` (one word a cycle with ``rec_ready`` high), ``backpressure``
   * - 2
     - With mask 0xFF, blocks after the eight headers belong to whichever packer filled first, so the
       receiver cannot rebuild a record or check its CRC.
     - high
     - Every 64-byte block starts with a label (channel, block number, last block). A 512-sample
       record still takes 17 blocks.
     - every run: the bench rebuilds each record by label and checks CRC and samples
   * - 3
     - Windows compared the open time with each sample's entry time, so channels with depths 5 apart
       recorded the same samples and the cable skew stayed in the data.
     - medium
     - Windows open at the output position against the live time, so a window at T starts on the
       sample of cycle T - D - 4.
     - ``depth``
   * - 4
     - Loss cannot be marked in the header, which leaves before the loss happens (depth 600, 512
       samples: loss from about sample 403). Stopping short breaks framing, and holding the header
       deadlocks the buffer.
     - high
     - The header length is always the programmed length, every sample slot is sent, lost samples
       are 0xC000, and the trailer gives the truncation flag and first lost index under the CRC.
     - ``envelope`` (past the edge), ``backpressure``
   * - 5
     - The burst is absorbed only by delay-line slack. At depth 600 and 512-sample windows about 100
       samples per channel are lost at 45% open, and ``trig_busy`` never rises.
     - high
     - The specification states the lossless envelope, caps the depth at 1000 and flags a
       configuration outside the envelope. The workload runs at depth 256.
     - ``workload``, ``envelope``
   * - 6
     - The open and late compares mixed time bases across sync, reset and wrap: after a backward
       sync an unsigned late check dropped good triggers, and a greater-or-equal compare opened
       windows early. After ``rst_n`` alone windows waited for good.
     - high
     - Equality open compare, signed modular late check, retirement of armed windows at a sync, and
       triggers refused until the first sync after ``rst_n``.
     - ``sync``, ``late``, ``resets``
   * - 7
     - An ``hresetn`` synchronizer kept the slave in reset for two cycles while ``hreadyout`` was
       high, so a write in the first cycle after reset was lost and a read returned 0.
     - high
     - ``hresetn`` is used as delivered, with recovery and removal timed against the 10 ns budget.
     - ``ahb``, ``resets``
   * - 8
     - After ``rst_n`` alone the sequence number never realigned with the twin block.
     - medium
     - A sync clears the sequence count, which counts every trigger message whatever its mask, and
       no record is made between ``rst_n`` and the first sync.
     - ``resets``, ``sync``
   * - 9
     - No logic before the first flop made AHB-Lite impossible, since ``hreadyout`` must follow its
       own address phase.
     - high
     - The rule holds for the trigger bus and ADC inputs only. AHB inputs pass through address-phase
       decode, and ``hrdata`` comes from a read mux on the registered address.
     - ``ahb`` (back-to-back transfers with no IDLE between them)
   * - 10
     - The cell ceiling of 76,000 lets synthesis reach three times the planned size.
     - medium
     - Not changed, since it is a ceiling against a runaway synthesis. The planned size is held by
       ``WINDOWS`` and reported at every synthesis.
     - cell count table of run 01 (``runs/run01_sizing.rst``)
   * - 11
     - Utilization was sized on the synthesized netlist before scan, so the same outline would read
       about 49% once placed.
     - medium
     - Utilization is defined on the scan-inserted netlist plus macros over the core, and measured
       by the project's script at the floorplan.
     - ``make check-floorplan`` in CI
   * - 12
     - The south macro row sat flush with the core edge, where its tied-off port-1 pins can only be
       reached from below.
     - low
     - The south row stands about 20 um above the core edge.
     - ``make check-floorplan``; sign-off ``routing`` passes in runs 04, 06, 09 and 10

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - After a long link stall neither the descriptor's address nor its timestamp gives a safe sample
       age. A 10-bit pointer difference aliases, and a backward sync makes the timestamp age look
       young, so overwritten samples could go out as good data with a valid CRC.
     - high
     - Age is judged from a free-running sample count per channel that a sync never reloads, and a
       window waiting for its packer watches the delay-line writes and stays marked lost once its
       start word is written again, so no stall can alias.
     - ``backpressure`` (long stall with a sync during it)
   * - 14
     - Windows opened 600 cycles apart, repeating every 2,275 cycles, keep each channel 45% open but
       start the second record about 488 cycles late, so over half of it is lost while the envelope
       reads safe and ``trig_busy`` stays low.
     - high
     - The envelope counts the packer's backlog at the window's opening, and ``trig_busy`` rises when
       a packer trails its output position by more than ``BUSY_CFG.lag``.
     - ``envelope`` (uneven spacing with the lag threshold)
   * - 15
     - A trigger just ahead of a sync was still in the pipeline when the time base reloaded, so it
       escaped retirement and opened under the old tag, or never opened.
     - high
     - Messages reach the windows in bus order through one pipeline, and a sync retires the windows
       of earlier triggers at the same stage at which they are armed. Later triggers are judged
       against the new time.
     - ``sync`` (trigger in the cycle before a sync)
   * - 16
     - The first sync after ``rst_n`` could arrive while the trigger receiver was still held by the
       reset synchronizer, and ``trig_busy`` looked the same before and after, so both sides could
       wait for good.
     - medium
     - ``trig_busy`` falls in the first cycle in which a message is taken, and the trigger source
       sends a sync after it falls. Triggers are refused until that sync.
     - ``resets``
   * - 17
     - ``hresetn`` falling while the ``clk`` side captures configuration data could store a value
       that was never written, since the request stays visible for two more ``clk`` cycles while the
       data bits clear at different times.
     - high
     - The crossing data is held in source registers with no reset, loaded only when a new request
       is launched, and the minimum reset lengths cover the passage of a request already under way.
       Status crosses the same way.
     - ``reset_cdc``
