# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. At 80 MHz it writes a
14-bit sample from each channel into that channel's SRAM delay line, opens per-channel windows on
the exact sample that a 72-bit trigger message names, and sends the windowed samples as CRC-32
records in labelled 64-byte blocks over a 64-bit valid/ready link. AHB-Lite at 50 MHz carries
configuration and status. It is one flat block, `nemesia_ecap`, with two windows per channel (four
planned, two to six accepted), 39,563 synthesized cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8`
macros. The specification is `doc/plan.rst` with
`doc/interface.rst`, the review table is `doc/design_review.rst`, and chip integration is in
`doc/integration.rst`.

![final layout of run 26, the design as it stands](runs/run26_layout.png)

## Releases

Release 1.0 is commit e6e036a, whose database is the final database of run 12
([runs/run12_release.rst](runs/run12_release.rst)). Its sign-off gave SIGNOFF PASS with nothing
pending, and `signoff run --release` gave SIGNOFF PASS. `make signoff` at commit e6e036a rebuilds it
from a clean checkout. It is the last release. In a reproduction made outside this repository, not
a run of `runs/`, one such call with 12 threads took 3 h 52 min, with two DRT-1231 retries and three
closing rounds, and wrote the same `runs/signoff.csv` byte for byte. Release 1.0 has the faults
that the RTL changes below repair.

Release 1.1, area and power recovery on the release 1.0 RTL, was not released. Its targets stay in
the flow as sign-off goals (`power_mw`, `cell_area_um2`, both pending in
[signoff/pending](signoff/pending) until met) and as limits of the clock-tree report and the diode
check, each seen to fail on a broken input in `tests/cases`.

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

## The design as it stands

Since release 1.0 the RTL has had these changes ([doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst) describe each):

* each SRAM clock pin behind a clock gate opened by its port's select (commit 55ebe44);
* the packer judges whether a sample pair can be read from the delay line's sample count, so a
  depth written while windows are open or waiting applies only to later windows (commit 2f99ee8);
* `trig_busy` compares each channel's backlog, the halfwords still to be sent for its opened
  windows, with `BUSY_CFG.lag` (commit 2f99ee8);
* each crossing's destination keeps a copy of the source's running flag that the source's reset
  clears at once, so a reset at a launch edge never loads a mixed word (commit 6d6cfd9).

The flow builds the die and core fixed at RTL freeze (3,268.30 by 2,178.72 um), and the floorplan
check holds the netlist's utilization on that core to 46% within half a point (46.33% in run 26).
Every clock cell comes from the generated lists in `flow/cells`, delay and trim cells from
`clock_delay_cells.txt`. The release of `hresetn` is timed as an AHB-Lite input, with recovery and
removal at each of the 385 pins that it clears, and `make reset-release` requires both (commit
32fe24a). One closing round runs by default and makes no antenna pass of its own; after it an
antenna stage routes again only the violating nets and the nets around each new cell (commit
a32c2b9). It puts a diode beside each pin over the rule, or a `buf_8` beside a macro input or a pin
that an earlier diode did not mend (commit 31735c3). A driver stage then mends the slew and load
misses on the antenna stage's extraction (commit 13712e8) and ends with the antenna stage's passes on
what its own route leaves (commit 10424a6).

Run 26 ([runs/run26_run.rst](runs/run26_run.rst)) is one `make signoff THREADS=12
SIGNOFF_ARGS=--record` call in a clean clone of commit e56d379, with nothing held back or
overridden, in 9,602 s (2 h 40 min) on this machine and with no DRT-1231 retry. Its sign-off gave
SIGNOFF OPEN, 28 passed and none failed, with only the two goals open (pending). One own check
failed, so `make signoff` exited with status 2: `clock_report`, on the direct-input band (-0.264 to
-0.167 ns at ss against -0.30 to -0.20). Every other own check passed, `stage_margins` among them,
out of sample. Its `runs/signoff.csv` is the committed one, and the figures below are from it.

Run 24 ([runs/run24_run.rst](runs/run24_run.rst)), one call at commit 10424a6, gave SIGNOFF OPEN as
well and failed `stage_margins` on the table derived on run 21 and `clock_report` on both port
bands. Run 23 ([runs/run23_run.rst](runs/run23_run.rst)), one call at commit cb91018, gave SIGNOFF
FAIL on one antenna net that the driver stage's route left, which commit 10424a6 mends. Run 25, one
call at commit f397d9f at 8 threads on an 8-core machine, gave SIGNOFF OPEN; it has no record here,
and its stage-margin figures are in [runs/index.rst](runs/index.rst).

| figure | release 1.0 (run 12, final database) | release 1.1 target | run 24, final database | run 26, final database |
|---|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | 140.03: missed | 140.01: missed |
| `cell_area_um2` | 520,911 | <= 495,000 | 4.9786e+05: missed | 4.9803e+05: missed |
| `clk` spread at ss in `func`, registers and SRAM clock pins | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 0.893 ns (0.483 tt, 0.316 ff): met | 0.862 ns (0.485 tt, 0.348 ff): met |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.240 to -0.027 ns: met | -0.192 to -0.087 ns: met |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | inputs -0.283 to -0.191 ns, outputs -0.016 to +0.163 ns: missed | inputs -0.264 to -0.167 ns: missed; outputs +0.024 to +0.167 ns: met |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 1,615: met | 1,642: met |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,495 (10): met | 1,516 (10): met |
| `make signoff` from a clean checkout | four calls in run 12 | one, no DRT-1231 retry, fewer closing rounds | one call, no retry, one closing round: met | one call, no retry, one closing round: met |
| stage slack less margin against the routed worst slack, each stage and clock | within 0.079 ns | within 0.3 ns (requirement, not a release 1.1 target) | table of run 21: synthesis `clk` +0.342, tree `hclk` -0.425 ns: missed | table of runs 23 to 25, out of sample: within 0.170 ns: met |

Run 26's worst sign-off slack: `func` setup +0.829 ns at ss on `hrdata[9]` and +0.870 ns on
registers (+2.782 tt, +3.221 ff), hold +0.038 ns at ff (+0.086 tt, +0.157 ss), removal of `hresetn`
+0.107 ns at ff, recovery +1.185 ns at ss; `shift` setup +10.627 ns at ss and the reset crossings
+4.159 ns at ss. Static IR drop is 0.367% on `VDD` and 0.344% on `VSS`.

## Closed and open

Closed: the release 1.0 sign-off above. Closed since, and seen in run 26's one `make signoff` call
from a clean checkout (SIGNOFF OPEN, not a pass): every sign-off check, with only the two goals
open; the repairs of the packer's reads, `trig_busy` and the crossings, with a bench test for each
that fails on the RTL before them; the release of `hresetn` timed at each pin that it clears, held
by `make reset-release` and failing on the hold-free form in `tests/cases`; the fixed outline, held
by `make check-floorplan`; the clock cells from the generated lists; the `clk` spread (0.862 ns at
ss), the SRAM clock offsets and the output-register band; the hold-buffer count (1,642); the diode
total and cap (1,516, at most 10 on a net); no pin over a slew, load, fanout or antenna limit
(`final_drv`), with the driver stage's antenna pass run inside the call (one diode, no net left);
the hand-off views (`views`); `rc_table` and `closure_cases` inside the call; and the stage
margins (`stage_margins`): derived on runs 23, 24 and 25, three clean layouts of the netlist and
constraints as they stand, and within 0.170 ns of run 26's routed slack at every stage for both
clocks, out of sample (limit 0.3 ns). The routed `hclk` slack over runs 23 to 26 lies between
+0.813 and +1.150 ns, a range of 0.337 ns, since what the global route and the repairs after it do
on the two long nets of the one `hrdata[9]` path differs between layouts; the table holds while a
layout lands between +0.683 and +1.283 ns ([doc/plan.rst](doc/plan.rst), Wire estimates and stage
margins).

Open, each in [signoff/pending](signoff/pending) with its figure. The block is not signed off.

* Port bands: run 26's direct-input registers read -0.264 to -0.167 ns from the mean at ss against
  -0.30 to -0.20 ns (run 24: -0.283 to -0.191, both bands missed; run 23 met both). The three runs
  share one placement database, and the clock tree differs between runs from it, so the bands move
  between layouts by about as much as their margin.
* Power: run 26 reads 140.01 mW at the workload against the 138.0 mW target (run 24: 140.03). The
  repairs' flip-flops and their clock account for most of the rise over run 19 (138.04 mW).
* Cell area: run 26 reads 498,030 um2 against the 495,000 um2 target (run 24: 497,865); the repairs
  added 2,669 synthesized cells, and no area recovery has been laid out on them.

Open, not in the pending list:

* The antenna stage's time does not follow the number of nets that it routes again: run 26's three
  passes took about 350 s for 1,190 nets, 540 s for 166 and 610 s for 464.
* The antenna stage's log names each buffer that it adds by the name that it asked for
  (`antenna_pin_buffer_1` twice in run 26), not the one that the database gives it.
* The flow's stage timing tables list the clock groups and asynchronous checks but not the
  `set_max_delay` group. Each of its checks loads both corners in one process, so its fast-corner
  tables can read slow delays (run 21's final `shift` table read removal at -0.008 ns on the two
  `rst_n` synchronizer stages, which read +0.003 ns with the fast corner alone, as sign-off times
  them).
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its
  SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in
  [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* The ECO routes every signal net again (1,072 s in run 26).
* The Liberty models take the wire-delay derate as a 5% change of wire resistance, which also slows
  the slew that a wire passes on.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first
  samples ([doc/interface.rst](doc/interface.rst)).

CI (`bash .ci/run`) passed with an empty HOME on a clean clone of commit eb27488 in 824 s, after
run 26; the commit after it changes this paragraph only. Run 26 was built from commit e56d379, and
eb27488 changes documents, run records and `signoff/pending` only. Figures here are from run 26 at
commit e56d379 unless they name another run.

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, `xprop`, `scan-sim` and the reset release check with its cases |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute` | flow stages to global route in `build/nemesia_ecap/` (`THREADS=8` for more threads) |
| `make route`, `eco`, `closing`, `antennas`, `drivers`, `final`, `gds`, `extract`, `final-timing` | detailed route, ECO, closing rounds (`CLOSING_LAST`, default `closing1`), the antenna and driver stages, final database, GDS, extraction at three RC corners and timing of both modes at every corner ([doc/plan.rst](doc/plan.rst), Routing and repair) |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the views, with a summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/nemesia_ecap/views/`, each read back, and the Liberty model against flat timing |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode, the SRAM and port register offsets and the hold-buffer count, failing above the release 1.1 targets |
| `make diode-check`, `make final-drv` | diodes on the final database (total and most on one net, failing above the targets), and slew, load, fanout and antennas on its extraction |
| `make power-groups` | workload power of the final database by net group and each channel's buses in two placements, after sign-off has written its activity |
| `make check-floorplan` | the die and core fixed at RTL freeze, the netlist's utilization on that core, aspect, keep-outs, pin sides, macro orientation, scan chains, routing layers and the met5 strap phase across the south joint |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist, and a four-state run through both resets |
| `make envelope-sweep` | the largest lossless delay depth for window lengths 16, 64, 200 and 512 with all eight channels on one trigger, on the RTL |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to an extraction, hold global route to it, and hold each stage's slack to the routed one |
| `make reset-release` | a recovery and a removal check from `hresetn` at each of the reset and set pins that it clears, in `func` and `shift`, on the synthesized netlist |
| `make reset-release-cases`, `make views-cases`, `clock-report-cases`, `closure-cases`, `diode-check-cases`, `final-drv-cases`, `power-groups-cases`, `check-floorplan-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder, since everything in it is rebuilt from committed files.
