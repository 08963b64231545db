# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![Repaired routed design: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap and the south band, TopMetal1 supply stripes north-south](runs/repair_layout.png)

The picture is the repaired routed database (`make repair`) made by the flow of commit `53d39de` from the RTL frozen at `7e8e469` (`runs/signoff_repair.rst`).

## RTL freeze

The RTL is frozen at commit `7e8e469`. Its last two changes came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`). At the 52% starting utilization this RTL gives a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is now fixed.

## Targets and results

The design is not signed off. The whole `signoff` run of the `ane` level on the repaired routed database ended in no verdict yet: its drc check had not finished when this record was made, and the run was then stopped: every check passes except electrical (43 slew and 82 capacitance misses at the slow corner), rtl (a tool limit, with our own proof standing in) and size (against the locked planned size), each with a row in `signoff/pending`. The whole run of the `ane_eco` level on the ECO database ended in nothing: it was not run this time (the ECO round was stopped at its fill step on a name clash, since fixed). Figures come from the runs named, on the commit given; routed figures come from the flow of `53d39de`, whose RTL is that of `7e8e469`. The sign-off figures are in `runs/signoff.csv`, and the runs are described in `runs/signoff_repair.rst`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | setup +0.113 ns (func), +4.662 ns (shift), routed and repaired | whole signoff, `ane` | `53d39de` |
| hold, every corner | no miss | +0.030 ns at the fast corner, +0.044 ns at the slow | whole signoff, `ane` | `53d39de` |
| clock pins | 150 ps slew at typical | met | whole signoff, `ane` (clocks) | `53d39de` |
| slew and capacitance | Liberty's limits | 43 slew and 82 capacitance misses at the slow corner (39 and 10 capacitance at typical and fast), open | whole signoff, `ane` (electrical) | `53d39de` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `7e8e469` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `7e8e469` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.1% | `make check-floorplan` | `7e8e469` |
| region density after tree and repair | at most 60% | 49.6% at most (middle row), channels 33 to 51% | `make region-density`, `runs/clock_tree.rst` | `7e8e469` |
| macro clock lead | about 0.75 to 1.0 ns | not measured on this database on extracted wires at the slow corner; the spread is open (CR-39) | `make macro-lead` | `53d39de` |
| hold-repair cells | under 4% planned, 8% limit | 2.62% of cell area on the repaired routed database; not measured at the ECO level | `scripts/hold_share.py` | `53d39de` |
| routing | no violation | 0 router violations, 0 antenna faults, signoff routing and antenna pass | whole signoff, `ane` | `53d39de` |
| LVS, equivalence | clean | pass, equivalence pass | whole signoff, `ane` | `53d39de` |
| DRC | clean | not finished in the whole run (the previous database passed signoff drc alone) | whole signoff, `ane` | `53d39de` |
| static IR drop | 3% a rail | pass | whole signoff, `ane` | `53d39de` |
| power | | pass (figure not recorded) on the workload | whole signoff, `ane` | `53d39de` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan` | CI | `7e8e469` |
| scan | eight balanced chains over every flip-flop | 786 to 794 flip-flops a chain, shift simulated on the repaired routed netlist | `scripts/scan_shift.py` | `53d39de` |
| cells | about 32,000 (estimate) | as before (size check passes against the locked limit) logic cells with one path | signoff size | `53d39de` |
| coverage | 90% of lines and branches | pass | signoff coverage | `53d39de` |
| mutants | 26 of 30 and 14 of 20 | pass | signoff mutants | `53d39de` |
| ECO: banned cells | none | 252 replaced (182 nand4_1, 61 nor4_1, 9 nor4_2); the ECO database was not finished | ECO stage, signoff `ane_eco` | `53d39de` |
| ECO: frozen instances | at least 85% | not measured | `scripts/frozen_share.py` | `53d39de` |
| ECO: timing | as `ane` | before routing, in the tool: setup +0.113 ns, hold +0.030 ns | whole signoff, `ane_eco` | `53d39de` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8;
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS: placement, our own clock tree with the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the hold-repair share, the region density, the floorplan check and the ECO's kept-instance share;
- CI: signoff's lock, design, bench, coverage and mutant checks, the reset check, the flow through placement with its checks, the floorplan check, signoff's early run and the scan shift simulation.

Open:
- slew and capacitance at the slow corner (43 and 82 pins); a sizing step for them is in the routed repair but off, since its one trial did not converge in detailed routing (`runs/route_repair.rst`);
- the whole `ane` sign-off's drc result on the repaired database, and the `ane_eco` level's finished database and its whole sign-off run: the ECO round stopped at fill on a fill-name clash, which is fixed, and `make eco-fill-resume` completes a stopped round from its routed database;
- the rtl check's cycle-0 differences on one macro's address pins (a tool limit; `make twins` stands in);
- review items CR-19, CR-31 and CR-39 (`doc/design_review.rst`);
- the core grid has no Metal5 stripes over the standard cells (`doc/plan.rst`, Power grid);
- the cell count is 75% over the estimate (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells stands in `signoff/pending`;
- the header SECDED vectors have not been compared with the standard's table.

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check, signoff's early run and the scan shift simulation. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
