# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. It writes a 14-bit sample
from each channel into its own SRAM delay line every cycle at 80 MHz, opens per-channel windows on
the exact sample named by a 72-bit trigger message, packs the windowed samples into records with a
CRC-32, and sends them out in labelled 64-byte blocks over a 64-bit valid/ready link. Configuration
and status are on AHB-Lite at 50 MHz. It is one flat block, `nemesia_ecap`, with about 37,000
standard cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout, run 12, release 1.0](runs/run12_release_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), and what chip integration needs is
in [doc/integration.rst](doc/integration.rst).

## Status

The design is **signed off**. Release 1.0 is the final database of run 12
([runs/run12_release.rst](runs/run12_release.rst)): `make signoff` with 12 threads in a clean clone
of commit bb3af65 (empty build folder, empty HOME, the lock beside the checkout), with the default
three closing rounds. Its `make` was called four times in that clone, as the record lists: cut to
two rounds once to fit the time available and signed off there (SIGNOFF OPEN,
[runs/run12_closure.rst](runs/run12_closure.rst)), then carried on to the third round; before its
stream the clone moved to commit 51a4219, whose make files make the final DEF and netlist one
target with the final database, since the third call had left the two-round stream in place.
Between bb3af65 and the commit of this README no flow script, constraint or RTL file differs, and
the make files differ only by that grouping. Every figure below comes from the release database unless it names another run.

Its sign-off, inside `make signoff` with `--record`, gave **SIGNOFF PASS** (29 checks passed, 5
with nothing to judge) with an empty [signoff/pending](signoff/pending), and `signoff run
--release` on the same database gave **SIGNOFF PASS** (30 passed). Every own check of the same
`make signoff` passed: scan shift, the four-state reset run, floorplan and scan targets, RC table,
stage margins, the clock-tree report and the hand-off views, with their broken-input cases.
[runs/signoff.csv](runs/signoff.csv) is from that sign-off, and
[doc/integration.rst](doc/integration.rst) gives the release's figures.

| target | specification | measured (run 12, release 1.0) | state |
|---|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%), 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +1.075 ns, `rec_ready` into the record buffer against its port budget (run 11: +1.096) | met |
| `hclk` setup, 0.6 ns uncertainty | 20 ns, slack >= 0 | +0.762 ns, register bank to `hrdata[9]` against its port budget (run 11: +0.856) | met |
| hold and removal, every corner | slack >= 0 | hold +0.045 ns at `ff_n40C_1v95`, +0.068 ns at tt, +0.149 ns at ss; removal +0.064 ns at ff | met |
| scan shift mode, both clocks 50 ns | slack >= 0 | setup +10.629 ns, hold +0.045 ns | met |
| clock-pin slew | 150 ps at `tt_025C_1v80` | sign-off `clocks` passes | met |
| port registers against the mean clock arrival | 500 ps with macros | sign-off `clocks` passes in both modes at every corner; `clk` -0.357 to +0.261 ns at ss (flow) | met |
| slew and load limits | Liberty and SDC, every corner | no pin over a limit at any corner (run 11: 2 slew pins at ss; run 12 after two rounds: 8 pins of one net at ss) | met |
| antenna | no net over the rule | 0 nets | met |
| DRC, LVS, routing | no marker, match, no open or short | DRC pass (236 KLayout rules), LVS pass, routing pass | met |
| static IR drop, 6 mW per SRAM, fed at both ends of every met5 strap | 3% per rail | 0.363% on `VDD`, 0.342% on `VSS` at 142.4 mW | met |
| outline | 1.5:1 at 46% utilization; die area a locked goal | 3268.30 x 2178.72 um (7,120,711 um2), 46.05% (run 02's floorplan, unchanged); sign-off `goals` passes | met, fixed at RTL freeze |
| pin edges, macro rows, south edge pinless, scan chains | as planned | floorplan check passes on the final database | met |
| cells (ceiling) | at most 76,000; planned near 38,000 | 36,894 synthesized, 54,454 placed with taps, tree, repair buffers and diodes | met |
| workload open share | `bench_open_pct >= 45` | 45.3 (bench run `workload`) | met |
| workload loss | `bench_lost_samples <= 0` | 0 (bench run `workload`) | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off `bench`, `coverage` and `mutants` pass | met |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 30 passed | met |
| global route | no overflow, signals on met1 to met4 | 0 overflow on every layer | met |
| RC table | global-route wire capacitance within 10% of extracted | +0.3% at ss; per layer met1 +30.8%, met2 -18.5%, met3 -12.7%, met4 -7.1% | met (own check) |
| stage margins | each stage within 0.3 ns of routed slack | every row within 0.079 ns (margins derived on run 09) | met (own check) |
| hand-off views | every view read back; Liberty within 50 ps of flat timing at ss | every read-back check passes; the model within 34 ps on every interface | met (own check) |

There is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit ba65f07, the last that changed `rtl/`. The outline comes from its
netlist at 46% utilization and 1.5:1: a die of 3,268.30 by 2,178.72 um, 7.121 mm2
([doc/plan.rst](doc/plan.rst), RTL freeze), now a locked goal. After the freeze, every RTL change
needs a reason from a report, a review or a failing test. No RTL change was made after it.

## Closed and open

Closed: specification and review table, reference model, RTL of every unit at full size, the
self-checking bench with coverage and mutants, SDC for `func` and `shift`, generated cell lists,
the flow from synthesis to GDS with a make target for each stage and `make signoff`, which ran end
to end from a clean checkout in runs 06, 09, 11 and 12; the scan shift simulation and the
four-state reset run on the final netlist, IR drop fed where the chip's met5 grid meets the block's
straps, the RC table and the stage-margin table with their checks, the clock-tree report, and the
hand-off views with their read-back checks and the Liberty model against flat timing. Each project
check is seen to fail on a broken input (`tests/cases`). Closure: run 12's release database
passes sign-off and the release bars with nothing pending, and every own check. Its three closing
rounds left no net over the antenna rule and no pin over a slew or load limit, SRAM address pins
behind hold buffers included. The Liberty models carry the SDC's wire-delay derate, and the flow's
clock report and the clock-tree report agree on the SRAM clock pins.

Release 1.0 is commit e6e036a (tag `release-1.0`). A clean clone of commit 972f1ad, which holds
every flow change (the make files' grouped targets of 51a4219, and after the release the DRT-1231
strip and the clock-gate step, which is off by default), ran `bash .ci/run` with an empty HOME to
the end with every target passing, in 19 minutes; the commits after it change documents only.

Open:

* The last closing round's route is not extracted and read again inside the flow before the final
  database, so a net that it lays long is first judged by the sign-off. Run 12's two-round
  database had one such net; after its third round a `report_check_types` run on the final
  extraction found none, by hand before the sign-off, not as a flow step.
* Time: run 12's stages took 5 h 48 min with 12 threads for three rounds (4 h 53 min to the final
  timing, 55 min of sign-off, which is mostly DRC), of which two DRT-1231 stops cost 32 minutes.
  Each incremental route in a round costs 15 to 29 minutes however few nets it lays again. A
  clean run with its stops takes about six hours, and run 12 was split over four `make` calls in
  the same clone.
* DRT-1231: a closing round's incremental route stops when a net's kept wire is cut on an edge of
  the router's worker boxes inside one of that net's pins. The boxes are 7 by 7 gcells, and their
  tiling shifts by 0, -2, -5 and -6 gcells from pass to pass, so the edge can be any of four gcell
  lines in seven (runs 09 to 11 and run 12's first round at 1593.900 or 1980.300 um in the first
  pass; run 12's second round at 1607.700 um in the third pass). In run 12 the flow still met them
  with `scripts/route_retry.sh`, which strips the net and routes through on the next attempt. Since
  release 1.0, each route with kept wires first strips every net whose kept wire is cut so inside
  one of its pins (about 300 to 390 nets), which let run 12's second round, run again from its first
  round's database, route through without a stop (its antenna passes then took longer than run
  12's, so the round saved no time there); no full run has used it yet. The ECO still routes
  every signal net again (34 minutes in run 12): an ECO that routed only its changes was tried on
  run 11's database and would have routed two thirds of the nets anyway.
* Antennas at global route: 7,755 diodes on 952 nets, up to 55 on one net, since a `diode_2` adds
  little to the ratio that the kit allows; wires are not yet broken by layer or buffer before
  diodes are added.
* The clock tree spreads about 2.1 ns at ss (2.089 ns in run 12, 1.81 ns in run 06), almost all of
  it from the tree builder's shallow tree to the 91 clock gates, whose `CLK` pins are reached
  between 2.155 and 4.440 ns at ss in run 11, and it costs about 3,900 hold buffers (3,870 in run
  12). The tree builder's level balancing is obsolete in this tool version. Delay in front of the
  early gates (`cts_balance_gates`, off by default) cut the spread at the tree stage from 2.162 to
  1.356 ns and the hold buffers from 3,141 to 2,022 on run 12's placement, but moved the port
  registers to 0.400 ns before the mean at global route, close to sign-off's 0.5 ns; it stays off
  until they move with the mean and a full run passes with it, and an earlier tap for the late
  gates is not written ([doc/plan.rst](doc/plan.rst), Clock structure).
* The placer packs most channel logic into one cluster in the middle of the band. Placement
  regions by data flow were tried (run 08) and doubled the wire length, so they stay off; the
  channel logic is held there by its wiring to the shared units.
* Some input pins drive long wires to their first cell (up to 118 fF on `adc_data` in run 12's
  model); a buffer beside each input pin is not placed yet.
* The RC table was fitted on run 06 and not refitted on a later extraction; its check passes, and
  met1 alone reads about 30% high.
* The Liberty models take the wire-delay derate as a 5% change of each wire's resistance, which
  also slows the slew that a wire passes on; they agree with flat timing within 34 ps.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first
  samples, as the interface states.
* The constant C = 8 of the window envelope rests on a sweep whose source run is not recorded
  ([doc/plan.rst](doc/plan.rst)).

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
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route with fill; the ECO (diodes for the router's antenna misses, slew, load and hold repair on the routed database's extraction, then every signal net routed again from its guides); closing rounds (`CLOSING_LAST`, default `closing3`: each on the extraction of the round before, diodes, clock nets split, drivers upsized, or buffered when they are registers or at their largest size, for slew and load judged at 0.95 ns, hold repair, then the changed nets and their neighbours routed again, and antenna misses of that route repaired and routed again in the same session until none is left, at most three more times); the final database, DEF and netlist, the GDS, extraction at three RC corners, and timing of both modes at every corner. A routing stage that stops on a pin without access point (DRT-1231) is run again by `scripts/route_retry.sh` with the wires around that pin destroyed |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the hand-off views (`scripts/signoff.sh`); summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty (func at ss, tt and ff, shift at ss), netlists with and without supplies, SPEF at three corners and SDC per mode in `build/nemesia_ecap/views/`, each read back by the tool that consumes it, and the Liberty model against flat timing at ss |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode of the final database, and the hold-buffer count, in `build/nemesia_ecap/reports/clock_tree.txt` |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing-layer settings of a placed or routed database |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist; four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to a routed database's extraction; hold the global-route estimate to it; hold each stage's slack less its margin to the routed slack |
| `make views-cases`, `clock-report-cases`, `closure-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
