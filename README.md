# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. At 80 MHz it writes a
14-bit sample from each channel into that channel's SRAM delay line, opens per-channel windows on
the exact sample that a 72-bit trigger message names, and sends the windowed samples as CRC-32
records in labelled 64-byte blocks over a 64-bit valid/ready link. AHB-Lite at 50 MHz carries
configuration and status. It is one flat block, `nemesia_ecap`, with 36,894 synthesized cells and
ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The specification is `doc/plan.rst` with
`doc/interface.rst`, the review table is `doc/design_review.rst`, and chip integration is in
`doc/integration.rst`.

![final layout of release 1.0, run 12](runs/run12_release_layout.png)

## Releases

Release 1.0 is commit e6e036a, whose database is the final database of run 12
([runs/run12_release.rst](runs/run12_release.rst)). Its sign-off gave SIGNOFF PASS with nothing
pending, and `signoff run --release` gave SIGNOFF PASS. Every figure here is from release 1.0
(commit e6e036a, run 12) unless it names another run. `make signoff` at commit e6e036a rebuilds it
from a clean checkout. In a reproduction made outside this repository, not a run of `runs/`, one
such call with 12 threads took 3 h 52 min, with two DRT-1231 retries and three closing rounds, and
wrote the same `runs/signoff.csv` byte for byte.

Since the release, the closing rounds strip the nets that caused the DRT-1231 stops of runs 11 and 12
(commit 0fa1bb2), and the tree stage can put delay in front of early clock gates
(`balance_clock_gates`, commit 972f1ad, off by default). No full run has used either. CI
(`bash .ci/run`) passed on a clean clone of 972f1ad with an empty HOME in 19 minutes.

Release 1.1 (area and power recovery) keeps the RTL frozen at commit ba65f07, the locked limits and
the testbench, and every release 1.0 limit still holds. It has not been run yet. Its targets:

| figure | release 1.0 (run 12) | release 1.1 target | release 1.1 |
|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | not yet run |
| `cell_area_um2` | 520,911 | <= 495,000 | not yet run |
| `clk` spread at ss in `func`, registers and SRAM clock pins, final database | 2.089 ns | <= 1.0 ns, with tt and ff reported | not yet run |
| delay-line SRAM clock pins from the register mean at ss | +0.05 to +0.75 ns | -0.30 to 0 ns | not yet run |
| port registers from the mean at ss | -0.357 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs at the mean or just after, all inside 0.5 ns | not yet run |
| hold buffers, final database | 3,870 (cells named `hold<N>`, to be restated by the hold-cell list) | <= 2,000 | not yet run |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | not yet run |
| `make signoff` calls from a clean checkout | four in run 12 | one, with no DRT-1231 retry and fewer closing rounds | not yet run |

The locked sign-off results of release 1.0:

| check | limit | run 12 |
|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%) | slack >= 0 | +1.075 ns, `rec_ready` into the record buffer |
| `hclk` setup | slack >= 0 | +0.762 ns, register bank to `hrdata[9]` |
| hold, every corner | slack >= 0 | +0.045 ns at `ff_n40C_1v95`, +0.068 ns at tt, +0.149 ns at ss |
| removal | slack >= 0 | +0.064 ns at ff |
| scan shift, both clocks at 50 ns | slack >= 0 | setup +10.629 ns, hold +0.045 ns |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.363% on `VDD`, 0.342% on `VSS` |
| DRC, LVS, antenna, slew and load | no violation | DRC (236 KLayout rules), LVS and routing pass, 0 antenna nets, no pin over a limit |
| cells | at most 76,000 | 36,894 synthesized, 54,454 placed |
| workload goals | `bench_open_pct >= 45`, `bench_lost_samples <= 0` | 45.3 and 0 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass |
| hand-off views, Liberty against flat timing at ss | within 50 ps | within 34 ps on every interface |
| RC table, global-route wire capacitance against extracted | within 10% | +0.3% at ss |
| stage margins against the routed worst slack | within 0.3 ns | within 0.079 ns |

The other own checks (scan shift, four-state reset run, floorplan and scan targets, clock-tree
report) passed in the same `make signoff`, and each own check fails on its broken input in
`tests/cases`. With one level, flat timing across a hierarchy does not apply.

## Closed and open

Closed: the release 1.0 sign-off above. Open: each release 1.1 target (workload power, cell area,
`clk` spread, SRAM clock offset, port register offsets, hold buffers, diodes and a single
`make signoff` call), none met yet, and these weaknesses of release 1.0:

* The last closing round's route is not extracted and read inside the flow, so a net that it lays long is first judged by the sign-off.
* Run 12's stages took 5 h 48 min at 12 threads over four `make` calls, and each incremental route costs 15 to 29 minutes however few nets it lays.
* DRT-1231 stops are met by `scripts/route_retry.sh` in release 1.0, and the strip of commit 0fa1bb2 has routed one closing round through but no full run.
* The ECO routes every signal net again (34 minutes in run 12), since one that routed only its changes took in two thirds of the nets.
* At global route 7,755 diodes go on 952 nets, up to 55 on one net, because no wire is broken by layer or buffer first.
* The clock tree spreads about 2.1 ns at ss from the shallow tree to the 91 clock gates. `balance_clock_gates` stays off and an earlier tap for late gates is not written ([doc/plan.rst](doc/plan.rst), Clock structure).
* Most channel logic is placed in one cluster in the band, and placement regions by data flow doubled the wire length (run 08).
* Input pins drive long wires to their first cell (up to 118 fF on `adc_data`), since no buffer is placed beside them.
* The RC table was fitted on run 06 and not refitted, and met1 alone reads about 30% high.
* The Liberty models take the wire-delay derate as a 5% change of wire resistance, which also slows the slew that a wire passes on.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first samples ([doc/interface.rst](doc/interface.rst)).
* The window envelope's constant C = 8 rests on a sweep whose source run is not recorded ([doc/plan.rst](doc/plan.rst), Lossless envelope).

## Tools

Required: the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS counts), Yosys
0.69 with ABC, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`,
and the sky130hd platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, read in place. The SRAM
has only a typical Liberty view, so every figure on a path through an SRAM is an estimate. The bench
and gate-level runs use the SRAM model in `tb/models/`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, `xprop` and `scan-sim` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute` | flow stages to global route in `build/nemesia_ecap/` (`THREADS=8` for more threads) |
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route, ECO, closing rounds (`CLOSING_LAST`, default `closing3`), final database, GDS, extraction at three RC corners and timing of both modes at every corner ([doc/plan.rst](doc/plan.rst), Routing and repair) |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the views, with a summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/nemesia_ecap/views/`, each read back, and the Liberty model against flat timing |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode, and the hold-buffer count |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist, and a four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to an extraction, hold global route to it, and hold each stage's slack to the routed one |
| `make views-cases`, `clock-report-cases`, `closure-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder, since everything in it is rebuilt from committed files.
