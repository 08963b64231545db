# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![Repaired routed design: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap and the south band, TopMetal1 supply stripes north-south](runs/repair_layout.png)

The picture is the repaired routed database of the `ane` level (`make repair`), made by the flow of commit `53d39de` from the RTL frozen at `7e8e469` (`runs/signoff_repair.rst`). The database after the kit update's ECO is in `runs/eco_layout.png` (flow of `051f3bb`, `runs/signoff_eco.rst`).

## RTL freeze

The RTL is frozen at commit `7e8e469`. Its last two changes came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`). At the 52% starting utilization this RTL gives a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is now fixed.

## Targets and results

The design is not signed off. Both levels have had a whole `signoff` run this time, each with `--record` into `runs/signoff.csv`:

* `ane`, on the repaired routed database (flow of `53d39de`): SIGNOFF OPEN, with 27 checks passed, drc among them (16,813 s), and electrical and rtl (a tool row) open on their `signoff/pending` rows; recorded in `runs/signoff.csv`.
* `ane_eco`, on the database after the kit update's ECO and its closing round (flow of `051f3bb`): all checks but drc have ended, with the same result as `ane` (electrical and rtl open on their rows, everything else passed, frozen included); its drc check (4.7 hours at `ane`) had not ended when the run was stopped, so it has no verdict and wrote no record.

Figures come from the runs named, on the commit given; `ane` figures come from the flow of `53d39de` and `ane_eco` figures from the flow of `051f3bb`, both on the RTL of `7e8e469`. The runs are described in `runs/signoff_repair.rst` and `runs/signoff_eco.rst`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | `ane`: setup +0.113 ns (func), +4.662 ns (shift); `ane_eco`: +0.032 ns (func), +4.372 ns (shift) | whole signoff of each level | `53d39de`, `051f3bb` |
| hold, every corner | no miss | `ane`: +0.030 ns at fast, +0.034 typical, +0.044 slow; `ane_eco`: +0.032 fast, +0.028 typical, +0.041 slow | whole signoff of each level | `53d39de`, `051f3bb` |
| clock pins | 150 ps slew at typical | met at both levels | whole signoff (clocks) | `53d39de`, `051f3bb` |
| slew and capacitance | Liberty's limits | open. `ane`: 43 slew and 82 capacitance misses at slow (39 and 10 capacitance at typical and fast). `ane_eco`: 144 slew and 134 capacitance at slow, 3 slew and 80 capacitance at typical, 32 capacitance at fast | whole signoff (electrical) | `53d39de`, `051f3bb` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `7e8e469` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `7e8e469` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.1% | `make check-floorplan` | `7e8e469` |
| region density after tree and repair | at most 60% | 49.6% at most (middle row), channels 33 to 51% | `make region-density`, `runs/clock_tree.rst` | `7e8e469` |
| macro clock lead | about 0.75 to 1.0 ns | off target and open (CR-39): on extracted wires, `ane` 0.389 to 1.197 ns at slow and 0.168 to 0.603 ns at fast; `ane_eco` 0.341 to 1.217 ns and 0.138 to 0.610 ns | `make macro-lead` | `53d39de`, `051f3bb` |
| hold-repair cells | under 4% planned, 8% limit | 2.62% of standard-cell area at both levels | `make hold-share`, `make eco-check` | `53d39de`, `051f3bb` |
| routing | no violation | 0 router violations, 0 antenna faults; signoff routing and antenna pass at both levels | whole signoff of each level | `53d39de`, `051f3bb` |
| LVS, equivalence | clean | pass at both levels | whole signoff of each level | `53d39de`, `051f3bb` |
| DRC | clean | `ane`: pass (kit deck, density not checked by signoff); `ane_eco`: not ended, run stopped | whole signoff of each level | `53d39de`, `051f3bb` |
| static IR drop | 3% a rail | pass at both levels | whole signoff (ir) | `53d39de`, `051f3bb` |
| power | | `ane`: 32.76 mW on the workload; `ane_eco`: pass | whole signoff (power) | `53d39de`, `051f3bb` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan`; kept by the ECO (signoff frozen, `scripts/frozen_share.py`: 314 pins) | CI, `make eco-check` | `7e8e469`, `051f3bb` |
| scan | eight balanced chains over every flip-flop | 786 to 794 flip-flops a chain, shift simulated on the repaired routed netlist | `make scan-shift-final` | `53d39de` |
| cells | about 32,000 (estimate) | 56,109 logic cells at synthesis with one path (signoff counts 59,968 synthesised cells); the size check passes against the locked planned size, which stands in `signoff/pending` | signoff size | `7e8e469` |
| coverage | 90% of lines and branches | pass | signoff coverage | `53d39de` |
| mutants | 26 of 30 and 14 of 20 | pass | signoff mutants | `53d39de` |
| ECO: banned cells | none | none left: 252 rebuilt (182 nand4_1, 61 nor4_1, 9 nor4_2); the update's synthesis and the ECO netlist map to its Liberty | `make eco`, `make eco-check`, signoff size | `051f3bb` |
| ECO: frozen instances | at least 85% | 99.66% (77,435 of 77,703 kept; 260 added, 268 resized, none moved) | `make eco-check` | `051f3bb` |
| ECO: macros, pins, outline, placement, clock tree | as frozen | pass (signoff frozen, 6 items; 7 macros and 314 pins in `scripts/frozen_share.py`) | whole signoff, `ane_eco` | `051f3bb` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8;
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS: placement, our own clock tree with the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks, and a routed repair on signoff's extraction;
- the `ane_eco` level: the update's platform, a fresh synthesis on it, an ECO round that rebuilds every banned cell and repairs setup and hold in place, and a closing round on signoff's extraction of the first; setup and hold pass at sign-off;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the hold-repair share, the region density, the floorplan check, the ECO's kept-instance share and the twin-register proof;
- CI: signoff's lock, design, bench, coverage and mutant checks, the reset check, the flow through placement with its checks, the floorplan check, signoff's early run and the scan shift simulation.

Open:
- slew and capacitance at both levels (rows in `signoff/pending`). The nets are long wires: the register bank's write data into `u_anc_truth` detours about 3.8 times round the east macro column, and the read-data flip-flops and scan-enable leaves drive 1.5 mm wires (`runs/route_repair.rst`). A routed-repair step that sized their drivers did not converge in detailed routing; a trial that added a buffer at each driver routed, but sign-off read its new nets without full parasitics and its setup 0.163 ns short (`runs/route_repair.rst`);
- the rtl check's cycle-0 differences on one macro's address pins at both levels (a tool limit; `make twins` stands in, on the repaired and the ECO netlist);
- the `ane_eco` whole run's drc verdict and its `runs/signoff.csv` record: the run was stopped in drc;
- review items CR-19 and CR-39 (`doc/design_review.rst`);
- the core grid has no Metal5 stripes over the standard cells (`doc/plan.rst`, Power grid);
- the cell count is 75% over the estimate (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells stands in `signoff/pending`;
- the header SECDED vectors have not been compared with the standard's table.

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check, signoff's early run and the scan shift simulation. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
