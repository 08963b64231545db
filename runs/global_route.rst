Global routing of the one-path placement
========================================

The first stock global route (``first_global_route.rst``) did not converge. We probed the placed database with a short global route (``make grt-probe``, ten congestion iterations, 8 threads) after each change below, and read the congestion report tile by tile. Every probe ran on the RTL of ``7e8e469``, in which the code table already sits in the encoder.

Cause
-----

Most of the overflow lay in tiles over the macros, where Metal2 and Metal4 have no capacity, and on nets that had one end in a channel and the other across a macro row. Three things put nets there:

* Scan chains were stitched column by column instead of row by row. The ordering script sorted by row and then, as the last and so the primary key, by x. Each chain therefore ran up and down the whole core, and its links crossed every macro row. Metal4 demand fell from 240,718 to 57,921 tracks once the rows came first.
* The legalizer treats the channels' soft blockages as hard, so it pushed the macro pin registers that we had moved into the channels back out, up to 260 um away.
* The enable multiplexer of each pin register stayed where global placement had put it, often in the south band, so each register's output and feedback wire crossed the macro rows twice.

Fix
---

* The chains are ordered by row first and then by x, in a serpentine (``flow/scan_chains.tcl``).
* After global placement, ``flow/channel_cells.tcl`` moves every cell that drives a macro input or reads a macro output under its pin, through up to three buffers, together with the gates that feed only its D pin, its feedback inverter and its reset tie. The soft blockages are removed once global placement is done.
* The layer adjustments are 0.45, 0.4, 0.1 and 0.1 on Metal2 to Metal5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow, Metal2 / Metal3 / Metal4 / Metal5
     - Total overflow
     - Wire length (mm)
   * - lower adjustments, cells pushed out of the channels
     - 923 / 588 / 5,466 / 444
     - 7,421
     - 7.14
   * - registers kept in the channels, enable gates left behind
     - 1,085 / 883 / 10,080 / 602
     - 12,650
     - 7.20
   * - enable gates moved too, chains by rows
     - 33 / 10 / 211 / 14
     - 268
     - 4.97

The remaining 268 overflow lie mostly in a strip over ``u_stat_b`` near x = 1700 um, on the truth memory's write and read data, and along the west edge over ``u_stat_a``::

  Metal2          354871        142631           40.19%             0 /  1 / 33
  Metal3          463727        220015           47.44%             1 /  0 / 10
  Metal4          573312         57921           10.10%             0 /  1 / 211
  Metal5          693366        117614           16.96%             2 /  0 / 14

The placement of the last probe has a slow-corner setup WNS of -0.434 ns, ideal clocks, on the paths from the tracker's queue to the truth memory's pin registers, which now stand in the east channel. Repair after the clock tree is expected to buffer these wires.
