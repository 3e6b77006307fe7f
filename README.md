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

Release 1.1 (area and power recovery) keeps the RTL frozen at commit ba65f07, the locked limits and
the testbench, and every release 1.0 limit still holds. It is not released. The flow now holds the
port registers and the SRAM read capture registers at their pins during global placement, balances
the `clk` tree through its 91 clock gates with set offsets for the port registers and SRAM clocks
and pads it again after global route ([doc/plan.rst](doc/plan.rst), Edge registers and Balancing
through the gates), fits the RC table per layer, and lays the met5 straps on one grid with the twin
block across the south joint. Each target below is a check of `make signoff`: the two first are
sign-off goals (pending in [signoff/pending](signoff/pending) until met), the others the project's
clock-tree report and diode check, each seen to fail on a broken input in `tests/cases`.

Run 15 ([runs/run15_run.rst](runs/run15_run.rst)) is the first run of this flow to a final database
and a sign-off: a clean clone of commit da29afe, moved to f33e4d5 and then f0f1da9 after detailed
routing to mend two faults that it found there, four `make` calls in all, and one closing round in
place of three so as to end within its session. Its sign-off is not a pass (below). The trials of
[runs/run13_trials.rst](runs/run13_trials.rst) and [runs/run14_trials.rst](runs/run14_trials.rst)
took run 12's databases and trial P1's placement to the tree stage and global route; run 13
([runs/run13_run.rst](runs/run13_run.rst)) stopped in its ECO. CI (`bash .ci/run`) passed on a clean
clone of commit 336bdab with an empty HOME in 26 minutes, with run 15's sign-off beside it.

| figure | release 1.0 (run 12, final database) | release 1.1 target | run 15, final database (one closing round) |
|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | 143.79 (sign-off's power check on run 15's database): missed |
| `cell_area_um2` | 520,911 | <= 495,000 | 486,800 (sign-off's goals check on run 15): met |
| `clk` spread at ss in `func`, registers and SRAM clock pins, final database | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 1.288 ns (0.733 tt, 0.497 ff): missed; 0.795 ns at global route |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.589 to -0.230 ns: missed; -0.278 to -0.113 ns at global route |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | inputs -0.751 to -0.167 ns, outputs -0.052 to +0.260 ns: missed, and past sign-off's 0.5 ns; -0.395 to +0.190 ns at global route |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 2,700: missed (about 1,415 of them from global route's repair) |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,515 (14, a clock net): the total met, the per-net cap missed |
| `make signoff` calls from a clean checkout | four in run 12 | one, no DRT-1231 retry, fewer closing rounds | four calls (two faults mended after detailed routing, one round to fit the session); no DRT-1231 stop; one closing round, with one antenna net left |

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

Closed: the release 1.0 sign-off above. Closed in the flow since and seen through run 15's sign-off
(not a pass as a whole): the port and SRAM read registers stand at their pins; the met5 straps line
up with the twin's across the south joint (two pitches, `make check-floorplan`), with the sign-off
feed points generated again for them (run 15's IR check, run again with them alone, passed); no
DRT-1231 stop in a full run with the strip; `make signoff` reads the final extraction for slew,
load, fanout and antennas (`make final-drv`); the RC table fitted per layer passed its check on
run 15; clock-pin slew within sign-off's limit with the repeaters beside the tapped nets' drivers.

Open: every release 1.1 target but the cell area and the diode total, and these:

* Run 15's sign-off (`--record`, on the first closing round's database): SIGNOFF FAIL, 24 checks passed, DRC (3,454 s) and LVS among them, and `goals` failed on the cell-area goal's pending row, which run 15 met (486,800 um2; the row is gone since) and on power (pending). It fails `clocks` (117 of 467 port registers beyond 0.5 ns of the mean, the worst `adc_data[100]`'s at -0.751 ns), `electrical` (15 pins at 1.029 ns of slew at ss, on the scan-enable net of `u_link_out.capture_data`) and `antenna` (one net at a ratio of 412 against 400), where a second and third closing round would have acted on the last two. Its IR check stopped (ERROR) on feed points that the moved straps no longer met; generated again (commit 336bdab), they pass.
* The clock ran 0.385 ns faster on run 15's routed wires than global route had estimated (0.173 to 1.065 ns at each sink), most at the end of long tap-repeater chains, so the padding after global route, right on the estimates, left the final database far outside the targets. The ECO now pads the groups once more on the routed extraction (commit 132ffc3); a dry run on run 15's final extraction padded 29 groups and stripped 71, leaving none late, but no run has routed it. Why global route's estimate of clock wires runs slow (the RC table is fitted on signal nets) is not known.
* Global route's hold repair (0.1 ns margin) added about 1,415 of run 15's 2,700 hold buffers on those slow estimates.
* Power: 143.79 mW at the workload against 142.4 in release 1.0 and the 138.0 target. By net group (`make power-groups` on run 15) the instances take 83.79 mW against release 1.0's 82.4, and the clock network's wires 14.13 mW of switching against 10.35: the tap repeaters, the 638 delay cells of the tree and 351 mm of clock wire cost more than the hold buffers saved.
* Run 15 found two faults after detailed routing, mended in the flow (commits f33e4d5 and f0f1da9) and in run 15 by moving its clone to them: the ECO's `repair_antennas` stopped on a diode name that stood already, and judged the global route without the jumpers that global route had laid (2,369 diodes on 608 nets where the wires broke the rule at 95 pins on 73 nets; diodes now go beside those pins); and 1,809 nets bore the names of instances, so that the SPEF reader dropped their internal nodes (479 hold endpoints in the ECO where there were 31; such nets are now renamed before each save). A clean build of the final commit has not been run.
* Each antenna pass of a closing round routes the nets around its diodes again (1,014 to 1,630 s each in run 15); one diode a pin left 9, 5, 1 and 1 nets after the round's route and its three passes.
* Clock nets keep their diodes (14 on one in run 15), and the input band (-0.30 to -0.20 ns) is narrower than one delay stage (0.178 ns).
* The stage-margin check fails on `hclk` (routed setup +1.337 ns in run 15 against 0.774 in run 12, on which the margins were derived); the margins and the RC table are to be derived again on the release 1.1 run.
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* The ECO routes every signal net again (31 minutes in run 15), since one that routed only its changes took in two thirds of the nets.
* The Liberty models take the wire-delay derate as a 5% change of wire resistance, which also slows the slew that a wire passes on.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first samples ([doc/interface.rst](doc/interface.rst)).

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
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode, the SRAM and port register offsets and the hold-buffer count, failing above the release 1.1 targets |
| `make diode-check`, `make final-drv` | diodes on the final database (total and most on one net, failing above the targets), and slew, load, fanout and antennas on its extraction |
| `make power-groups` | workload power of the final database by net group and each channel's buses in two placements, after sign-off has written its activity |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains, routing layers and the met5 strap phase across the south joint |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist, and a four-state run through both resets |
| `make envelope-sweep` | the largest lossless delay depth for window lengths 16, 64, 200 and 512 with all eight channels on one trigger, on the RTL |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to an extraction, hold global route to it, and hold each stage's slack to the routed one |
| `make views-cases`, `clock-report-cases`, `closure-cases`, `diode-check-cases`, `final-drv-cases`, `power-groups-cases`, `check-floorplan-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder, since everything in it is rebuilt from committed files.
