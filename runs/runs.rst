Runs
====

Each row is a flow run that decided something. Slack is at the slow corner with ideal clocks, before the clock tree. Detailed routing and DRC have not been run yet.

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
