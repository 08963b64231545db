Strict antenna deck
===================

Signoff's antenna check reads the database with OpenROAD, which knows no antenna values across a macro's edge, and the kit's own antenna deck counts the diffusion of a driver that only a higher metal joins, so a net can break the rule in the GDS while both pass. ``make antenna-strict`` runs a run-time copy of the kit's deck with both allowances taken out (signoff's help on closing, IHP section) on each level's final GDS, and ``scripts/antenna_strict.py`` reads its markers. A ratio up to 220 against the rule's 200 may stand there, so the script fails on any gate above 220, on a marker it cannot parse and on a deck log that did not reach the last rule. ``tests/antenna/run.sh`` makes five bad copies of the report and log (a ratio raised to 230, a truncated file, a marker with an empty ratio, a marker of another rule, a log cut before the last rule), and each must fail before the reports are judged.

Result
------

``make antenna-strict`` ran the deck on the final GDS of both levels of the RTL of ``d8df496`` (scripts of ``b8fbd84``) on 2026-12-27, at three threads each, in about 15 minutes a level, and both bad-copy tests and both reports passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates marked
     - Worst ratio
     - Rules
     - Verdict
   * - ``ane``
     - 4 (two cells)
     - 200.86
     - Ant.b, cumulative metal, Metal3 to TopMetal2
     - pass, none above 220
   * - ``ane_eco``
     - 4, the same gates
     - 200.86
     - the same
     - pass, none above 220

The two cells, found by the markers' places in the database:

* ``u_regs/cmd_addr[6]`` (``sg13g2_sdfrbpq_1``) at (257.3, 548.1) um, two gates at a ratio of 200.86, marked by the cumulative rules of Metal3 and up.
* ``u_sched/coef[15]`` (``sg13g2_sdfrbpq_1``) at (772.8, 793.8) um, two gates at a ratio of 200.45, marked by the cumulative rules of Metal4 and up.

Which input of each flip-flop carries the marked gates was not read from the deck. On the RTL of ``7e8e469`` (release 1.0) the deck marked 4 gates on two other cells, at 200.53 and 200.39 (``u_track/_7611_`` and ``u_anc_truth/_291_``). The check does not judge the kit's own macros inside their outlines.

Excerpt of the script's output for ``ane``::

    antenna strict: polygon: (259.63,548.69;259.63,549.43;259.76,549.43;259.76,548.69) ratio 200.86 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), within the limit
    antenna strict: polygon: (775.15,796.25;775.15,796.99;775.28,796.99;775.28,796.25) ratio 200.45 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), within the limit
    antenna strict: 4 gates marked, 0 above a ratio of 220
    ANTENNA STRICT PASS
