# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![ane_eco after the kit update's ECO: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap between the columns and in the south band, TopMetal1 supply stripes north-south](runs/eco_final_layout.png)

The picture is the `ane_eco` level's final database, after the kit update's ECO and its closing round, from `make electrical` and `make eco` with the scripts of commit `b23a3a0` (RTL frozen at `7e8e469`). Release 1.0 (commit `ae2fb95`) rebuilt the same database from a clean checkout. The `ane` level's final database is in `runs/ane_final_layout.png`.

## RTL freeze

The block is built with `NUM_PATHS = 1`, the accepted path count nearest the requirements' estimate of about 32,000 cells. At that count the reflection path is not built, and the block has seven macros (six 256x64 and one 1024x32) instead of eight. The planned size is the one-path count of the first synthesis, 55,755 cells without ABC's buffers (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells is the ceiling that the design meets.

The RTL is frozen at commit `7e8e469`. Its last two changes came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`). At the 52% starting utilization this RTL gives a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is now fixed.

## Targets and results

The design is not signed off. Both levels' whole `signoff` runs on the databases of the scripts of `b23a3a0` end SIGNOFF OPEN, and in each the only open item is a `tool:` row, which stays open. Both are recorded with `--record` in `runs/signoff.csv`, and their record is `runs/signoff_clock_move.rst`. Release 1.0, `make signoff` on commit `ae2fb95` from a clean checkout with an empty build folder, rebuilt both levels to the same final databases and ended with the same verdicts and every figure equal (`runs/release_1_0.rst`):

* `ane`, after both electrical passes: SIGNOFF OPEN, 29 checks passed, drc among them (about 1,850 s at `-j 6`); open: rtl. In the release run: SIGNOFF OPEN, 30 passed, the record check among them; open: rtl.
* `ane_eco`, after the ECO and its closing round: SIGNOFF OPEN, 30 checks passed, drc and frozen among them (about 1,650 s at `-j 8`); open: rtl. In the release run: SIGNOFF OPEN, 31 passed, the record check among them; open: rtl.

The rtl row is a limit of the `signoff` command, not of the design. Its random runs compare the netlist with an RTL model that Yosys's `opt -full` reads flat. That model merges the address registers of `u_stat_a` and `u_stat_b`, which both take `stat_addr`, while the RTL and the netlist keep one copy in each wrapper. A random start therefore sets the netlist's second copy apart: the check reports 8 differences, names five of them, `A_ADDR[0]` to `A_ADDR[4]` of `u_stat_b`, each in cycle 0, and counts three more, which by that cause are the other three address bits. Every try of the check alone, the last on both final databases on 2026-12-26 with signoff 1.6d, gave the same 8 differences (`runs/rtl_tool_row.rst`), and equiv passes at both levels. Signoff's own help on its logic checks says that cloned registers are handled and that power-up state is not judged, and this is a power-up difference between a clone and its merged model. `make twins` stands in: it proves on each final netlist that both copies share their clock and next-state function and drive only their own macro, and it passes on both. The row stays in `signoff/pending` with a reason that starts with `tool:`.

The ECO level's earlier miss, the `clk` port-register skew at slow (0.515 ns against 0.5 on the flow of `5fcffc5`), is closed. The tree builder had set a level-5 clock buffer above `u_stat_b`, 144 um from its driver and all seven of its leaves in the channel below, so that branch crossed the macro twice. The routed passes now move such buffers back into the box of their pins (`runs/clock_tree.rst`, CR-49).

Every figure below comes from those two runs or from our own scripts on the same databases, with the scripts of `b23a3a0` (RTL `7e8e469`), unless the row names another commit.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | `ane`: setup +0.196 ns (func), +4.999 ns (shift); `ane_eco`: +0.125 ns (func), +4.685 ns (shift) | whole signoff (slack) | `b23a3a0` |
| hold, every corner | no miss | `ane`: +0.030 ns at fast, +0.079 typical, +0.119 slow; `ane_eco`: +0.032 fast, +0.086 typical, +0.121 slow | whole signoff (slack) | `b23a3a0` |
| slew, capacitance, fanout | Liberty's limits | no miss at any corner in either mode at either level (worst capacitance 278.3 fF on 300 at `ane`, 285.5 fF at `ane_eco`, both at slow) | whole signoff (electrical) | `b23a3a0` |
| clock pins | 150 ps slew at typical; port registers within 0.5 ns of their mean | `ane`: 98.5 ps at most; port registers 0.247 ns at slow, 0.167 typical, 0.116 fast; `ane_eco`: 102.5 ps; 0.249, 0.171 and 0.118 ns | whole signoff (clocks) | `b23a3a0` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `b23a3a0` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `b23a3a0` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.1% | `make check-floorplan` | `7e8e469` |
| region density after tree and repair | at most 60% | 49.6% at most (south band), channels 31.7 to 47.4% | `make region-density` on the tree database, which this change left as it was | `5fcffc5` |
| clock insertion delay and skew | reported by our own script | `ane`: `clk` 2.386 to 3.097 ns at slow (mean 2.646, skew 0.711 ns), 1.051 to 1.486 ns at fast (skew 0.435 ns); `pclk` skew 0.036 ns at slow. `ane_eco`: `clk` 2.442 to 3.208 ns at slow (mean 2.704, skew 0.766 ns), 1.068 to 1.537 ns at fast (skew 0.469 ns); `pclk` skew 0.039 ns at slow | `scripts/clock_report.tcl` (`runs/clock_tree.rst`; `ane_eco` from the release run, `runs/release_1_0.rst`) | `b23a3a0`; `ane_eco` `ae2fb95` |
| macro clock lead | 0.95 to 1.1 ns at slow | `ane`: 0.990 to 1.067 ns at slow, 0.390 to 0.524 ns at fast; `ane_eco`: 0.962 to 1.049 ns at slow, 0.369 to 0.532 ns at fast | `scripts/macro_lead.tcl` (`runs/clock_tree.rst`; `ane_eco` from the release run, `runs/release_1_0.rst`) | `b23a3a0`; `ane_eco` `ae2fb95` |
| hold-repair cells | under 4% planned, 8% limit | 1.71% of standard-cell area at both levels | `make hold-share`, `make eco-check` | `b23a3a0` |
| routing | no violation | 0 router violations, 0 antenna faults at both levels; no global-route overflow at `ane`. The kit's antenna deck without its allowances marks the same 4 gates at both levels, at ratios of 200.39 and 200.53, under the 220 that may stand | whole signoff (routing, antenna); `make antenna-strict` (`runs/antenna_strict.rst`) | `b23a3a0` |
| LVS, equivalence | clean | pass at both levels | whole signoff (lvs, equiv) | `b23a3a0` |
| DRC | clean | pass at both levels, the kit's main deck of 590 rules (the extra rules are not run, `[decks] extra_rules = false`) | whole signoff (drc) | `b23a3a0` |
| supply grid | Metal5 and TopMetal1 | Metal5 stripes east-west over every cell row, Metal5 straps over the macros, TopMetal1 stripes north-south as the supply pins; signoff grid passes at both levels | whole signoff (grid), `make grid-layers` | `b23a3a0` |
| static IR drop | 3% a rail | `ane`: 0.237% on VDD, 0.220% on VSS; `ane_eco`: 0.246% and 0.228% | whole signoff (ir) | `b23a3a0` |
| power | | `ane`: 31.45 mW on the workload at typical; `ane_eco`: 31.95 mW | whole signoff (power) | `b23a3a0` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan` and by the LEF check of both levels' abstracts; kept by the ECO (314 pins) | CI, `make views`, `make eco-check` | `b23a3a0` |
| scan | eight balanced chains over every flip-flop | 786 to 794 flip-flops a chain; all eight shift on the `ane` database | `make scan-shift-final` | `b23a3a0` |
| cells | about 32,000 (estimate); planned size 55,755 at one path, ceiling 64,000 (locked) | 56,078 cells at `ane` and 56,125 at `ane_eco`, buffers and ties aside (signoff size) | whole signoff (size) | `b23a3a0` |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | whole signoff (coverage) | `b23a3a0` |
| mutants | 85% of all, 70% of control | 27 of 30, 17 of 20 at both levels; each of the six survivors traced to why no port shows it, and survivor 100 proved uncatchable (`make mutant-proofs`, `runs/function_checks.rst`) | whole signoff (mutants) | `b23a3a0` |
| ECO: banned cells | none | none left: 252 rebuilt | `make eco-check`, signoff size | `b23a3a0` |
| ECO: frozen instances | at least 85% | 99.67% (76,051 of 76,304 kept; 258 added, 253 with a new master, none moved) | `make eco-check`, `scripts/changed_instances.py` | `b23a3a0` |
| ECO: macros, pins, outline, placement, clock tree | as frozen | pass: ports, pins, pin order, outline, placement and clock tree unchanged (signoff frozen); 7 macros and 314 pins compared by `scripts/frozen_share.py` | whole signoff (frozen), `make eco-check` | `b23a3a0` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8;
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS with the Metal5 stripes: placement with the channel cells and the channel fanout buffers, our own clock tree with gate clones and the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks, and two routed electrical passes on signoff's extraction that move clock buffers out of macro detours, set the macro clock leads, add clock leaf buffers, buffer long wires, size for setup and buffer for hold;
- closure of both levels: each whole sign-off ends SIGNOFF OPEN with only the rtl tool row open, the `ane_eco` port-register skew included;
- the `ane_eco` level: the update's platform, a fresh synthesis on it, an ECO round that rebuilds every banned cell and repairs in place, and a closing round on signoff's extraction of the first;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the hold-repair share, the region density, the floorplan check, the ECO's kept-instance share, the twin-register proof, the proof that mutant survivor 100 cannot be caught, the strict antenna deck's reader, the clock insertion-delay and skew report, the LEF check, the Liberty check and the changed-instance list;
- the hand-off views of both levels (`make views`) and the integration notes (`doc/integration.rst`);
- release 1.0 (commit `ae2fb95`): `make signoff` from a clean checkout with an empty build folder, to the end over both levels and every view, with the verdicts and figures of the runs of record (below);
- CI in about 20 minutes with its targets side by side (19 min 51 s from a clean checkout of `2911a61`): signoff's lock, design, bench, coverage and mutant checks, the reset check, the flow through placement with its checks, the floorplan check and its bad copies, signoff's early run of both levels (`ane` on its placed database, `ane_eco` on its synthesized netlist, after the update's platform script), the scan shift simulation, the grid layer check, the clock report's test, the release table's test and the mutant proof.

Open:
- the rtl check's cycle-0 differences on the address pins of `u_stat_b` at both levels (a tool limit: the same 8 differences on every netlist tried; `make twins` stands in and passes on both final netlists);
- SIGNOFF PASS at either level. Signoff's release bars (`--release`), run on the release's final databases, fail at both levels on the rtl tool row alone, and every other check passes them (`runs/release_1_0.rst`);
- the header SECDED vectors have not been compared with the standard's table.

## Hand-off views

`make views` writes each level's views into `build/views/ane` and `build/views/ane_eco` from the database that its sign-off configuration names: the GDS with the macros merged, a LEF abstract (outline, pins, one obstruction a layer from Metal1 to TopMetal1, supply pins on TopMetal1), Liberty models at the slow and fast corners written one corner a session from signoff's extraction without driving cells (`constraints/ane_views.sdc`), a timing netlist and an LVS netlist with the physical cells, signoff's SPEF at every sign-off corner, the SDC of each mode, a table of the gate and diffusion area that each port reaches inside the block (the abstract carries no antenna values) and, for `ane_eco`, the ECO's changed-instance list. The LEF, Liberty and changed-instance files are committed under `views/`, and signoff's rebuilt check shows that they equal the views just built. `scripts/check_lef.py` holds each abstract to the pin table of the integration notes and `scripts/check_liberty.tcl` compares 560 arcs of each model with the block's own timing within 1% or 5 ps (`make views-test views-liberty-test` run them on bad copies first). The chip team's notes are in `doc/integration.rst`.

## Release

Release 1.0 is commit `ae2fb95`. It was built on 2026-12-26 from a clean checkout with an empty `build/` by

    make signoff

at the default thread counts, 12 for the flow and 8 for the ECO (`ECO_CORES`), which are those of the runs of record, since detailed routing repeats exactly only at the same count. The run took 6 h 39 min on this machine and ended with exit status 0, over both levels, our own checks and every hand-off view with its tests. Its record is `runs/release_1_0.rst`, and the run table (`runs/runs.rst`) names the commit.

* `ane`: SIGNOFF OPEN, 30 checks passed; open: rtl.
* `ane_eco`: SIGNOFF OPEN, 31 checks passed; open: rtl.

The release run rebuilt the same final databases as the runs of record (same SHA-1 for both levels' final databases; the GDS files differ only in their record dates, `scripts/gds_dates.py`). `scripts/release_table.py` finds every figure of both whole runs equal to `runs/signoff.csv` and to the short reports of the runs of record in `runs/record` (92 of 92 at `ane`, 97 of 97 at `ane_eco`, run times aside). Our own checks in the release run printed the same lines as in the runs of record (scan shift, hold share, twins, the ECO's kept share, the `ane` macro leads and clock report, the region density of 49.6% at most), and the release run gave the `ane_eco` macro leads and clock report that the table cites. The figures in the table above are therefore those of the release run as well.

The release is not signed off. At both levels one row stands: rtl (`tool:`), 8 differences in cycle 0 of signoff's random runs, of which it names `A_ADDR[0]` to `A_ADDR[4]` of `u_stat_b`, because its RTL model merges the twin address registers of `u_stat_a` and `u_stat_b` (Targets and results above). `make twins` stands in and passes on both final netlists. Signoff's release bars allow nothing open, so the release run did not call `signoff run signoff/NAME.toml --release`. Run afterwards at both levels on the same final databases (same SHA-256), they end SIGNOFF FAIL with rtl as the only failed check, 30 checks passed at `ane` and 31 at `ane_eco`, the record check among them (`runs/release_1_0.rst`).

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check with two bad copies of the placed database that must fail first, signoff's early run of `ane` on the placed database and of `ane_eco` on its synthesis with the update's platform, the scan shift simulation, the grid layer check (Metal5 and TopMetal1 stripes over every cell row, with two bad copies of the floorplan that must fail first), the clock report's test on a small design with six bad inputs, the release table's test on five bad copies of the record, and the proof that no test can catch mutant survivor 100, after a bad copy of the chip buffer must fail it. Its targets run side by side, four at a time (`CI_JOBS`), with the flow through placement first as the longest chain, and each target's output is printed whole when it ends. From a clean checkout of commit `2911a61` with an empty home folder, `.ci/run` took 19 min 51 s on this machine with nothing else running (`ci: 12 passed, 0 failed`). The eleven targets other than the mutant proof, which takes about a second, took 35 min 48 s one after the other on `bbb924b` (with `NUM_CORES=2`, where global placement took 6 min 23 s against 5 min 24 s at the default 12). `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
