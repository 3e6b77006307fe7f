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
     - ``hresetn`` is used as delivered, and its release is timed as an AHB-Lite input, with
       recovery and removal checked at every ``hclk`` flop that it clears, so a release 10 ns after
       an ``hclk`` edge is taken at the next edge.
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
     - The envelope counts each channel's backlog at the window's opening, the halfwords that its
       packer still has to send for opened windows, and ``trig_busy`` rises when a backlog exceeds
       ``BUSY_CFG.lag``, set to half the envelope's margin.
     - ``envelope`` (uneven spacing with the lag threshold, and a source that honours
       ``trig_busy`` at depth 42)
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
       is launched. The destination loads only while its copy of the source's running flag is high,
       and the source reset clears that copy at once, so the request edge that the reset makes is
       never taken and a transfer that had not begun to load is dropped. Status crosses the same
       way.
     - ``reset_cdc``

Release 1.1 review
------------------

The plan's recovery of area and power for release 1.1 was reviewed three times, each time by one
reviewer who had only the requirements and the plan. Rows 18 to 22 are findings 13 to 17 of the
first review, made on the release 1.1 plan before any work on it. Rows 23 to 33 come from the
second, made on ``doc/plan.rst``'s release 1.1 sections (Edge registers, Balancing through the
gates, the RC table and routing) as they stood before run 13. Rows 34 to 41 come from the third,
made on Balancing through the gates with the repeater beside the tapped net's driver, the 0.1 ns
bias and the padding after global route, as they stood before run 15. Rows 42 to 45 come from a
review of the SRAM clock gating (Plan, SRAM clock gating) by one reviewer who had the requirements,
the architecture, this review and the proposal with its RTL, before the change was written. A row
whose run has not yet been made says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Port registers moved to their pins, and write registers beside their SRAM, lose the wire
       delay that met hold at ff. A register at the mean needs about 0.15 ns of data delay at ff,
       so some 194 direct inputs and 376 delay-line write pins would need hold buffers.
     - medium
     - Direct input registers run 0.25 ns before the mean at ss, output registers 0.08 ns after it,
       delay-line SRAM clocks 0.15 ns before it (Balancing through the gates), and their hold
       buffers count in the 2,000.
     - trial T5 at the tree stage; clock-tree report of run 16 (inputs -0.339 to -0.154 ns, outputs
       -0.012 to +0.172 ns, SRAM clocks -0.238 to -0.106 ns, 2,722 hold buffers)
   * - 19
     - No net over 1,000 um at placement cannot be met: channels 3 and 7 take their ADC samples
       about 2,200 um from the west pins with no register stage in the frozen RTL.
     - medium
     - The target is dropped. Nets over 500 and 1,000 um are reported at placement, long hops are
       buffered by the repair, and the scan chains are stitched from the new placement.
     - placement report of trial P1 (878 and 11 nets) and of run 13
   * - 20
     - Moving only the SRAM-facing registers saves no power, since a register passes each change to
       its output and the long wire moves to its other side.
     - medium
     - Read capture registers stand at their SRAM's pin edge; the rest of each channel is placed as a
       whole, chosen per channel from toggle rate times bus length (Power by net group).
     - the choice is made on run 12 (seven channels beside their SRAM, about 1.2 mW in all); the flow
       does not yet place channels as wholes, which stays open
   * - 21
     - The spread target is set at ss while hold is fixed at ff, and branches need not scale alike,
       so a tree at 1.0 ns at ss can still need many hold buffers; the count after the tree stage is
       not the final one.
     - low
     - The clock-tree report gives spread and SRAM and port offsets at ss, tt and ff on the final
       database, and counts hold buffers there by the hold-cell list, release 1.0 restated alike.
     - ``make clock-report`` on run 12 (5,627 list cells before the list dropped ``buf_1`` and
       ``buf_2``, 3,741 delay cells); run 13
   * - 22
     - Jumpers cannot break met4 runs, since met4 is the top signal layer and met5 carries the grid,
       so every met4 miss left after placement goes to diodes.
     - low
     - Met4 runs are broken by buffers; jumpers serve met1 to met3, and a net that would take more
       than 10 diodes is buffered.
     - in the flow since commit d1ee0c7 (global-route antenna trials in doc/plan.rst, Routing and
       repair, and trial A13: 1,378 diodes at global route); run 13 has release 1.0's repair
   * - 23
     - The measured-delay balancing had not run when the plan was written; T3 and T4 left port
       registers at -0.593 and -0.545 ns and SRAM clocks at -0.495 ns.
     - high
     - Trial T5 with the measured-delay choice settled in seven passes; the clock-tree report on the
       final database fails ``make signoff`` on any group out of its band.
     - trial T5; run 13
   * - 24
     - The loop accepts a group within 0.08 ns of its target, but the input band is 0.10 ns wide, so
       a group at -0.32 ns passes the loop and fails the target; the output target had no number.
     - high
     - The output band is 0 to +0.20 ns in the report. The input band is kept; the finest delay cell
       (about 0.18 ns) cannot do better, so a miss there is reported, not hidden.
     - clock-tree report of run 13
   * - 25
     - Sinks move between the tree stage and the final database (0.19 ns of spread in T4 at global
       route), and a closing round may split a clock net after balancing.
     - high
     - The clock-tree report measures every target on the final database and fails above it.
       After global route the groups are padded again on the routed wires (``pad_clock_groups``).
     - trials T19c and T21 (runs/run14_trials.rst); run 15; run 16, where the ECO pads again on the
       routed extraction
   * - 26
     - The 1.0 ns spread has no budget: the ungated registers alone spanned 1.15 ns in run 11.
     - medium
     - The ungated registers are balanced by the tree builder's clustering with ``clkbuf_8`` leaves;
       trial T5 held all sinks within 0.955 ns at the tree stage. No separate budget is set.
     - trial T5; run 13
   * - 27
     - The area and power targets had no budget, and edge registers lengthened the wire.
     - high
     - Power by net group gives where release 1.0's power goes (clock network about 20 mW); at the
       tree stage trial T5 had 34,830 um2 less cell area than run 12, mostly delay cells and dummy
       loads.
     - trial T5; run 13 (power and area from sign-off)
   * - 28
     - The hold arithmetic counted the derate on both sides and gave no minimum input delay.
     - medium
     - The plan states the 0.0 ns minimum delays and the slack formula; only the capture side carries
       the derate, since the input budget counts from the midpoint of the reference's arrival.
     - plan, Balancing through the gates
   * - 29
     - The RC table and stage margins, refitted on the release run itself, read zero by
       construction.
     - medium
     - The run of record is built with a table and margins derived on earlier runs and reports
       both figures out of sample. The RC table is fitted on run 16 (commit 6ba92bf); the stage
       margins are the mean over runs 23, 24 and 25 (commit e56d379), and run 26 read them within
       0.170 ns of its routed slack.
     - plan, Wire estimates and stage margins; runs 16 and 26
   * - 30
     - Fewer closing rounds had no mechanism, and the last round's route was not read.
     - medium
     - A round that finds nothing leaves the database as it is; ``make signoff`` reads the final
       extraction for slew, load, fanout and antennas and fails on any pin (``make final-drv``).
     - run 13
   * - 31
     - Diodes had no per-net cap, and anchoring added long nets.
     - medium
     - A cap of 10 per net in the diode check, and the global-route repair buffers any signal net
       over 10 diodes; clock nets keep theirs, and one took 25 in trial A13, which stays open.
     - ``make diode-check`` on run 12 (8,277, 66 on one net); trial A13; run 16 (1,619, 12 on the
       clock net ``clknet_1_0_0_clk``), open
   * - 32
     - Held registers and shift mode: chains stitched before the registers moved, and shift hold
       from early input registers into late branches.
     - medium
     - Chains are stitched after global placement from the placed locations, and the shift repair
       runs in its own session; the clock-tree report covers shift at every corner.
     - scan check and shift timing of run 13
   * - 33
     - Mixed groups and ``hclk``: a gate with port and other registers has no defined target, and an
       ``hclk`` port register would be judged against ``clk``'s mean.
     - low
     - A gate whose branch holds port registers takes their offset; the offsets are set and judged
       on ``clk`` only, and ``hclk`` port registers on the 0.5 ns window from their own mean.
     - clock-tree report of run 13
   * - 34
     - Nothing holds the spread itself: the balancing and the padding move each group's mean, not
       the spread inside the ungated tree or a branch, and the port and SRAM offsets sit at both
       ends of it.
     - high
     - The spread is measured over registers and SRAM clock pins at every corner on the final
       database and fails the clock-tree report above 1.0 ns at ss; no per-stage budget is set.
     - run 15: 1.288 ns at ss on its final database, missed (runs/run15_run.rst); run 16: 0.923 ns
       at ss (0.538 tt, 0.360 ff), met (runs/run16_run.rst)
   * - 35
     - The input band (0.20 to 0.30 ns early) is narrower than one ``clkbuf_2`` stage (0.178 ns), so
       a group landing between -0.378 and -0.30 ns cannot be brought into it by whole stages.
     - high
     - As row 24: kept, reported as a miss where it occurs. The ECO resizes the leaf buffer of a
       port group left outside its band (``trim_port_groups``); on run 16's final database, outside
       ``make``, the outputs came into their band and the inputs did not.
     - run 15; run 16 (-0.339 to -0.154 ns); open
   * - 36
     - The 0.1 ns bias is smaller than the detour it answers (trig_busy moved +0.33 ns in T19), and
       a group with no stage in front of it cannot be mended late.
     - high
     - The padding strips the stages that stand; in T19c, without the bias, every late group had
       stages enough (42 groups lost 48, none left late) and T21 with it left none late. A reserve
       sized by route risk is not written. On run 15's routed wires the clock ran faster than the
       global-route estimates, so the groups ended early, not late; the ECO now pads again on the
       extraction (commit 132ffc3). In run 16 that padding took the groups from 0.694 ns early and
       0.377 ns late to the final database's spread of 0.923 ns, none late.
     - trials T19c and T21; runs 15 and 16
   * - 37
     - Hold is repaired at the tree stage on a tree aimed 0.1 ns early, and the order of the
       global-route steps was not stated.
     - medium
     - The plan states the order: padding first, then SRAM output buffers, design rules, hold and
       antennas, so the global-route hold repair sees the padded tree. The tree-stage repair still
       runs on the biased tree; its count is reported, not the final one.
     - run 15 (hold buffers by the hold-cell list on the final database); run 16 (2,722, about
       1,480 from global route's repair at 0.1 ns, which is 0.05 ns since commit 886ee55); run 18
       (1,781, with the tree and shift stages at the SDC's uncertainty alone since commit 07ad2ad)
   * - 38
     - Clock nets change after the last balancing: the closing rounds split a clock net from 0.98 ns
       of slew at ss, and the plan said nothing balanced after the tree stage.
     - medium
     - The plan now names the padding as the last balancing and the splits after it; the clock-tree
       report and sign-off's clock-pin slew at tt judge the final database. T17 to T19 leave
       0.186 ns at ss and 0.118 ns at tt at the tree stage.
     - run 15
   * - 39
     - A gate with port registers below it takes their offset, which moves its other registers too.
     - medium
     - As row 33: kept; such gates are reported with the gate groups.
     - clock-tree report of run 15
   * - 40
     - Offsets are balanced at ss only, while the hold argument needs them at ff, where wire delay
       shrinks less than cell delay.
     - low
     - The clock-tree report gives port-register offsets at ss, tt and ff; the loop stays at ss.
     - run 15
   * - 41
     - Loop rules were not stated: the padding's rounding, its fixed 0.178 ns against the tree
       stage's measured delay, and what follows ten passes that have not settled.
     - low
     - The plan states ``floor((abs(error) + 0.08) / 0.178)``; a group left outside after ten passes
       is printed and judged by the clock-tree report, not failed at the stage.
     - plan, Balancing through the gates
   * - 42
     - Gating the record buffer's port 1 with ``~csb1`` brings the ``rec_ready`` pin, through
       ``read_enable``, to the gate's enable, which must settle 0.338 ns (gate delay) plus
       0.445 ns (gate setup) before the macro's clock edge at ss, against 0.103 ns for ``csb1``
       today: 0.68 ns less room on a path whose run 18 slack is not known to cover it.
     - should fix
     - Port 1's gate takes ``block_ready``, from registers, which is high in every cycle that reads.
     - bench (every run); run 19 (``func`` setup +0.862 ns at ss, its worst path from ``rec_ready``
       into ``block_complete``, not through a gate)
   * - 43
     - With the gates' test enable tied low, shift mode would clock the macros by chip selects
       decoded from shifting scan flops, unlike release 1.0 and unlike the plan's rule that every
       gate opens while ``scan_en`` is high.
     - should fix
     - Each SRAM gate's test enable is ``scan_en``; ``ecap_record_buffer`` and the wrapper take it.
     - run 19 (``shift`` mode timed at every corner, setup +10.813 ns, hold +0.050 ns)
   * - 44
     - The saving (5.67 mW for about 137.4 mW) leaves 0.6 mW of margin, about the spread of runs 16
       to 18, and the macro's view is typical-only, so the figure is an estimate.
     - note
     - Kept; the next full run's sign-off power is the measure.
     - run 19: 138.04 mW, the SRAMs 5.675 mW lower as estimated, the clock network 0.73 mW higher
   * - 45
     - The gate is slower than the leaf buffer it replaces (0.338 / 0.165 / 0.103 ns at ss / tt /
       ff against 0.240 / 0.133 / 0.088 ns), so an SRAM pin balanced at ss runs about 0.02 ns
       earlier at ff, and twelve more gates join the gated branches that set the spread. A mutant
       that holds an SRAM gate open is set aside only if sign-off's analysis settles it.
     - note
     - The clock-tree report gives SRAM offsets and the spread at every corner; mutants are read
       from the next full run.
     - run 19: delay-line SRAM pins -0.265 to -0.067 ns at ss, the gates about 11 uW each; the
       spread of 1.134 ns is set by one register on a trunk net, not by the gates; mutants passed
