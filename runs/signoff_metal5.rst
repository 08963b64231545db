Sign-off of the ane level on the flow with the Metal5 stripes
=============================================================

The database is the one after both electrical passes of ``make electrical`` at commit ``5fcffc5`` (12 threads, RTL frozen at ``7e8e469``). It is the first database of the flow with Metal5 supply stripes over the cell rows that went through both passes. The base route under it had no global-route overflow, thanks to the channel fanout buffers (``runs/power_grid.rst``).

Passes
------

Each pass reads signoff's extraction of the database before it, judges wires 15% heavier than extracted, and reroutes only the nets that it touches (``flow/eco/eco.tcl``). The tool's own readings on the start extraction and on OpenRCX after its reroute:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``electrical``)
     - Second pass (``electrical_close``)
   * - setup / hold at slow, start
     - +0.306 / -0.175 ns
     - +0.271 / +0.108 ns
   * - hold at fast, start
     - -0.092 ns
     - +0.020 ns
   * - macro lead stages changed
     - 5 macros, -3 to +1 stages
     - none (leads 1.010 to 1.089 ns)
   * - clock leaf buffers
     - 4
     - 0
   * - nets with a slew or capacitance miss (15% margin)
     - 102
     - 14
   * - drive buffers (at a channel mouth)
     - 102 (25)
     - 14 (1)
   * - hold buffers
     - 22
     - 7
   * - nets rerouted
     - 261
     - 42
   * - detailed route violations after iterations 0 to 4
     - 3,099, 696, 620, 6, 0
     - 706, 382, 370, 1, 0
   * - setup / hold at slow after the reroute (OpenRCX)
     - +0.738 / +0.109 ns
     - +0.741 / +0.118 ns
   * - run time
     - 1,592 s
     - 1,226 s

The first pass of the moved grid without the channel fanout buffers added 182 drive buffers and 185 hold buffers, rerouted 984 nets and stalled in detailed routing. Here the incremental global route took no net that the pass had not touched.

Whole run
---------

``signoff run signoff/ane.toml -j 6 --record`` (1,414 s) ended::

    FAIL  electrical   19 of 20 items passed, 370 s
            fail pending/capacitance/*: nothing fails under the pending row ane:electrical:capacitance/*: remove the row
    PASS  slack        39 of 39 items passed, 373 s
    OPEN  rtl          6 of 7 items passed, 1414 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: u_stat_b.u_macro/A_ADDR[0] in cycle 0, ...
    SIGNOFF FAIL ane (not signed off): 28 passed; failed: electrical; open: rtl; not applicable: frozen, levels, faults, record

The only failure was the capacitance row of ``signoff/pending``, which carried the two misses of the flow of ``2489b52``: no pin misses a slew, capacitance or fanout limit at any corner in either mode now. The row was removed, and the run was made again on the same database and recorded (see the run table). The rtl row stays, since the random runs show exactly the 8 cycle-0 differences on the address pins of ``u_stat_b`` that the tool's merged model causes, and ``make twins`` passes on this netlist.

.. list-table::
   :header-rows: 1

   * - Class
     - Base route, before the passes (``base_m5c``)
     - After both passes (whole run)
   * - setup, slow
     - +0.307 ns
     - +0.275 ns (func), +5.048 ns (shift)
   * - hold, worst corner
     - -0.175 ns at slow, 36 macro data inputs
     - +0.030 ns at fast
   * - slew / capacitance misses
     - 15 / 32 at slow, 0 / 13 at typical, 0 / 3 at fast
     - none
   * - clock pin slew at typical
     - 220 ps on ``u_anc_truth/pin_din[0]``
     - 98.5 ps at most
   * - port register skew, ``clk`` at slow
     - not read
     - 0.470 ns (limit 0.5)
   * - static drop VDD / VSS
     - 0.238% / 0.222%
     - 0.237% / 0.220%
   * - power on the workload
     - not read
     - 31.60 mW

Drc (590 rules of the kit's main deck, 1,268 s), lvs (425,870 instances, 73,894 nets, 314 ports), equiv, gatesim, bench, coverage and mutants passed. The extra rule decks were not run (``[decks] extra_rules = false``).

Own checks on the same database:

* ``make hold-share``: 1.71% of standard-cell area in hold buffers (2,589 instances), limit 4%.
* ``make twins``: the three bad netlists fail, the netlist passes.
* ``make scan-shift-final``: all eight chains shift (793, 793, 793, 793, 794, 793, 793, 786 flip-flops).
* ``make region-density`` on the tree database: at most 49.6% (south band).
* ``scripts/clock_report.tcl`` and ``scripts/macro_lead.tcl``: ``runs/clock_tree.rst``.
* ``make views-ane``: LEF check and both Liberty checks pass.

The ECO level
-------------

``make eco`` (8 threads) ran both ECO rounds from this database. The first round rebuilt the 252 banned cells (182 ``nand4_1``, 61 ``nor4_1``, 9 ``nor4_2``) and found no slew or capacitance miss on the update's extraction; it read setup +0.195 ns at slow after the rebuild and +0.352 ns on OpenRCX after its reroute. The closing round, on signoff's extraction of the first, read setup -0.148 ns at slow, sized one cell, added 5 drive buffers and rerouted 14 nets, and its reroute read +0.540 ns. ``make eco-check`` kept 76,016 of 76,269 standard cells (99.67%), found no banned cell, 7 macros and 314 pins as frozen and 1.71% of area in hold buffers, and the twin proof passes on the ECO netlist.

``signoff run signoff/ane_eco.toml -j 8 --record`` (1,379 s) ended::

    FAIL  clocks       15 of 16 items passed, 517 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.51505 ns (at most 0.5), u_stat_b/rdata[44]$_DFF_P_/CLK at 3.116, mean 2.601; 2 of 267 port registers over
    OPEN  rtl          6 of 7 items passed, 958 s
    SIGNOFF FAIL ane_eco (not signed off): 29 passed; failed: clocks; open: rtl; not applicable: levels, faults, record

Slack (setup +0.059 ns at slow, hold +0.032 ns at fast), electrical (no miss, worst capacitance 285.1 fF on 300 at slow), frozen (ports, pins, pin order, outline, placement, clock tree), size, drc, lvs, ir (0.246%) and power (32.12 mW) passed.

The port registers of ``clk`` must reach within 0.5 ns of their mean arrival at each corner. At the ``ane`` level the latest of them, the read-data registers of ``u_stat_b`` at the far end of the tree, stood 0.470 ns after the mean at slow. The update's 12% on the wire capacitance slows the long branch into the channel under ``u_stat_b`` more than the mean, which took them to 0.515 ns. The ECO keeps the clock tree as frozen, so it cannot move them, and the margin has to come from the ``ane`` level: its tree or its electrical passes must bring the registers of that channel nearer the mean, with room for the update. The item stands in ``signoff/pending`` with its figure until then.

The item went into ``signoff/pending``, and ``signoff run signoff/ane_eco.toml -j 8 --record`` on the same database ended::

    OPEN  clocks       15 of 16 items passed, 616 s
    OPEN  rtl          6 of 7 items passed, 1037 s
    SIGNOFF OPEN ane_eco (not signed off): 29 passed; open: rtl, clocks; not applicable: levels, faults, record

The item was closed at the ``ane`` level afterwards: the routed passes now move the clock buffers that the tree builder left on the far side of a stat macro, and both levels' clocks checks pass (``runs/signoff_clock_move.rst``).
