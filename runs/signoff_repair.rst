Whole sign-off of the repaired routed database
==============================================

``make repair`` (flow of ``53d39de``, 8 threads) repeated the routed repair of ``5e2de03``: two clock leaves, 11 resized cells, 315 hold buffers, 599 nets rerouted, in-tool slack on its own extraction +0.502 ns setup and +0.048 ns hold. ``signoff run signoff/ane.toml -j 7 --record`` then ran whole on it. Before it was stopped in its drc check, these passed: lock, design, size, structure, bench, crossings, placement, coverage, antenna, parasitics, slack (39 items: setup +0.113 ns func slow, +4.662 ns shift slow; hold +0.030 ns at the fast corner), corners, equiv, grid, exceptions, constrained, clocks, sdc, routing, macros, gatesim, power, ir, mutants and lvs. electrical stayed open (43 slew and 82 capacitance misses at the slow corner, as listed in ``signoff/pending``), and rtl stayed open on its tool row. The run's record was not written, since the run did not end.

Our own checks on the same database: ``make scan-shift-final`` passed (8 chains, 786 to 794 flip-flops), ``make hold-share`` passed (2.62% of standard-cell area, limit 4%) and ``make twins`` passed with its bad-input cases.

The ECO round on this database replaced 252 banned cells, repaired to +0.113 ns setup and +0.030 ns hold in the tool, and routed clean with no antenna fault, but stopped at fill: the repaired database already held the fill names that the ECO's gap fill chose. The fill now skips names in use (``flow/eco/fill.tcl``), and ``make eco-fill-resume`` completes a stopped round from its saved routed database. The level's GDS and whole sign-off run are still to do.
