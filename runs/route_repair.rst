Repair after routing
====================

The first routed database (flow of ``4c066f5``) missed setup by 3.676 ns at sign-off, while the flow's last repair, at the clock tree, had read +0.04 ns on placement estimates. We compared each net's estimated load with signoff's extraction of the same database. Most nets agree within a few percent, but the long nets that leave the register bank for the six channels under the macros read 1.5 to 2 times their estimate, because they detour round the macro rows (``u_regs/coef_wdata[4]`` 613 fF extracted, ``place22135/X`` 786 fF against 394 fF estimated). Global routing's own repair had been skipped, so nothing buffered them after the tree.

Two changes came out of this, both in the flow of ``329bc2b``:

* The flow's repair after global routing runs again (``flow/grt_pre.tcl``), with 20% slew and capacitance margins and a 0.2 ns setup margin. Scan enable and test mode start no setup path in the flow, since sign-off holds both constant in each mode. Before this, those paths read -5.8 ns in the flow and drew the repair onto the scan enable's tree.
* A routed-repair stage (``make repair``, ``flow/eco/eco.tcl`` with ``ANE_ECO_PARASITICS=spef``) reads signoff's own extraction of the routed database at the slow and fast corners. It adds a leaf buffer where a register clock pin's slew passes 0.16 ns at the slow corner, sizes cells for setup, adds buffers for hold, and reroutes only the touched nets. With extracted parasitics the resizer cannot rebuffer a net (RSZ-0075), so this stage sizes only for setup.

A third came from the same run's shift-mode report: the reset ports carried a 10 ns core port budget in shift mode and then met the 9.615 ns crossing bound into the other domain's reset synchronizer, which no layout can meet (-4.007 ns). They now take the functional bound on the wire (``constraints/ane_shift.sdc``, RESETS).

Global-route repair
-------------------

The repair after global routing took 10.5 minutes of the 21-minute stage. It inserted 166 buffers for 88 slew and 137 capacitance misses, resized 160 cells and added 37 buffers for setup, and then stopped its hold repair at -0.487 ns on a channel scan link (RSZ-0064), which the routed repair later closed. Detailed routing finished in 16 minutes (40 before) with no violation, and antenna repair ended with no fault. Wirelength is 4.35 m.

.. list-table:: Sign-off timing of the routed database, before the routed repair
   :header-rows: 1

   * - Figure
     - ``4c066f5``, no repair after the tree
     - ``329bc2b``, repair at global route
   * - setup, func, slow
     - -3.676 ns, 124 endpoints
     - -0.775 ns, 60 endpoints
   * - setup, shift, slow
     - -3.990 ns
     - -4.007 ns (the reset budget above)
   * - hold, slow / typical / fast
     - -0.363 / -0.272 / -0.278 ns
     - -0.272 / -0.216 / -0.163 ns
   * - slew misses, slow
     - 464
     - 42
   * - capacitance misses, slow
     - 165
     - 81
   * - clock pin slew, typical
     - 207 ps, 2 pins
     - 187 ps, 2 pins

The second column is ``signoff run signoff/ane.toml -D stage=base --only timing``.

Routed repair
-------------

The first routed-repair run (``a955f18``, 14 threads) read -0.775 ns of setup and -0.272 ns of hold on signoff's extraction, matching sign-off to the picosecond. It added two clock leaf buffers, 92 buffers from repair_design, 13 resized cells for setup and 313 hold buffers, and rerouted 787 nets. Detailed routing and three antenna rounds took 31 minutes.

It made the database worse. With extracted parasitics, each net that repair_design splits reads as bare pins, so the new buffers were placed without regard to the wire they drive:

.. list-table:: Sign-off timing, ``--only timing``
   :header-rows: 1

   * - Figure
     - before the routed repair
     - after the first routed repair
   * - setup, func, slow
     - -0.775 ns, 60 endpoints
     - -3.144 ns, 83 endpoints
   * - setup, shift, slow
     - -4.007 ns
     - met (reset budget fixed)
   * - hold, slow / typical / fast
     - -0.272 / -0.216 / -0.163 ns
     - -0.208 / -0.175 / -0.144 ns, 95 to 126 endpoints
   * - slew misses, slow
     - 42
     - 92
   * - capacitance misses, slow
     - 81
     - 68, worst 662 fF on the new buffer ``wire28283``
   * - clock pin slew, typical
     - 187 ps, 2 pins
     - met

The stage now skips repair_design when it reads extracted parasitics, and keeps the clock leaves, the sizing for setup and the hold buffers.

Slew and capacitance on extracted wires
---------------------------------------

The routed repair of ``5e2de03`` met setup and hold at sign-off but left 43 slew misses (worst 3.637 ns on a 2.507 ns limit, at the scan-enable pins of the anchor read-data registers) and 82 capacitance misses at the slow corner (worst 471 fF on a 300 fF limit, at ``u_regs/_2551_`` and the read-data registers). Their drivers are single- and double-drive cells at the end of long wires: leaf buffers of the scan-enable tree, the register bank's write-data multiplexers and the read-data flip-flops. No macro output pin is among them.

A step for these misses was added to the routed repair (``flow/eco/eco.tcl``, SLEW AND CAPACITANCE ON EXTRACTED WIRES, switched on by ``ANE_ECO_ELECTRICAL=1``). It reads the resizer's report of slew and capacitance misses at both corners on the extraction and gives each net's driver the next size of its kind whose drive covers the worst ratio of value to limit with a quarter to spare. A resized driver keeps its net and that net's extracted wire, so the next report judges the change exactly. A driver without such a size gets an ``sg13g2_buf_8`` beside its pin; that branch was tried on placement estimates only.

One trial run of the stage with the step on, on the routed database of the unchanged base flow (``-0.775`` ns setup and ``-0.272`` ns hold at its start, as before), read 134 misses on 92 nets and sized all 92 drivers up, after which the report held no miss. Setup and hold repair then reached +0.104 and +0.030 ns in the tool. 315 cells were added, 103 took a new master and 49 moved, and 960 nets were rerouted. Detailed routing did not converge: after five iterations 24 shorts and spacing faults on Metal2 to Metal5 remained, and each further iteration ran 14 minutes on one thread. The run was stopped. The step stays in the script but is off in ``make repair`` and in the ECO level, and the slew and capacitance misses stay open. Where the shorts lie has not been read, since the router writes its report only at its end; the sized cells that had to move (49) are the first suspects.

Where the long wires run
------------------------

``scripts/long_wires.py`` reads the routed database and signoff's slow-corner slew and capacitance reports, and prints each named net's routed length against its pins' half-perimeter. On the repaired database of ``53d39de`` and the whole ``ane`` sign-off run of this record, it names 84 nets (75 from the capacitance report, 9 more from the slew report), whose median routed length is 1.53 mm:

.. list-table:: Nets over the slew or capacitance limit, slow corner, repaired routed database
   :header-rows: 1

   * - Group
     - Nets
     - Median half-perimeter (um)
     - Median routed length (um)
     - Median ratio (worst)
   * - register bank write data into ``u_anc_truth`` (``sg13g2_mux2_1``)
     - 18
     - 358
     - 1453
     - 3.77 (6.44)
   * - macro read-data flip-flops (``sg13g2_sdfrbpq_1``)
     - 48
     - 1225
     - 1514
     - 1.23 (3.96)
   * - single-drive buffers, among them the scan-enable leaves
     - 12
     - 898
     - 1555
     - 1.93 (5.19)
   * - double-drive buffers of the anchor write-data fan-out
     - 5
     - 1779
     - 3057
     - 1.75 (2.09)
   * - one register output (``coef_wdata[31]``)
     - 1
     - 721
     - 1775
     - 2.46

The write-data nets detour most. Their drivers stand under the east macro column, and their loads in the channel between ``u_stat_b`` and ``u_anc_truth``. The column reaches x = 2096.16 um on a 2106.24 um die, so the channel opens only at its west end, x = 1311.68 um, and the wire runs about 700 um west and back: ``truth_wdata[60]`` spans 283 um and is routed over 1820 um, 1440 um of its guide on Metal5. The scan-enable leaf ``place24156`` (``sg13g2_buf_1``) drives the read-data flip-flops of three macros in the same column over 2450 um. The read-data flip-flops stand beside their macros by design (CR-19), and their own outputs run to consumers in the south band.

These lengths are those of the routed database.

Global-route estimate against extraction
----------------------------------------

``scripts/grt_calibrate.tcl`` routes the global-routed base database (``5_1_grt.odb`` of ``53d39de``) globally again with the flow's layer adjustments and writes each signal net's wire capacitance as the repair after global routing reads it, with the platform's layer RC; ``scripts/grt_calibrate.py`` sets it against the slow-corner SPEF of signoff's extraction of the routed base database (``build/signoff/base_parasitics``, which carries the slow corner's spread as ``*C_UNIT 1.12 PF``). The second global route is not the flow's own, so single nets may differ from what the flow's repair read. Both were run on the databases of this record, with the 93 nets of the electrical trial below as the named list (``make grt-calibrate`` runs the same two steps):

.. list-table:: Extracted over estimated wire capacitance, slow corner, 72,036 nets
   :header-rows: 1

   * - Estimate (fF)
     - Nets
     - Median ratio
     - 90th percentile
     - Largest
   * - 0.5 to 20
     - 64,224
     - 0.617
     - 1.021
     - 4.04
   * - 20 to 50
     - 5,032
     - 0.957
     - 1.205
     - 3.26
   * - 50 to 100
     - 1,718
     - 1.072
     - 1.801
     - 6.66
   * - 100 to 200
     - 829
     - 1.240
     - 1.883
     - 3.06
   * - 200 to 400
     - 220
     - 1.294
     - 1.713
     - 2.20
   * - 400 and more
     - 13
     - 1.093
     - 1.578
     - 1.64

The 93 named nets read a median 1.67 times their estimate, and the write-data nets into ``u_anc_truth`` far more: ``truth_wdata[60]`` 70 fF estimated against 468 fF extracted, ``truth_wdata[62]`` 65 against 345 fF. The global route's estimate of these nets does not hold the detour that detailed routing takes, so no margin of the repair after global routing that leaves the rest of the design alone would have caught them: with the 20% margin, a net is mended only once its estimate passes 240 fF. A repair on the extracted wires, after routing, is the one that sees them.

Trial: a drive buffer at each driver
------------------------------------

A second trial left every start cell as it was and added an ``sg13g2_buf_8`` beside each driver instead (``runs/route_repair_buffer.patch``, applied to a copy of ``flow/eco/eco.tcl`` of ``53d39de``; not part of the flow). It ran as a further routed repair on the repaired database, reading the extraction of the whole ``ane`` run (``ANE_ECO_ELECTRICAL=buffer``, ``ANE_ECO_IN_PLACE=0``, flow variant ``elec_try``, 4 threads):

* 93 nets with a miss at either corner, 93 buffers added, no cell sized or moved, 188 nets rerouted;
* detailed routing converged (6391 faults after the first pass, none after the fifth), but the new wires broke the antenna rule on 40 nets, and three rounds of antenna repair, each rerunning the router, brought that to none: 8877 s of routing in all;
* in the tool, on its own extraction: slow setup +0.340 ns, hold +0.049 ns slow and +0.005 ns fast.

``signoff run signoff/ane.toml -D stage=elec_try --only parasitics,slack,electrical`` on its routed database (``6_1_fill.odb``, copied as ``6_final.odb`` without the final report step) failed all three:

* parasitics: the 93 new nets (``ane_drive_*``) carry no or partial parasitics at every corner, although their wires are in the database (``ane_drive_0``, 8 pins, 2216 um). The cause is the names: each buffer instance had the name of the net that it drives, and the SPEF name map then gives one name to two indices, a net's and an instance's. With only the 93 instances renamed (``ane_drive_<n>_buf``, by ``runs/rename_drive_buffers.tcl`` on the same database) and nothing else changed, ``signoff run signoff/ane.toml -D stage=name_try --only parasitics,slack,electrical`` passes parasitics at every corner and reads the same slack and electrical figures as below, so the figures below stand. The electrical step now names its buffers so;
* electrical: no slew miss; 15 capacitance misses at slow and 2 at typical, worst 369.7 fF at ``u_regs/_2573_``, all on the register bank's write data into ``u_anc_truth``;
* slack: setup -0.163 ns at slow on 8 endpoints, ``u_track/queue_read_ptr`` to ``u_anc_truth/pin_din[49]``: the buffer adds its delay to the write-data nets, which already detour round the east column.

This trial's patch is not taken into the flow as it stands. Both trials point at the write-data nets into ``u_anc_truth``: their detour is set by the floorplan (the east column reaches to within 10 um of the die edge), and a driver-side buffer alone costs setup on them.

Electrical repair: buffers at the channel mouths
------------------------------------------------

The architecture plan sets the columns flush with the core edges, so the detour stays, and the fix goes to the wire instead: a buffer where the wire enters the channel splits it in two. The electrical step of ``flow/eco/eco.tcl`` (``ANE_ECO_ELECTRICAL=buffer``) now finds the channels between stacked macros in the database, and a net whose loads all stand in one channel, with its driver outside, gets its ``sg13g2_buf_8`` 10 um inside that channel's mouth on the side away from the die edge; every other net gets it beside its driver's pin, as in the trial above. The driver then drives the wire to the mouth, and the buffer the wire along the channel. Buffer instances are named ``ane_drive_<n>_buf`` and their nets ``ane_drive_<n>``, with the first free index, so that a later pass or level finds no clash.

First pass (flow variant ``electrical``, 8 threads), on the repaired database of ``53d39de`` and the extraction of the whole ``ane`` run:

* 93 nets with a miss, 93 buffers, 23 of them at a channel mouth (all at the west mouth of the channel between ``u_stat_b`` and ``u_anc_truth``, x = 1321.68 um), no cell sized or moved, 188 nets rerouted;
* detailed routing converged, two rounds of antenna repair (26 nets, then 6), 4,371 s in all;
* ``signoff run signoff/ane.toml -D stage=electrical --only parasitics,slack,electrical,routing,antenna,placement`` on its final database: parasitics, slack (39 of 39), routing, antenna and placement pass; setup +0.049 ns at slow (func) and +4.637 ns (shift), hold +0.010 ns at fast, +0.066 typical, +0.080 slow; no slew miss at any corner; 13 capacitance misses at slow and 1 at typical, worst 354.6 fF at ``u_regs/_2558_``.

The 13 nets are of two kinds (``scripts/long_wires.py`` on that database): five register-bank write-data nets whose drivers stand far east of the mouth, so that even the wire to the mouth buffer reads 306 to 355 fF (``truth_wdata[59]``: 930 um half-perimeter, 1196 um routed), or which were under the limit before and were not buffered (``truth_wdata[27]``, ``[28]``, ``[54]``); and seven read-data flip-flops and one buffer whose straight wires of 1.1 to 1.4 mm read 307 to 333 fF, just over a limit that they had met before the reroute.

A second pass (flow variant ``electrical_close``) reads signoff's extraction of the first pass's database and buffers those nets in the same way; a net that already ends on a drive buffer gets its new buffer beside its driver. It ran twice, both times from the first pass's database, 8 threads:

.. list-table:: Second electrical pass, ``signoff run signoff/ane.toml -D stage=... --only parasitics,slack,electrical,routing,antenna,placement``
   :header-rows: 1

   * - Figure
     - no margin (kept as ``electrical_close_nomargin``)
     - 5% margin (``ANE_ECO_ELECTRICAL_MARGIN=5``, the flow's setting)
   * - nets buffered (at a mouth)
     - 13 (4)
     - 30 (6)
   * - cells added
     - 17, with one clock leaf and three hold buffers
     - 34, with one clock leaf and three hold buffers
   * - detailed routing with antenna repair
     - 873 s, no antenna fault
     - 2,670 s, two antenna rounds (15 diodes, then 2)
   * - setup, func, slow
     - +0.126 ns
     - +0.162 ns
   * - setup, shift, slow
     - +4.638 ns
     - +4.627 ns
   * - hold, fast / typical / slow
     - +0.028 / +0.061 / +0.081 ns
     - +0.031 / +0.062 / +0.066 ns
   * - slew misses
     - none
     - none
   * - capacitance misses, slow (typical and fast: none)
     - 1: ``truth_rdata[3]`` 303.5 fF
     - 2: ``frame_rdata[2]`` 328.3 fF, ``truth_wdata[32]`` 303.0 fF
   * - parasitics, slack, routing, antenna, placement
     - pass
     - pass

Without a margin, one net that the first pass's extraction read just under 300 fF came out over it, so the second pass judges its first round with every wire 5% heavier (``read_scaled_spefs`` in ``flow/eco/eco.tcl``; the true SPEFs are read back before any edit). With the margin, two nets that had read under 285 fF came out over the limit: ``frame_rdata[2]``, a read-data flip-flop's output over 1,498 um to three loads 1,421 um apart, at 328.3 fF, and ``truth_wdata[32]``, a write-data net detouring 3.6 times, at 303.0 fF. Neither was buffered by the pass; whether they were rerouted, and how they gained 9 to 15% (a neighbour's new wire, the antenna repair's reroute), has not been read. Both stay open on ``signoff/pending``. The database with the margin is the one that the ``ane`` level's sign-off now reads and the ECO starts from.
