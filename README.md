# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. It writes a 14-bit sample
from each channel into its own SRAM delay line every cycle at 80 MHz, opens per-channel windows on
the exact sample named by a 72-bit trigger message, packs the windowed samples into records with a
CRC-32, and sends them out in labelled 64-byte blocks over a 64-bit valid/ready link. Configuration
and status are on AHB-Lite at 50 MHz. It is one flat block, `nemesia_ecap`, with about 37,000
standard cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![final layout, run 11](runs/run11_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), the
review table is [doc/design_review.rst](doc/design_review.rst), and what chip integration needs is
in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Release 1.0 is the database of run 11
([runs/run11_release.rst](runs/run11_release.rst)), the best routed database so far: `make signoff`
in a clean clone of commit 0788bb8 (empty build folder, empty HOME, the lock beside the checkout),
moved forward during the run to commit f530448 by changes to the views script, the documents and
the pending list only, each before any stage that reads it. The flow, constraints and RTL are the
same in both commits. Every figure below comes from that run unless it names another.

Its sign-off, inside `make signoff` with `--record`, gave **SIGNOFF OPEN**: 28 checks passed, and
`electrical` is open under its row in [signoff/pending](signoff/pending):

* electrical: 2 pins over the 1.0 ns slew limit at ss, in both modes, the record buffer's SRAM
  addresses `u_record_buffer.u_sram_high.u_macro/addr1[0]` (1.105 ns) and `addr1[1]` (1.073 ns),
  behind two `clkdlybuf4s25_2` hold buffers. The closing rounds read both nets and left them,
  because their upsizing found no larger size of that cell and skipped the driver.

[runs/signoff.csv](runs/signoff.csv) is from that run. `signoff run --release` on the same
database, run beside it, gave **SIGNOFF FAIL** (29 passed; `electrical` failed, since an open
item fails the release bars). Every own check of the same `make signoff` passed: scan shift,
four-state reset, floorplan and scan targets, RC table, stage margins, clock-tree report and the
hand-off views with the Liberty model within 32 ps of flat timing.

Commit 8b4d8bd, after the release, puts a buffer beside a driver that has no larger size. A third
closing round with it on a copy of run 11's second-round database (trial F in the record)
cleared the two slew pins, with `electrical` and `slack` passing in sign-off, but its own route
left one antenna net 0.7% over the rule (`antenna` failed there). The fix has not run in a full
`make signoff`, so the block stays not signed off until a clean run of a later commit passes.

| target | specification | measured (run 11) | state |
|---|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%), 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +1.096 ns, `rec_ready` into the record buffer against its port budget (run 10: +1.073) | met |
| `hclk` setup, 0.6 ns uncertainty | 20 ns, slack >= 0 | +0.856 ns, register bank to `hrdata[9]` against its port budget (run 10: +0.780) | met |
| hold and removal, every corner | slack >= 0 | hold +0.050 ns at `ff_n40C_1v95`, +0.093 ns at tt, +0.185 ns at ss; removal +0.087 ns at ff | met |
| scan shift mode, both clocks 50 ns | slack >= 0 | setup +10.657 ns, hold +0.050 ns | met |
| clock-pin slew | 150 ps at `tt_025C_1v80` | sign-off `clocks` passes | met |
| port registers against the mean clock arrival | 500 ps with macros | sign-off `clocks` passes in both modes at every corner; `clk` -0.337 to +0.211 ns at ss (flow) | met |
| slew and load limits | Liberty and SDC, every corner | 2 slew pins at ss (1.105 and 1.073 ns, SRAM addresses behind hold buffers), none at tt and ff, no load pin (run 10: 11 slew pins and 1 load pin) | open (pending) |
| antenna | no net over the rule | 0 nets | met |
| DRC, LVS, routing | no marker, match, no open or short | DRC pass (236 KLayout rules), LVS pass, routing pass | met |
| static IR drop, 6 mW per SRAM, fed at both ends of every met5 strap | 3% per rail | 0.363% on `VDD`, 0.342% on `VSS` at 142.3 mW | met |
| outline | 1.5:1 at 46% utilization; die area a locked goal | 3268.30 x 2178.72 um (7,120,711 um2), 46.05% (run 02's floorplan, unchanged); sign-off `goals` passes | met, fixed at RTL freeze |
| pin edges, macro rows, south edge pinless, scan chains | as planned | floorplan check passes on the final database | met |
| cells (ceiling) | at most 76,000; planned near 38,000 | 36,894 synthesized, 54,128 placed with taps, tree, repair buffers and diodes | met |
| workload open share | `bench_open_pct >= 45` | 45.3 (bench run `workload`) | met |
| workload loss | `bench_lost_samples <= 0` | 0 (bench run `workload`) | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off `bench`, `coverage` and `mutants` pass | met |
| global route | no overflow, signals on met1 to met4 | 0 overflow on every layer | met |
| RC table | global-route wire capacitance within 10% of extracted | +0.4% at every corner; per layer at ss met1 +30.7%, met2 -18.6%, met3 -12.8%, met4 -5.2% | met (own check) |
| stage margins | each stage within 0.3 ns of routed slack | every row within 0.137 ns (margins derived on run 09) | met (own check) |
| hand-off views | every view read back; Liberty within 50 ps of flat timing at ss | every read-back check passes; the model within 32 ps on every interface (run 10: 52 ps on the ADC inputs) | met (own check) |

There is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit ba65f07, the last that changed `rtl/`. The outline comes from its
netlist at 46% utilization and 1.5:1: a die of 3,268.30 by 2,178.72 um, 7.121 mm2
([doc/plan.rst](doc/plan.rst), RTL freeze), now a locked goal. After the freeze, every RTL change
needs a reason from a report, a review or a failing test. None of run 11's misses calls for one.

## Closed and open

Closed: specification and review table, reference model, RTL of every unit at full size, the
self-checking bench with coverage and mutants, SDC for `func` and `shift`, generated cell lists,
the flow from synthesis to GDS with a make target for each stage and `make signoff`, which ran end
to end from a clean checkout in runs 06, 09 and 11; the scan shift simulation and the four-state
reset run on the final netlist, IR drop fed where the chip's met5 grid meets the block's straps,
the RC table and the stage-margin table with their checks, the clock-tree report, and the hand-off
views with their read-back checks and the Liberty model against flat timing. Each project check is
seen to fail on a broken input (`tests/cases`). In run 11 the closing rounds took the antenna misses
to 0 and every slew and load pin but two to the limit, and every own check passed. The Liberty
models now carry the SDC's wire-delay derate as well (they read the ADC inputs 52 ps optimistic in
run 10 without it). The cause of DRT-1231 is found (below), and the flow's clock report reads the
SRAM clock pins at the right edge since commit ebafccc.

A clean clone of commit ca9b15c, which holds every flow change after the release (commits 8b4d8bd
and ebafccc), ran `bash .ci/run` with an empty HOME to the end with every target passing, in 26
minutes while other runs shared the machine; the commits after it change records and documents.

Open:

* The sign-off miss of run 11 in [signoff/pending](signoff/pending), above, and its fix (commit
  8b4d8bd), which no full run has used.
* Release bars: `signoff run --release` fails while an item is open.
* DRT-1231: a closing round's incremental route stops when a kept wire segment of a net ends on a
  pin inside one of the router's 7 by 7 gcell boxes while all of that pin's access points lie in
  the next box (runs 09 and 10 at a `RESET_B` pin crossing the box edge at 1593.900 um, run 11's
  third round at another crossing 1980.300 um). `scripts/route_retry.sh` strips that net and routes
  through on the next attempt (about 14 minutes lost in run 11). Stripping such nets ahead of time
  needs every access point of a pin, which the database's scripting interfaces do not give, so the
  ECO still routes every signal net again (38 minutes in run 11).
* The last closing round's route is not extracted again before the final database, so whatever it
  moves is judged first by the sign-off, and a round repairs the antenna misses of its own route in
  one pass only: in trial F that pass left one net 0.7% over the rule.
* Antennas at global route: 7,527 diodes on 948 nets, up to 55 on one net, since a `diode_2` adds
  little to the ratio that the kit allows; wires are not yet broken by layer or buffer before
  diodes are added.
* The clock tree spreads about 2.1 ns at ss (2.086 ns in run 11, 1.81 ns in run 06), almost all of it between clock-gated
  branches, which costs about 3,900 hold buffers. The tree builder's level balancing is obsolete in
  this tool version; a tree built above the gates is not written yet. The flow clock report's fix
  (commit ebafccc) has not run in a full `make signoff`.
* The placer packs most channel logic into one cluster in the middle of the band. Placement
  regions by data flow were tried (run 08) and doubled the wire length, so they stay off; the
  channel logic is held there by its wiring to the shared units.
* Some input pins drive long wires to their first cell (up to 118 fF on `adc_data` in run 09's
  model); a buffer beside each input pin is not placed yet.
* The RC table was fitted on run 06 and not refitted on a later extraction; its check passes, and
  met1 alone reads about 30% high.
* The Liberty models take the wire-delay derate as a 5% change of each wire's resistance, which
  also slows the slew that a wire passes on; they agree with flat timing within 32 ps.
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
| `make route`, `eco`, `closing`, `final`, `gds`, `extract`, `final-timing` | detailed route with fill; the ECO (diodes for the router's antenna misses, slew, load and hold repair on the routed database's extraction, then every signal net routed again from its guides); closing rounds (`CLOSING_LAST`, default `closing3`: each on the extraction of the round before, diodes, clock nets split, drivers upsized, or buffered when they are registers or at their largest size, for slew and load judged at 0.95 ns, hold repair, then the changed nets and their neighbours routed again, and antenna misses of that route repaired in the same session); the final database, DEF and netlist, the GDS, extraction at three RC corners, and timing of both modes at every corner. A routing stage that stops on a pin without access point (DRT-1231) is run again by `scripts/route_retry.sh` with the wires around that pin destroyed |
| `make signoff` | the whole level to GDS, then `signoff run signoff/nemesia_ecap.toml`, the own checks, the clock-tree report and the hand-off views (`scripts/signoff.sh`); summary in `build/nemesia_ecap/reports/signoff_summary.txt` |
| `make views` | GDS, LEF, Liberty (func at ss, tt and ff, shift at ss), netlists with and without supplies, SPEF at three corners and SDC per mode in `build/nemesia_ecap/views/`, each read back by the tool that consumes it, and the Liberty model against flat timing at ss |
| `make clock-report` | insertion, spread and skew of each clock at each corner and mode of the final database, and the hold-buffer count, in `build/nemesia_ecap/reports/clock_tree.txt` |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing-layer settings of a placed or routed database |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist; four-state run through both resets |
| `make rc-fit`, `rc-check`, `stage-margins` | fit the RC table to a routed database's extraction; hold the global-route estimate to it; hold each stage's slack less its margin to the routed slack |
| `make views-cases`, `clock-report-cases`, `closure-cases` | each project check fed a broken input, expected to fail |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
