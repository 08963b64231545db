ECO level: kit update, two rounds and the whole sign-off
========================================================

The ``ane_eco`` level takes the repaired routed database of ``ane`` (flow of ``53d39de``, RTL frozen at ``7e8e469``) through the foundry's update: ``scripts/eco_platform.py`` copies the installed platform without ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``, ``sg13g2_mux4_1`` and the three delay cells, and with Metal1 to Metal5 capacitance 12% higher in the flow's estimate and in both copies of the extraction rules.

Two faults of the level's configuration
---------------------------------------

A first whole run on the ECO database failed ``size`` and stopped ``equiv``: the level named the frozen synthesis, whose ``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and ``sg13g2_nor4_2`` the update's Liberty lacks. The frozen RTL is now synthesised again on the updated platform (``flow/eco.mk``), and both checks pass on that netlist (``signoff --only size,equiv``: 59,984 cells; CR-41).

The same run's ``corners`` check noted that one set of RC rules served the slow and the fast corner. Sign-off applies its spread (1.12 and 0.88 times the capacitance) only to rules that carry the kit's file name, and the level named the update's ``rcx_patterns.rules``. With the update's ``IHP_rcx_patterns.rules`` named instead, the same ECO database read -0.543 ns of slow setup where the tool had read +0.067 ns (``--only parasitics,slack,electrical,corners``). The ECO's start extraction now depends on the level's corners (``signoff/ane_eco_corners.toml``), and both rounds below read the spread (CR-42).

Round 1: banned cells and repair
--------------------------------

``make eco-round`` (``flow/eco/eco.tcl``, 6 threads) on the repaired database, reading signoff's extraction of it with the update's rules and the spread:

* start: slow setup -0.457 ns (TNS -10.06 ns), slow hold +0.039 ns, fast hold +0.023 ns;
* 252 banned cells rebuilt in place (182 ``sg13g2_nand4_1``, 61 ``sg13g2_nor4_1``, 9 ``sg13g2_nor4_2``), each as a three-input gate of its kind under its own name and origin, fed by a two-input AND or OR of its two least critical inputs placed beside it;
* setup sizing in place (five cells cut back to their row's room over three rounds), then hold with buffers only: slow setup +0.070 ns, slow hold +0.039 ns, fast hold +0.033 ns in the tool;
* 255 cells added, 266 with a new master, none of the start cells moved, 1482 nets rerouted;
* detailed routing 2265 s, clean; 345,519 of 346,265 fill cells put back and 366 new;
* in-tool extraction of the result (the update's rules without the spread): slow setup +0.376 ns, hold +0.046 ns slow and +0.022 ns fast.

A whole ``signoff run signoff/ane_eco.toml -j 6 --record`` on this database was stopped in its drc check, to give the cores to the round below, and wrote no record. Before that, 25 checks passed (lock, design, size, structure, crossings, coverage, bench, placement, parasitics, antenna, corners, grid, frozen, exceptions, clocks, constrained, sdc, equiv, macros, power, gatesim, routing, ir, mutants, lvs), and three failed:

* slack: setup/func/slow -0.031 ns on 2 of 13,244 endpoints, from ``u_track/queue_read_ptr`` to ``u_anc_truth/pin_din[50]``, whose wire the round had rerouted;
* electrical: 144 slew and 134 capacitance misses at the slow corner, 3 slew and 80 capacitance at typical, 32 capacitance at fast, worst 4.052 ns on 2.507 and 527 fF on 300;
* rtl: the cycle-0 difference on the ``u_stat_b`` address pins, as at the ``ane`` level.

Round 2: closing
----------------

``make eco`` then runs the same script on round 1's routed database, reading signoff's extraction of it (``build/signoff/eco_close_parasitics``) at 4 threads. Its start read -0.031 ns, as sign-off had; sizing two cells in place gave +0.057 ns slow setup, hold +0.041 ns slow and +0.032 ns fast in the tool. No cell was added or moved, 6 nets were rerouted, and detailed routing ran 1568 s to no violation.

Whole sign-off of the closing round
-----------------------------------

``signoff run signoff/ane_eco.toml -j 6 --record`` on the closing round's database. Its checks other than drc passed, except electrical (open on its ``signoff/pending`` rows) and rtl (open on its tool row):

* slack, 39 items: worst setup +0.032 ns (func, slow) and +4.372 ns (shift, slow); hold +0.041 ns slow, +0.028 ns typical, +0.032 ns fast; the tool had read +0.057 ns setup on the start extraction; where the 0.025 ns went (the 6 rerouted nets or the two sized cells' neighbours) has not been read;
* electrical: 144 slew and 134 capacitance misses at the slow corner (worst 4.052 ns on 2.507 at a scan-enable pin, 527.2 fF on 300 at ``u_regs/_2551_``), 3 slew and 80 capacitance misses at typical, 32 capacitance misses at fast; against the ``ane`` level's 43 and 82, the update's 12% and the spread push more of the same long wires over (``runs/route_repair.rst``);
* frozen: ports, pins, pin order, outline, placement and clock tree as in the repaired database;
* size and equiv on the update's synthesis, gatesim, lvs, routing, antenna, grid, ir, power, mutants and coverage passed.

Own checks on the same database (``make eco-check``): the ECO bad-input cases pass; ``scripts/frozen_share.py`` keeps 77,435 of 77,703 standard cells (99.66%; 260 added, 268 resized, none moved), with no banned cell, 7 macros and 314 pins as frozen; the hold-repair share is 2.62% of standard-cell area (limit 8%); the twin-register proof passes on the ECO netlist.

Macro clock lead before and after the update
--------------------------------------------

``make macro-lead``: each macro's clock arrival against the mean arrival of the 6,151 register clock pins on ``clk``, on the extracted wires of the two whole runs.

.. list-table:: Macro clock lead (ns)
   :header-rows: 1

   * - Macro
     - ``ane`` slow
     - ``ane_eco`` slow
     - ``ane`` fast
     - ``ane_eco`` fast
   * - ``u_anc_coef``
     - 0.389
     - 0.341
     - 0.168
     - 0.138
   * - ``u_anc_frame``
     - 0.659
     - 0.638
     - 0.327
     - 0.311
   * - ``u_anc_path``
     - 0.733
     - 0.683
     - 0.244
     - 0.207
   * - ``u_anc_truth``
     - 0.856
     - 0.815
     - 0.396
     - 0.374
   * - ``u_stat_a``
     - 0.439
     - 0.397
     - 0.175
     - 0.145
   * - ``u_stat_b``
     - 0.699
     - 0.644
     - 0.245
     - 0.207
   * - ``u_wave0``
     - 1.197
     - 1.217
     - 0.603
     - 0.610
   * - register mean arrival
     - 3.061
     - 3.121
     - 1.370
     - 1.391

The update makes the register tree's mean arrival 0.060 ns later at slow and 0.021 ns at fast, and most macros' leads shrink by about as much, since their branch is shorter in wire (CR-31). The spread across the seven macros is the one that CR-39 keeps open.

That run was stopped in its drc check at the end of a session, with the kit deck's two longest files still running, so it had no verdict and wrote no record.

Whole sign-off with drc, recorded
---------------------------------

The same ``signoff run signoff/ane_eco.toml -j 6 --record`` ran again on the same closing-round database (flow of ``051f3bb``, signoff 1.6d) with nothing heavy beside it until its drc check was alone, and ended **SIGNOFF OPEN**: 28 checks passed, drc among them (3 of 3 items, 15,122 s; black-box macros not checked inside, density not checked by signoff), and electrical and rtl are open on their ``signoff/pending`` rows, with the same items and figures as above. Its figures are recorded in ``runs/signoff.csv``: setup +0.032 ns, hold +0.028 ns, power 33.30 mW, wire 4.363 m, cell area 1.113 mm2, 59,984 synthesised cells.

This database is no longer the ECO level's: the ``ane`` level now passes through two electrical passes (``runs/route_repair.rst``), and the ECO is run again from their database.

ECO from the electrical database, first round
---------------------------------------------

With the ``ane`` level now ending in two electrical passes, the ECO starts from their database (flow of ``2489b52``; ``ANE_ECO_ELECTRICAL=buffer`` in both rounds, with a 5% margin in the closing round). The commands of ``flow/eco.mk`` were run by hand under the flow variants ``eco_e`` and ``eco_e_close``, since the make targets would first rebuild the earlier stages, whose shared script changed. Round 1, 7 threads:

* start on signoff's spread extraction: setup -0.279 ns at slow (against -0.457 ns from the repaired database), hold +0.033 ns at fast;
* 252 banned cells rebuilt, 27 nets with a slew or capacitance miss buffered (4 at a channel mouth), 279 cells added, 261 with a new master, none moved, 1,517 nets rerouted; two antenna rounds; 3,042 s in all; setup +0.009 ns in the tool on the start extraction;
* ``signoff run signoff/ane_eco.toml -D eco=.../eco_e -D frozen=.../electrical_close --only parasitics,slack,electrical,frozen,size,placement,routing,antenna``: frozen (6 items), size, placement, routing, antenna and parasitics pass; setup -0.190 ns at slow on 19 endpoints (``u_track/queue_read_ptr`` to ``u_anc_truth/pin_din[6]``, the write path through the channel mouth), +4.351 ns in shift; hold +0.025 ns fast, +0.036 typical, +0.058 slow; no slew miss; 5 capacitance misses at slow (worst 318.6 fF at ``u_anc_truth/rdata[35]``), none at typical or fast.

ECO from the electrical database, closing round
-----------------------------------------------

The closing round read signoff's extraction of round 1's database (``build/signoff/eco_e_close_parasitics``, with the spread) and ran at 6 threads in the flow variant ``eco_e_close`` (same script as round 1, 5% electrical margin):

* start: setup -0.190 ns at slow, hold +0.025 ns at fast, as sign-off had read;
* 35 nets buffered (6 at a channel mouth), then two cells sized for setup; 37 cells added, 4 with a new master, none moved, 82 nets rerouted; one antenna round with 14 diodes; 3,912 s in all, 3,768 s of it in detailed routing and antenna repair;
* ``signoff run signoff/ane_eco.toml -j 3 -D eco=.../eco_e_close -D update=.../eco_e -D frozen=.../electrical_close --only frozen,size,placement,routing,antenna,parasitics,slack,clocks,electrical`` ended SIGNOFF FAIL: frozen (6 items), size, placement, routing, antenna, parasitics and clocks pass;
* electrical: no slew or capacitance miss at any corner. The check fails only on the two ``ane_eco`` rows of ``signoff/pending``, under which nothing now fails;
* setup -0.009 ns at slow on one endpoint (``u_regs/cmd_addr[14]`` to ``u_anc_path/pin_din[33]``), +4.352 ns in shift; hold +0.013 ns fast, +0.056 ns typical, +0.048 ns slow;
* own checks on that database: ``scripts/frozen_share.py`` keeps 77,672 of 77,937 standard cells (99.66%; 370 added, 265 resized, no banned cell), and ``scripts/hold_share.py`` reads 2.61% of standard-cell area against 8%.

The ECO from the electrical database thus leaves one setup endpoint 9 ps short after two rounds, with every electrical miss gone. These databases predate the Metal5 stripes over the cell rows (``doc/plan.rst``, Power grid); the ``ane`` level is being routed again with them, and the ECO is to be run again from that database.
