# Nemesia-ECAP

Nemesia-ECAP is an eight-channel event-tagged capture block for sky130hd. It writes a 14-bit sample
from each channel into its own SRAM delay line every cycle at 80 MHz, opens per-channel windows on
the exact sample named by a 72-bit trigger message, packs the windowed samples into records with a
CRC-32, and sends them out in labelled 64-byte blocks over a 64-bit valid/ready link. Configuration
and status are on AHB-Lite at 50 MHz. It is one flat block, `nemesia_ecap`, with about 37,000
standard cells and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![placed layout, run 02](runs/run02_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), and
the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is placed, has a clock tree and is globally routed with no
overflow, and meets setup and hold in both modes at both corners on global-route parasitics. Detailed
routing, GDS and the full sign-off run have not been done yet. Figures below come from commits
99a8376 (run 02), ba6f2ec (run 03) and b5be221 (bench), on the runs named in
[runs/index.rst](runs/index.rst).

| target | specification | measured | state |
|---|---|---|---|
| `clk` setup at `ss_100C_1v60`, OCV 5% (SRAM 10%), 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +1.879 ns placed with ideal clocks (run 02); +0.632 ns after the tree and global route (run 03) | met before routing; not signed off |
| `hclk` setup, 0.6 ns uncertainty | 20 ns, slack >= 0 | +2.732 ns (run 02); +1.448 ns (run 03) | met before routing; not signed off |
| hold at `ff_n40C_1v95`, 50 ps | slack >= 0 | +0.001 ns (`clk`), +0.066 ns (`hclk`) after global route (run 03) | met before routing; not signed off |
| scan shift mode, both clocks 50 ns | slack >= 0 | setup +21.1 ns, hold +0.001 ns (run 03) | not signed off |
| outline | 1.5:1 at 46% utilization | 3268.30 x 2178.72 um, 1.5001:1, 46.05% (run 02) | met; fixed at RTL freeze |
| pin edges, macro rows, south edge pinless | as planned | floorplan check passes (run 02) | met |
| cells (ceiling) | at most 76,000; planned near 38,000 | 36,733 at `WINDOWS = 2` (run 01) | met |
| workload open share | `bench_open_pct >= 45` | 45.3 (bench run `workload`) | met |
| workload loss | `bench_lost_samples <= 0` | 0 (bench run `workload`) | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; pass; 30 of 30 and 20 of 20 | met |
| global route | no overflow, signals on met1 to met4 | 0 overflow on every layer (run 03) | met |
| clock-pin slew | 150 ps at the typical corner | 491 ps worst at ss (run 03); typical not measured | open |
| static IR drop, 6 mW per SRAM | 3% per rail | not run | open |
| RC correlation | global-route wire capacitance within 10% of extracted | not run | open |
| stage margins | each stage within 0.3 ns of routed slack | not run | open |

There is one level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed: specification and review table, reference model, RTL of every unit at full size, the
self-checking bench (twelve runs, about 8 s on RTL) with coverage and mutants, SDC for `func` and
`shift`, generated cell lists, the flow through clock tree and global route with its floorplan check, the
scan shift simulation of the placed netlist (all eight chains return a 1,267-bit pattern after
exactly their length) and the four-state reset simulation on RTL and the synthesized netlist. A
clean clone of commit f66ef28 passed `bash .ci/run` with an empty HOME in about 25 minutes.

Open: detailed routing, fill and GDS; the clock tree's insertion delay of 5.2 ns and clock-pin
slew of 0.49 ns at ss (run 03); the sign-off run in both modes at every corner; IR drop; the RC and
stage-margin tables; the scan shift simulation and the four-state run on the final netlist; RTL
freeze. The placer packs most channel logic into one cluster in the middle of the band rather than
beside each channel's SRAM (runs 02 and 03). A window that opens within D + 6 cycles after `rst_n`
records undefined values in its first samples, as the interface states.

## Tools

Required: the machine's `signoff` command (sign-off; only SIGNOFF PASS counts), Yosys 0.69 with
ABC, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, the sky130A kit in `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`, and the sky130hd platform files of OpenROAD-flow-scripts
in `$FLOW_HOME`, which the flow reads in place.

The SRAM has only a typical Liberty view, so every figure on a path through an SRAM is an estimate.
The bench and gate-level runs use `tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v`, which keeps the
macro's timing (inputs registered at the rising edge, data 3 ns after the falling edge) without the
kit model's per-access messages.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute` | flow stages, each restarting from the previous database in `build/nemesia_ecap/` (`THREADS=8` for more threads) |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan chains and routing layers of a placed database |
| `make scan-sim`, `make xprop` | scan shift through every chain of a layout netlist; four-state run through both resets |
| `signoff run signoff/nemesia_ecap.toml --only bench` | the bench alone |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
