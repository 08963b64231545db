Power grid: Metal5 stripes over the cell rows
=============================================

The architecture plan sets the core grid on Metal1 rails, Metal5 stripes east-west and TopMetal1 stripes north-south. Up to commit ``fca6a7c`` the flow's grid had Metal5 straps over the macros only (``doc/plan.rst``, Power grid). These are the trials that led to ``flow/pdn_metal5.tcl``, and the first run of the flow with it.

Trials with the grid generator
------------------------------

Each trial read the floorplan database before the grid step (``2_3_floorplan_tapcell.odb`` of the flow of ``fca6a7c``), sourced a copy of ``flow/pdn.tcl`` with the change named, and ran ``pdngen`` in OpenROAD 26Q2. The trial scripts were not committed.

.. list-table::
   :header-rows: 1

   * - Metal5 stripes added to the core grid
     - Result
   * - 2.0 um wide, 75.6 um pitch, VDD and VSS 10 um apart, joined to TopMetal1
     - 20 PDN-0178 warnings (a band about 27 um deep round each stripe pair, full core width, "Remaining channel ... on Metal1"), then PDN-0179 "Unable to repair all channels"
   * - the same, each stripe centred on a Metal1 rail of its own net
     - the same 20 channels, PDN-0179
   * - the same, each stripe between two rails
     - PDN-0179
   * - the same without the Metal5 to TopMetal1 connection
     - PDN-0179
   * - the same without ``-extend_to_boundary``
     - PDN-0179
   * - 1.2, 1.0 and 0.8 um wide, centred on rails
     - PDN-0179 at each width
   * - a second grid with ``-existing`` after the first was built
     - PDN-0188 "Existing grid does not support adding Strap"
   * - a second core grid with its own TopMetal1 stripes after the first was built
     - ran, but drew Metal5 only across four macro rows (10 pieces over 100 um), none over the south band

With any Metal5 stripe over the cells, the generator reports every rail near it as an unconnected channel, whatever the stripe's width, position and connections. The grid is therefore built without them, and ``flow/pdn_metal5.tcl`` (``POST_PDN_TCL``) draws them after it: each stripe is centred on a rail of its own net, so that the rail's via stack to each TopMetal1 stripe of that net runs through it, and it stops 3 um short of a macro and 1 um short of any Metal5 shape of the other net.

On the same floorplan database, the script drew 39 stripes in 39 pieces, 63,405.7 um of Metal5. A check of every Metal5 shape of VDD against every Metal5 shape of VSS (an OpenROAD Python script, not committed) found none closer than 0.21 um, and the stripe list matched the run inside a procedure, as the flow sources it.

First flow run with the stripes
-------------------------------

``make electrical`` at commit ``bd6a58f`` (12 threads, RTL of ``7e8e469``); synthesis gave the same netlist as before, byte for byte.

* Grid step: ``pdn_metal5: 39 stripes on rail rows, 39 pieces, 63405.7 um of Metal5``; the floorplan checks (``flow/checks.tcl``) pass, with every shape of VDD and VSS connected.
* ``make grid-layers`` (``tests/grid/run.sh`` on ``2_floorplan.odb``): both bad copies fail, and the database passes. 62,148 row points each lie within 75.6 um of a Metal5 and a TopMetal1 stripe of both nets; 57 VDD and 58 VSS Metal5 shapes lie within a pitch of a cell row, none without a via. On the floorplan database of ``fca6a7c``, without the stripes, the same check fails at 54,321 of the row points for VDD.
* Global route: Metal5 capacity 649,029 against 693,366 before (-6.4%), total overflow 29 against 24 (Metal3 13, Metal4 5, Metal5 11), 5,516,416 um of wire against 5,517,079 um. The step took 83 minutes against 45, most of it in hold repair on the ``u_stat_a`` pin registers.
* Detailed route: 21,954 violations after the first iteration, 0 after the seventh; four antenna rounds followed, each routed again to no violation.
* ``signoff run signoff/ane.toml -D stage=base -j 3 --only placement,grid,routing,antenna,parasitics,slack,clocks,electrical`` on this routed base database, before its routed repairs (signoff 1.6d), ended SIGNOFF FAIL, as an unrepaired database does: placement, grid (7 items), routing and parasitics pass; antenna fails on one net (``u_sched/u_poly/p1_triple[38]`` on Metal2, ratio 206.36 on 200); setup -0.238 ns at slow on 25 endpoints (``u_regs/cmd_addr[15]`` to ``u_anc_path/pin_din[35]``); hold -0.178 ns slow, -0.106 typical, -0.081 fast, on macro data inputs from their pin registers; 17 slew and 79 capacitance pins at slow (worst 816.6 fF on 600 at a placement buffer); clocks fails on one clock pin at 512 ps at typical (``u_stat_b/pin_din[52]``) and on two port registers 0.632 ns from the mean at slow (``u_stat_b/rdata[45]``). Wire 4.374 m, cell area 1.117 mm2.
* The first electrical pass on it (same run, 12 threads; ``6_electrical.log``) added 4 clock leaf buffers (``u_stat_b/pin_din[52]`` among them, at 0.587 ns slew) and 172 drive buffers, 38 at a channel mouth; no driver was sized up. After sizing and hold buffers the tool read setup +0.205 ns and hold +0.036 ns at slow, +0.030 ns hold at fast, on the start extraction with the new cells' nets unrouted; 514 cells added, none moved, 984 nets to route again. Its detailed route was not converging when this record was written: 10,036 violations after the first iteration, then 1,508, 122, 100, 76 and 74 after the sixth, at 100 minutes. 32 of the 38 mouth buffers stand at one channel mouth, (1321.68, 1150.54) um on the west edge of the east column, where the channel between two macro rows now also holds a Metal5 stripe of each net (at 1121.66 and 1163.24 um). In the flow of ``2489b52`` the first pass put 23 buffers at that mouth, and its route converged. Where the last violations stand has not been read, because the router writes its report only at the end. The run was stopped in its seventh iteration, after about two hours of detailed routing.

Where the first electrical pass did not converge
------------------------------------------------

The pass was run again three times from the same routed base database (``make electrical``, 12 threads), each time with the router writing its violations after every iteration (``-drc_report_iter_step 1``). Each run repeated the first's electrical step exactly (172 drive buffers, 38 at a mouth, 338 hold buffers, 514 cells added, 984 nets rerouted).

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - Violations after iterations 0 to 4
     - Outcome
   * - first run (``bd6a58f``)
     - none
     - 10,036, 1,726, 1,508, 122, 100
     - 76 and 74 after the single-threaded iterations 5 and 6 (36 and 42 minutes); stopped
   * - ``a8d37e6``
     - the 32 buffers of one mouth spread over the channel's 15 rows and three columns 8 um apart
     - 12,142, 2,112, 1,819, 104
     - stopped after iteration 3; 69 of the 104 violations lay in one 50 um tile, none at the mouth
   * - ``a8d37e6``, ``ee813ca``
     - router capped after iteration 3, then the nets still in a violation lost their wires and were routed again
     - 12,142, 2,112, 1,819, 104; after the first round 1,159, 239, 222, 199
     - stopped: 145 of the 199 in the same tile, 79 nets in a violation

Spreading the mouth buffers did not move the violations, so the mouth was not their cause. They lay at the south-west corner of ``u_stat_b`` (x 1300 to 1342 um, y 954 to 999 um), mostly within 3 um of the macro's outline: shorts on Metal2 to Metal5 among the write-data nets into ``u_anc_truth`` (``truth_wdata[25]``, ``[33]``, ``[42]``, ``[46]``), the new hold-buffer nets of ``u_stat_b`` and drive-buffer nets, and shorts against the macro itself (``truth_wdata[25]`` on Metal3 against ``inst:u_stat_b/u_macro`` at y 996.76 um). Of the 55 signal nets in the corner's violations, 39 had been rerouted by the pass (6 of them new) and 16 had not.

The global route of such a net (``u_anc_truth/net18883``, from a placement buffer at (1434.2, 929.9) um south of ``u_stat_b`` to loads in the channel above it) runs north on Metal2 in the routing cell column from x 1310.4 to 1317.6 um, from y 964.8 to 1116.0 um. That column lies mostly over the macro, whose outline starts at x 1311.68 um; the 1.28 um outside it end at a VSS stripe on TopMetal1 (x 1307.78 to 1309.98 um), whose via stacks down to every VSS rail (every 7.56 um, at y 986.58 and 994.14 um near the corner) block Metal2 to Metal5 there. The SRAM abstract obstructs Metal1 and Metal3 with one rectangle each, but Metal2 and Metal4 shape by shape (Metal4 in 201 rectangles over 46% of the outline), so we suspected that the global router counted tracks over the macro. Two base global routes from the clock-tree database tested this: one with a region adjustment of 1.0 on Metal2 and Metal4 over each macro outline except its pin-edge routing cell row (commit ``073a761``), one with Metal2 and Metal4 obstructions on the same boxes (commit ``ff2c548``). Both read the same resources, demand and overflow on every layer as the base route (29 overflows; Metal2 354,871 and Metal4 573,312 tracks), and the repair after each found the same 90 slew and 135 capacitance misses. The global router therefore already counts no track inside a macro outline, and neither change went into the flow; both runs were stopped after that step.

The third run's rerouting rounds could not help: a net that loses its wires without a change of pins is not routed globally again, so the router got the same guides back, and the violations grew. That step was taken out again.

The base database's own detailed route, which routes every net on its guide from the start, cleared the same corner (0 violations after the seventh iteration), while each pass routed the changed nets against the kept wires of all the others. A fourth run (commit ``fae2d1b``) therefore cleared all 74,334 signal nets' wires before the pass's detailed route. It read 24,548, 7,775, 6,415 and 361 violations after iterations 0 to 3, against 21,954, 6,561, 5,433 and 74 in the base route, with 103 of the 361 at the same corner and 85 at the channel mouth above it (x 1300 to 1350 um, y 1100 to 1150 um). It was stopped there, and the option was taken out again. The corner is overloaded by what the pass adds, not by the way it routes.

Of the 94 signal nets in those two tiles' violations, 21 are ``truth_wdata`` bits, 17 are nets inside ``u_anc_truth``, 8 are ``truth_rdata`` bits and 5 are drive-buffer nets. The write-data nets now end at their drive buffers, all 32 of which stood within 16 um of the mouth, and start again there, so each crosses the mouth twice. The fifth run (commit ``99108ab``) placed each mouth buffer halfway from the mouth to its loads' mean x, with the kept-wire route of the first three. It read 11,707, 1,964, 1,693 and 123 violations after iterations 0 to 3, 69 of them again in the corner tile (x 1300 to 1350 um, y 950 to 1000 um) and 20 at the mouth. It was stopped there, and the buffers went back to the mouth.

Every variant left 69 to 145 violations in that one corner tile, so the cause lies in the corner itself. ``runs/corner_u_stat_b.png`` shows the routed base database there (x 1250 to 1360 um, y 940 to 1060 um; ``scripts/layout_picture.tcl`` with ``ANE_AREA``): the macro is the dark block at the upper right, and the two light-blue bars are TopMetal1 stripes. There the VSS stripe on TopMetal1 at x 1307.78 to 1309.98 um stands 1.7 um from the macro's west edge, and its via stacks to every VSS rail leave the nets that turn north past the macro a lane of about 1.3 um on Metal2 to Metal4. The base route just fitted the corner's nets through it, and every pass adds to them. The grid therefore moves (commit ``7eb3285``): the TopMetal1 stripe pairs now start 59.2 um from the core's west edge in place of 13.6 um, so every pair keeps at least 19.46 um from a macro's vertical edge (u_wave0's east edge, 426.72 um, is the nearest), and the grid has 27 pairs in place of 28. On the new floorplan the flow's checks pass with every shape of VDD and VSS connected, ``pdn_metal5`` draws the same 39 Metal5 stripes (63,405.7 um), and ``make grid-layers`` passes (27 TopMetal1 stripes of each net, 62,148 row points) after both bad copies fail. ``runs/corner_u_stat_b_grid.png`` shows the same window of the new floorplan database: the nearest pair now stands at x 1277.8 to 1292.2 um, 19.5 um west of the macro. ``make place`` on it (12 threads) read setup -0.478 ns and hold -0.654 ns at slow on placement estimates before the tree, and region densities of 29.9% (gap), 42.8% (middle) and 44.1% (south); ``make check-floorplan`` passes. ``make electrical`` then rebuilt the base database on this grid (12 threads, commit ``7eb3285``). Its tree step inserted 99 delay buffers. Global route had 46 overflows (29 before; Metal3 22, Metal5 21, Metal2 2, Metal4 1), and its repair found 89 slew and 144 capacitance misses and inserted 180 buffers. Detailed route read 21,999, 7,011, 5,941, 223 and 22 violations after iterations 0 to 4 (21,954, 6,561, 5,433, 74 and 8 on the old grid), held at 3 and then 1 for about 25 iterations, and reached 0 after iteration 32. Antenna repair then took three rounds (371, 27 and 2 violations, 801, 42 and 4 diodes) before the check found none; the old grid's base route had needed three as well (352, 22 and 4). The whole step took 4,155 s. The base route's last three violations, from iteration 10 to 32, were shorts of ``truth_wdata[32]`` against a supply shape on Metal4 in the east channel (x 1350 to 1450 um, y 1100 to 1150 um); the corner of ``u_stat_b`` held 24 violations after iteration 5 and none after iteration 10.

``signoff run signoff/ane.toml -D stage=base -j 3 --only placement,grid,routing,antenna,parasitics,slack,clocks,electrical,ir`` on this base database (``build/signoff/base_m5b``) ended SIGNOFF FAIL as an unrepaired database does. Placement, grid (7 items), routing, antenna, parasitics and ir pass. Static drop is 0.286% on VDD and 0.264% on VSS (3.44 and 3.17 mV, both beside ``u_wave0``). Setup reads -0.633 ns at slow on 52 endpoints, hold -0.271 ns at slow on macro data inputs, 44 slew and 78 capacitance pins at slow, and the clocks check two clock pins at 231 ps at typical and two port registers 0.594 ns from the mean at slow. Signal wire on Metal5 is 744 mm of 4,443 mm.

First electrical pass on the moved grid
---------------------------------------

The first pass on this database (``make electrical``, 12 threads, commit ``d185499``) set the macro clock leads first (``flow/eco/macro_lead.tcl``). It then added 2 clock leaf buffers, 182 drive buffers (40 at a channel mouth) and 185 hold buffers, and the tool read setup +0.123 ns and hold +0.093 ns at slow and +0.030 ns hold at fast before its reroute. Its detailed route read 13,698, 2,060, 1,657, 107 and 73 violations after iterations 0 to 4, and 63 of the 107 stood again in the corner tile of ``u_stat_b`` (x 1300 to 1350 um, y 950 to 1000 um), mostly within 4 um of the macro's south-west corner. Moving the TopMetal1 pair had not cleared it.

The nets in that tile's violations were then compared with the base database. Most of them, for example the scan-enable net ``net23968`` and ``u_anc_truth/net24164``, had the same pins and no changed cell in both, yet had lost their wires. Of the 1,404 nets without wires after the pass's global route, 750 were those that the script had marked, and 654 were not. These 654 lay mostly at the east and west channel mouths, where the base global route had its overflow. The incremental global route runs without ``-allow_congestion`` in the pass. It then adds every net that crosses an overflowing edge to its own work, and their wires go. The detailed router then had to route about 650 nets again through the most crowded places of the die, against the kept wires around them, while the base route had routed everything at once. The run above was stopped after iteration 4, and the pass was run again with the residue allowed (``global_route -end_incremental -allow_congestion``, commit ``6e441f6``), as the flow's own incremental rounds already do. It then left exactly the 756 nets that the script marked without wires, and the corner nets kept theirs. But the new nets had nowhere else to go. Their global routes crossed ``u_stat_b`` on Metal4, and the detailed route read 9,062, 2,009, 2,143, 1,141 and then 1,116 to 1,077 violations after iterations 4 to 7, most of them shorts of drive-buffer nets (``ane_drive_*``) against the macro and its supply pins on Metal4 (x 1450 to 1950 um, y 1000 to 1100 um). It was stopped there, and the change was taken out again.

Both runs show the same cause. The base global route already overflows at the channel mouths: every one of the 64 overflowing edges in its congestion report lies at the mouth of one of the two middle channels or of the east column's upper channel (x 741 to 763 um and 1310 to 1432 um), and the pass adds 182 drive buffers, 40 of them at those mouths. The routed pass cannot place them without moving other wires, whichever way it routes. The repeaters into and out of the upper channels therefore belong in the placed design, where the base route sees them, and the routed pass should be left a handful of nets.


Metal5 use by region
--------------------

``scripts/metal5_use.py`` sums the horizontal Metal5 wire of a routed DEF by region and sets the signal wire against the region's track length (0.42 um pitch) and the supply wire against its area. The south band lies under the east column's lowest channel, the gap between the columns above it, the channels are the rest of the column area outside the macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (mm2)
     - Signal Metal5, before the stripes (``base_nom5``)
     - Signal Metal5, moved grid (``base_m5b``)
     - Supply share, before
     - Supply share, moved grid
   * - south band
     - 1.816
     - 473.7 mm, 11.0% of tracks
     - 430.2 mm, 9.9%
     - 0.4%
     - 5.5%
   * - gap
     - 0.299
     - 73.3 mm, 10.3%
     - 75.5 mm, 10.6%
     - 0.4%
     - 5.6%
   * - channels
     - 0.365
     - 248.3 mm, 28.6%
     - 237.3 mm, 27.3%
     - 0.4%
     - 5.5%
   * - over macros
     - 0.698
     - 0.2 mm
     - 0.5 mm
     - 19.8%
     - 19.8%

``base_nom5`` is the routed base database of the flow before the stripes (``2489b52``), ``base_m5b`` the routed base database on the moved grid (``7eb3285``). The stripes take 5.1% of the Metal5 area in every region and cost the south band 9% of its signal Metal5, while the gap and the channels kept theirs. Even in the channels, the busiest region, signal wire fills under a third of the Metal5 tracks on average. The overflow of the base global route lies at the channel mouths, where every bus bit of a channel crosses one gcell column, and it is counted over all horizontal layers. The stripe width and pitch are therefore not what limits the channels, and static drop (0.29%) leaves room to narrow them if a later grid needs the tracks.

Channel mouth repeaters at placement
------------------------------------

Since the routed passes cannot place buffers at the crowded mouths, the repeaters of the long buses into and out of the channels between stacked macros were tried in the placed design (``flow/mouth_repeaters.tcl``, a hook after global placement): every net whose driver, mouth and farthest load lay 1 mm or more apart got a repeater at the mouth. Both trials also had the clock gate clones of ``2a85e63``. Each was judged at the base global route and stopped there.

.. list-table::
   :header-rows: 1

   * - Placement
     - Repeaters
     - Overflow (Metal2 / 3 / 4 / 5)
     - Repair after global route
   * - none (moved grid, ``7eb3285``, no gate clones)
     - 0
     - 46 (2 / 22 / 1 / 21)
     - 89 slew, 144 capacitance, 180 buffers
   * - inside each mouth, spread over its rows (``2a85e63``)
     - 249, 104 of them under ``u_anc_truth``
     - 116 (2 / 72 / 12 / 30)
     - 71 slew, 74 capacitance, 115 buffers
   * - in the gap, 20 um and more before each mouth (``7e7b193``)
     - 250
     - 117 (7 / 70 / 21 / 19)
     - not reached

In both trials the overflow grew at the east column's mouths (x 1300 to 1400 um, y 1050 to 1250 um), and ``ane_mouth_*`` nets stood in 95 and 121 of the overflowing edges' net lists. The repair after global route found fewer misses, but a base route with two and a half times the overflow at the place where every pass had stalled was not worth routing. The repeaters were taken out again, and the flow goes on with the gate clones alone. Why the repeaters raised the overflow below the channel (y 1050 to 1100 um), where none of them stands, has not been read. The rebuild then went on from the tree with the gate clones alone, on the placement of ``7eb3285`` (commit ``2ed473d``). Its base global route overflows on 63 edges (Metal2 3, Metal3 39, Metal4 8, Metal5 13), again around the east column's middle mouth (x 1300 to 1400 um, y 1050 to 1250 um), against 46 without the clones. Its repair after global route found 91 slew and 125 capacitance misses and inserted 166 buffers (89, 144 and 180 without the clones). The run stopped with the session in its timing repair, was started again, and was then stopped there when the cause below was found.


Channel fanout buffers
----------------------

The congestion report of the gate-clone route named, at the east column's middle mouth, edges such as this one::

    violation type: Horizontal congestion
        srcs: net:truth_rdata\[26\] ... net:u_anc_truth/net24165 net:u_anc_truth/net24162 ... net:clknet_leaf_80_clk_regs ...
        comment: capacity:24 usage:26 overflow:2
        bbox = (1353.6000, 1144.8000) - (1360.8000, 1152.0000) on Layer -

We counted every net with a pin inside the channel under ``u_anc_truth`` and a pin outside it on the tree database, and later on each placement (``scripts/channel_nets.tcl``). Of its 244 such nets, 64 were read data, 64 write data and 13 clock nets. Of the other 103, traced back through their buffers, 64 belonged to the scan enable's tree and 25 to the truth memory's enable (``truth_en``), which fans out to the 144 pin registers. Timing-driven placement had built these trees by distance alone, so that a tree buffer in the gap drove a few pin registers and a few outside cells, and every such buffer's net crossed the mouth. The other three upper channels had 139 to 155 such nets beside their buses.

The flow now gives each tree with at least eight leaf loads in a channel between stacked macros, and its driver or another load outside it, a ``sg13g2_buf_4`` in that channel that drives all those loads (``flow/channel_fanout.tcl``, after global placement, commit ``5fcffc5``). On the placement of the moved grid it placed 10 buffers (the scan enable's and the memory enable's in each of five channels) and removed 136 tree buffers left without a load. The repair after placement then built each buffer's tree inside its channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate clones alone (``2ed473d``)
     - With channel fanout buffers (``5fcffc5``)
   * - nets crossing the mouth under ``u_anc_truth`` / ``u_anc_path`` / ``u_anc_frame`` / ``u_anc_coef`` / ``u_stat_a``, after detailed placement
     - 232 / 218 / 225 / 218 / 114
     - 145 / 146 / 147 / 147 / 81
   * - of them in the trees of the scan enable and the memory's enable, under ``u_anc_truth``
     - 64 and 25
     - 0 and 0
   * - base global route overflow (Metal2 / 3 / 4 / 5)
     - 63 (3 / 39 / 8 / 13)
     - 0 (0 / 0 / 0 / 0)
   * - global route demand, Metal3 / Metal5 (tracks)
     - 266,992 / 109,430
     - 251,657 / 84,869
   * - latency buffers / hold buffers after the tree
     - 83 / 1,770
     - 82 / 1,402

The crossing counts before the change were read on the placement of ``base_m5b``, which is the same global placement, so both columns compare like with like. The base global route now has no overflow anywhere, so the routed passes' incremental global route has no overflowing edge whose nets it would take over.

The base database was then routed from that global route (``make electrical``, 12 threads, commit ``5fcffc5``). The repair after global route found 33 slew, 9 fanout and 79 capacitance misses and inserted 207 buffers. Detailed route read 20,576, 6,479, 5,419, 167, 5, 1, 1 and 0 violations after iterations 0 to 7, where the base route on the moved grid had needed 32 iterations, and antenna repair took four rounds (289, 26, 7 and 1 violations) before the check found none. The whole step took 59 minutes (69 before). The flow's own report on the routed base read setup +0.770 ns and hold -0.155 ns at slow on 37 endpoints, before the routed passes.

.. list-table::
   :header-rows: 1

   * - Base route
     - Moved grid (``7eb3285``)
     - Channel fanout buffers (``5fcffc5``)
   * - global route overflow
     - 46
     - 0
   * - detailed route violations after iteration 3
     - 223
     - 167
   * - last violation cleared at iteration
     - 32
     - 7
   * - antenna rounds
     - 3 (371, 27, 2)
     - 4 (289, 26, 7, 1)
   * - detailed route step
     - 69 min
     - 59 min

``signoff run signoff/ane.toml -D stage=base -j 2 --only placement,grid,routing,antenna,parasitics,slack,clocks,electrical,ir`` on this base database (``build/signoff/base_m5c``) ended SIGNOFF FAIL as an unrepaired database does::

    FAIL  electrical   11 of 19 items passed, 1193 s
            fail slew/func/slow_1p08V_125C: 15 pins over; worst u_anc_truth/_244_/B 2.964 ns (at most 2.507), ...
            fail capacitance/func/slow_1p08V_125C: 32 pins over; worst place22153/X 731.2 fF (at most 600), ...
    FAIL  slack        33 of 39 items passed, 1196 s
            fail hold/func/slow_1p08V_125C: -0.17529 ns (at least 0), u_stat_a/pin_din[58]$_DFFE_PP_/Q to u_stat_a/u_macro/A_DIN[58]; 36 of 13171 endpoints miss, ...
    FAIL  clocks       14 of 16 items passed, 1464 s
            fail slew/func/typ_1p20V_25C: 220.18 ps (at most 150), u_anc_truth/pin_din[0]$_DFFE_PP_/CLK; 1 of 6339 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off on the routed base, before the passes
     - Moved grid (``base_m5b``, ``7eb3285``)
     - Channel fanout buffers (``base_m5c``, ``5fcffc5``)
   * - setup, slow
     - -0.633 ns
     - +0.307 ns
   * - hold, slow
     - -0.271 ns
     - -0.175 ns (36 macro data inputs)
   * - slew / capacitance misses, slow
     - 44 / 78
     - 15 / 32
   * - static drop, VDD / VSS
     - 0.286% / 0.264%
     - 0.238% / 0.222%
   * - signal wire
     - 4,443 mm
     - 4,024 mm
