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

![final layout of run 20, the design as it stands](runs/run20_layout.png)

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
  clears at once, so a reset at a launch edge never loads a mixed word, and `hresetn` is
  constrained as an asynchronous input (commit 6d6cfd9).

The flow builds the die and core fixed at RTL freeze (3,268.30 by 2,178.72 um), and the floorplan
check holds the netlist's utilization on that core to 46% within half a point (46.33% in run 20).
Every clock cell comes from the generated lists in `flow/cells`, delay and trim cells from
`clock_delay_cells.txt`. After the last closing round an antenna stage routes again only the
violating nets and the nets around each new diode (commit a32c2b9), and a driver stage mends the
slew and load misses of its route on its extraction (commit 13712e8).

Run 20 ([runs/run20_run.rst](runs/run20_run.rst)) is the first layout of this RTL, made by `make`
calls in one clean clone at 12 threads. The first, at commit 22ae5a2, ran synthesis to the first
closing round and was stopped for time during the second. The second built the final database from
the first round and failed sign-off on two antenna nets and on recovery of the two reset crossings
in `shift`. The third, at commit b405991, added the antenna stage and the `shift` reset bounds, with
`make -o constraints/nemesia_ecap.shift.sdc` so that the earlier stages were not laid out again, and
gave SIGNOFF FAIL with 27 passed: `electrical` failed on 8 pins of one net that the antenna stage
had routed again (up to 1.107 ns at ss, limit 1.0). A fourth call at commit 13712e8 ran the new
driver stage on the antenna stage's database, which took that net's driver from `buf_2` to `buf_4`,
then built the final database and gave SIGNOFF OPEN: 28 passed and none failed, with the power and
cell-area goals open (pending). Its `runs/signoff.csv` is the committed one, and the figures below
are from it. `make signoff` from a clean checkout, which would lay
out every stage with four closing rounds, has not been run on this RTL.

| figure | release 1.0 (run 12, final database) | release 1.1 target | run 19, final database | run 20, final database |
|---|---|---|---|---|
| `power_mw` at the workload | 142.4 | <= 138.0 | 138.04: missed | 140.05: missed |
| `cell_area_um2` | 520,911 | <= 495,000 | 4.7501e+05: met | 4.9822e+05: missed |
| `clk` spread at ss in `func`, registers and SRAM clock pins | 2.089 ns (1.146 tt, 0.745 ff) | <= 1.0 ns, with tt and ff reported | 1.134 ns (0.628 tt, 0.404 ff): missed | 0.853 ns (0.497 tt, 0.340 ff): met |
| delay-line SRAM clock pins from the register mean at ss | +0.078 to +0.750 ns | -0.30 to 0 ns | -0.265 to -0.067 ns: met | -0.227 to -0.045 ns: met |
| port registers from the mean at ss | -0.309 to +0.261 ns | direct inputs 0.2 to 0.3 ns early, outputs 0 to +0.2 ns, all inside 0.5 ns | inputs -0.323 to -0.207 ns, outputs -0.003 to +0.231 ns: missed | inputs -0.260 to -0.165 ns: missed; outputs +0.060 to +0.191 ns: met |
| hold buffers, final database, by the hold-cell list | 3,741 (3,870 named `hold<N>`) | <= 2,000 | 1,394: met | 1,669: met |
| diodes, final database (most on one net) | 8,277 (66) | <= 3,000 (<= 10) | 1,627 (10): met | 1,448 (10): met |
| `make signoff` from a clean checkout | four calls in run 12 | one, no DRT-1231 retry, fewer closing rounds | one call, no retry, three rounds that did work and left work: missed | four calls in one clone, one closing round, no retry: missed |

Run 20's worst sign-off slack (fourth call): `func` setup +0.845 ns at ss (+2.773 tt, +3.216 ff),
hold +0.019 ns at ff (+0.054 tt, +0.129 ss); `shift` setup +10.690 ns at ss, removal +0.005 ns at
ff, and the reset crossings +5.030 ns at ss.

## Closed and open

Closed: the release 1.0 sign-off above. Closed since, and seen in run 20's sign-off (SIGNOFF OPEN,
not a pass): every sign-off check but the two goals; the repairs of the packer's reads, `trig_busy`
and the crossings, with a bench test for each that fails on the RTL before them; the fixed outline,
held by `make check-floorplan`; the clock cells from the generated lists; the `clk` spread (0.853 ns
at ss), the SRAM clock offsets and the output-register band; the hold-buffer count (1,669); the
diode total and cap (1,448, at most 10 on a net); no net over the antenna rule; no pin over a slew,
load or fanout limit.

Open:

* Power: run 20 reads 140.05 mW at the workload against the 138.0 mW target (pending in
  [signoff/pending](signoff/pending)); run 19, before the RTL repairs, read 138.04. The repairs'
  flip-flops and their clock account for 1.96 mW of the rise.
* Cell area: run 20 reads 498,218 um2 against the 495,000 um2 target (pending); the repairs added
  2,669 synthesized cells, and no area recovery has been laid out on them.
* Port bands: run 20's direct-input registers read -0.260 to -0.165 ns from the mean at ss, against
  -0.30 to -0.20 ns.
* Stage margins: `hclk` reads 0.692 ns off the routed slack at synthesis and 0.410 ns at placement
  (limit 0.3 ns), on margins derived on run 17, before the RTL repairs.
* Closing time: run 20's first closing round took 4,823 s, most of it in routing again the nets
  around the 65 port-trim cells and around each antenna pass's diodes; the first call was stopped
  during the second round, so the default of four rounds has not run on this RTL.
* `make signoff` from a clean checkout has not been run on this RTL; run 20's stages up to the first
  closing round were laid out at 22ae5a2, whose `shift` constraints lack the two reset bounds.
* `hresetn` has no removal check: its release is bounded by `set_max_delay` and its hold is false,
  so its release margin against `hclk` rests on the integration notes.
* Own checks in `make signoff` on a build folder that already holds a final database: run 20's
  third and fourth calls failed `rc_table` and `closure_cases` on the wire file of the earlier one.
  Commit c1f4383 removes such a file first; run by hand on a fresh file of the fourth call's final
  database, both passed. The script as changed has not run inside a `make signoff` call.
* The flow's stage timing tables list the clock groups and asynchronous checks but not the
  `set_max_delay` group, which hid the `shift` reset recovery until sign-off.
* The loads of a net whose driver is already the largest buffer are split (commit 0438250); that
  step has been judged by sign-off only in failing runs.
* Each channel's logic is still placed in one cluster in the band; placing it as a whole beside its
  SRAM is worth about 1.2 mW by floorplan arithmetic (Power by net group in
  [doc/plan.rst](doc/plan.rst)) and is not in the flow.
* The ECO routes every signal net again (1,571 s in run 20).
* The Liberty models take the wire-delay derate as a 5% change of wire resistance, which also slows
  the slew that a wire passes on.
* A window that opens within D + 6 cycles after `rst_n` records undefined values in its first
  samples ([doc/interface.rst](doc/interface.rst)).

CI (`bash .ci/run`) passed with an empty HOME on a clean clone of commit 630e089 in 1,322 s, beside
run 20. It also passed on a clean clone of commit b405991 in 1,554 s, beside run 20's third call;
commit 13712e8 after it changed only the stages after the closing rounds, which CI does not run.
Figures here are from run 20's fourth call at commit 13712e8 unless they name another run.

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
| `make route`, `eco`, `closing`, `antennas`, `drivers`, `final`, `gds`, `extract`, `final-timing` | detailed route, ECO, closing rounds (`CLOSING_LAST`, default `closing4`), the antenna and driver stages, final database, GDS, extraction at three RC corners and timing of both modes at every corner ([doc/plan.rst](doc/plan.rst), Routing and repair) |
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
