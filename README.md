# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. It writes a 14-bit sample
from each channel into its own SRAM delay line every cycle at 80 MHz, opens per-channel windows on
the exact sample named by a 72-bit trigger message, packs the windowed samples into records with a
CRC-32, and sends them out in labelled 64-byte blocks over a 64-bit valid/ready link. Configuration
and status are on AHB-Lite at 50 MHz. It is one flat block, `nemesia_ecap`, with about 37,000
standard cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout, run 10](runs/run10_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), and what chip integration needs is
in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Release 1.0 is the database of run 10
([runs/run10_closure.rst](runs/run10_closure.rst)). Run 10 began as `make signoff` in a clean
clone of commit 6d1c9e6 and ran its stages through the ECO from that commit (a bit-for-bit repeat
of run 09 up to there); its two closing rounds ran with the closing code of commits 8908128 and
e7c9d35, taken up in the same checkout with every built stage kept (`make -o`), and the second
round was made the last (`CLOSING_LAST=closing2`) so that the sign-off fitted the session. It is
therefore not one clean checkout of one commit; the record lists what changed between them (only
the closing rounds' code and settings, and the stage margins).

Its `make signoff` gave **SIGNOFF FAIL**: 28 checks passed and `electrical` failed, with the
pending list still empty when the sign-off started; [runs/signoff.csv](runs/signoff.csv) is from
that run (`--record`). Antenna has no net over the rule, and DRC, LVS, routing, IR, power, timing
in both modes at every corner, clocks and every function check pass. Open in
[signoff/pending](signoff/pending):

* electrical: 7 pins over the 1.0 ns slew limit at ss and 4 at tt, on two nets (worst 1.88 ns at
  ss behind the repeater `wire13136`), and 1 load pin (`wire13136/X`, 102.2 fF against 81.49).

With these rows, `signoff run --only electrical,antenna` on the same database (commit 8a3a640)
gives electrical open and antenna passed, so every check of the full run is passed or pending; a
full run with the rows, which would read SIGNOFF OPEN, was not made. The own checks pass but one:
the views' Liberty model reads the ADC inputs 52 ps optimistic against flat timing at ss, over the
50 ps limit.

The cause of the electrical miss is fixed in commit d8ed47e: the second round read both nets and
left them, because its driver upsizing skipped every `clkbuf` master, and both drivers are `clkbuf`
repeaters that the first round's `repair_design` had inserted (that repair is gone from the rounds
since commit e7c9d35). A third round with that code on a copy of run 10's database (trial E in the
record) passed `electrical`, `antenna`, `slack` and `clocks` of sign-off; no full `make signoff`
has run the fix, so the block stays not signed off.

`signoff run --release` was not run: with an item open it cannot pass, and the session had no room
for a run of its own after the record.

Flow figures come from run 10, sign-off figures from its `make signoff` (commits as above), and
the own checks, clock-tree report and views from the same `make signoff`.

| target | specification | measured | state |
|---|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%), 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +1.073 ns, record-buffer SRAM read data into the link capture register, an estimate on the SRAM's typical view (run 10, sign-off; +1.012 in run 09) | met |
| `hclk` setup, 0.6 ns uncertainty | 20 ns, slack >= 0 | +0.780 ns, register bank to `hrdata[9]` against its port budget (run 10, sign-off; +0.725 in run 09) | met |
| hold and removal, every corner | slack >= 0 | hold +0.040 ns at `ff_n40C_1v95`, +0.089 ns at tt, +0.224 ns at ss; removal +0.069 ns at ff (run 10, sign-off) | met |
| scan shift mode, both clocks 50 ns | slack >= 0 | setup +10.643 ns, hold +0.040 ns (run 10, sign-off) | met |
| clock-pin slew | 150 ps at `tt_025C_1v80` | sign-off `clocks` passes (run 10); 123 ps in run 09 | met |
| port registers against the mean clock arrival | 500 ps with macros | sign-off `clocks` passes in both modes at every corner (run 10) | met |
| slew and load limits | Liberty and SDC, every corner | 7 slew pins at ss and 4 at tt on two nets (worst 1.88 ns), 1 load pin (102.2 fF against 81.49) (run 10; run 09: 4 slew pins) | open (pending) |
| antenna | no net over the rule | 0 nets (run 10; 1 in run 09, 16 in run 06) | met |
| DRC, LVS, routing | no marker, match, no open or short | DRC pass (236 KLayout rules), LVS pass, routing pass (run 10) | met |
| static IR drop, 6 mW per SRAM, fed at both ends of every met5 strap | 3% per rail | sign-off `ir` passes (run 10); 0.363% at 142.2 mW in run 09 | met |
| outline | 1.5:1 at 46% utilization; die area a locked goal | 3268.30 x 2178.72 um (7,120,711 um2), 46.05% (run 02's floorplan, unchanged); sign-off `goals` passes (run 10) | met, fixed at RTL freeze |
| pin edges, macro rows, south edge pinless, scan chains | as planned | floorplan check passes on the final database (run 10) | met |
| cells (ceiling) | at most 76,000; planned near 38,000 | 36,894 synthesized (runs 09 and 10), 54,342 placed with taps, tree, repair buffers and diodes in run 09 | met |
| workload open share | `bench_open_pct >= 45` | 45.3 (bench run `workload`) | met |
| workload loss | `bench_lost_samples <= 0` | 0 (bench run `workload`) | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off `bench`, `coverage` and `mutants` pass (run 10) | met |
| global route | no overflow, signals on met1 to met4 | 0 overflow on every layer (runs 09 and 10, the same global route) | met |
| RC table | global-route wire capacitance within 10% of extracted | +0.4% at every corner (run 10); per layer met1 +30.6% | met (own check) |
| stage margins | each stage within 0.3 ns of routed slack | every row within 0.076 ns (run 10, margins derived on run 09) | met (own check) |
| hand-off views | every view read back; Liberty within 50 ps of flat timing at ss | every read-back check passes; the ADC input reads 52 ps optimistic in the model (run 10; within 17 ps in run 09) | open (own check fails) |

There is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit ba65f07, the last that changed `rtl/`. The outline comes from its
netlist at 46% utilization and 1.5:1: a die of 3,268.30 by 2,178.72 um, 7.121 mm2
([doc/plan.rst](doc/plan.rst), RTL freeze), now a locked goal. After the freeze, every RTL change
needs a reason from a report, a review or a failing test. None of run 09's misses calls for one.

## Closed and open

Closed: specification and review table, reference model, RTL of every unit at full size, the
self-checking bench with coverage and mutants, SDC for `func` and `shift`, generated cell lists,
the flow from synthesis to GDS with a make target for each stage and `make signoff`, which ran end
to end from a clean checkout in runs 06 and 09; the scan shift simulation and the four-state reset
run on the final netlist, IR drop fed where the chip's met5 grid meets the block's straps, the RC
table and the stage-margin table with their checks, the clock-tree report, and the hand-off views
with their read-back checks and the Liberty model against flat timing. Each project check is seen
to fail on a broken input (`tests/cases`). Since run 09: the closing rounds act on the extraction
themselves (slew judged at 0.95 ns, drivers upsized, registers buffered, clock nets split), since
`repair_design` judges a round's nets by wire-load models; the clock slew miss of run 09
(`delaynet_25_clk`, whose driver is the largest clock buffer) is split into branches, with the
`clocks` check still passing; antenna misses reached 0 in run 10; the stage margins were derived
again on run 09. A clean clone of commit 5f669f5 passed `bash .ci/run` with an empty HOME in 21
minutes; the commits after it change the pending list, records and documents.

Open:

* The sign-off miss of run 10 in [signoff/pending](signoff/pending): 7 slew pins at ss and 4 at
  tt on two nets and 1 load pin, behind two `clkbuf_1` repeaters (cause and fix above, not run).
* Views: the Liberty model at ss is 52 ps optimistic on the ADC inputs against flat timing (limit
  50 ps; run 09: 14 ps on the same interface); the cause is not found.
* Run 10 is not one clean checkout of one commit (above), and the latest commit is not run: a
  clean `make signoff` of it runs three closing rounds (25 to 60 minutes each with their antenna
  repair) with the fixes of commit d8ed47e and after. A third round with that code on run 10's
  database cleared the slew and load pins, with antenna, slack and clocks passing (trial E; DRC,
  LVS and the other checks not run on it).
* DRT-1231: the first closing round stops at
  `u_trigger_rx.channel_group[0].now_part[3].value[2]/RESET_B` on the ECO's database (runs 09 and
  10, trials C and D). That pin is on no changed net and in no zone, and no cell near it changed,
  so no choice of nets to strip before routing was found that prevents the stop;
  `scripts/route_retry.sh` routes through on the next attempt (15 minutes lost). The ECO still
  routes every signal net again (36 to 48 minutes).
* Each closing round's own route leaves a few new antenna nets (6 and 8 in run 10), which its
  in-session repair took to 3 and 0; the last round's route is not extracted again, so whatever
  it moves stays unjudged until sign-off.
* Antennas at global route: 7,755 diodes on 952 nets in runs 09 and 10, up to 55 on one net, since
  a `diode_2` adds little to the ratio that the kit allows; wires are not yet broken by layer or
  buffer before diodes are added.
* The clock tree spreads about 2.1 ns at ss (run 09: 2.084 ns; 1.81 in run 06), almost all of it
  between clock-gated branches, which costs about 3,800 hold buffers. The tree builder's level
  balancing is obsolete in this tool version; a tree built above the gates is not written yet.
  The flow's clock report and `make clock-report` disagree on the SRAM clock pins' arrival in run
  09 (-0.23 to +0.35 ns from the mean against 4.835 to 5.544 ns for a mean of 4.850); the cause is
  not found.
* The placer packs most channel logic into one cluster in the middle of the band. Placement
  regions by data flow were tried (run 08) and doubled the wire length, so they stay off; the
  channel logic is held there by its wiring to the shared units.
* Some input pins drive long wires to their first cell (up to 118 fF on `adc_data` in run 09's
  model); a buffer beside each input pin is not placed yet.
* The RC table was fitted on run 06 and not refitted on a later extraction; its check passes
  (below), and met1 alone reads about 30% high.
* Release bars (`signoff run --release`) were not run.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first
  samples, as the interface states.

## Tools

Required: the machine's `signoff` command (sign-off; only SIGNOFF PASS counts), Yosys 0.69 with
ABC, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`,
and the sky130hd platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, which the flow reads in
place.

The SRAM has only a typical Liberty view, so every figure on a path through an SRAM is an estimate.
The bench and gate-level runs use `tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v`, which keeps the
macro's timing (inputs registered at the rising edge, data 3 ns after the falling edge) without the
kit model's per-access messages.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute` | flow stages to global route, each restarting from the previous database in `build/nemesia_ecap/` (`THREADS=8` for more threads) |
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route with fill; the ECO (diodes for the router's antenna misses, slew, load and hold repair on the routed database's extraction, then every signal net routed again from its guides); closing rounds (`CLOSING_LAST`, default `closing3`: each on the extraction of the round before, diodes, clock nets split, drivers upsized or registers buffered for slew and load judged at 0.95 ns, hold repair, then the changed nets and their neighbours routed again, and antenna misses of that route repaired in the same session); the final database, DEF and netlist, the GDS, extraction at three RC corners, and timing of both modes at every corner. A routing stage that stops on a pin without access point (DRT-1231) is run again by `scripts/route_retry.sh` with the wires around that pin destroyed |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the hand-off views (`scripts/signoff.sh`); summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty (func at ss, tt and ff, shift at ss), netlists with and without supplies, SPEF at three corners and SDC per mode in `build/nemesia_ecap/views/`, each read back by the tool that consumes it, and the Liberty model against flat timing at ss |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode of the final database, and the hold-buffer count, in `build/nemesia_ecap/reports/clock_tree.txt` |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing-layer settings of a placed or routed database |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist; four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to a routed database's extraction; hold the global-route estimate to it; hold each stage's slack less its margin to the routed slack |
| `make views-cases`, `clock-report-cases`, `closure-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
