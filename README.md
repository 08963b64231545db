# Downlink-TDoA anchor network emulator core

`ane_top` makes a UWB tag under test hear up to 256 virtual anchors. Each slot trigger starts one IEEE 802.15.4z HRP frame of one anchor, delayed by the anchor's second-order delay polynomial and rotated by its carrier offset, and the core delivers six 8-bit I/Q samples per 104 MHz cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. It is hardened flat on IHP SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The interface is in `doc/interface.rst`, and the plan with floorplan and clocking in `doc/plan.rst`.

![Placed one-path design: six 256x64 anchor and statistics macros in two columns at the north, the waveform macro under the west column, logic in the gap and the south band](runs/place_layout.png)

The picture is the detailed placement of commit `08280a4` (`runs/first_placement.rst`).

## Targets and results

The design is not signed off. It has been taken through detailed placement only.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 9.615 ns | setup WNS -0.242 ns after placement, ideal clocks | `runs/first_placement.rst` | `08280a4` |
| throughput | at least 6 samples a cycle | 6.000 | bench `+test=workload` | `08280a4` |
| trigger-to-sample latency | at most 20 cycles, identical | 20, spread 0 | bench `+test=workload` | `08280a4` |
| outline | 1.4:1, long edge south | 2100.96 x 1500.66 um die | `runs/first_placement.rst` | `08280a4` |
| starting utilization | 52% | 52.1% | `runs/first_placement.rst` | `08280a4` |
| region density after tree and repair | at most 60% | 40.0, 47.6, 44.6% after placement, before the tree | `runs/first_placement.rst` | `08280a4` |
| pins | south and west only, south in the front-end order | held by `make check-floorplan` | `runs/first_placement.rst` | `08280a4` |
| cells | about 32,000 (estimate) | 55,755 with one path | `runs/cell_counts.rst` | `232203a` |
| coverage | 90% of lines and branches | 99.4% and 99.3% | `runs/function_checks.rst` | `08280a4` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `runs/function_checks.rst` | `08280a4` |
| hold-repair cells | under 8% of cell area | not measured | | |
| static IR drop | 3% a rail | not measured | | |

## Closed and open

Closed:
- specification, review table, reference model, full RTL and testbench;
- constraints for `func` and `shift`, and the flow through detailed placement on the designed floorplan, with placed setup within 5% of the period;
- CI: signoff's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through placement with its checks, the floorplan check and signoff's early run.

Open:
- clock tree (with the macros clocked ahead of the registers), hold repair with buffers, routing, GDS and the whole sign-off in both modes, and the kit-update ECO level. A first stock global route did not converge, and its record names the congested nets (`runs/first_global_route.rst`);
- review items CR-13 to CR-21 (`doc/design_review.rst`), among them the middle row's density once the channels are counted as blocked;
- the core grid has no Metal5 stripes over the standard cells (`doc/plan.rst`, Power grid);
- the cell count is 74% over the estimate (`runs/cell_counts.rst`), and the locked planned size of 64,000 cells stands in `signoff/pending`;
- the header SECDED vectors have not been compared with the standard's table.

## Tools and test command

The project needs the `signoff` command, which is its sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is

    make ci

which runs signoff's function checks, the four-state reset check, the flow through placement, the floorplan check and signoff's early run. `.ci/run` installs what it needs and calls it.
