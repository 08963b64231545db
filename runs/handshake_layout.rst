Layout of the handshake's reset mend
====================================

The RTL of ``d8df496`` mends the APB handshake across the release of both resets (CR-50). It adds three registers, ``held`` in ``ane_apb`` and the two of ``req_settle`` in ``ane_regs``, and a few gates. A new netlist moves every cell in global placement, so both levels were laid out again from synthesis into a build folder that began empty on a replaced machine. The floorplan script, outline, pins, macro places and power grid are unchanged. The base database (synthesis to detailed routing) comes from the scripts of ``d8df496``, which later commits did not touch, and the routed passes and the ECO from the scripts of ``b8fbd84``.

Flow
----

``make electrical`` at ``NUM_CORES = 12`` and ``make eco`` at ``ECO_CORES = 8``, with short jobs beside them (the handshake probe, a CI run at low priority during detailed routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
     - Result
   * - synthesis
     - 11:32
     - 4
     - 60,094 cells (signoff's count)
   * - floorplan and placement
     - 11:41
     - 9
     - setup 0.00 ns on placement estimates
   * - clock tree
     - 11:51
     - 10
     - 1,758 hold buffers in the tree's own repair
   * - global route with repair
     - 12:03
     - 12
     - no overflow, 5,126,623 um
   * - detailed route, fill, GDS
     - 12:45
     - 42
     - 0 router violations, 0 antenna faults
   * - first routed pass (``electrical``), run again after the clock leaf change
     - 14:22
     - 18, with its GDS
     - two clock leaves
   * - signoff's extraction, second routed pass (``electrical_close``)
     - 14:43
     - 21
     - one capacitance miss at sign-off
   * - signoff's extraction, third routed pass (``electrical_third``)
     - 15:08
     - 15
     - the database that sign-off reads
   * - ECO round (``eco``), from signoff's extraction of the third pass
     - 15:28
     - 19
     - 258 banned cells rebuilt
   * - closing round (``eco_close``)
     - 15:43
     - 15
     - the database that the ``ane_eco`` sign-off reads

Routed passes
-------------

Each line is the pass's own report (``flow/eco/eco.tcl``). The slack after a pass is OpenRCX's, the flow's own extraction, not signoff's.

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
   * - first
     - 5
     - -4 to 0
     - 2
     - 103 (23)
     - 20
     - 264
     - 829
     - +0.735 / +0.084
     - +0.001
   * - second
     - 0
     - none
     - 0
     - 20 (2)
     - 16
     - 72
     - 810
     - +0.737 / +0.103
     - +0.022
   * - third
     - 0
     - none
     - 0
     - 1 (0)
     - 0
     - 2
     - 374
     - +0.735 / +0.103
     - +0.022

Clock leaves
------------

The tree builder fed two gate clones about 890 um apart from one delay buffer (``delaybuf_9_clk``): ``u_sched/u_poly/u_gate/u_cell_clone1`` at (1084.8, 1307.9) um and the gate of ``u_track`` stage 7 at (1811.5, 797.6) um. The first pass read their clock pin slews as 0.185 and 0.174 ns at slow, over the 0.16 ns at which a pin gets a leaf buffer. The script then placed one ``sg13g2_buf_8`` at the mean of such pins on a net, so both gates stayed on wires of about 440 um. The second pass read 0.239 and 0.296 ns on signoff's extraction and added another leaf at the same mean. Each pass's hold repair read its new leaf's wires only as estimates, and the second pass's whole sign-off failed hold at every corner::

    FAIL  slack        33 of 39 items passed, 349 s
            fail hold/func/fast_1p32V_m40C: -0.12891 ns (at least 0), u_track/stage6_error[14]$_DFF_P_/Q to u_track/stage7_error[14]$_DFF_P_/SCD; 124 of 13176 endpoints miss, by 9.927 ns in all

A third pass on that database found the same two pins at 0.276 and 0.373 ns and would have added a third leaf at the same place, so it was stopped. Slow pins on one net are now grouped by distance, within 100 um of the group's first pin, and each group gets a leaf at its own mean (``1db2e92``). The first pass, run again from the base database, added two leaves, and no later pass found a slow clock pin.

Capacitance after the second pass
---------------------------------

With the leaves in place the second pass's whole sign-off passed every slack item but failed electrical on one net::

    FAIL  electrical   17 of 19 items passed, 169 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_anc_path/rdata[19]$_DFF_P_/Q 320.9 fF (at most 300)

The first pass's extraction had read it under the 15% margin, and the second pass's reroute of the nets it touched lengthened it. A third pass with the same script (``b8fbd84``) read signoff's extraction of the second, gave that net a drive buffer and rerouted two nets. Its database is the one that sign-off reads and the ECO starts from.

The ECO's in-place repair
-------------------------

The first ECO round on the second pass's database stopped with FLW-0922. Its setup repair sized up cells without room in their rows, and each of its four rounds cut back one more of them to its start footprint (2, 1, 1 and 1 cells), so the limit of four rounds ended it while it was still converging. Each round holds what it cut back, so the rounds end by themselves, and the limit is now 12 (``0963c09``). The run that followed needed five rounds, the last with nothing to cut back. That round was stopped when the capacitance miss above moved the ECO's start to the third pass.

Whole run of ane
----------------

``signoff run signoff/ane.toml -j 6 --record`` on the third pass's database (SHA-256 ``d11606d577dc...``), 867 s, ended::

    OPEN  rtl          6 of 7 items passed, 859 s
    SIGNOFF OPEN ane (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

The rtl item is the tool row of ``signoff/pending``, with the same 8 cycle-0 differences on the ``u_stat_b`` address pins as on every netlist before (``runs/rtl_tool_row.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``7e8e469``, ``b23a3a0``)
     - ``d8df496``, ``b8fbd84``
   * - setup, func, slow (ns)
     - +0.196
     - +0.380 (``u_track/queue_read_ptr`` to ``u_anc_truth/pin_din[58]``)
   * - setup, shift, slow (ns)
     - +4.999
     - +4.912
   * - hold, fast / typical / slow (ns)
     - +0.030 / +0.079 / +0.119
     - +0.031 / +0.077 / +0.097
   * - ``clk`` port registers, slow / typical / fast (ns, limit 0.5)
     - 0.247 / 0.167 / 0.116
     - 0.249 / 0.178 / 0.154
   * - clock pin slew, typical (ps, limit 150)
     - 98.5
     - 97.8
   * - slew, capacitance, fanout misses
     - 0
     - 0
   * - static drop, VDD / VSS
     - 0.237% / 0.220%
     - 0.241% / 0.225%
   * - power on the workload, typical (mW)
     - 31.45
     - 31.15 (clock network 16.87)
   * - cells, buffers and ties aside
     - 56,078
     - 56,212
   * - synthesis cells
     - 59,968
     - 60,094
   * - wire length (um)
     - 4,031,940
     - 3,998,135
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20 (2 proved equivalent)

Own checks on the same database: ``make hold-share`` 1.66% (limit 4%); ``make twins`` passes; ``make scan-shift-final`` passes on all eight chains (793, 795, 793, 793, 793, 793, 793, 788 flip-flops); ``make grid-layers-final`` passes; ``make region-density`` on the tree database reads 49.3% at most (south band) and 31.9 to 45.6% in the channels. ``scripts/macro_lead.tcl`` reads leads of 0.984 (``u_wave0``) to 1.099 ns (``u_anc_truth``) at slow and 0.407 to 0.497 ns at fast, and ``scripts/clock_report.tcl`` ``clk`` at 2.350 to 3.053 ns at slow (mean 2.612, skew 0.704 ns) and 1.027 to 1.471 ns at fast (skew 0.445 ns), with ``pclk`` skew 0.060 ns at slow. ``make views-ane`` with its LEF check passes, and the LEF differs from release 1.0's only in the name of the database in its first line.

The ECO level
-------------

``make eco`` at ``ECO_CORES = 8`` ran both ECO rounds from the third pass's database. The first round rebuilt the 258 banned cells (180 ``nand4_1``, 70 ``nor4_1``, 8 ``nor4_2``), added one drive buffer and six hold buffers, needed five rounds of in-place setup repair and rerouted 1,495 nets (772 s). It read setup +0.002 ns at slow on signoff's extraction of the start with the update's 12% on the wires, and +0.525 ns on OpenRCX after its reroute. The closing round read +0.020 ns at slow on signoff's extraction of the first, sized cells to +0.164 ns, added one hold buffer and rerouted 4 nets. ``make eco-check`` kept 75,894 of 76,160 standard cells (99.65%; 267 added, 266 with a new master), found no banned cell, 7 macros and 314 pins as frozen and 1.66% of area in hold buffers (limit 8%), and the twin proof passes on the ECO netlist.

The first whole run of ``ane_eco`` failed gatesim, size and equiv, because the fresh synthesis on the update's platform, which ``make signoff-eco`` makes first, had not been built (``files.synth: there is no file build/flow/results/ihp-sg13g2/ane/eco/1_2_yosys.v``). Every other check passed in it. The synthesis was built and the whole run repeated:

``signoff run signoff/ane_eco.toml -j 8 --record`` on the closing round's database (SHA-256 ``72d43b8f1e2e...``), 782 s, ended::

    PASS  frozen       6 of 6 items passed, 246 s
    OPEN  rtl          6 of 7 items passed, 571 s
    SIGNOFF OPEN ane_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``7e8e469``, ``b23a3a0``)
     - ``d8df496``, ``b8fbd84``
   * - setup, func, slow (ns)
     - +0.125
     - +0.164 (``u_track/queue_read_ptr`` to ``u_anc_truth/pin_din[58]``)
   * - setup, shift, slow (ns)
     - +4.685
     - +4.672
   * - hold, fast / typical / slow (ns)
     - +0.032 / +0.086 / +0.121
     - +0.031 / +0.070 / +0.098
   * - ``clk`` port registers, slow / typical / fast (ns, limit 0.5)
     - 0.249 / 0.171 / 0.118
     - 0.256 / 0.190 / 0.163
   * - clock pin slew, typical (ps, limit 150)
     - 102.5
     - 103.5
   * - worst capacitance against its limit, slow
     - 285.5 fF of 300
     - 285.3 fF of 300 (``u_anc_truth/rdata[2]``)
   * - static drop, VDD / VSS
     - 0.246% / 0.228%
     - 0.251% / 0.231%
   * - power on the workload, typical (mW)
     - 31.95
     - 31.64 (clock network 17.20)
   * - cells, buffers and ties aside
     - 56,125
     - 56,129

``scripts/macro_lead.tcl`` reads leads of 0.982 (``u_anc_frame``) to 1.088 ns (``u_anc_truth``) at slow and 0.383 to 0.501 ns at fast, and ``scripts/clock_report.tcl`` ``clk`` at 2.400 to 3.151 ns at slow (mean 2.669, skew 0.750 ns) and 1.042 to 1.507 ns at fast (skew 0.465 ns), with ``pclk`` skew 0.067 ns at slow.

Record
------

Both whole runs wrote their figures with ``--record`` into ``runs/signoff.csv``, and ``scripts/release_table.py --figures`` wrote their short reports, ``runs/record/ane_b8fbd84.json`` and ``runs/record/ane_eco_b8fbd84.json``, which ``make release-table`` now compares with. Run on both whole runs' reports, it found 92 of 92 figures equal at ``ane`` and 97 of 97 at ``ane_eco``. The ``ane`` rows of ``runs/signoff.csv`` were reverted by mistake while the failed ``ane_eco`` run's rows were taken out, and were written back by hand. ``scripts/release_table.py`` then found all 16 of them equal to the figures of the ``ane`` run's ``report.json``.

Not run
-------

* ``make signoff`` from a clean checkout: the databases were built stage by stage in one build folder, and no release run has confirmed them. Its own checks were run one by one on the same databases: ``make views-test views-liberty-test`` (LEF check and changed-instance list on bad copies, the Liberty check on five inputs, all as they should), ``make eco-check`` and ``make antenna-strict``'s readers on both levels (``runs/antenna_strict.rst``).
* ``make macro-lead`` and ``make clock-report`` as targets: the same scripts were run by hand with the target's arguments on both levels, and their output is quoted above.
