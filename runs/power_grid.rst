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
