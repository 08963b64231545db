Sign-off of both levels after the clock buffers left the macro detours
======================================================================

These runs follow the ``ane_eco`` level's port-register skew miss on the flow of ``5fcffc5`` (0.515 ns against 0.5 at slow, CR-49; ``runs/signoff_metal5.rst``). The cause and the fix are in ``runs/clock_tree.rst`` (Clock buffers moved out of the macro detours). The placed, tree and base routed databases are those of ``5fcffc5``, since no input of those stages changed; only the two routed electrical passes, the ECO and sign-off ran again, with the scripts of ``b23a3a0``.

Routed passes
-------------

``make electrical NUM_CORES=12``. Each line is the pass's own report (``flow/eco/eco.tcl``); the slack after the pass is OpenRCX's, not signoff's.

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock buffers moved
     - Macro stage changes
     - Clock leaves
     - Drive buffers (at a mouth)
     - Hold buffers
     - Nets rerouted
     - Time (s)
     - Setup / hold after, slow (ns)
     - Hold after, fast (ns)
   * - first (``electrical``), trial
     - 5 listed, 0 kept
     - -3 to +1
     - 4
     - 102 (25)
     - 22
     - 261
     - 1,940
     - +0.711 / +0.102
     - +0.033
   * - first (``electrical``)
     - 5
     - -3 to +1
     - 4
     - 102 (25)
     - 22
     - 269
     - 1,966
     - +0.685 / +0.116
     - -0.056
   * - second (``electrical_close``)
     - 0
     - none
     - 0
     - 12 (1)
     - 15
     - 51
     - 1,154
     - +0.671 / +0.118
     - +0.032

The trial's repair had put the moved buffers back at their start locations, so it listed 0 moved cells; it was stopped during its extraction, and its database was replaced by the next run. The first pass's fast hold miss lies on paths from the moved subtrees' registers, which now clock earlier, and signoff's extraction showed it to the second pass, which buffered it.

Whole run of ane
----------------

``signoff run signoff/ane.toml -j 6 --record`` (about 1,850 s) ended::

    OPEN  rtl          6 of 7 items passed, 1850 s
    SIGNOFF OPEN ane (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

The rtl item is the tool row of ``signoff/pending``: 8 differences in 64 random runs of 20,000 cycles, all on ``u_stat_b.u_macro/A_ADDR[0]`` to ``[7]`` in cycle 0. A separate ``signoff run signoff/ane.toml --only rtl`` at the start of these runs gave the same 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5fcffc5``
     - ``b23a3a0``
   * - setup, func, slow (ns)
     - +0.275
     - +0.196 (``u_track/queue_count[0]`` to ``u_anc_truth/pin_addr[4]``)
   * - setup, shift, slow (ns)
     - +5.048
     - +4.999
   * - hold, fast / typical / slow (ns)
     - +0.030 / +0.082 / +0.118
     - +0.030 / +0.079 / +0.119
   * - ``clk`` port registers, slow / typical / fast (ns, limit 0.5)
     - 0.470 / 0.387 / 0.333
     - 0.247 / 0.167 / 0.116
   * - worst capacitance against its limit, slow
     - 40.83 fF of 64 (``u_wave0/u_macro/A_DOUT[4]``)
     - 278.3 fF of 300 (``u_anc_frame/rdata[10]``)
   * - slew, capacitance, fanout misses
     - 0
     - 0
   * - static drop, VDD / VSS
     - 0.237% / 0.220%
     - 0.237% / 0.220%
   * - power on the workload, typical (mW)
     - 31.60
     - 31.45
   * - cells, buffers and ties aside
     - 56,078
     - 56,078
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 17 of 20

Own checks on the same database: ``make hold-share`` 1.71% (limit 4%); ``make twins`` passes; ``make scan-shift-final`` passes on all eight chains (793, 793, 793, 793, 794, 793, 793, 786 flip-flops); ``scripts/clock_report.tcl`` and ``scripts/macro_lead.tcl`` in ``runs/clock_tree.rst``; ``make views-ane`` with its LEF check and both Liberty checks (560 arcs each, within 1% or 5 ps) passes. The region density is that of the tree database of ``5fcffc5``, which did not change.

The ECO level
-------------

``make eco NUM_CORES=8`` ran both ECO rounds from this database. The first round rebuilt the 252 banned cells (182 ``nand4_1``, 61 ``nor4_1``, 9 ``nor4_2``), added one drive buffer and rerouted 1,443 nets; it read setup +0.133 ns at slow after the rebuild and +0.321 ns on OpenRCX after its reroute (1,085 s). The closing round read setup -0.183 ns at slow on signoff's extraction of the first, sized one cell, added 5 drive buffers and rerouted 16 nets (978 s), and its reroute read +0.599 ns. ``make eco-check`` kept 76,051 of 76,304 standard cells (99.67%; 258 added, 253 with a new master), found no banned cell, 7 macros and 314 pins as frozen and 1.71% of area in hold buffers (limit 8%), and the twin proof passes on the ECO netlist.

``signoff run signoff/ane_eco.toml -j 8 --record`` (about 1,650 s) ended::

    PASS  clocks       16 of 16 items passed, 399 s
    PASS  frozen       6 of 6 items passed, 419 s
    OPEN  rtl          6 of 7 items passed, 1022 s
    SIGNOFF OPEN ane_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5fcffc5``
     - ``b23a3a0``
   * - setup, func, slow (ns)
     - +0.059
     - +0.125 (``u_track/queue_count[0]`` to ``u_anc_truth/pin_addr[4]``)
   * - setup, shift, slow (ns)
     - +4.730
     - +4.685
   * - hold, fast / typical / slow (ns)
     - +0.032 / +0.088 / +0.120
     - +0.032 / +0.086 / +0.121
   * - ``clk`` port registers, slow / typical / fast (ns, limit 0.5)
     - 0.515 (over) / 0.421 / 0.360
     - 0.249 / 0.171 / 0.118
   * - worst capacitance against its limit, slow
     - 285.1 fF of 300 (``u_anc_truth/rdata[13]``)
     - 285.5 fF of 300 (``u_anc_coef/rdata[32]``)
   * - static drop, VDD / VSS
     - 0.246% / 0.228%
     - 0.246% / 0.228%
   * - power on the workload, typical (mW)
     - 32.12
     - 31.95
   * - cells, buffers and ties aside
     - 56,125
     - 56,125

The port registers moved 0.002 ns further from their mean at slow through the update (0.247 to 0.249 ns), against 0.045 ns on the old branch. ``make views-ane_eco`` with its LEF check, both Liberty checks and the changed-instance list passes, and the views under ``views/`` were made again from both databases before the runs, so that signoff's rebuilt check compares them.

Worst paths
-----------

``runs/final_paths.txt`` holds the worst setup path at slow and the worst hold path at fast of each level in ``func``, copied from these two runs' reports by ``scripts/path_excerpt.py``; their slacks are those above (+0.196 and +0.030 ns at ``ane``, +0.125 and +0.032 ns at ``ane_eco``). The script stopped with status 1 on a missing report and on a report with its ``Startpoint:`` lines taken out. The setup path at both levels runs from the tracker's queue count into the address register of ``u_anc_truth``; the hold path at fast is a scan-data input (``SCD``) of the code table's chip registers.
