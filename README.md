# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![ane_eco after the kit update's ECO: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap between the columns and in the south band, TopMetal1 supply stripes north-south](runs/eco_final_layout.png)

The picture is the `ane_eco` level's final database, after the kit update's ECO and its closing round, built from the RTL of commit `d8df496` by `make electrical` and `make eco` with the scripts of commit `b8fbd84`. The `ane` level's final database is in `runs/ane_final_layout.png`.

## RTL

The block is built with `NUM_PATHS = 1`, the accepted path count nearest the requirements' estimate of about 32,000 cells. At that count the reflection path is not built, and the block has seven macros (six 256x64 and one 1024x32) instead of eight. The planned size is the one-path count of the first synthesis, 55,755 cells without ABC's buffers (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells is the ceiling that the design meets.

The RTL was frozen at commit `7e8e469` and has changed once since, at `d8df496`, to mend the APB handshake across the release of both resets (design review CR-50). With `presetn` released first, an access at the APB side's first edge out of reset was raised to the core before the APB side's `rst_n` synchronizer held a real sample, so a write could be refused with `pslverr` and still be performed, and its acknowledge then completed the next access with the wrong data. `ane_apb` now holds such an access with `pready` low until its synchronizers hold real samples, and `ane_regs` counts the request line as seen low only on a real sample after its own reset. The outline was derived on the RTL of `7e8e469`: at the 52% starting utilization it gave a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is fixed. The RTL of `d8df496` fills it to 52.0%.

Its last two changes before the freeze came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`).

## Targets and results

The design is not signed off. Both levels' whole `signoff` runs on the final databases of the RTL of `d8df496` (scripts of `b8fbd84`) end SIGNOFF OPEN, and in each the only open item is a `tool:` row, which stays open. Both runs are recorded with `--record` in `runs/signoff.csv`, and their record is `runs/handshake_layout.rst`:

* `ane`, after three electrical passes: SIGNOFF OPEN, 29 checks passed, drc and lvs among them (867 s at `-j 6`); open: rtl.
* `ane_eco`, after the ECO and its closing round: SIGNOFF OPEN, 30 checks passed, drc, lvs and frozen among them (782 s at `-j 8`); open: rtl.

The rtl row is a limit of the `signoff` command, not of the design. Its random runs compare the netlist with an RTL model that Yosys's `opt -full` reads flat. That model merges the address registers of `u_stat_a` and `u_stat_b`, which both take `stat_addr`, while the RTL and the netlist keep one copy in each wrapper. A random start therefore sets the netlist's second copy apart: the check reports 8 differences, names five of them, `A_ADDR[0]` to `A_ADDR[4]` of `u_stat_b`, each in cycle 0, and counts three more, which by that cause are the other three address bits. Every try of the check, the last on 2026-12-28 with signoff 1.6d on both levels' databases of the RTL of `d8df496`, gave the same 8 differences (`runs/rtl_tool_row.rst`), and equiv passes at both levels. Signoff's own help on its logic checks says that cloned registers are handled and that power-up state is not judged, and this is a power-up difference between a clone and its merged model. `make twins` stands in: it proves on each final netlist that both copies share their clock and next-state function and drive only their own macro, and it passes on both. The row stays in `signoff/pending` with a reason that starts with `tool:`.

Every figure below comes from those two runs or from our own scripts on the same databases, unless the row names another commit. Release 1.0's figures, on the RTL before the mend, are in `runs/release_1_0.rst`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | `ane`: setup +0.380 ns (func), +4.912 ns (shift); `ane_eco`: +0.164 ns (func), +4.672 ns (shift) | whole signoff (slack) | `b8fbd84` |
| hold, every corner | no miss | `ane`: +0.031 ns at fast, +0.077 typical, +0.097 slow; `ane_eco`: +0.031 fast, +0.070 typical, +0.098 slow | whole signoff (slack) | `b8fbd84` |
| slew, capacitance, fanout | Liberty's limits | no miss at any corner in either mode at either level (`ane`: worst capacitance 41.97 fF of 64 on `u_wave0` `A_DOUT[23]`, worst slew 0.462 ns of 0.595 on its `A_ADDR[7]`, both at slow; `ane_eco`: worst capacitance 285.3 fF of 300 on `u_anc_truth/rdata[2]` and worst slew 0.500 ns of 0.595, both at slow) | whole signoff (electrical) | `b8fbd84` |
| clock pins | 150 ps slew at typical; port registers within 0.5 ns of their mean | `ane`: 97.8 ps at most; port registers 0.249 ns at slow, 0.178 typical, 0.154 fast; `ane_eco`: 103.5 ps; 0.256, 0.190 and 0.163 ns | whole signoff (clocks) | `b8fbd84` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `b8fbd84` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `b8fbd84` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.0% on the RTL of `d8df496` | `make check-floorplan` | `d8df496` |
| region density after tree and repair | at most 60% | 49.3% at most (south band), channels 31.9 to 45.6% | `make region-density` on the tree database | `d8df496` |
| clock insertion delay and skew | reported by our own script | `ane`: `clk` 2.350 to 3.053 ns at slow (mean 2.612, skew 0.704 ns), 1.027 to 1.471 ns at fast (skew 0.445 ns); `pclk` skew 0.060 ns at slow. `ane_eco`: `clk` 2.400 to 3.151 ns at slow (mean 2.669, skew 0.750 ns), 1.042 to 1.507 ns at fast (skew 0.465 ns); `pclk` skew 0.067 ns at slow | `scripts/clock_report.tcl` | `b8fbd84` |
| macro clock lead | 0.95 to 1.1 ns at slow | `ane`: 0.984 to 1.099 ns at slow, 0.407 to 0.497 ns at fast; `ane_eco`: 0.982 to 1.088 ns at slow, 0.383 to 0.501 ns at fast | `scripts/macro_lead.tcl` | `b8fbd84` |
| hold-repair cells | under 4% planned, 8% limit | 1.66% of standard-cell area at `ane`, 1.66% at `ane_eco` | `make hold-share`, `make eco-check` | `b8fbd84` |
| routing | no violation | 0 router violations, 0 antenna faults at both levels; no global-route overflow at `ane`. The kit's antenna deck without its allowances marks the same 4 gates at both levels, at ratios of 200.45 and 200.86, under the 220 that may stand | whole signoff (routing, antenna); `make antenna-strict` (`runs/antenna_strict.rst`) | `b8fbd84` |
| LVS, equivalence | clean | pass at both levels | whole signoff (lvs, equiv) | `b8fbd84` |
| DRC | clean | pass at both levels, the kit's main deck of 590 rules (the extra rules are not run, `[decks] extra_rules = false`) | whole signoff (drc) | `b8fbd84` |
| supply grid | Metal5 and TopMetal1 | Metal5 stripes east-west over every cell row, Metal5 straps over the macros, TopMetal1 stripes north-south as the supply pins; signoff grid passes at both levels | whole signoff (grid), `make grid-layers-final` | `b8fbd84` |
| static IR drop | 3% a rail | `ane`: 0.241% on VDD, 0.225% on VSS; `ane_eco`: 0.251% and 0.231% | whole signoff (ir) | `b8fbd84` |
| power | | `ane`: 31.15 mW on the workload at typical; `ane_eco`: 31.64 mW | whole signoff (power) | `b8fbd84` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan` and by the LEF check of both levels' abstracts; kept by the ECO (314 pins) | CI, `make views`, `make eco-check` | `b8fbd84` |
| scan | eight balanced chains over every flip-flop | 788 to 795 flip-flops a chain; all eight shift on the `ane` database | `make scan-shift-final` | `b8fbd84` |
| cells | about 32,000 (estimate); planned size 55,755 at one path, ceiling 64,000 (locked) | 56,212 cells at `ane` and 56,129 at `ane_eco`, buffers and ties aside (signoff size) | whole signoff (size) | `b8fbd84` |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | whole signoff (coverage) | `b8fbd84` |
| mutants | 85% of all, 70% of control | 27 of 30, 18 of 20 at both levels, with two more control mutants proved equivalent by signoff; each of the five survivors traced to why no port shows it (`runs/function_checks.rst`) | whole signoff (mutants) | `b8fbd84` |
| ECO: banned cells | none | none left: 258 rebuilt | `make eco-check`, signoff size | `b8fbd84` |
| ECO: frozen instances | at least 85% | 99.65% (75,894 of 76,160 kept; 267 added, 266 with a new master, none moved) | `make eco-check`, `scripts/changed_instances.py` | `b8fbd84` |
| ECO: macros, pins, outline, placement, clock tree | as frozen | pass: ports, pins, pin order, outline, placement and clock tree unchanged (signoff frozen); 7 macros and 314 pins compared by `scripts/frozen_share.py` | whole signoff (frozen), `make eco-check` | `b8fbd84` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8, and the handshake run's sweep of `rst_n` around the APB side's first edge out of reset;
- the handshake across both resets (CR-50 to CR-59): the mend of `d8df496`, and a probe of 22,040 cases over release orders and offsets at four `pclk` periods, minimum-length pulses of either reset in every eighth of a `pclk` period of an access, and the 64-bit halves across a core reset (`make handshake-probe`, which must first fail on the RTL before the mend);
- the delay polynomial's second-order term at the top of its range: four frames with tau near +/-0.99 x 2^39 and d2 at +2047 and -2048, compared word by word with the reference model (`make polynomial-range`, which must first fail on a copy of the RTL whose drift term is halved; `runs/function_checks.rst`);
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS with the Metal5 stripes: placement with the channel cells and the channel fanout buffers, our own clock tree with gate clones and the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks, and three routed electrical passes on signoff's extraction that move clock buffers out of macro detours, set the macro clock leads, add clock leaf buffers for groups of nearby slow clock pins, buffer long wires, size for setup and buffer for hold;
- closure of both levels on the RTL of `d8df496`: each whole sign-off ends SIGNOFF OPEN with only the rtl tool row open;
- the `ane_eco` level: the update's platform, a fresh synthesis on it, an ECO round that rebuilds every banned cell and repairs in place, and a closing round on signoff's extraction of the first;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the handshake probe, the polynomial range bench, the hold-repair share, the region density, the floorplan check, the ECO's kept-instance share, the twin-register proof, the proof that mutant 100 cannot be caught, the strict antenna deck's reader, the clock insertion-delay and skew report, the LEF check, the Liberty check and the changed-instance list;
- the hand-off views of both levels (`make views`) and the integration notes (`doc/integration.rst`);
- release 1.0 (commit `ae2fb95`), on the RTL before the handshake mend (Release below);
- CI with its targets side by side, in about 11 minutes on an idle machine (Tools and test command below).

Open:
- the rtl check's cycle-0 differences on the address pins of `u_stat_b` at both levels (a tool limit: the same 8 differences on every netlist tried, the RTL of `d8df496` included; `make twins` stands in and passes on both final netlists);
- SIGNOFF PASS at either level, which stands behind the rtl tool row alone;
- a release of the RTL of `d8df496`: its databases were built here stage by stage (`runs/handshake_layout.rst`), not by `make signoff` from a clean checkout;
- `make handshake-stopped` fails (CR-52): with `pclk` stopped through a core reset and restarted just after `rst_n` rises, the first access never completes. The interface note therefore requires `pclk` to run while either reset is low;
- an access whose setup phase is sampled while the APB side is in reset ends without `pslverr` and has no effect (CR-51), as the specification's reset table requires;
- the header SECDED vectors have not been compared with the standard's table.

## Hand-off views

`make views` writes each level's views into `build/views/ane` and `build/views/ane_eco` from the database that its sign-off configuration names: the GDS with the macros merged, a LEF abstract (outline, pins, one obstruction a layer from Metal1 to TopMetal1, supply pins on TopMetal1), Liberty models at the slow and fast corners written one corner a session from signoff's extraction without driving cells (`constraints/ane_views.sdc`), a timing netlist and an LVS netlist with the physical cells, signoff's SPEF at every sign-off corner, the SDC of each mode, a table of the gate and diffusion area that each port reaches inside the block (the abstract carries no antenna values) and, for `ane_eco`, the ECO's changed-instance list. The LEF, Liberty and changed-instance files are committed under `views/`, and signoff's rebuilt check shows that they equal the views just built. `scripts/check_lef.py` holds each abstract to the pin table of the integration notes and `scripts/check_liberty.tcl` compares 560 arcs of each model with the block's own timing within 1% or 5 ps (`make views-test views-liberty-test` run them on bad copies first). The chip team's notes are in `doc/integration.rst`.

## Release

Release 1.0 is commit `ae2fb95`. It was built on 2026-12-26 from a clean checkout with an empty `build/` by `make signoff` at the default thread counts, 12 for the flow and 8 for the ECO (`ECO_CORES`), in 6 h 39 min with exit status 0. Both levels ended SIGNOFF OPEN with only the rtl tool row open, and signoff's release bars (`--release`) on its databases failed on that row alone (`runs/release_1_0.rst`). It holds the RTL of `7e8e469`, before the handshake's reset mend, so it no longer describes this design.

The RTL of `d8df496` has not been released. Its final databases were built on 2026-12-27 by `make electrical` and `make eco` into a build folder that began empty, stage by stage while the scripts of the routed passes and the ECO changed (`runs/handshake_layout.rst`), and not by one `make signoff` from a clean checkout. Every stage was last built with the scripts of `b8fbd84` at the default thread counts, which `make signoff` at this commit uses; a release run that confirms the same databases has not been made. On 2026-12-28, on a new machine, `make electrical` into an empty build folder and `make eco` after it gave both final databases again, each with the same SHA-256 as the database of record (`ane` `d11606d577dc...`, `ane_eco` `72d43b8f1e2e...`).

This layout dropped no script or patch of the flow. The routed passes changed in place: the clock leaf buffers are now grouped by distance (`1db2e92`), a third pass was added (`b8fbd84`), and the ECO's in-place repair may take up to 12 rounds (`0963c09`). The trial scripts of an earlier layout, `runs/route_repair_buffer.patch` and `runs/rename_drive_buffers.tcl`, stay outside the build and CI and run at `53d39de` (`runs/route_repair.rst`).

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the handshake probe (after the RTL before its reset mend must fail it), the polynomial range bench (after each fault of its list must fail it), the flow through placement, the floorplan check with two bad copies of the placed database that must fail first, signoff's early run of `ane` on the placed database and of `ane_eco` on its synthesis with the update's platform, the scan shift simulation, the grid layer check (Metal5 and TopMetal1 stripes over every cell row, with two bad copies of the floorplan that must fail first), the clock report's test on a small design with six bad inputs, the release table's test on five bad copies of the record, and the proof that no test can catch mutant 100, after a bad copy of the chip buffer must fail it. Its targets run side by side, four at a time (`CI_JOBS`), with the flow through placement first as the longest chain, and each target's output is printed whole when it ends. From a clean checkout of commit `50efca0` with an empty home folder, `.ci/run` took 20 min 56 s on this machine while a flow run at 12 threads went on beside it (`ci: 14 passed, 0 failed`); the 13 targets before the polynomial range bench took 10 min 55 s from a clean checkout of `bfe0517` with nothing else running. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
