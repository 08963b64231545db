Runs
====

Each row is a flow run that decided something. Slack is at the slow corner, with ideal clocks before the clock tree and propagated clocks after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (mm2)
     - Record
   * - first placement, two paths, uncommitted RTL
     - none
     - detailed placement
     - -0.675
     - -8.33
     - -0.623
     - not routed
     - not routed
     - 1.170 at the floorplan
     - ``first_placement.rst`` (earlier version)
   * - placement, two paths
     - ``232203a``
     - detailed placement
     - -0.461
     - -3.34
     - -0.582
     - not routed
     - not routed
     - 1.168 at the floorplan
     - ``first_placement.rst``
   * - placement, one path
     - ``08280a4``
     - detailed placement
     - -0.242
     - -2.26
     - -0.638
     - not routed
     - not routed
     - 0.902 at the floorplan
     - ``first_placement.rst``
   * - stock clock tree and global route, one path
     - ``08280a4``
     - global route, stopped
     - not read
     - not read
     - repaired with 1,693 delay cells
     - 2,482 to 3,330 congested tiles, not converging
     - not routed
     - not read
     - ``first_global_route.rst``
   * - global-route probes on the frozen RTL, three placements
     - ``7e8e469``
     - global route probe
     - -0.434 (last placement)
     - -3.56
     - -0.657
     - 7,421, then 12,650, then 268
     - not routed
     - 0.955 after placement
     - ``global_route.rst``
   * - own clock tree and repair
     - ``7e8e469``
     - clock tree
     - 0.000 (placement parasitics)
     - 0.00
     - repaired with 2,747 buffers
     - not routed
     - not routed
     - 1.081
     - ``clock_tree.rst``
   * - routing and the first whole sign-off
     - ``4c066f5``
     - GDS
     - -3.676 (signoff, func)
     - see ``signoff.csv``
     - -0.363 (signoff)
     - 25 left to the detailed router
     - 0
     - 1.098
     - ``route.rst``
   * - repair at global route, routed and signed off in part
     - ``329bc2b``
     - GDS
     - -0.775 (signoff, func)
     - -17.11
     - -0.272 (signoff)
     - 24 left to the detailed router
     - 0
     - see ``signoff.csv``
     - ``route_repair.rst``
   * - first routed repair, with repair_design on extracted parasitics
     - ``a955f18``
     - GDS
     - -3.144 (signoff, func)
     - -187.7
     - -0.208 (signoff)
     - incremental
     - 0
     - not read
     - ``route_repair.rst``
   * - routed repair with a slew and capacitance step, stopped in detailed routing
     - ``53d39de``, with ``ANE_ECO_ELECTRICAL=1``
     - detailed route, stopped
     - 0.104 (tool, extracted start)
     - 0.00 (tool)
     - 0.030 (tool)
     - incremental
     - 24 after five iterations
     - not read
     - ``route_repair.rst``
   * - routed repair on signoff's extraction, the whole sign-off
     - ``53d39de``
     - GDS
     - 0.113 (signoff, func)
     - 0.00
     - 0.030 (signoff, fast)
     - incremental
     - 0
     - 1.111
     - ``signoff_repair.rst``
   * - ECO round 1 on the update, spread parasitics
     - ``051f3bb``
     - GDS, whole sign-off stopped in drc
     - -0.031 (signoff, func)
     - -0.04
     - 0.022 (tool, fast)
     - incremental
     - 0
     - 1.113
     - ``signoff_eco.rst``
   * - ECO closing round
     - ``051f3bb``
     - GDS
     - 0.057 (tool, extracted start)
     - 0.00
     - 0.032 (tool, fast)
     - incremental
     - 0
     - 1.113
     - ``signoff_eco.rst``
   * - electrical pass 1: drive buffers on signoff's extraction of the repaired database
     - ``2489b52``
     - GDS
     - 0.049 (signoff, func)
     - 0.00
     - 0.010 (signoff, fast)
     - incremental
     - 0
     - not read
     - ``route_repair.rst``
   * - electrical pass 2 without margin
     - ``2489b52``, margin 0
     - GDS
     - 0.126 (signoff, func)
     - 0.00
     - 0.028 (signoff, fast)
     - incremental
     - 0
     - not read
     - ``route_repair.rst``
   * - electrical pass 2 with a 5% margin, now the ``ane`` level's database
     - ``2489b52``
     - GDS
     - 0.162 (signoff, func)
     - 0.00
     - 0.031 (signoff, fast)
     - incremental
     - 0
     - not read
     - ``route_repair.rst``, ``electrical_excerpts.txt``
   * - ECO round 1 from the electrical database
     - ``2489b52``
     - GDS
     - -0.190 (signoff, func)
     - not read
     - 0.025 (signoff, fast)
     - incremental
     - 0
     - not read
     - ``signoff_eco.rst``
   * - first flow with Metal5 stripes over the cell rows, base database before the routed repairs
     - ``bd6a58f``
     - GDS
     - -0.238 (signoff, func)
     - -3.148 (signoff)
     - -0.178 (signoff, slow)
     - 29 at global route
     - 0 (router); drc not run
     - 1.117
     - ``power_grid.rst``
   * - ECO closing round from the electrical database
     - ``fca6a7c`` (flow of ``2489b52``)
     - GDS
     - -0.009 (signoff, func)
     - -0.009 (signoff)
     - 0.013 (signoff, fast)
     - incremental
     - 0 (router); drc not run
     - 1.119
     - ``signoff_eco.rst``
   * - first electrical pass of the Metal5 flow, mouth buffers spread over the channel rows
     - ``a8d37e6``
     - detailed route, stopped
     - +0.205 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental
     - 104 after iteration 3 (router)
     - not read
     - ``power_grid.rst``
   * - the same, router capped, nets in violation rerouted
     - ``ee813ca``
     - detailed route, stopped
     - +0.205 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental
     - 199 after the first reroute round (router)
     - not read
     - ``power_grid.rst``
   * - base global route with no Metal2 or Metal4 capacity over the macros (region adjustment)
     - ``073a761``
     - global route, stopped
     - not read
     - not read
     - not read
     - 29, unchanged
     - not routed
     - not read
     - ``power_grid.rst``
   * - base global route with Metal2 and Metal4 obstructions over the macros
     - ``ff2c548``
     - global route, stopped
     - not read
     - not read
     - not read
     - 29, unchanged
     - not routed
     - not read
     - ``power_grid.rst``
   * - first electrical pass, every signal net routed again
     - ``fae2d1b``
     - detailed route, stopped
     - +0.205 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental
     - 361 after iteration 3 (router)
     - not read
     - ``power_grid.rst``
   * - first electrical pass, mouth buffers halfway to their loads
     - ``99108ab``
     - detailed route, stopped
     - +0.205 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental
     - 123 after iteration 3 (router)
     - not read
     - ``power_grid.rst``
   * - base database on the moved grid, before the routed repairs
     - ``7eb3285``
     - GDS
     - -0.633 (signoff, func)
     - -16.19 (signoff)
     - -0.271 (signoff, slow)
     - 46 at global route
     - 0 (router); drc not run
     - 1.121
     - ``power_grid.rst``
   * - first electrical pass on the moved grid, with the macro clock leads set
     - ``d185499``
     - detailed route, stopped
     - +0.123 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental
     - 107 after iteration 3, 73 after iteration 4 (router)
     - not read
     - ``power_grid.rst``
   * - the same pass with the overflow residue allowed in its global route
     - ``6e441f6``
     - detailed route, stopped
     - +0.123 (tool, before reroute)
     - 0.000 (tool)
     - 0.030 (tool, fast)
     - incremental, allowed
     - 1,141 after iteration 3, 1,077 after iteration 7 (router)
     - not read
     - ``power_grid.rst``
   * - tree with clock gate clones, on the placement with mouth repeaters inside the mouths
     - ``2a85e63`` (trial folder, 3 threads)
     - clock tree
     - 0.000 (tool, placement estimates)
     - 0.000 (tool)
     - not read
     - not routed
     - not routed
     - not read
     - ``doc/plan.rst``, Clock tree
   * - base global route, mouth repeaters inside the mouths and gate clones
     - ``2a85e63``
     - global route, stopped in its repair
     - not read
     - not read
     - not read
     - 116 at global route
     - not routed
     - not read
     - ``power_grid.rst``
   * - base global route, mouth repeaters in the gap and gate clones
     - ``7e7b193``
     - global route, stopped
     - not read
     - not read
     - not read
     - 117 at global route
     - not routed
     - not read
     - ``power_grid.rst``
   * - base global route with the gate clones alone, on the placement of ``7eb3285``
     - ``2ed473d``
     - global route, stopped in its repair
     - not read
     - not read
     - not read
     - 63 at global route
     - not routed
     - not read
     - ``power_grid.rst``
   * - base route with channel fanout buffers and gate clones
     - ``5fcffc5``
     - routed base (before the passes)
     - +0.770 (flow's report)
     - 0.000
     - -0.155 (flow's report)
     - 0 at global route
     - 0
     - 1.096
     - ``power_grid.rst``
   * - first electrical pass on that base
     - ``5fcffc5``
     - routed, first pass
     - +0.738 (OpenRCX)
     - 0.000
     - +0.109 (OpenRCX)
     - 0 at global route
     - 0
     - 1.098
     - ``signoff_metal5.rst``
   * - second electrical pass (``electrical_close``), whole sign-off
     - ``5fcffc5``
     - routed, second pass; signoff
     - +0.275 (signoff)
     - 0.000
     - +0.030 at fast (signoff)
     - 0 at global route
     - 0 (drc and routing pass)
     - 1.099
     - ``signoff_metal5.rst``
   * - ECO and closing round (``eco_close``), whole sign-off of ``ane_eco``
     - ``5fcffc5``
     - routed ECO; signoff
     - +0.059 (signoff)
     - 0.000
     - +0.032 at fast (signoff)
     - not read
     - 0 (drc and routing pass)
     - 1.101
     - ``signoff_metal5.rst``
   * - first electrical pass with the clock buffers moved, trial (moves undone by repair)
     - ``a9049b0``
     - routed, first pass; stopped at its extraction
     - +0.711 (OpenRCX)
     - 0.000
     - +0.033 at fast (OpenRCX)
     - 0 at global route
     - not read
     - not read
     - ``signoff_clock_move.rst``
   * - both electrical passes with the clock buffers moved, whole sign-off of ``ane``
     - ``b23a3a0``
     - routed, second pass; signoff
     - +0.196 (signoff)
     - 0.000
     - +0.030 at fast (signoff)
     - 0 at global route
     - 0 (drc and routing pass)
     - 1.100
     - ``signoff_clock_move.rst``
   * - ECO and closing round, whole sign-off of ``ane_eco``
     - ``b23a3a0``
     - routed ECO; signoff
     - +0.125 (signoff)
     - 0.000
     - +0.032 at fast (signoff)
     - not read
     - 0 (drc and routing pass)
     - 1.101
     - ``signoff_clock_move.rst``
   * - release 1.0, ``make signoff`` from a clean checkout with an empty build folder, ``ane`` (SIGNOFF OPEN, only rtl)
     - ``ae2fb95``
     - every stage; signoff
     - +0.196 (signoff)
     - 0.000
     - +0.030 at fast (signoff)
     - 0 at global route
     - 0 (drc and routing pass)
     - 1.100
     - ``release_1_0.rst``
   * - release 1.0, ``ane_eco`` (SIGNOFF OPEN, only rtl)
     - ``ae2fb95``
     - routed ECO; signoff
     - +0.125 (signoff)
     - 0.000
     - +0.032 at fast (signoff)
     - not read
     - 0 (drc and routing pass)
     - 1.101
     - ``release_1_0.rst``
   * - release bars, ``signoff run --release`` at both levels on the final databases of release 1.0 (SIGNOFF FAIL, only rtl failed)
     - ``1fad7ac``
     - final databases of ``b23a3a0``; signoff
     - ``ane`` +0.196, ``ane_eco`` +0.125 (signoff)
     - 0.000
     - ``ane`` +0.030, ``ane_eco`` +0.032 at fast (signoff)
     - not read
     - 0 (drc and routing pass)
     - 1.100 and 1.101
     - ``release_1_0.rst``
   * - RTL of ``d8df496`` (handshake mend), base route, first and second routed passes with one clock leaf at the mean of far pins, whole sign-off of ``ane`` (hold missed at every corner)
     - ``0963c09``
     - second routed pass; signoff
     - +0.556 (OpenRCX)
     - 0.000
     - -0.129 at fast (signoff), 124 endpoints
     - 0 at global route
     - 0 (routing pass)
     - not read
     - ``handshake_layout.rst``
   * - the same with clock leaves grouped by distance, whole sign-off of ``ane`` on the second pass (one capacitance miss)
     - ``1db2e92``
     - second routed pass; signoff
     - slack passed
     - 0.000
     - slack passed
     - 0 at global route
     - 0 (routing pass)
     - not read
     - ``handshake_layout.rst``
   * - third routed pass, whole sign-off of ``ane`` (SIGNOFF OPEN, only rtl)
     - ``b8fbd84``
     - third routed pass; signoff
     - +0.380 (signoff)
     - 0.000
     - +0.031 at fast (signoff)
     - 0 at global route
     - 0 (drc and routing pass)
     - 1.096
     - ``handshake_layout.rst``
   * - ECO and closing round, whole sign-off of ``ane_eco``
     - ``b8fbd84``
     - routed ECO; signoff
     - +0.164 (signoff)
     - 0.000
     - +0.031 at fast (signoff)
     - not read
     - 0 (drc and routing pass)
     - 1.098
     - ``handshake_layout.rst``
