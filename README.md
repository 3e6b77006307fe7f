# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. At 80 MHz it writes a
14-bit sample from each channel into that channel's SRAM delay line, opens per-channel windows on
the exact sample that a 72-bit trigger message names, and sends the windowed samples as CRC-32
records in labelled 64-byte blocks over a 64-bit valid/ready link. AHB-Lite at 50 MHz carries
configuration and status. It is one flat block, `nemesia_ecap`, with two windows per channel (four
planned, two to six accepted), 36,894 synthesized cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8`
macros. The specification is `doc/plan.rst` with
`doc/interface.rst`, the review table is `doc/design_review.rst`, and chip integration is in
`doc/integration.rst`.

![final layout of run 18, the best database on record](runs/run18_layout.png)

## Releases

Release 1.0 is commit e6e036a, whose database is the final database of run 12
([runs/run12_release.rst](runs/run12_release.rst)). Its sign-off gave SIGNOFF PASS with nothing
pending, and `signoff run --release` gave SIGNOFF PASS. Every figure here is from release 1.0
(commit e6e036a, run 12) unless it names another run. `make signoff` at commit e6e036a rebuilds it
from a clean checkout. In a reproduction made outside this repository, not a run of `runs/`, one
such call with 12 threads took 3 h 52 min, with two DRT-1231 retries and three closing rounds, and
wrote the same `runs/signoff.csv` byte for byte.

Release 1.1 (area and power recovery) keeps the locked limits and the testbench, and every release
1.0 limit still holds. It is not released. The RTL, frozen at commit ba65f07, has one change since:
each SRAM clock pin behind a clock gate opened by its port's select (commit 55ebe44, [doc/plan.rst](doc/plan.rst),
SRAM clock gating), which keeps every port's cycle behaviour and passes the locked bench unchanged.
The flow holds the port registers and the SRAM read capture registers at their pins during global
placement, balances the `clk` tree through its clock gates with set offsets for the port registers
and SRAM clocks and pads it again after global route and in the ECO, trims the input groups again on
the ECO route's extraction ([doc/plan.rst](doc/plan.rst), Edge registers and Balancing through the gates), fits the
RC table per layer, and lays the met5 straps on one grid with the twin block across the south
joint. Each target below is a check of `make signoff`: the two first are sign-off goals (power
pending in [signoff/pending](signoff/pending) until met), the others the project's clock-tree report and diode
check, each seen to fail on a broken input in `tests/cases`.

Run 18 ([runs/run18_run.rst](runs/run18_run.rst)), one `make signoff` call from a clean checkout of
commit 07ad2ad, is the best database on record: SIGNOFF OPEN, 28 passed and none failed, with the
power goal open at 143.06 mW; every own check passed except the clock-tree report's direct-input
band. `runs/signoff.csv` is the file that it wrote. Run 19 ([runs/run19_run.rst](runs/run19_run.rst)), one call from
a clean checkout of commit 85f0ab3 (12 threads, 3 h 39 min, no DRT-1231 retry), adds the SRAM clock
gates and the routed input trim: power fell to 138.04 mW, 0.04 mW over the goal, but its third
closing round left one antenna net and 8 pins over the slew limit, so its sign-off is SIGNOFF FAIL
(26 passed; antenna, electrical), and its `clk` spread (1.134 ns, set by one register on a trunk
net) and both port bands miss. Earlier runs and the trials are in [runs/index.rst](runs/index.rst). CI
(`bash .ci/run`) passed with an empty HOME on clean clones of commit 85f0ab3 (18 minutes, run 19
beside it) and of commit d6e6620, the last flow change (16 minutes).

| figure | release 1.0 (run 12, final database) | release 1.1 target | run 18, final database | run 19, final database |
|---|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | 143.06: missed | 138.04: missed |
| `cell_area_um2` | 520,911 | <= 495,000 | 4.7772e+05: met | 4.7501e+05: met |
| `clk` spread at ss in `func`, registers and SRAM clock pins | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 0.934 ns (0.508 tt, 0.348 ff): met | 1.134 ns (0.628 tt, 0.404 ff): missed |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.215 to -0.088 ns: met | -0.265 to -0.067 ns: met |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | inputs -0.318 to -0.163 ns: missed; outputs -0.000 to +0.159 ns: met | inputs -0.323 to -0.207 ns, outputs -0.003 to +0.231 ns: missed |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 1,781: met | 1,394: met |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,618 (10): met | 1,627 (10): met |
| `make signoff` from a clean checkout | four calls in run 12 | one, no DRT-1231 retry, fewer closing rounds | one call, no retry, two closing rounds that did work: met | one call, no retry, three rounds that did work and left work: missed |

Run 18's worst sign-off slack: `func` setup +0.683 ns at ss (+2.774 tt, +3.217 ff), hold +0.053 ns
at ff (+0.099 tt, +0.137 ss); `shift` setup +10.771 ns at ss, hold +0.053 ns at ff. Its stage
margins (derived on run 17) held within 0.041 ns and the RC table (fitted on run 16) read -0.3% in total and
within 0.9% on every layer at every corner (limit 10%).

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
| cells | at most 76,000 | 36,894 synthesized with two windows per channel (four planned, two to six accepted), 54,454 placed |
| workload goals | `bench_open_pct >= 45`, `bench_lost_samples <= 0` | 45.3 and 0 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass |
| hand-off views, Liberty against flat timing at ss | within 50 ps | within 34 ps on every interface |
| RC table, global-route wire capacitance against extracted | within 10% | +0.3% at ss |
| stage margins against the routed worst slack | within 0.3 ns | within 0.079 ns |

The other own checks (scan shift, four-state reset run, floorplan and scan targets, clock-tree
report) passed in the same `make signoff`, and each own check fails on its broken input in
`tests/cases`. With one level, flat timing across a hierarchy does not apply.

## Closed and open

Closed: the release 1.0 sign-off above. Closed in the flow since and seen in run 18's sign-off
(SIGNOFF OPEN, not a pass): every sign-off check but the power goal; the port and SRAM read
registers at their pins; the `clk` spread, the SRAM clock offsets and the output-register band; the
hold-buffer count (1,781; 1,394 in run 19); the diode total and cap (1,618, at most 10 on a net);
the met5 straps on one grid with the twin's across the south joint (`make check-floorplan`); one
`make signoff` call with no DRT-1231 retry and two working closing rounds; `make signoff` reads the
final extraction for slew, load, fanout and antennas (`make final-drv`); the cell-area goal; the
RC table and stage margins derived again and judged out of sample.

Open:

* Power: run 19 reads 138.04 mW at the workload, 0.04 mW over the 138.0 target (pending row in [signoff/pending](signoff/pending)); run 18, without the SRAM clock gates, 143.06. The gates took 5.675 mW off the SRAMs, as planned, and the clock network rose by 0.73 mW (25 more `clkbuf_16`, among them the input trim's delay cells, and the twelve gates at about 11 uW each). Tree-stage attempts on run 16 (smaller leaf and trunk buffers, `repair_timing -recover_power`, larger leaf clusters) are in [runs/run16_run.rst](runs/run16_run.rst).
* Closing rounds: run 19's third round did work and its own route left one antenna net and 8 pins at up to 1.075 ns (limit 1.0), which failed sign-off's `antenna` and `electrical`. The flow now runs a fourth round (commit after run 19, not yet in a full run); it still has no rule that runs another round while the last one leaves work.
* `clk` spread: run 19's 1.134 ns comes from one ungated register that the tree builder hangs on a trunk net (0.22 ns before every other); the balancing moves only gate, SRAM and port groups, so nothing moves it.
* Port bands (inputs -0.30 to -0.20 ns, outputs 0 to +0.20 ns): run 18 missed the input band (-0.318 to -0.163 ns); run 19's routed trim brought the inputs to -0.323 to -0.207 ns, one group ending 0.017 ns early after its delay cell went, and the outputs, which it did not trim, drifted to -0.003 to +0.231 ns. The trim now takes the outputs too, and keeps a removal only where it helps. A trial of that first round on run 19's ECO database, routed and extracted outside `make`, put the outputs inside their band (+0.074 to +0.187 ns) but left inputs up to 0.12 ns late where its delay cells had gone to `clkbuf_1`, which the sizes no longer include; that last version has not been routed.
* Stage margins: run 19's `hclk` at synthesis reads 0.347 ns off the routed slack against margins derived on run 17 (limit 0.3 ns).
* The loads of a net whose driver is already the largest buffer are split (commit 0438250); run 19's first round split one net (`net7814`, five buffers), which sign-off has judged only in a failing run.
* Each antenna pass of a closing round routes about 260 nets around its diodes again (520 to 650 s a pass for two to four diodes in run 18), most of the closing time.
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* The ECO routes every signal net again (the ECO stage took 20 minutes in run 18), since one that routed only its changes took in two thirds of the nets.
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
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route, ECO, closing rounds (`CLOSING_LAST`, default `closing4`), final database, GDS, extraction at three RC corners and timing of both modes at every corner ([doc/plan.rst](doc/plan.rst), Routing and repair) |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the views, with a summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/nemesia_ecap/views/`, each read back, and the Liberty model against flat timing |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode, the SRAM and port register offsets and the hold-buffer count, failing above the release 1.1 targets |
| `make diode-check`, `make final-drv` | diodes on the final database (total and most on one net, failing above the targets), and slew, load, fanout and antennas on its extraction |
| `make power-groups` | workload power of the final database by net group and each channel's buses in two placements, after sign-off has written its activity |
| `make check-floorplan` | the die and core fixed at RTL freeze, the netlist's utilization on that core, aspect, keep-outs, pin sides, macro orientation, scan chains, routing layers and the met5 strap phase across the south joint |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist, and a four-state run through both resets |
| `make envelope-sweep` | the largest lossless delay depth for window lengths 16, 64, 200 and 512 with all eight channels on one trigger, on the RTL |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to an extraction, hold global route to it, and hold each stage's slack to the routed one |
| `make views-cases`, `clock-report-cases`, `closure-cases`, `diode-check-cases`, `final-drv-cases`, `power-groups-cases`, `check-floorplan-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder, since everything in it is rebuilt from committed files.
