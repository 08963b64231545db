# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan, clock tree and power grid in `doc/plan.rst`.

![Routed design with the Metal5 stripes: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap and the south band, TopMetal1 supply stripes north-south](runs/metal5_layout.png)

The picture is the `ane` level's routed database before its routed repairs, from the first run of the flow with Metal5 supply stripes over the cell rows (`make electrical` at commit `bd6a58f`, RTL frozen at `7e8e469`; `runs/power_grid.rst`). The database of the flow before the stripes, after its two electrical passes, is in `runs/electrical_layout.png`, and the database after the kit update's ECO of commit `051f3bb` in `runs/eco_layout.png` (`runs/signoff_eco.rst`).

## RTL freeze

The block is built with `NUM_PATHS = 1`, the accepted path count nearest the requirements' estimate of about 32,000 cells. At that count the reflection path is not built, and the block has seven macros (six 256x64 and one 1024x32) instead of eight. The planned size is the one-path count of the first synthesis, 55,755 cells without ABC's buffers (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells is the ceiling that the design meets.

The RTL is frozen at commit `7e8e469`. Its last two changes came from layout runs: the code table moved into the encoder because its 512-bit bus was the most congested net group in global routing (`runs/first_global_route.rst`), and the polynomial's second multiply was split into four slices because every failing placed path ran through it (`runs/first_placement.rst`). At the 52% starting utilization this RTL gives a die of 2106.24 x 1504.44 um (3.169 mm2) and a core of 2086.08 x 1481.76 um (3.091 mm2), and that outline is now fixed.

## Targets and results

The design is not signed off. Both levels have had a whole `signoff` run, each recorded with `--record` in `runs/signoff.csv`, and both ended SIGNOFF OPEN with drc passed:

* `ane`, on the repaired routed database (flow of `53d39de`): 27 checks passed, drc among them (16,813 s); electrical and rtl (a tool row) open.
* `ane_eco`, on the database after the kit update's ECO and its closing round (flow of `051f3bb`): 28 checks passed, drc among them (15,122 s); electrical and rtl (a tool row) open.

The flow of `2489b52` added two routed electrical passes. On their database every `ane` check has been run, in two runs: all but drc ended SIGNOFF PARTIAL with 26 passed, no slew miss, 2 capacitance misses at slow (328.3 and 303.0 fF on 300), setup +0.162 ns and hold +0.031 ns; drc passed alone (14,730 s). No whole run with a record was made on it (`runs/signoff_electrical.rst`). The ECO from that database, in two rounds, left one setup endpoint 9 ps short at slow and no slew or capacitance miss, with frozen, size, placement, routing, antenna, parasitics and clocks passing (`runs/signoff_eco.rst`).

None of those databases has the Metal5 supply stripes over the cell rows that the plan sets. The flow now draws them (`flow/pdn_metal5.tcl`, from `930b10f`), replaces the repair stage by the first electrical pass, and judges both electrical passes with a 15% wire margin, so every database is being built again (`runs/power_grid.rst`):

* The first base database with the stripes (commit `bd6a58f`) routed clean, but its first electrical pass did not converge in detailed routing at the south-west corner of `u_stat_b`. The grid's TopMetal1 pairs were then moved clear of the macro edges (`7eb3285`, CR-47).
* The base database rebuilt on that grid routed to no violation after 33 iterations and three antenna rounds. Signoff on it before its routed repairs (`--only placement,grid,routing,antenna,parasitics,slack,clocks,electrical,ir`, SIGNOFF FAIL as expected) passes placement, grid, routing, antenna, parasitics and ir, with a static drop of 0.286% on VDD and 0.264% on VSS; setup reads -0.633 ns, hold -0.271 ns, and 44 slew and 78 capacitance pins miss at slow.
* Its first electrical pass again stalled at that corner (107 violations after iteration 3, 63 of them there). The cause lies at the channel mouths: the base global route already overflows there (all 64 edges of its congestion report), the pass adds 40 of its 182 drive buffers there, and its incremental global route then took the wires of 654 nets that no edit had reached. With the overflow allowed, the new nets crossed `u_stat_b` on Metal4 instead and left over 1,000 violations. Both runs were stopped.
* Each electrical pass now first sets every macro's clock lead to 0.95 to 1.1 ns at slow on the extracted wires (`flow/eco/macro_lead.tcl`, CR-39); in the stalled pass this took the leads from 0.21 to 1.21 ns to 0.99 to 1.09 ns on estimates of the new wires. Repeaters at the channel mouths, placed with the design, raised the base global route's overflow there from 46 to 116 and 117 edges and were taken out again. Clock gates with more than 192 registers are now cloned by cluster before the tree (CR-48): on the same placement and placement estimates after the tree, this took the registers' arrival at slow from 2.846 to 3.584 ns to 2.609 to 3.162 ns and the hold buffers from 2,958 to 1,770, with every region at most 49.7% dense. The rebuild from the tree with the clones is running; its base global route overflows on 63 edges (46 without the clones), around the east column's middle mouth.

Figures come from the runs named, on the commit given; all use the RTL of `7e8e469`. The runs are described in `runs/signoff_repair.rst`, `runs/signoff_eco.rst`, `runs/route_repair.rst`, `runs/signoff_electrical.rst` and `runs/power_grid.rst`. The table's layout figures come from the flows before the Metal5 stripes.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | `ane`: setup +0.113 ns (func), +4.662 ns (shift); `ane_eco`: +0.032 ns (func), +4.372 ns (shift); after the electrical passes `ane` reads +0.162 ns (func), +4.627 ns (shift) | whole signoff of each level; slack check on the electrical database | `53d39de`, `051f3bb`, `2489b52` |
| hold, every corner | no miss | `ane`: +0.030 ns at fast, +0.034 typical, +0.044 slow; `ane_eco`: +0.032 fast, +0.028 typical, +0.041 slow; after the electrical passes `ane` reads +0.031 fast, +0.062 typical, +0.066 slow | whole signoff of each level; slack check on the electrical database | `53d39de`, `051f3bb`, `2489b52` |
| clock pins | 150 ps slew at typical | met at both levels | whole signoff (clocks) | `53d39de`, `051f3bb` |
| slew and capacitance | Liberty's limits | open. Whole runs: `ane` 43 slew and 82 capacitance misses at slow (39 and 10 capacitance at typical and fast); `ane_eco` 144 slew and 134 capacitance at slow, 3 slew and 80 capacitance at typical, 32 capacitance at fast. After the electrical passes, `ane`: no slew miss, 2 capacitance misses at slow (328.3 and 303.0 fF), none at typical or fast | whole signoff (electrical); electrical check on the electrical database | `53d39de`, `051f3bb`, `2489b52` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `7e8e469` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `7e8e469` |
| outline | 1.4:1, long edge south | 2106.24 x 1504.44 um die | `make check-floorplan` | `7e8e469` |
| starting utilization | 52% | 52.1% | `make check-floorplan` | `7e8e469` |
| region density after tree and repair | at most 60% | 49.7% at most (south band), channels 32.5 to 46.4%, with the gate clones | `make region-density` (`scripts/region_density.tcl` on the tree database) | `2ed473d` |
| clock insertion delay and skew | reported by our own script | routed base database of the Metal5 flow, on extracted wires: `clk` 2.728 to 4.042 ns at slow (skew 1.314 ns) and 1.210 to 1.998 ns at fast (0.787 ns), set by the largest gated group and the tree builder's latency balancing (CR-48); `pclk` skew 0.035 ns; not yet run on a final database | `scripts/clock_report.tcl` (`runs/clock_tree.rst`) | `bd6a58f` |
| macro clock lead | about 0.75 to 1.0 ns | off target and open (CR-39): on extracted wires, `ane` 0.389 to 1.197 ns at slow and 0.168 to 0.603 ns at fast; `ane_eco` 0.341 to 1.217 ns and 0.138 to 0.610 ns | `make macro-lead` | `53d39de`, `051f3bb` |
| hold-repair cells | under 4% planned, 8% limit | 2.62% of standard-cell area at both levels; 2.61% on the electrical database | `make hold-share`, `make eco-check` (the script run directly on the electrical database) | `53d39de`, `051f3bb`, `2489b52` |
| routing | no violation | 0 router violations, 0 antenna faults; signoff routing and antenna pass at both levels | whole signoff of each level | `53d39de`, `051f3bb` |
| LVS, equivalence | clean | pass at both levels | whole signoff of each level | `53d39de`, `051f3bb` |
| DRC | clean | pass at both levels (kit deck; macros black boxes, density not checked by signoff); pass on the electrical database (14,730 s) | whole signoff of each level; drc alone on the electrical database | `53d39de`, `051f3bb`, `2489b52` |
| supply grid | Metal5 and TopMetal1 | Metal5 stripes east-west over every cell row and TopMetal1 north-south: grid layer check and signoff grid pass on the floorplan and routed base database of `bd6a58f`; with the TopMetal1 pairs moved clear of the macro edges, the grid layer check and the flow's connection checks pass on the floorplan of `7eb3285`; the earlier flows had Metal5 over the macros only | `make grid-layers`, signoff grid | `bd6a58f`, `7eb3285` |
| static IR drop | 3% a rail | pass at both levels; 0.23% on the electrical database; not yet read with the Metal5 stripes | whole signoff (ir); all-but-drc run | `53d39de`, `051f3bb`, `2489b52` |
| power | | `ane`: 32.76 mW on the workload; `ane_eco`: 33.30 mW | whole signoff (power) | `53d39de`, `051f3bb` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan`; kept by the ECO (signoff frozen, `scripts/frozen_share.py`: 314 pins) | CI, `make eco-check` | `7e8e469`, `051f3bb` |
| scan | eight balanced chains over every flip-flop | 786 to 794 flip-flops a chain, shift simulated on the repaired routed netlist and on the electrical database | `make scan-shift-final` (the script run directly on the electrical database) | `53d39de`, `2489b52` |
| cells | about 32,000 (estimate); planned size 55,755 at one path, ceiling 64,000 (locked) | 56,109 logic cells at synthesis with one path (signoff counts 59,968 synthesised cells), under the ceiling | signoff size | `7e8e469` |
| coverage | 90% of lines and branches | pass | signoff coverage | `53d39de` |
| mutants | 26 of 30 and 14 of 20 | pass | signoff mutants | `53d39de` |
| ECO: banned cells | none | none left: 252 rebuilt (182 nand4_1, 61 nor4_1, 9 nor4_2); the update's synthesis and the ECO netlist map to its Liberty | `make eco`, `make eco-check`, signoff size | `051f3bb` |
| ECO: frozen instances | at least 85% | 99.66% (77,435 of 77,703 kept; 260 added, 268 resized, none moved) | `make eco-check` | `051f3bb` |
| ECO: macros, pins, outline, placement, clock tree | as frozen | pass (signoff frozen, 6 items; 7 macros and 314 pins in `scripts/frozen_share.py`) | whole signoff, `ane_eco` | `051f3bb` |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench with ten runs, among them a sweep of the window length over every residue modulo 8;
- constraints for `func` and `shift`, with the crossings listed for sign-off;
- the flow to GDS: placement, our own clock tree with the macro branch, global and detailed routing with antenna repair, fill and GDS, each stage with its checks, and two routed repairs on signoff's extraction that add clock leaf buffers, buffer long wires at the macro channels' mouths or at their drivers, size for setup and buffer for hold;
- whole `signoff` runs at both levels with drc, each ending SIGNOFF OPEN with only electrical and the rtl tool row open, recorded in `runs/signoff.csv`;
- the `ane_eco` level: the update's platform, a fresh synthesis on it, an ECO round that rebuilds every banned cell and repairs setup and hold in place, and a closing round on signoff's extraction of the first; setup and hold pass at sign-off;
- own checks, each seen to fail on a bad input: scan shift through all eight chains, the four-state reset check, the hold-repair share, the region density, the floorplan check (now with the frozen die and core figures and no west pin beside a west-edge macro, CR-21, and two bad copies of the placed database in `make floorplan-test`), the ECO's kept-instance share, the twin-register proof and the clock insertion-delay and skew report (`make clock-report`, with six bad inputs in `make clock-report-test`);
- the core grid's Metal5 stripes over the cell rows, drawn after the grid generator (which stops with PDN-0179 when given them), and the grid layer check that holds them, seen to fail on two bad copies;
- the floorplan takes the frozen die and core as fixed figures and stops on a netlist that fills the core more than a point away from 52% (FLW-0903, seen on a run with 45% set); it gives the same floorplan database as the derivation did;
- signoff's drc runs the kit's main rules only, as a release of this size does (`[decks] extra_rules = false`); the extra rules (latch-up, slits and the rest, about four hours on this die) passed on the electrical database of `2489b52` and have not been run on a later database;
- CI: signoff's lock, design, bench, coverage and mutant checks, the reset check, the flow through placement with its checks, the floorplan check and its bad copies, signoff's early run, the scan shift simulation, the grid layer check and the clock report's test.

Open:
- the `ane` level on the flow with the Metal5 stripes: the rebuild from the tree with the gate clones, its global and detailed route, both electrical passes and sign-off of their database (CR-47); the macro clock leads on an extracted final database (CR-39);
- the register tree's insertion delay and skew on extracted wires with the cloned clock gates (CR-48); the last figures, 3.1 ns mean and 1.31 ns skew at slow, are from the tree before the clones;
- the incremental global route of the routed passes rips up every net that crosses an overflowing edge, as long as the base route overflows at the channel mouths;
- the ECO from that database and a whole `ane_eco` run; the ECO of the previous flow left one setup endpoint 9 ps short at slow, and both ECO rounds now repair setup to 0.15 ns in place of 0.05 ns (`flow/eco.mk`);
- whole recorded `signoff` runs at both levels on the new databases;
- capacitance: the last `ane` figures, 2 pins over 300 fF at the slow corner after the electrical passes of `2489b52`, stand on their row in `signoff/pending`; the new flow's 15% margin is meant to leave none, which is not yet read;
- the rtl check's cycle-0 differences on one macro's address pins at both levels (a tool limit, tried again with signoff 1.6d on the `ane` level's synthesis, on the routed base database of the Metal5 flow and on the base database rebuilt on the moved grid, with the same 8 differences each time; `make twins` stands in, and passes on the repaired, the ECO and the electrical netlist);
- review items CR-19, CR-39, CR-47 and CR-48 (`doc/design_review.rst`);
- the header SECDED vectors have not been compared with the standard's table.

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check with two bad copies of the placed database that must fail first, signoff's early run, the scan shift simulation, the grid layer check (Metal5 and TopMetal1 stripes over every cell row, with two bad copies of the floorplan that must fail first) and the clock report's test on a small design with six bad inputs. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level to GDS, the ECO included, and runs `signoff` and our own checks.
