Integration notes of the anchor network emulator core
=====================================================

``ane_top`` is a flat block of 2106.24 x 1504.44 um on IHP SG13G2 that takes its slot triggers, time base and timestamp reports on the south edge, delivers six 8-bit I/Q samples per 104 MHz cycle there, and is configured over APB from the west edge.

Pins
----

Signal pins stand on the south and west edges only, and nothing is placed on the north or east edge. The south edge holds 205 pins in the front-end interface block's order, spread evenly along the whole edge, each a Metal2 rectangle 0.3 um wide and 1.0 um deep. The west edge holds 107 pins below the waveform macro, on Metal3 rectangles 1.0 um deep and 0.3 um wide, in three groups from north to south (clocks and resets, APB, scan) with three unused pin slots between groups. Buses are placed most significant bit first.

In the table, Order counts the pins along their edge, from the west end on the south edge and from the north end on the west edge. First and Last give the centre of the group's first and last pin along the edge (x on the south edge, y on the west edge) from the block's lower left corner. The positions were read from the block terminals of the ``ane`` level's routed database after its second electrical pass (flow of commit ``2489b52``) in an OpenROAD session. ``scripts/check_lef.py`` holds the built abstract to this table (``make views-lef-test``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Layer
     - First (um)
     - Last (um)
   * - south
     - 1 to 8
     - ``smp_i[7:0]``
     - Metal2
     - 5.28
     - 77.28
   * - south
     - 9 to 16
     - ``smp_q[7:0]``
     - Metal2
     - 87.36
     - 159.36
   * - south
     - 17 to 24
     - ``smp_i[15:8]``
     - Metal2
     - 169.44
     - 241.44
   * - south
     - 25 to 32
     - ``smp_q[15:8]``
     - Metal2
     - 251.52
     - 323.52
   * - south
     - 33 to 40
     - ``smp_i[23:16]``
     - Metal2
     - 334.08
     - 405.60
   * - south
     - 41 to 48
     - ``smp_q[23:16]``
     - Metal2
     - 416.16
     - 488.16
   * - south
     - 49 to 80
     - ``rpt_data[63:32]``
     - Metal2
     - 498.24
     - 816.96
   * - south
     - 81 to 82
     - ``rpt_valid``, ``rpt_ready``
     - Metal2
     - 827.04
     - 837.12
   * - south
     - 83 to 114
     - ``rpt_data[31:0]``
     - Metal2
     - 847.68
     - 1165.92
   * - south
     - 115 to 122
     - ``smp_i[31:24]``
     - Metal2
     - 1176.48
     - 1248.48
   * - south
     - 123 to 130
     - ``smp_q[31:24]``
     - Metal2
     - 1258.56
     - 1330.56
   * - south
     - 131 to 138
     - ``smp_i[39:32]``
     - Metal2
     - 1340.64
     - 1412.64
   * - south
     - 139 to 146
     - ``smp_q[39:32]``
     - Metal2
     - 1423.20
     - 1494.72
   * - south
     - 147 to 154
     - ``smp_i[47:40]``
     - Metal2
     - 1505.28
     - 1577.28
   * - south
     - 155 to 162
     - ``smp_q[47:40]``
     - Metal2
     - 1587.36
     - 1659.36
   * - south
     - 163 to 165
     - ``smp_valid``, ``smp_sof``, ``sys_slot``
     - Metal2
     - 1669.44
     - 1690.08
   * - south
     - 166 to 205
     - ``sys_time[39:0]``
     - Metal2
     - 1700.64
     - 2100.96
   * - west
     - 1 to 4
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - Metal3
     - 577.92
     - 562.80
   * - west
     - 5 to 20
     - ``paddr[15:0]``
     - Metal3
     - 543.06
     - 469.14
   * - west
     - 21 to 23
     - ``psel``, ``penable``, ``pwrite``
     - Metal3
     - 464.10
     - 454.02
   * - west
     - 24 to 55
     - ``pwdata[31:0]``
     - Metal3
     - 449.40
     - 295.68
   * - west
     - 56 to 87
     - ``prdata[31:0]``
     - Metal3
     - 291.06
     - 137.76
   * - west
     - 88 to 89
     - ``pready``, ``pslverr``
     - Metal3
     - 132.72
     - 127.68
   * - west
     - 90 to 91
     - ``scan_en``, ``test_mode``
     - Metal3
     - 107.94
     - 102.90
   * - west
     - 92 to 99
     - ``scan_in[7:0]``
     - Metal3
     - 97.86
     - 63.42
   * - west
     - 100 to 107
     - ``scan_out[7:0]``
     - Metal3
     - 58.38
     - 23.94

The supply pins ``VDD`` and ``VSS`` are the grid's TopMetal1 stripes, 2.2 um wide, which run north-south over the whole height of the block at a pitch of 75.6 um for each net. The chip joins them from TopMetal2, which the block leaves free. Metal1 to TopMetal1 are obstructed over the whole outline in the abstract.

Outline and origin
------------------

The block is a rectangle of 2106.24 x 1504.44 um (3.169 mm2), 1.4:1, with its long edge to the south. Coordinates in these notes are in um from the die's lower left corner, which is the origin (0, 0) of the database, as in Pins. The south edge therefore lies at y = 0 and the west edge at x = 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size
   * - die
     - 0, 0
     - 2106.24, 1504.44
     - 2106.24 x 1504.44 um, 3.169 mm2
   * - core
     - 10.08, 11.34
     - 2096.16, 1493.10
     - 2086.08 x 1481.76 um, 3.091 mm2
   * - cell rows
     - 10.08, 11.34
     - 2096.16, 1493.10
     - 392 rows of 3.78 um, 4,346 sites of 0.48 um each

The die and core are fixed in the floorplan script at the figures that the 52% starting utilization gave on the frozen RTL (``7e8e469``). ``make check-floorplan`` read 52.1% on that netlist.

Seven SRAM macros stand in the northern part of the core, each upright (R0, pins on its south edge) and locked. The six ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) form two columns of three, flush with the west and east core edges from the north core edge down, with a 70 um channel under each. The one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um) stands flush with the west core edge under the west column. Only one path is built, so there is no second waveform macro and the row east of ``u_wave0`` holds logic.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower left (um)
     - Upper right (um)
   * - ``u_anc_coef/u_macro``
     - 256x64
     - 10.08, 1374.32
     - 794.56, 1493.10
   * - ``u_anc_frame/u_macro``
     - 256x64
     - 10.08, 1185.54
     - 794.56, 1304.32
   * - ``u_stat_a/u_macro``
     - 256x64
     - 10.08, 996.76
     - 794.56, 1115.54
   * - ``u_anc_path/u_macro``
     - 256x64
     - 1311.68, 1374.32
     - 2096.16, 1493.10
   * - ``u_anc_truth/u_macro``
     - 256x64
     - 1311.68, 1185.54
     - 2096.16, 1304.32
   * - ``u_stat_b/u_macro``
     - 256x64
     - 1311.68, 996.76
     - 2096.16, 1115.54
   * - ``u_wave0/u_macro``
     - 1024x32
     - 10.08, 590.30
     - 426.72, 926.76

We read these positions with OpenROAD (``read_db``, 2 threads) from the placed database of the rebuild at commit ``5fcffc5``. The floorplan script places the macros by rule from the core edges, so they move only with the outline, and the ECO keeps them as frozen.

The gap between the columns is 517.12 um wide (x 794.56 to 1311.68) and carries all north-south traffic of the anchor and statistics memories. The south band under the columns is 578.96 um deep (y 11.34 to 590.30) and holds no macro. It contains the path synthesizer, the encoder, the tracker, the combiner and the port registers.

Supply pins and grid
--------------------

The block has two supply pins, ``VDD`` and ``VSS``, and both are the grid's TopMetal1 stripes. Each stripe is 2.2 um wide and runs north-south over the whole die height. The stripes stand in pairs every 75.6 um, VSS to the west and VDD east of it, 10 um apart edge to edge (12.2 um centre to centre). The first pair starts 59.2 um from the core's west edge, so that every pair keeps at least 19 um from a macro's vertical edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Width (um)
     - Pitch (um)
     - First stripe, x (um)
     - Last stripe, x (um)
     - y (um)
   * - ``VSS``
     - TopMetal1
     - 27
     - 2.2
     - 75.6
     - 68.18 to 70.38
     - 2033.78 to 2035.98
     - 0 to 1504.44
   * - ``VDD``
     - TopMetal1
     - 27
     - 2.2
     - 75.6
     - 80.38 to 82.58
     - 2045.98 to 2048.18
     - 0 to 1504.44

The stripe positions were read from the same placed database as the macros. The grid does not change after the floorplan.

Under the supply pins the grid has three further parts:

* Metal1 rails, 0.44 um wide, along the cell rows. Via stacks join each rail to the TopMetal1 stripes of its net where they cross.
* Metal5 stripes over the cell rows, 2.0 um wide, running east-west, with one VDD and one VSS stripe in every 75.6 um. Each is centred on a Metal1 rail of the same net, so that rail's via stacks join it to TopMetal1 where the two cross. The first VDD stripe lies at y 29.24 to 31.24 and the first VSS stripe at y 63.26 to 65.26. They run the full core width in the south band and through the channels, and stop 3 um short of each macro. There are 39 of them, 63,405.7 um of Metal5 (grid step of ``make electrical`` at ``bd6a58f``, the same after the move of ``7eb3285``, ``runs/power_grid.rst``).
* Metal5 straps over each macro, 2.0 um wide, alternating VDD and VSS 10 um apart. They cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1 stripes that pass over the macro.

The chip connects to the TopMetal1 stripes only, from TopMetal2 through TopVia2. The block draws nothing on TopMetal2. Our IR analysis feeds each stripe at its north and south end (see IR drop and power), so those figures hold only where the chip reaches all 54 stripes.

The grid generator builds the rails, the TopMetal1 stripes, their via stacks and the macro straps (``flow/pdn.tcl``). The Metal5 stripes over the cells are drawn after it (``flow/pdn_metal5.tcl``), because the generator stops with PDN-0179 when it is given them.

Layers used
-----------

Signals are routed on Metal2 to Metal5, and Metal1 is used inside the cells and for the rails. TopMetal1 carries the grid and the supply pins only. TopMetal2 is left to the chip. The abstract obstructs Metal1 to TopMetal1 over the whole outline (see Pins), so chip wiring may cross the block on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use in the block
   * - Metal1
     - horizontal
     - cell wiring and pins, VDD and VSS rails along the rows
   * - Metal2
     - vertical
     - signal routing, south pins
   * - Metal3
     - horizontal
     - signal routing, west pins
   * - Metal4
     - vertical
     - signal routing, the macros' supply pins inside their outlines
   * - Metal5
     - horizontal
     - signal routing (the only signal layer over a macro), supply stripes over the rows, supply straps over the macros
   * - TopMetal1
     - vertical
     - supply stripes, which are the ``VDD`` and ``VSS`` pins, no signal
   * - TopMetal2
     - horizontal
     - nothing, left to the chip

The floorplan script sets these keep-outs:

* A hard placement blockage 5 um round each macro, clipped at the core edge, so no standard cell is placed within 5 um of a macro.
* Soft blockages in the five channels between stacked macros during global placement. They are removed after it, when the cells that connect to a macro pin are moved into the channel under that pin.
* The west pins are placed only between y 21.34 and 580.30 um, 10 um clear of the core's south edge and of the lower edge of ``u_wave0``. No west pin therefore stands beside a macro, which would block Metal1 to Metal4 there. ``make check-floorplan`` fails a west pin beside any west-edge macro.

The grid scripts add two more. The Metal5 stripes over the rows stop 3 um short of a macro, and each TopMetal1 pair keeps at least 19 um from a macro's vertical edge (19.46 um at the east edge of ``u_wave0``, the nearest).

Antenna at the pins
~~~~~~~~~~~~~~~~~~~

The abstract carries no antenna values, because OpenROAD's abstract writer gives none. ``make views`` therefore writes ``build/views/LEVEL/pin_antenna.txt``, with the gate and diffusion area that each port's net reaches inside the block, taken from the cells' LEF (``scripts/pin_antenna.py``). It gives no metal area inside the block. The figures below are from the final databases of the RTL of ``d8df496`` (scripts of ``b8fbd84``), and both levels give the same table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Inside the block
   * - inputs that reach a gate
     - 161
     - 0.2132 um2 of gate at most, but ``clk`` (4.3524 um2) and ``pclk`` (1.4508 um2)
   * - inputs with a diode inside
     - 60 of them
     - 52 of the 56 ``rpt_data`` bits that are read, 7 of the 8 ``scan_in`` and ``test_mode``
   * - unread inputs
     - 10
     - ``paddr[1:0]`` and ``rpt_data[63:56]``, no cell
   * - outputs
     - 141
     - each driven by one cell with 0.7068 to 0.7086 um2 of diffusion, but ``scan_out[6]`` (2.8272 um2)

A chip-level antenna check should take these areas for the block's pins. The 101 inputs that reach a gate without a diode inside rely on the chip's wiring to them, so a long chip net into one of them needs its own protection. The strict antenna deck over the block's own nets is in ``runs/antenna_strict.rst``.

Clocks
------

The block has two clocks, each entering at a port on the west edge (see Pins). ``clk`` runs the core, and ``pclk`` only the APB slave and its side of the handshake. In functional use they are asynchronous. In shift both ports carry the same 25 MHz test clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``func``
     - ``clk``
     - 9.615 (104 MHz)
     - 0.29
     - 0.05
   * - ``func``
     - ``pclk``
     - 25.0 (40 MHz)
     - 0.75
     - 0.05
   * - ``shift``
     - ``clk``
     - 40.0 (25 MHz)
     - 0.29
     - 0.05
   * - ``shift``
     - ``pclk``
     - 40.0 (25 MHz)
     - 0.75
     - 0.05

Both modes time with 5% derates on cells and nets, early and late. Paths between ``clk`` and ``pclk`` end in a synchronizer or in a register that a synchronized handshake enables. These paths are bounded to 9.615 ns with the clock latency ignored and have no hold check.

The clock tree has three parts:

* Register tree. The tree builder sees only the registers and clock gates of each clock. Leaves drive eight sinks at most, and the gated branches are balanced by the tree builder's latency balancing. Clock gating is by ``sg13g2_slgcp_1`` for each enable group.
* Gate clones. A clock gate with more than 192 registers is cloned before the tree, one copy for each k-means cluster of up to 96 of its registers, placed at the cluster's centre. Four gates get 15 copies: the path's data gate 8, the polynomial's gate 5, the frame gate 3 and the truth gate 3.
* Macro branch. The macros' ``A_CLK`` pins are taken off the register tree and hang on a separate branch from the ``clk`` port: a ``sg13g2_buf_16`` root by the port, a trunk buffer under each column (with a repeater half-way to the east column), a ``sg13g2_buf_8`` leaf under each macro pin, and ``sg13g2_buf_2`` delay stages. The macros are clocked ahead of the mean register arrival, so that their input hold (up to about 1.0 ns at slow) is met without delay cells. At the tree the stages are set on placement estimates to a lead of at most 1.1 ns at slow. Each electrical pass then sets them again on signoff's extraction to a lead window of 0.95 to 1.1 ns at slow, choosing the count nearest 1.03 ns. At the fast corner the same stages give about half the slow lead.

``scripts/clock_report.tcl`` (``make clock-report``) reports the late clock arrival at the register clock pins, from the clock port and on extracted wires, by clock and by gated group, and at each macro's clock pin. The figures below come from the ``ane`` level's final database of the RTL of ``d8df496`` (``make electrical`` with the scripts of ``b8fbd84``) with signoff's extraction of it from the level's whole sign-off run (``runs/handshake_layout.rst``).

.. list-table:: Late arrival at register clock pins, ``ane`` level, ``b8fbd84``
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: min / mean / max (ns)
     - Slow skew (ns)
     - Fast: min / mean / max (ns)
     - Fast skew (ns)
   * - ``clk``
     - 6,153
     - 2.350 / 2.612 / 3.053
     - 0.704
     - 1.027 / 1.162 / 1.471
     - 0.445
   * - ``pclk``
     - 188
     - 0.758 / 0.774 / 0.819
     - 0.060
     - 0.335 / 0.344 / 0.363
     - 0.028

The macros lead the mean ``clk`` register arrival by 0.984 ns (``u_wave0``) to 1.099 ns (``u_anc_truth``) at slow and by 0.407 to 0.497 ns at fast. At the ``ane_eco`` level they lead by 0.982 ns (``u_anc_frame``) to 1.088 ns (``u_anc_truth``) at slow and by 0.383 to 0.501 ns at fast, and ``clk`` reaches its registers in 2.400 to 3.151 ns at slow (mean 2.669, skew 0.750 ns) and 1.042 to 1.507 ns at fast (mean 1.181, skew 0.465 ns). Sign-off holds the registers on port paths within 0.5 ns of their mean arrival. The farthest of them stands 0.249 ns from it at slow at the ``ane`` level and 0.256 ns after the kit update's ECO (``u_track/queue_count[1]``, early), 0.178 and 0.190 ns at typical and 0.154 and 0.163 ns at fast (whole sign-off runs of ``b8fbd84``). The chip should not add skew between the block's clock port and its own clock tree beyond what these figures show.

Port budgets
------------

Each input and output of the ``clk`` domain passes through a port register in the core. The budgets below are the time left outside the block, as the constraints set them (``constraints/ane_func.sdc``, ``constraints/ane_shift.sdc``). The minimum delay is 0.0 ns on each timed port in both modes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - ``func`` (ns)
     - ``shift`` (ns)
     - Clock
     - Driver or load
   * - time base
     - ``sys_time[39:0]``, ``sys_slot``
     - in
     - 5.3
     - 10.0
     - ``clk``
     - ``sg13g2_buf_4``
   * - sample bus
     - ``smp_valid``, ``smp_sof``, ``smp_i[47:0]``, ``smp_q[47:0]``
     - out
     - 3.9
     - 10.0
     - ``clk``
     - 10 fF
   * - report bus
     - ``rpt_valid``, ``rpt_data[63:0]``
     - in
     - 4.8
     - 10.0
     - ``clk``
     - ``sg13g2_buf_4``
   * - report bus
     - ``rpt_ready``
     - out
     - 3.9
     - 10.0
     - ``clk``
     - 10 fF
   * - APB
     - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - 12.5
     - 10.0
     - ``pclk``
     - ``sg13g2_buf_4``
   * - APB
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - 11.0
     - 10.0
     - ``pclk``
     - 10 fF
   * - scan
     - ``scan_in[7:0]``
     - in
     - 2.404 (25%)
     - 10.0
     - ``clk``
     - ``sg13g2_buf_4``
   * - scan
     - ``scan_out[7:0]``
     - out
     - 2.404 (25%)
     - 10.0
     - ``clk``
     - 10 fF
   * - scan
     - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1
     - none
     - ``sg13g2_buf_4``
   * - resets
     - ``rst_n``, ``presetn``
     - in
     - 9.615 wire bound
     - 9.615 wire bound
     - none
     - ``sg13g2_buf_4``
   * - clocks
     - ``clk``, ``pclk``
     - in
     -
     -
     -
     - ``sg13g2_buf_8``

The constraints also limit fanout to 8. The reset ports are asynchronous and are sampled as data by two-flop synchronizers, so they take an input delay of 0.0 ns and a bound of 9.615 ns on the wire to the first stage, with the clock latency ignored and no hold check.

Every budget counts from the mean register arrival of its clock, not from the clock port. The constraints take the reference from ``at_mean_arrival``, a procedure of the sign-off installation that they source:

* Before the clock tree, with ideal clocks, it gives ``-clock CLOCK`` alone, and a budget counts from the ideal edge at the port.
* Once the tree is built it gives ``-clock CLOCK -reference_pin PIN``. The flow sources the constraints again after the tree for this, and sign-off reads them with propagated clocks.
* PIN is the clock pin of one register of that clock. Each register's latency at a corner is the midpoint of its early and late arrival at its active clock edge. The mean is taken over all registers of the clock at each corner, without the clock gates and the macros. PIN belongs to the register, reached by the clock without inversion, whose latency lies nearest that mean at every corner (the smallest largest difference over the corners).

An input delay of 5.3 ns therefore means that the data reaches the pin 5.3 ns after the clock edge reaches that register, which is about one mean insertion delay after the edge at the ``clk`` pin. An output delay of 3.9 ns means that the outside needs the data 3.9 ns before the next edge reaches that register. The chip must therefore take the block's mean register arrival, not its clock pin, as the block's clock edge when it balances its own tree. The means over all registers on the ``ane`` level's final database are 2.612 ns at slow and 1.162 ns at fast for ``clk`` and 0.774 ns and 0.344 ns for ``pclk`` (Clocks above, ``b8fbd84``). Over the port registers alone, sign-off reads 2.487 ns at slow for ``clk`` at the ``ane`` level and 2.542 ns at the ``ane_eco`` level.

Resets and their minimum lengths
--------------------------------

``rst_n`` resets the core (``clk``) and ``presetn`` the APB side (``pclk``). Both are active low. Each is sampled by the clock of its domain through two flip-flops (``ane_reset_sync``), and the synchronized reset drives the asynchronous clear pins. A domain therefore enters reset at the second edge of its clock after the port falls and leaves it at the second edge after the port rises. Assertion is synchronized as well as release, so a reset needs a running clock. The APB side also samples ``rst_n`` through a synchronizer of its own, so that it can refuse accesses while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum time low
     - At the nominal clocks
     - Reason
   * - ``rst_n``
     - 8 ``clk`` periods and 4 ``pclk`` periods
     - 100 ns
     - Two ``clk`` edges to enter reset, one cycle in reset for each pipeline stage, and the two ``pclk`` edges that the APB side needs to see the core in reset.
   * - ``presetn``
     - 20 ``clk`` periods and 8 ``pclk`` periods
     - 200 ns
     - The core side must finish any access in flight and see the request line low before the APB side leaves reset. An APB access waits at most 8 ``clk`` cycles for its memory.

Each length must hold for both clocks at once, so at least eight ``clk`` and four ``pclk`` rising edges fall inside an ``rst_n`` pulse, and at least twenty and eight inside a ``presetn`` pulse. ``pclk`` may stop between accesses but must run while either reset is low. A core reset that the APB side does not see can leave the next access waiting for ever. After ``rst_n`` rises, ``rpt_ready`` rises one cycle after the core leaves reset, and the core takes no APB request until it has seen the request line low. An access whose setup phase is sampled at or before the edge at which the APB side leaves reset ends without ``pslverr`` and has no effect, so the master should start after that edge. One in the next two ``pclk`` cycles is held with ``pready`` low until the APB side has sampled ``rst_n``. In ``test_mode`` the reset ports bypass the synchronizers and reset the domains directly.

Scan
----

All flip-flops are scan flip-flops, stitched into eight chains after global placement in a serpentine through horizontal bands of the core. Chain n runs from ``scan_in[n]`` through a ``sg13g2_buf_2`` to its flip-flops and leaves through a buffer on ``scan_out[n]``. The ``pclk`` flip-flops lead chain 0, followed by a lockup latch (``scan_lockup``, ``sg13g2_dllrq_1``, open while ``pclk`` is low) before its ``clk`` flip-flops. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 793, ``pclk`` first, then the lockup latch
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 793
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 793
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 793
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 794
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 793
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 793
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 786

The lengths are those that global placement printed in the rebuild at commit ``5fcffc5``, 6,338 flip-flops in all. The repaired routed database of ``53d39de`` had the same range, 786 to 794 a chain. The stitching follows placement, so which chain holds 794 can change between databases.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Effect when high
   * - ``scan_en``
     - 0
     - 1
     - The flip-flops take their scan inputs, and the clock gates are held open through their test enable.
   * - ``test_mode``
     - 0
     - 1
     - The reset ports bypass the synchronizers, and the macros are disabled.

In ``shift`` the chip drives the same 25 MHz test clock into ``clk`` and ``pclk``, with each port budgeted at 25% of the 40 ns period. Shift timing has +4.912 ns of setup slack at slow in the whole sign-off of ``ane`` and +4.672 ns in that of ``ane_eco`` (both with the scripts of ``b8fbd84``).

Shift is simulated by ``scripts/scan_shift.py``, which ``make scan-shift-final`` runs on the final database (``make scan-shift`` on the placed one, in CI). It writes the database's netlist, traces each chain from ``scan_in`` through buffers, inverters and the lockup latch to ``scan_out``, and simulates the netlist in Icarus Verilog with the kit's cell models and the SRAM models. The clock is 25 MHz on both clock ports, ``scan_en`` and ``test_mode`` are high, the resets are inactive, and the functional inputs change at random every cycle. Each chain shifts its own pseudo-random pattern for the longest chain's length plus 256 cycles, and ``scan_out`` is compared bit by bit once the chain is full. The flip-flop outputs carry 0.1 ns of delay in a run-time copy of the cell models, because the kit's models change Q in the same time step as the clock.

All eight chains passed on the repaired routed database of ``53d39de`` (``make scan-shift-final``, ``runs/signoff_repair.rst``) and on the electrical database of ``2489b52`` (``runs/signoff_electrical.rst``). For these notes we ran the script on the placed database above (scripts of ``5fcffc5``), and all eight chains passed in 1,050 shift cycles. All eight chains also shift on the ``ane`` level's final databases of ``5fcffc5``, of ``b23a3a0`` and of the RTL of ``d8df496`` with the scripts of ``b8fbd84`` (``make scan-shift-final``, 788 to 795 flip-flops a chain).

The kit update
--------------

After the frozen design, the foundry's kit update is taken by ECO as a second level. The update removes seven cells from the library and raises the wire capacitance of Metal1 to Metal5 by 12%, both for the flow's estimates and for extraction:

* ``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and ``sg13g2_nor4_2``, the four-input NAND and NOR gates
* ``sg13g2_mux4_1``, the 4:1 multiplexer
* ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, all the delay cells

``scripts/eco_platform.py`` applies the update to a copy of the installed platform under ``build/eco/platform`` (target ``$(ECO_PLATFORM)/config.mk`` in ``flow/eco.mk``). It deletes the seven cells from every standard-cell Liberty, from the cell LEF and from the platform's cell lists, and scales the Metal1 to Metal5 capacitance by 1.12 in both extraction rule files and in the flow's layer and wire RC. Sign-off applies its own corner spread on top at both levels. The SRAM macros and their views are the same at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit of its views
     - Database
   * - ``ane``
     - the installed kit: the platform in ``$FLOW_HOME/platforms/ihp-sg13g2`` and the SRAM views of ``$PDK_ROOT``
     - third electrical pass (``electrical_third``)
   * - ``ane_eco``
     - the updated platform in ``build/eco/platform``, with the same SRAM views
     - ECO closing round (``eco_close``)

The two sets of views must not be mixed. Timing models, netlist and parasitics of ``ane_eco`` hold to the updated kit only, and those of ``ane`` to the installed kit. The flow excludes the delay cells at both levels and repairs hold with buffers.

The ECO starts from the frozen routed database of ``ane``, rebuilds each banned cell, repairs setup and hold and reroutes only what it touches. Its sign-off configuration keeps these items as frozen (``signoff/ane_eco.toml``, ``[frozen]``): ports, pins, pin order, outline, placement and clock tree. ``scripts/frozen_share.py`` also holds at least 85% of the standard-cell instances as frozen. The frozen RTL is not changed, and the ECO netlist is proved equal to a new synthesis of the frozen RTL on the updated platform. For the chip this means that the abstract, the pins and the outline of ``ane_eco`` are those of ``ane``, while its netlist and timing change.

On the ECO of the RTL of ``d8df496`` with the scripts of ``b8fbd84``, 258 banned cells were rebuilt (180 ``nand4_1``, 70 ``nor4_1``, 8 ``nor4_2``), and 99.65% of the standard-cell instances were kept (75,894 of 76,160, none moved). The 7 macros and 314 pins were as frozen, and signoff's frozen check passed on ports, pins, pin order, outline, placement and clock tree.

IR drop and power
-----------------

The static drop limit is 3% on each rail. Signoff's ir check computes the drop at the power of the workload at the typical corner and feeds each TopMetal1 stripe at its north and south end (``signoff/ane_power.toml``, written by ``scripts/ir_sources.tcl``). The drop at the chip's connection to the stripes adds to these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ane``
     - ``ane_eco``
   * - static drop, ``VDD``
     - 0.241% (2.89 mV)
     - 0.251% (3.02 mV)
   * - static drop, ``VSS``
     - 0.225% (2.70 mV)
     - 0.231% (2.77 mV)
   * - power on the workload at typical
     - 31.15 mW
     - 31.64 mW

The figures come from the whole sign-off runs of both levels with the scripts of ``b8fbd84``. The worst ``VDD`` drop lies beside ``u_wave0`` at its south-west corner, and the worst ``VSS`` drop at a clock buffer in the south band (1016.9, 449.4 um).

Open items
----------

* The rtl check's cycle-0 differences on the address pins of ``u_stat_b`` at both levels are a tool limit, and ``make twins`` stands in.
* The design is not signed off. On the RTL of ``d8df496`` (scripts of ``b8fbd84``) both levels end SIGNOFF OPEN with only the rtl tool row open (``runs/handshake_layout.rst``). These views are those databases' views: signoff's rebuilt check in those runs found the committed LEF, Liberty and changed-instance files equal to the ones it built.
* Release 1.0 (commit ``ae2fb95``) holds the RTL before the handshake's reset mend, and its views are not these. The RTL of ``d8df496`` has not been through a release run.
* ``pclk`` must run while either reset is low. With ``pclk`` stopped through a core reset and restarted just after ``rst_n`` rises, the first access never completes (design review CR-52).
* The header SECDED vectors have not been compared with the standard's table.
