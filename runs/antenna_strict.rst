Strict antenna deck
===================

Signoff's antenna check reads the database with OpenROAD, which knows no antenna values across a macro's edge, and the kit's own antenna deck counts the diffusion of a driver that only a higher metal joins, so a net can break the rule in the GDS while both pass. ``make antenna-strict`` runs a run-time copy of the kit's deck with both allowances taken out (signoff's help on closing, IHP section) on each level's final GDS, and ``scripts/antenna_strict.py`` reads its markers. A ratio up to 220 against the rule's 200 may stand there, so the script fails on any gate above 220, on a marker it cannot parse and on a deck log that did not reach the last rule. ``tests/antenna/run.sh`` makes five bad copies of the report and log (a ratio raised to 230, a truncated file, a marker with an empty ratio, a marker of another rule, a log cut before the last rule), and each must fail before the reports are judged.

Result
------

``make -j2 antenna-strict`` ran the deck on the final GDS of both levels (flow of ``b23a3a0``, the databases of release 1.0) on 2026-12-26, at three threads each, side by side, in about 36 minutes, and both bad-copy tests and both reports passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates marked
     - Worst ratio
     - Rules
     - Verdict
   * - ``ane``
     - 4 (two cells)
     - 200.53
     - Ant.b, cumulative metal, Metal3 to TopMetal2
     - pass, none above 220
   * - ``ane_eco``
     - 4, the same gates
     - 200.53
     - the same
     - pass, none above 220

The two cells and their worst cumulative ratios:

* ``u_track/_7611_`` (``sg13g2_a21o_1``) at (1518.6, 614.0) um, two gates, 200.53 from Metal1 to Metal3, with 196.44 on Metal3 alone. Its input ``cmd_stat_clear`` runs 222.5 um on Metal3 from ``u_regs``.
* ``u_anc_truth/_291_`` (``sg13g2_nand2_1``) at (1990.8, 1169.9) um, two gates, 200.39 from Metal1 to Metal4, with 196.59 on Metal3 alone. Its input ``ane_drive_49`` is a drive buffer's net of 236.7 um on Metal3 and 444.9 um on Metal5.

Which input of each cell carries the marked gates was inferred from the nets' Metal3 lengths, not read from the deck. Neither net crosses a macro's edge. The ECO left both cells and their nets as frozen, so the markers are the same at both levels. The check does not judge the kit's own macros inside.

Excerpt of the script's output for ``ane``::

    antenna strict: polygon: (1518.46,612.96;1518.46,613.96;1518.59,613.96;1518.59,612.96) ratio 200.53 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), within the limit
    antenna strict: polygon: (1990.72,1168.61;1990.72,1169.35;1990.85,1169.35;1990.85,1168.61) ratio 200.39 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), within the limit
    antenna strict: 4 gates marked, 0 above a ratio of 220
    ANTENNA STRICT PASS
