Clock tree with the macro branch
================================

We built the tree on the placement of ``7e8e469`` with our own hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), 8 threads, through ``make cts``. The tree builder saw the registers and 71 clock gates alone and added 108 delay buffers to balance the gated branches. The register tree's mean arrival is 3.237 ns at the slow corner, over 6,151 registers.

Macro clock
-----------

Each macro hangs on a branch of its own from the ``clk`` port. The hook lengthened each branch by ``sg13g2_buf_2`` stages until the macro was no more than 1.1 ns ahead of the register mean, then the constraints were sourced again and setup and hold were repaired at both corners. The report after the repair (``cts_macro_clock.txt``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Added stages
     - Arrival, late / early (ns)
     - Lead at slow (ns)
     - Input hold slack, slow / fast (ns)
   * - ``u_anc_coef``
     - 12
     - 2.372 / 1.088
     - 0.865
     - 0.044 / 0.044
   * - ``u_anc_frame``
     - 12
     - 2.307 / 1.062
     - 0.930
     - 0.030 / 0.033
   * - ``u_anc_path``
     - 7
     - 2.257 / 1.193
     - 0.979
     - 0.434 / 0.041
   * - ``u_anc_truth``
     - 7
     - 2.330 / 1.208
     - 0.906
     - 0.502 / 0.065
   * - ``u_stat_a``
     - 12
     - 2.330 / 1.076
     - 0.906
     - 0.059 / 0.033
   * - ``u_stat_b``
     - 7
     - 2.299 / 1.203
     - 0.937
     - 0.149 / 0.032
   * - ``u_wave0``
     - 0
     - 1.796 / 0.754
     - 1.441
     - 0.481 / 0.318

The early arrival is the fast corner's. The lead fell from the tuned 1.03 to 1.06 ns to 0.87 to 0.98 ns once repair had loaded the leaf nets. The waveform macro stands next to the clock pin, so its branch is short and it leads by 1.44 ns without added stages.

Repair
------

Hold repair at both corners found 786 endpoints and inserted 2,747 buffers (``sg13g2_buf_1``), most of them on the anchor and statistics macros' data inputs, whose pin registers now stand about 12 um from the pins::

  [INFO RSZ-0046] Found 786 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2747 hold buffers.

``scripts/hold_share.py`` puts them at 1.84% of standard-cell area (19,937 of 1,081,083 um2), under the 4% planned for the frozen design. Setup repair found 62 endpoints and left a WNS of 0.000 ns with placement parasitics.

Not measured here: skew between gated and free branches at the fast corner, and the region densities after the tree.
