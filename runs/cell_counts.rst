First synthesis cell count
==========================

We synthesized the full RTL with the flow's own synthesis (``make cells NUM_PATHS=n``: ABC area script, hierarchical, slow corner) at each accepted path count and counted cells from the flow's ``synth_stat.txt`` with ``scripts/count_cells.py``. Buffers that ABC inserts are removed at the floorplan, so they are left out of the count. The counts come from commit 232203a, before scan replacement.

.. list-table::
   :header-rows: 1

   * - ``NUM_PATHS``
     - Cells without buffers
     - Buffers
     - Flip-flops
     - Cell area (um2)
     - Macros
   * - 1
     - 55,755
     - 3,930
     - 6,444
     - 776,323
     - 6 x 256x64, 1 x 1024x32
   * - 2
     - 73,113
     - 5,170
     - 7,964
     - 996,529
     - 6 x 256x64, 2 x 1024x32
   * - 3
     - 90,296
     - 6,618
     - 9,472
     - 1,217,416
     - 6 x 256x64, 3 x 1024x32

One path comes nearest the requirements' estimate of about 32,000 cells, so ``NUM_PATHS`` is 1. Even so the design is 74% over the estimate. Each path adds about 17,000 cells, most of them in the twelve rotation multipliers, and the polynomial's two multiplies take about 10,000 more. With one path the block has seven macros instead of the plan's eight, because each path has its own waveform memory.

A plain Yosys mapping (``synth -flatten``, ``abc`` at the slow corner) gave 44,515, 58,694 and 72,510 cells for the same three counts.
