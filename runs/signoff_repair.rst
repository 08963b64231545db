Whole sign-off of the repaired routed database
==============================================

``make repair`` (flow of ``53d39de``, 8 threads) repeated the routed repair of ``5e2de03``: two clock leaves, 11 resized cells, 315 hold buffers, 599 nets rerouted, in-tool slack on its own extraction +0.502 ns setup and +0.048 ns hold. ``signoff run signoff/ane.toml -j 7 --record`` then ran whole on it. Before it was stopped in its drc check, these passed: lock, design, size, structure, bench, crossings, placement, coverage, antenna, parasitics, slack (39 items: setup +0.113 ns func slow, +4.662 ns shift slow; hold +0.030 ns at the fast corner), corners, equiv, grid, exceptions, constrained, clocks, sdc, routing, macros, gatesim, power, ir, mutants and lvs. electrical stayed open (43 slew and 82 capacitance misses at the slow corner, as listed in ``signoff/pending``), and rtl stayed open on its tool row. The run's record was not written, since the run did not end.

Our own checks on the same database: ``make scan-shift-final`` passed (8 chains, 786 to 794 flip-flops), ``make hold-share`` passed (2.62% of standard-cell area, limit 4%) and ``make twins`` passed with its bad-input cases.

The ECO round on this database replaced 252 banned cells, repaired to +0.113 ns setup and +0.030 ns hold in the tool, and routed clean with no antenna fault, but stopped at fill: the repaired database already held the fill names that the ECO's gap fill chose. The fill now skips names in use (``flow/eco/fill.tcl``), and ``make eco-fill-resume`` completes a stopped round from its saved routed database. The level's GDS and whole sign-off run are still to do.

Second whole run
----------------

``signoff run signoff/ane.toml -j 7 --record`` ran again on the same repaired database (signoff 1.6d). Its checks other than drc ended as in the stopped run: every one passed except electrical (43 slew and 82 capacitance misses at slow, 39 and 10 capacitance misses at typical and fast, worst 3.637 ns on 2.507 and 471.1 fF on 300) and rtl (the tool row), both open on ``signoff/pending``. Slack, 39 items: setup +0.113 ns func and +4.662 ns shift at slow, +2.142 ns typical and +3.041 ns fast; hold +0.044 ns slow, +0.034 ns typical, +0.030 ns fast. The rtl check was tried again, as for every tool row, and gave the same eight cycle-0 differences on the ``u_stat_b`` address pins. drc passed (3 items, 16,813 s; density is not checked by signoff), and the run ended SIGNOFF OPEN: 27 checks passed, electrical and rtl open on their rows. Its 16 figures went to ``runs/signoff.csv`` (setup +0.113 ns, hold +0.030 ns, power 32.76 mW, wire length 4.36 m, 59,968 synthesised cells).
