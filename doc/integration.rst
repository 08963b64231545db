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
