Sign-off of the electrical database, drc left out
=================================================

``signoff run signoff/ane.toml -j 6 --only`` every check but drc (lock, design, size, structure, bench, equiv, crossings, antenna, coverage, placement, parasitics, electrical, grid, slack, corners, constrained, clocks, exceptions, sdc, macros, power, routing, gatesim, ir, lvs, mutants, rtl, goals), on the ``ane`` level's database after the second electrical pass (``make electrical``, flow of ``2489b52``, RTL of ``7e8e469``, signoff 1.6d). Drc was left out because the kit deck alone takes 4.2 to 4.7 hours on this design and could not end within the session; no record was written.

Verdict: SIGNOFF PARTIAL, 26 checks passed, electrical and rtl open on their ``signoff/pending`` rows.

* slack, 39 items: setup +0.162 ns (func, slow), +4.627 ns (shift, slow); hold +0.031 ns fast, +0.062 typical, +0.066 slow;
* electrical: no slew miss at any corner; capacitance 2 pins over 300 fF at slow (``u_anc_frame/rdata[2]`` 328.3 fF, ``u_regs/_2582_`` 303.0 fF), none at typical or fast;
* rtl: the same 8 cycle-0 differences on ``u_stat_b``'s address pins as at every earlier run (tool row);
* lvs, equiv, gatesim, routing, antenna, ir (0.23% drop), power (32.64 mW on the workload), macros, grid, clocks, sdc, constrained, exceptions, crossings, structure, size, coverage, bench and mutants pass;
* figures: 59,968 synthesised cells, cell area 1.115 mm2, wire 4.347 m.

Own checks on the same database, run directly (the make targets would first rebuild the earlier stages, whose shared script changed): ``scripts/hold_share.py`` 2.61% of standard-cell area (limit 4%), ``scripts/scan_shift.py`` passes through all eight chains (793, 794, 793, 793, 793, 793, 793 and 786 flip-flops), and ``tests/twins/run.sh`` passes on the netlist.

Drc on the electrical database
------------------------------

``signoff run signoff/ane.toml --only drc`` on the same database (flow of ``2489b52``, signoff 1.6d), run alone at one to two threads beside the flow: **drc passes**, 3 of 3 items, 14,730 s. Black-box macros are not checked inside, and signoff does not check density. The electrical passes' drive buffers and their reroutes are therefore clean by the kit deck. Together with the run above, every check of the ``ane`` level has now been run on this database, though not in one run, and no record was written for it.

This database predates the Metal5 stripes over the cell rows (``runs/power_grid.rst``), so the level's databases are being rebuilt.
