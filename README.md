# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. It writes a 14-bit sample
from each channel into its own SRAM delay line every cycle at 80 MHz, opens per-channel windows on
the exact sample named by a 72-bit trigger message, packs the windowed samples into records with a
CRC-32, and sends them out in labelled 64-byte blocks over a 64-bit valid/ready link. Configuration
and status are on AHB-Lite at 50 MHz. It is one flat block, `nemesia_ecap`, with about 37,000
standard cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout, run 09](runs/run09_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), and what chip integration needs is
in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Release 1.0 is the database of run 09
([runs/run09_closure.rst](runs/run09_closure.rst)), built by `make signoff` from a clean clone of
commit 70017ad: every stage from synthesis to GDS and `signoff run` in both modes at every corner
took 4 h 51 min. That sign-off gave **SIGNOFF FAIL**: 27 checks passed, antenna stayed open, and
two failed on the project's own records, `electrical` on the pending row for run 06's SRAM load
misses (which no longer fail) besides the open slew pins, and `record` on one figure of run 06's
`runs/signoff.csv` (1,424 excepted endpoints against 1,414). The same database judged again with
run 09's pending list (commit 11d68e6, `--record`, which wrote [runs/signoff.csv](runs/signoff.csv))
gave **SIGNOFF OPEN**: 27 checks passed, and antenna and electrical stayed open. Open in
[signoff/pending](signoff/pending):

* antenna: 1 net over the rule (`net5458` on met2, ratio 846 against 400);
* electrical: 4 pins over the 1.0 ns slew limit at ss (worst `wire8394/A`, 1.174 ns, behind the
  hold buffer `hold12009`).

The own checks pass but for the stage margins (below). They, the clock-tree report and the views
were run on run 09's database by the same make targets from commit 11d68e6 while `make signoff`
was still in its sign-off; `make signoff` then ran the same own checks itself, with the same
results up to the point where this commit was made (scan shift, four-state reset, floorplan and
RC table pass, stage margins fail).

`signoff run --release`, which judges against the recorded figures and allows nothing open, was not
run: it does not write the record in the same run, and the record run and the release run in turn
did not fit this session. With the two items above open it cannot pass.

Flow figures come from run 09 (flow of commit 70017ad), sign-off figures from its sign-off, views
from `make views` of commit 11d68e6 on the same database.

| target | specification | measured | state |
|---|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%), 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +1.012 ns, `rec_ready` into the record buffer (run 09, sign-off; +0.695 in run 06) | met |
| `hclk` setup, 0.6 ns uncertainty | 20 ns, slack >= 0 | +0.725 ns, register bank to `hrdata[9]` against its port budget (run 09, sign-off; +1.538 in run 06) | met |
| hold and removal, every corner | slack >= 0 | hold +0.047 ns at `ff_n40C_1v95`, +0.056 ns at tt, +0.123 ns at ss; removal +0.067 ns at ff (run 09, sign-off) | met |
| scan shift mode, both clocks 50 ns | slack >= 0 | setup +10.618 ns, hold +0.047 ns (run 09) | met |
| clock-pin slew | 150 ps at `tt_025C_1v80` | 123 ps (run 09, flow's final timing; sign-off `clocks` passes) | met |
| port registers against the mean clock arrival | 500 ps with macros | `clk` -0.417 to +0.194 ns, `hclk` -0.155 to +0.391 ns at ss (run 09) | met |
| slew and load limits | Liberty and SDC, every corner | 4 slew pins at ss (worst 1.174 ns at `wire8394/A`), none at tt and ff; no load pin over (run 09; 46 and 2 in run 06) | open (pending) |
| antenna | no net over the rule | 1 net (run 09; 16 in run 06) | open (pending) |
| DRC, LVS, routing | no marker, match, no open or short | pass, pass, 0 router violations (run 09) | met |
| static IR drop, 6 mW per SRAM, fed at both ends of every met5 strap | 3% per rail | 0.363% (6.54 mV) at 142.2 mW (run 09) | met |
| outline | 1.5:1 at 46% utilization; die area a locked goal | 3268.30 x 2178.72 um (7,120,711 um2), 46.05%; 48.97% with taps, tree, repair buffers and diodes (run 09) | met, fixed at RTL freeze |
| pin edges, macro rows, south edge pinless, scan chains | as planned | floorplan check passes on the final database (run 09) | met |
| cells (ceiling) | at most 76,000; planned near 38,000 | 36,894 synthesized, 54,342 placed with taps, tree, repair buffers and diodes (run 09) | met |
| workload open share | `bench_open_pct >= 45` | 45.3 (bench run `workload`) | met |
| workload loss | `bench_lost_samples <= 0` | 0 (bench run `workload`) | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; 100% lines, 99.7% branches; 100% and 100% of the draws (run 09) | met |
| global route | no overflow, signals on met1 to met4 | 0 overflow on every layer (run 09) | met |
| RC table | global-route wire capacitance within 10% of extracted | +0.3% at ss and tt, +0.4% at ff (run 09); per layer met1 +30% | met (own check) |
| stage margins | each stage within 0.3 ns of routed slack | 4 of 6 rows outside: `hclk` +0.357 to +1.037 ns, synthesis `clk` -0.371 ns (run 09) | open (own check fails) |
| hand-off views | every view read back; Liberty within 50 ps of flat timing at ss | every check passes; worst interface 17 ps (run 09, `make views` of commit 11d68e6) | met |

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
with their read-back checks and the Liberty model against flat timing (every interface within
17 ps on run 09). Each project check is seen to fail on a broken input (`tests/cases`). Since run
06: the closing rounds took the antenna misses from 20 to 1 and the slew misses from 46 pins to 4,
the SRAM read-data loads are within their limit, every stage estimates wires with the RC table,
and the router's stop on pins without access point (DRT-1231) is understood in part (below).
A clean clone of commit 70017ad passed `bash .ci/run` with an empty HOME in 22 minutes; the
commits after it change the views script (not in CI), the pending list, the record and documents.

Open:

* The two sign-off misses of run 09 in [signoff/pending](signoff/pending): 1 net over the antenna
  rule and 4 slew pins at ss, both left by the second closing round, whose own route and repair
  are not checked again.
* Stage margins: the own check fails on four of six rows. Run 09's routed `hclk` slack (+0.737 ns,
  on an `hrdata` output path; +1.538 ns in run 06) lies 0.36 to 1.04 ns below what the synthesis,
  placement and tree margins predict, and routed `clk` (+0.995 ns) lies 0.37 ns above the
  synthesis prediction. The margins were moved by the RC table's change of estimate on run 06's
  databases; they now need deriving again from run 09, and the RC table refitting on its
  extraction, with a run to confirm both.
* DRT-1231: with the wires of every net within 10 um of the changed cells' nets destroyed, the
  first closing round of run 09 still stopped twice on flop reset pins, so the blocking wire can
  belong to a net whose pins lie farther away. Stripping nets by where their wires run (their
  global-route guides) is the next step; until then the ECO routes every signal net again (48
  minutes) and a closing round can take three attempts.
* Antennas at global route: 7,755 diodes on 952 nets in run 09, up to 55 on one net, since a
  `diode_2` adds little to the ratio that the kit allows; wires are not yet broken by layer or
  buffer before diodes are added.
* The clock tree spreads 2.08 ns at ss (run 09; 1.81 in run 06), almost all of it between
  clock-gated branches, which costs 3,816 hold buffers. The tree builder's level balancing is
  obsolete in this tool version; a tree built above the gates is not written yet.
* The placer packs most channel logic into one cluster in the middle of the band. Placement
  regions by data flow were tried (run 08) and doubled the wire length, so they stay off; the
  channel logic is held there by its wiring to the shared units.
* Some input pins drive long wires to their first cell (up to 118 fF on `adc_data` in run 09's
  model); a buffer beside each input pin is not placed yet.
* Release bars (`signoff run --release`) were not run on run 09.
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
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route with fill; the ECO (diodes for the router's antenna misses, slew, load and hold repair on the routed database's extraction, then every signal net routed again from its guides); closing rounds (`CLOSING_LAST`, default `closing4`: each on the extraction of the round before, diodes, clock nets split, drivers upsized or registers buffered for slew and load judged at 0.95 ns, hold repair, then the changed nets and their neighbours routed again, and antenna misses of that route repaired in the same session); the final database, DEF and netlist, the GDS, extraction at three RC corners, and timing of both modes at every corner. A routing stage that stops on a pin without access point (DRT-1231) is run again by `scripts/route_retry.sh` with the wires around that pin destroyed |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the hand-off views (`scripts/signoff.sh`); summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty (func at ss, tt and ff, shift at ss), netlists with and without supplies, SPEF at three corners and SDC per mode in `build/nemesia_ecap/views/`, each read back by the tool that consumes it, and the Liberty model against flat timing at ss |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode of the final database, and the hold-buffer count, in `build/nemesia_ecap/reports/clock_tree.txt` |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing-layer settings of a placed or routed database |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist; four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to a routed database's extraction; hold the global-route estimate to it; hold each stage's slack less its margin to the routed slack |
| `make views-cases`, `clock-report-cases`, `closure-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
