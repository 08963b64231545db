First placement of the full design
==================================

We took the committed RTL at ``08280a4`` (one path), and before it ``232203a`` (two paths), through synthesis, floorplan, power grid, global placement with scan stitching, repair and detailed placement with ``make place`` on 8 threads, then ran ``make check-floorplan`` and an early sign-off run of both modes' constraints on the placed database. No clock tree, routing, hold repair or full sign-off run followed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - One path (``08280a4``)
     - Two paths (``232203a``)
   * - cells after synthesis, without buffers
     - 55,755
     - 73,113
   * - standard-cell area at the floorplan, with scan and ties
     - 0.902 mm2
     - 1.168 mm2
   * - die
     - 2100.96 x 1500.66 um
     - 2349.60 x 1678.32 um
   * - core
     - 2080.80 x 1477.98 um
     - 2329.44 x 1655.64 um
   * - starting utilization
     - 52.1%
     - 52.0%
   * - south band under the macro columns
     - 575.2 um
     - 752.8 um
   * - scan flip-flops, 8 chains
     - 6,297, chains of 781 to 788
     - 7,961, chains of 989 to 996
   * - cells after repair
     - 68,999 (534 repair buffers)
     - 89,171 (826 repair buffers)
   * - slow corner setup, WNS and TNS
     - -0.242 ns, -2.26 ns
     - -0.461 ns, -3.34 ns
   * - fast corner setup, WNS
     - +3.012 ns
     - +3.022 ns
   * - hold before any repair, slow and fast
     - -0.638 ns, -0.264 ns
     - -0.582 ns, -0.241 ns

Standard-cell density by region after detailed placement (one path). With one path the row between the waveform macro and the east edge runs on to the east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - gap between the macro columns
     - 250,283
     - 100,057
     - 40.0%
   * - row between the waveform macro and the east edge
     - 668,896
     - 318,438
     - 47.6%
   * - south band
     - 1,194,726
     - 532,762
     - 44.6%

The scheduler (0.52 mm2 with its path, polynomial and combiner) lies mostly in the south band and spills into the middle row. The estimated congestion (``place_rudy.png``) is highest in the gap and the upper middle row, where the anchor memories' traffic meets the register file. The global placer's own estimate ended at a total overflow of 500.

Run times (one path): synthesis 3:57, floorplan and grid 0:38, global placement with stitching 3:05, repair 1:16, detailed placement 1:27.

Worst paths
-----------

Every failing setup path at the slow corner is in the polynomial's second multiply, from ``u_sched/u_poly/u`` into its partial-product slices::

  Startpoint: u_sched/u_poly/u[12]$_DFF_P_
  Endpoint: u_sched/u_poly/slice1[45]$_DFF_P_
                                    -0.242   slack (VIOLATED)

With two paths the worst was the first multiply, from ``u_sched/tau`` into ``u_poly/slice0`` (-0.461 ns). An earlier, uncommitted RTL also had a 25-gate path from the tracker's queue pointer through the truth-port grant into the register file's acknowledge (-0.675 ns), which the committed RTL no longer shows. Setup at this stage reads about 0.6 ns worse than after the tree, so neither is settled here.

Failures on the way
-------------------

* ``pdngen`` never finished, because our grid script called it and the flow's own step calls it again. The script now only defines the grid. Metal5 stripes over the standard cells also left the grid generator unable to close its channels (``PDN-0179 Unable to repair all channels``), so Metal5 is used only over the macros.
* Global placement stopped at ``RSZ-0169 Max cap for driver u_stat_b/u_macro/A_DOUT[9] ... is unreasonably small 0.000pF``. The platform's copy of the 256x64 Liberty gives ``max_capacitance : "6.4e-14"``, where the PDK's gives ``0.064``. Both macros now come from the PDK.
* The flow's own check then failed the placed database with 1,666 supply pins of repair buffers on no supply net. A ``global_connect`` after detailed placement fixed it, and the checks on constraints, endpoints, macros and supplies passed.
* With one path the floorplan stopped at ``FLW-0901 No macro instance of u_wave1``. The scripts now place and report the waveform macros that the netlist has.

Not checked here: routing, the clock tree and the macros' clock advance, hold repair, slack on the placed netlist in shift mode, and power.
