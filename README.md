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
([doc/plan.rst](doc/plan.rst), Edge registers and Balancing through the gates), fits the RC table
per layer, and lays the met5 straps on one grid with the twin block across the south joint. Each
target below is a check of `make signoff`: the two first are sign-off goals (pending in
[signoff/pending](signoff/pending) until met), the others the project's clock-tree report and diode
check, each seen to fail on a broken input in `tests/cases`. The trials of
[runs/run13_trials.rst](runs/run13_trials.rst) and [runs/run14_trials.rst](runs/run14_trials.rst)
took run 12's databases and trial P1's placement to the tree stage and global route. Run 13, the first full run of this flow, is recorded in
[runs/run13_run.rst](runs/run13_run.rst) as far as it got. CI (`bash .ci/run`) passed on a clean
clone of commit 988ab63, which holds every flow change, with an empty HOME in 25 minutes.

| figure | release 1.0 (run 12, final database) | release 1.1 target | best so far, with its trial and stage |
|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | not measured before sign-off |
| `cell_area_um2` | 520,911 | <= 495,000 | 453,007 after the tree (T5; run 12 there: 487,837), before routing and diodes |
| `clk` spread at ss in `func`, registers and SRAM clock pins, final database | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 0.741 ns (0.479 tt, 0.333 ff) at global route after the padding (T21) |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.227 to -0.035 ns, all SRAMs, at global route (T21) |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | -0.328 to +0.180 ns at global route (T21); the input band missed at both ends (-0.328 and +0.180 ns) |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 1,204 from the tree and shift repair and 5 at global route (T21), before the ECO's repair |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,408 at global route (T21), 17 of them on the clock root net, which the repair leaves alone |
| `make signoff` calls from a clean checkout | four in run 12 | one, no DRT-1231 retry, fewer closing rounds | run 13: one call, recorded as far as it got |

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

Closed: the release 1.0 sign-off above. Closed in the flow since, not yet through a full sign-off:
`make signoff` reads the final extraction for slew, load, fanout and antennas at every corner of
both modes and fails on any pin (`make final-drv`); the RC table is fitted per layer (run 12: met1
+29.6% and met2 -17.7% under the old single scale, each layer now within 2.4% on run 11, which the
fit did not see); the met5 straps line up with the twin's across the south joint (two pitches,
checked by `make check-floorplan`); the port and SRAM read registers stand at their pins.

Open: every release 1.1 target above, none met on a final database yet, and these:

* The tree now hangs each far tap on a repeater beside the tapped net's driver (worst clock-pin slew 1.226 ns at ss in T13, 0.186 ns since), and after global route the groups are padded or stripped back to their targets on the routed wires (T19c, T21; [runs/run14_trials.rst](runs/run14_trials.rst)). Both are in run 15, a `make signoff` from a clean clone of commit da29afe, which needed three calls and is not finished; no final database has them yet. Clock nets keep their diodes (17 on the root net in T21), and the input band (-0.30 to -0.20 ns) is narrower than one delay stage (0.178 ns).
* Run 15 found two faults after detailed routing, both mended in the flow since (commits f33e4d5 and f0f1da9) and in run 15 by moving its clone to them: the ECO's `repair_antennas` stopped on a diode name that stood already, and judged the global route, without the jumpers that global route had laid, so that on run 15's routed database it put 2,369 diodes on 608 nets where the wires broke the rule at 95 pins on 73 nets (diodes now go beside those pins); and 1,809 nets bore the names of instances, so that the SPEF reader dropped their internal nodes and the ECO saw 479 hold endpoints where there were 31 (such nets are now renamed before each save). A clean build of the final commit renames the nets from the tree stage on and has not been run.
* Run 13, the first full run, started at commit 394d413 and was moved to 4228d79 before its tree stage, so its tree is trial T7's, with 0.9 ns of slew at a gate's clock pin at global route. It stopped in the ECO after 84 minutes: with every wire destroyed, the incremental global route laid all 44,725 nets again and gave up on congestion (GRT-0232). The ECO now ends that route before destroying the wires; on run 13's routed database outside `make` it then routed through in 34 minutes, and the first closing round after it routed through with the DRT-1231 strip and no stop (trial ECO13), but no full run has used either ([runs/run13_run.rst](runs/run13_run.rst)).
* The new antenna repair (jumpers, diodes at a 20% margin, buffers for any net over 10 diodes) has run to one detailed route on run 12's tree database (60 nets over the rule there, which the ECO takes), not to a final database; on T13's tree it gave 1,378 diodes at global route, but clock nets keep theirs and one took 25 (trial A13). Run 13 has release 1.0's repair (6,892 diodes on 945 nets, up to 55 on one net, at its global route).
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* Run 12's own RC check read the extraction of its two-round database, not the three-round one (found when the table was refitted); the check now fails on an extraction older than its database.
* The ECO routes every signal net again (34 minutes in run 12), since one that routed only its changes took in two thirds of the nets.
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
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode, the SRAM and port register offsets and the hold-buffer count, failing above the release 1.1 targets |
| `make diode-check`, `make final-drv` | diodes on the final database (total and most on one net, failing above the targets), and slew, load, fanout and antennas on its extraction |
| `make power-groups` | workload power of the final database by net group and each channel's buses in two placements, after sign-off has written its activity |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains, routing layers and the met5 strap phase across the south joint |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist, and a four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to an extraction, hold global route to it, and hold each stage's slack to the routed one |
| `make views-cases`, `clock-report-cases`, `closure-cases`, `diode-check-cases`, `final-drv-cases`, `power-groups-cases`, `check-floorplan-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder, since everything in it is rebuilt from committed files.
