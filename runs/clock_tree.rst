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

Insertion delay and skew on extracted wires
-------------------------------------------

``scripts/clock_report.tcl`` reports each clock's insertion delay and skew, each gated group's, and the macros' clock pin arrivals, one corner a run, from the database and signoff's extraction. It was run directly (``openroad -exit -no_init``, the arguments of ``make clock-report``) on the routed base database of the Metal5 flow (``make electrical`` at ``bd6a58f``) with the parasitics of its signoff run (``build/signoff/base_m5``). ``make clock-report`` runs the same script on the final database of each level; it has not yet been run on a final database of the Metal5 flow. ``make clock-report-test`` builds a small design of its own and checks that the script fails on six bad inputs (an unset variable, a missing SPEF, a truncated database, a clock with no register, a macro pin with no arrival, a macro pin reached by no clock) before it passes the good one.

.. list-table:: Late arrival at register clock pins, ns
   :header-rows: 1

   * - Group
     - Registers
     - Slow: min / mean / max
     - Slow skew
     - Fast: min / mean / max
     - Fast skew
   * - ``clk``, all
     - 6,151
     - 2.728 / 3.114 / 4.042
     - 1.314
     - 1.210 / 1.394 / 1.998
     - 0.787
   * - ``clk``, ungated
     - 1,204
     - 2.763 / 3.312 / 4.042
     - 1.279
     - 1.210 / 1.536 / 1.998
     - 0.787
   * - ``u_sched/g_path[0].u_path/u_data_gate``
     - 737
     - 2.812 / 2.960 / 3.127
     - 0.315
     - 1.257 / 1.323 / 1.427
     - 0.170
   * - ``u_sched/u_frame_gate``
     - 235
     - 2.867 / 3.035 / 3.090
     - 0.224
     - 1.262 / 1.341 / 1.374
     - 0.112
   * - ``pclk``
     - 187
     - 0.658 / 0.677 / 0.693
     - 0.035
     - 0.288 / 0.299 / 0.309
     - 0.021

The other 67 gated groups spread by 0.08 ns or less at slow. The latency comes from the tree builder's latency balancing (``CTS-0033 Balancing latency for clock clk``, ``inserted 105 delay buffers`` in the base run's tree step). The largest gated group, the 737 registers behind the data gate of the path, sits 1.7 to 2.0 ns below its gate, whose clock pin is 1.096 ns from the port at slow. Every other branch is padded up to it with ``sg13g2_buf_16`` delay buffers: the other gates' clock pins arrive at 1.5 to 2.7 ns, and the ungated register tree has nine in series after the root (``delaybuf_96_clk`` to ``delaybuf_104_clk``, 0.90 ns). Cloning the largest gates so that each clone drives a cluster of its sinks, and placing the clones near them, would shorten the branch that sets the latency. That needs a new tree and has not been done.

The skew of the ungated tree comes from about 385 registers above 3.5 ns at slow, led by the ``u_stat_a`` read-data and pin registers at 4.04 ns: there ``clkbuf_5_8_0_clk_regs`` drives 0.50 pF in 0.51 ns and ``clkbuf_leaf_19_clk_regs`` adds 0.56 ns.

.. list-table:: Macro clock pins on the same database, ns (lead against the mean ``clk`` register arrival)
   :header-rows: 1

   * - Macro
     - Slow arrival
     - Slow lead
     - Fast arrival
     - Fast lead
   * - ``u_anc_coef``
     - 2.749
     - 0.365
     - 1.235
     - 0.159
   * - ``u_anc_frame``
     - 2.504
     - 0.610
     - 1.079
     - 0.315
   * - ``u_anc_path``
     - 2.566
     - 0.549
     - 1.234
     - 0.160
   * - ``u_anc_truth``
     - 2.145
     - 0.969
     - 0.984
     - 0.410
   * - ``u_stat_a``
     - 2.637
     - 0.477
     - 1.203
     - 0.191
   * - ``u_stat_b``
     - 2.705
     - 0.409
     - 1.358
     - 0.036
   * - ``u_wave0``
     - 1.875
     - 1.240
     - 0.783
     - 0.611

The plan clocks the macros about 1.0 to 1.1 ns ahead of the register tree at slow. Only ``u_anc_truth`` is near that; five leads are 0.37 to 0.61 ns, and ``u_wave0`` leads by 1.24 ns (CR-39). The routed base database's hold misses at slow lie on the data inputs of the anchor and statistics macros (worst -0.178 ns at ``u_anc_frame``), which the first electrical pass buffers.


Clock report on the electrical database with gate clones and set leads
----------------------------------------------------------------------

``scripts/clock_report.tcl`` and ``scripts/macro_lead.tcl`` were run on the database after both electrical passes of the flow of ``5fcffc5`` (``electrical_close``), with signoff's own extraction of it at slow and fast (``signoff run signoff/ane.toml --only parasitics``, made for the views in ``build/views/extraction/ane``). This database has the gate clones (CR-48) and the macro leads set on extracted wires in each pass (CR-39).

.. list-table::
   :header-rows: 1

   * - ``clk`` registers (6,151)
     - Base of ``bd6a58f``, slow
     - ``5fcffc5``, slow
     - Base of ``bd6a58f``, fast
     - ``5fcffc5``, fast
   * - earliest arrival (ns)
     - 2.728
     - 2.390
     - 1.210
     - 1.051
   * - mean arrival (ns)
     - 3.114
     - 2.670
     - 1.394
     - 1.188
   * - latest arrival (ns)
     - 4.042
     - 3.164
     - 1.998
     - 1.537
   * - skew (ns)
     - 1.314
     - 0.773
     - 0.787
     - 0.487

``pclk`` reads 0.662 to 0.699 ns at slow (skew 0.037 ns) and 0.291 to 0.311 ns at fast. The largest spread inside one gated group is now 0.061 ns (``u_track/u_write_gate``), and the latest register is in the channel under ``u_stat_b`` (``u_stat_b/pin_din[46]``, 3.164 ns at slow), the farthest corner of the tree from the clock port.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at slow (ns)
     - Lead at fast (ns)
   * - ``u_anc_coef``
     - 1.088
     - 0.464
   * - ``u_anc_frame``
     - 1.012
     - 0.478
   * - ``u_anc_path``
     - 1.012
     - 0.399
   * - ``u_anc_truth``
     - 1.033
     - 0.461
   * - ``u_stat_a``
     - 1.066
     - 0.452
   * - ``u_stat_b``
     - 1.027
     - 0.406
   * - ``u_wave0``
     - 1.059
     - 0.538

Every lead lies inside the window of 0.95 to 1.1 ns at slow that the passes set, and at fast each is above the macro inputs' hold requirement of up to 0.34 ns. The first pass changed the stage counts of five macros (-3 to +1 stages), the second none.


Clock buffers moved out of the macro detours
--------------------------------------------

On the flow of ``5fcffc5`` the ``ane_eco`` level's clocks check read 0.515 ns against 0.5 for the ``clk`` port registers at slow, and the ``ane`` level 0.470 ns (CR-49). The two late port registers were the scan-out registers ``u_stat_b/rdata[44]`` and ``u_stat_b/pin_din[44]`` in the channel under ``u_stat_b``. OpenROAD's timing on the ``ane`` database, with signoff's extraction at slow, showed where their clock lost the time: the level-4 buffer ``clkbuf_4_14_0_clk_regs`` stands in that channel at (1916, 979) um, its load ``clkbuf_5_28_0_clk_regs`` stood above the macro at (1878, 1123) um, and that buffer's seven leaves stand in the channel again, at y 971 to 979 um. The branch crossed the macro twice: 0.168 ns of wire into the level-5 buffer, 0.268 ns in the buffer with 0.451 pF of load, and 0.238 ns of wire to the leaves, whose input slew was 0.476 ns. The leaves' registers arrived at 3.16 ns, against 2.67 ns for the latest port register elsewhere.

Each routed repair now first moves a clock buffer that stands more than 100 um outside the box of its driver's pin and its loads' pins into that box (``ANE_ECO_CLOCK_DETOUR``, ``flow/eco/eco.tcl``; the plan's Clock tree section gives the limit). In the first pass of the flow of ``a9049b0`` and the fix after it (``make electrical``, 12 threads) five buffers moved: ``clkbuf_5_28_0_clk_regs`` (143.6 um), ``clkbuf_2_1_2_clk_regs``, ``clkbuf_3_2_0_clk_regs`` and ``clkbuf_3_3_0_clk_regs`` across ``u_stat_a`` (143.8, 147.2 and 143.4 um; the branch there had crossed the macro three times), and ``clkbuf_1_0_2_u_enc/next_clk`` (121.1 um). The first trial of that pass lost the moves: the repair that follows puts every start cell back at its start location when it checks for room, so the cells were listed as 0 moved, and the run was stopped after its detailed route. The fix keeps a moved buffer's legal place as its home. The second pass found nothing to move. The first pass read hold -0.056 ns at fast on its own extraction, since the moved subtrees' registers now clock earlier; the second pass buffered it (15 hold buffers) and ended at +0.032 ns on its extraction.

.. list-table:: ``clk`` port registers in the whole sign-off of ``ane`` (clocks), before and after
   :header-rows: 1

   * - Corner
     - ``5fcffc5``
     - This flow
   * - slow
     - 0.470 ns, ``u_stat_b/rdata[44]`` late (3.013 ns, mean 2.543)
     - 0.247 ns, ``u_sched/coef[51]`` early (2.272 ns, mean 2.520)
   * - typical
     - 0.387 ns, ``u_stat_b/rdata[44]`` late
     - 0.167 ns, ``u_sched/time_reg[18]`` early
   * - fast
     - 0.333 ns, ``u_stat_b/rdata[44]`` late
     - 0.116 ns, ``u_sched/time_reg[18]`` early

``scripts/clock_report.tcl`` and ``scripts/macro_lead.tcl`` on the new ``ane`` database, with signoff's extraction from that whole run (``build/signoff/ane/parasitics``):

.. list-table::
   :header-rows: 1

   * - ``clk`` registers (6,151)
     - ``5fcffc5``, slow
     - This flow, slow
     - ``5fcffc5``, fast
     - This flow, fast
   * - earliest arrival (ns)
     - 2.390
     - 2.386
     - 1.051
     - 1.051
   * - mean arrival (ns)
     - 2.670
     - 2.646
     - 1.188
     - 1.174
   * - latest arrival (ns)
     - 3.164
     - 3.097
     - 1.537
     - 1.486
   * - skew (ns)
     - 0.773
     - 0.711
     - 0.487
     - 0.435

The latest register is now ``u_anc_path/rdata[44]`` at slow and ``u_anc_path/pin_din[50]`` at fast, neither on a port path. ``pclk`` reads 0.662 to 0.698 ns at slow (skew 0.036 ns) and 0.291 to 0.311 ns at fast. The macro leads are 0.990 to 1.067 ns at slow and 0.390 to 0.524 ns at fast, inside the passes' window at slow; the second pass changed no stage count.
