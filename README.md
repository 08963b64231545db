# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![Routed one-path design: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap and the south band, TopMetal1 supply stripes north-south](runs/route_layout.png)

The picture is the routed database made by the flow of commit `4c066f5` from the RTL frozen at `7e8e469` (`runs/route.rst`).

## RTL freeze

The RTL is frozen at commit `7e8e469`. Its last two changes came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`). At the 52% starting utilization this RTL gives a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is now fixed.

## Targets and results

The design is not signed off. In the first whole `signoff` run on the routed database, 23 checks pass and slack, electrical, clocks and rtl fail, so it cannot end better than SIGNOFF FAIL. Its drc check had not finished at the time of this record (`runs/route.rst`, `signoff/pending`). Figures come from the runs named, on the commit given. Routed figures come from the flow of `4c066f5`, whose RTL is that of `7e8e469`. The sign-off figures are in `runs/signoff.csv`.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | setup -3.676 ns (func), -3.990 ns (shift), routed, not yet repaired | signoff, `runs/route.rst` | `4c066f5` |
| hold, every corner | no miss | -0.363 ns (slow), -0.278 ns (fast) | signoff, `runs/route.rst` | `4c066f5` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `7e8e469` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `7e8e469` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.1% | `make check-floorplan` | `7e8e469` |
| region density after tree and repair | at most 60% | 49.6% at most (middle row), channels 33 to 51% | `make region-density`, `runs/clock_tree.rst` | `7e8e469` |
| macro clock lead | about 0.75 to 1.0 ns | 0.87 to 0.98 ns at the slow corner, placement parasitics | `runs/clock_tree.rst` | `7e8e469` |
| hold-repair cells | under 4% planned, 8% limit | 1.82% of cell area, routed | `scripts/hold_share.py` | `4c066f5` |
| routing | no violation | 0 router violations, 0 antenna faults, signoff routing and antenna pass | signoff, `runs/route.rst` | `4c066f5` |
| LVS, equivalence | clean | pass | signoff | `4c066f5` |
| DRC | clean | no fault from the kit's main deck and four of its six extra-rule groups; two groups had not finished after 50 minutes | signoff | `4c066f5` |
| static IR drop | 3% a rail | 0.23% (2.8 mV), fed at both ends of every TopMetal1 stripe | signoff | `4c066f5` |
| power | | 32.7 mW on the workload | signoff | `4c066f5` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan` | CI | `7e8e469` |
| scan | eight balanced chains over every flip-flop | 786 to 794 flip-flops a chain, shift simulated on the routed netlist | `scripts/scan_shift.py` | `4c066f5` |
| cells | about 32,000 (estimate) | 56,078 logic cells with one path | signoff size | `4c066f5` |
| coverage | 90% of lines and branches | 99.4% and 99.3% | signoff coverage | `4c066f5` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff mutants | `4c066f5` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8;
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS: placement, our own clock tree with the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the hold-repair share, the region density, the floorplan check and the ECO's kept-instance share;
- CI: signoff's lock, design, bench, coverage and mutant checks, the reset check, the flow through placement with its checks, the floorplan check, signoff's early run and the scan shift simulation.

Open:
- repair of the routed database with routed parasitics (a run with global-route parasitics, `ANE_ECO_PARASITICS=global_routing`, read -2.489 ns setup and -0.612 ns hold at its start and had not finished): setup and hold slack, slew and capacitance, and two clock pins' slew (`runs/route.rst`); the rtl check's cycle-0 differences on one macro's address pins;
- the kit-update ECO level `ane_eco` has its stage, configuration and share check; its first run on the routed database rebuilt 252 banned cells (no mux4 or delay cell is in the netlist) and was still rerouting at the time of this record, so `ane_eco` has no sign-off run yet;
- review items CR-19, CR-23 and CR-31 (`doc/design_review.rst`);
- the core grid has no Metal5 stripes over the standard cells (`doc/plan.rst`, Power grid);
- the cell count is 75% over the estimate (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells stands in `signoff/pending`;
- the header SECDED vectors have not been compared with the standard's table.

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check, signoff's early run and the scan shift simulation. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
