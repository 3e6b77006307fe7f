# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. At 80 MHz it writes a
14-bit sample from each channel into that channel's SRAM delay line, opens per-channel windows on
the exact sample that a 72-bit trigger message names, and sends the windowed samples as CRC-32
records in labelled 64-byte blocks over a 64-bit valid/ready link. AHB-Lite at 50 MHz carries
configuration and status. It is one flat block, `nemesia_ecap`, with 36,894 synthesized cells and
ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The specification is `doc/plan.rst` with
`doc/interface.rst`, the review table is `doc/design_review.rst`, and chip integration is in
`doc/integration.rst`.

![final layout of run 16](runs/run16_layout.png)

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
and pads it again after global route and in the ECO ([doc/plan.rst](doc/plan.rst), Edge registers and Balancing
through the gates), fits the RC table per layer, and lays the met5 straps on one grid with the twin
block across the south joint. Each target below is a check of `make signoff`: the two first are
sign-off goals (power pending in [signoff/pending](signoff/pending) until met), the others the project's
clock-tree report and diode check, each seen to fail on a broken input in `tests/cases`.

Run 16 ([runs/run16_run.rst](runs/run16_run.rst)) is the first run of this flow in one `make
signoff` call from a clean checkout (commit 42b643c, 12 threads, 3 h 12 min on this machine) with
no DRT-1231 retry. Its sign-off is SIGNOFF FAIL on one SRAM pin over the slew
limit, which the closing rounds skipped for a fault in their name lookup, mended since (commit
5f8edbe), with power open. Run 17 ([runs/run17_run.rst](runs/run17_run.rst)), a clean build of commit 886ee55 with that fix,
the RC table and stage margins derived on run 16 and a lighter hold repair at global route, was
stopped in its third closing round at the end of its session, with no pin over 1.0 ns left after
its second round; it has no sign-off. No run has been made of the final commit, whose ECO also
trims the port groups. Runs 13 to 15 and the trials are in [runs/index.rst](runs/index.rst). CI
(`bash .ci/run`) passed on a clean clone of commit 00b08b3 with an empty HOME in 21 minutes.

| figure | release 1.0 (run 12, final database) | release 1.1 target | run 16, final database |
|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | 143.70: missed (sign-off goal, open) |
| `cell_area_um2` | 520,911 | <= 495,000 | 487,230: met |
| `clk` spread at ss in `func`, registers and SRAM clock pins | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 0.923 ns (0.538 tt, 0.360 ff): met |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.238 to -0.106 ns: met |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | inputs -0.339 to -0.154 ns, outputs -0.012 to +0.172 ns: missed; all inside 0.5 ns |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 2,722: missed (about 1,480 of them from global route's repair) |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,619 (12, the clock net `clknet_1_0_0_clk`): total met, per-net cap missed |
| `make signoff` from a clean checkout | four calls in run 12 | one, no DRT-1231 retry, fewer closing rounds | one call, no DRT-1231 retry, three closing rounds (the third found 20 pins that it could not look up) |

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

Closed: the release 1.0 sign-off above. Closed in the flow since and seen in run 16's sign-off (not
a pass as a whole): the port and SRAM read registers stand at their pins; the `clk` spread and the
SRAM clock offsets meet their targets once the ECO pads the groups again on the routed extraction;
the met5 straps line up with the twin's across the south joint (two pitches, `make
check-floorplan`); one `make signoff` call with no DRT-1231 retry; `make signoff` reads the final
extraction for slew, load, fanout and antennas (`make final-drv`); the cell-area goal (487,230 um2)
and the diode total (1,619); DRC, LVS, antenna, slack, clocks and IR in sign-off.

Open: power, the port-register band, the hold-buffer count and the diodes on one clock net, and
these:

* Run 16's sign-off fails `electrical` on one pin, the `web0` pin of the delay-line SRAM of channel 2 at 1.03 ns of slew at ss (limit 1.0). Its closing rounds looked up the instances of a slew report by the printed name, which lacks the database's escapes, and skipped every pin whose instance name holds brackets: 20 pins in its second and third rounds. The lookup is mended and fails on a name it cannot find (commit 5f8edbe); a fourth round with it on run 16's database left no pin over 0.95 ns, but no full run has passed sign-off with it.
* Power: 143.70 mW at the workload against 142.4 in release 1.0 and the 138.0 target. Outside the SRAMs' 86.77 mW the clock network takes 24.67 mW (leaf buffers and tap repeaters 15.24, the tree builder's `clkbuf_16` trunk 7.02, delay cells 2.09), the registers 18.99 and the other logic 13.27 mW. Three kinds of attempt at the tree stage are recorded in run 16 (smaller leaf and trunk buffers, `repair_timing -recover_power`, larger leaf clusters): the best saved 3.3 mW while doubling the tree's hold repair and stretching the spread to 1.185 ns, and larger clusters saved 1.9 mW with clock-pin slew over sign-off's 150 ps at tt, so none went into the flow. The pending row in [signoff/pending](signoff/pending) carries run 16's figure.
* The direct-input band (-0.30 to -0.20 ns) is narrower than one delay stage (0.178 ns): run 16 ends at -0.339 to -0.154 ns, and its outputs start at -0.012 ns. The ECO now resizes the leaf buffer of each port group left outside its band (`trim_port_groups` in `flow/lib/clock.tcl`); run on run 16's final database outside `make` it brought the outputs into their band and the inputs to -0.340 to -0.166 ns (late-arrival means), so the input band stays open. No run has routed it.
* Hold buffers: 2,722 in run 16, about 1,480 of them from global route's repair at 0.1 ns on estimates that run the clock 0.41 ns slow. Global route now repairs to 0.05 ns (commit 886ee55). Run 17, unfinished, moved the repair rather than saving it: 297 endpoints at global route and 139 ECO buffers, but 1,495 tree-stage and 193 shift buffers against run 16's 1,137 and 59.
* A slew pin on a net whose driver is already the largest buffer gets a second buffer beside the first, which cannot shorten the wire, so the net keeps its slew (run 17's third round, 27 pins at up to 0.98 ns, under sign-off's 1.0 ns).
* Clock nets keep their diodes: 12 on `clknet_1_0_0_clk` in run 16, over the cap of 10.
* Run 16's stage margins failed on `hclk` against margins from run 12; they and the RC table are derived again on run 16 (commit 6ba92bf), to be judged on the next run.
* Each antenna pass of a closing round routes the nets around its diodes again (558 to 940 s each in run 16's first round, three passes).
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* The ECO routes every signal net again (22 minutes in run 16), since one that routed only its changes took in two thirds of the nets.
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
