The rtl check's tool row
========================

Signoff's rtl check compares the final netlist with the RTL by proof, and over 64 random runs of 20,000 cycles where the proof is incomplete. At both levels its random item fails, and it is the only item that fails. It stays open in ``signoff/pending`` with a reason that starts with ``tool:``, and ``make twins`` stands in.

What the check reports
----------------------

Every try below, at either level, gave the same result: ports, outputs (133 of 133), clocks and edges (6,425 of 6,425), resets and sets (6,425 of 6,425) and macro inputs (1,850 of 1,850) proved equal to the RTL, 6,413 or 6,414 of 6,462 next states proved and the rest left to the random runs, and in those runs 8 differences. The report names the first five, ``u_stat_b.u_macro/A_ADDR[0]`` to ``A_ADDR[4]``, each in cycle 0, and counts 3 more without naming them; that these are ``A_ADDR[5]`` to ``A_ADDR[7]`` in cycle 0 is inferred from the cause below (the address has 8 bits, and each bit of the second copy starts apart in about half the runs), not read.

Cause
-----

``u_stat_a`` and ``u_stat_b`` each register ``stat_addr`` into their own ``pin_addr``, with the same enable, and those registers drive only their own macro's address pins. Hierarchical synthesis keeps both copies, and so does the layout. The check's RTL model is read flat through Yosys ``opt -full``, which merges the two into one register. Each random run starts the netlist's registers from random values, so the second copy starts apart from the first, while the model's single register feeds both macros. No run shows a difference after cycle 0.

Signoff's own help on the logic checks says that merged and cloned registers are handled, and that power-up state is not judged. The failure is a power-up difference between a cloned register and its merged model, so the check fails on what it says it neither misjudges nor judges. That is why the row is a ``tool:`` row. The RTL is frozen and is not changed to suit the check.

What stands in
--------------

``make twins`` (``tests/twins``) reads the final netlist of a level and proves, bit by bit with Yosys ``sat``, that the two copies share their clock and their next-state function from an equal state, and that each drives only its own macro. Its bad inputs (``tests/twins/bad_inputs.sh``) must fail first. It passes on both final netlists (release run of ``ae2fb95``, ``runs/release_1_0.rst``). The equiv check, which compares the final netlist with the synthesised one register by register, passes at both levels.

Tries
-----

Each try is ``signoff run signoff/LEVEL.toml --only rtl`` with signoff 1.6d, on the database named; the last three ran with ``-j 2``. The SHA-256 prefixes are those that each run's ``report.json`` lists for its database.

.. list-table::
   :header-rows: 1

   * - Date (UTC)
     - Level
     - Database
     - SHA-256 prefix
     - Time
     - Random item
   * - 2026-12-24 08:47
     - ``ane``
     - ``base/6_final.odb``
     - ``99848588716a``
     - 267 s
     - 8 differences, the five named on the ``u_stat_b`` address in cycle 0
   * - 2026-12-25 05:44
     - ``ane``
     - ``electrical_close/6_final.odb``
     - ``439605141e07``
     - 437 s
     - the same 8
   * - 2026-12-25 12:29
     - ``ane``
     - ``base/6_final.odb``
     - ``aa6e947b8a7f``
     - 380 s
     - the same 8
   * - 2026-12-25 20:02
     - ``ane``
     - ``base/6_final.odb``
     - ``87627c7f0c87``
     - 330 s
     - the same 8
   * - 2026-12-26 06:34
     - ``ane``
     - ``electrical_close/6_final.odb``
     - ``c3646436bec3``
     - 232 s
     - the same 8
   * - 2026-12-26 20:03
     - ``ane``
     - ``electrical_close/6_final.odb``, the final database of the flow of ``b23a3a0``, equal to that of release 1.0
     - ``638011971fab``
     - 249 s
     - the same 8
   * - 2026-12-26 20:11
     - ``ane_eco``
     - ``eco_close/6_final.odb``, the final database of the flow of ``b23a3a0``, equal to that of release 1.0
     - ``b23641259549``
     - 266 s
     - the same 8
   * - 2026-12-27 12:53
     - ``ane``
     - ``base/6_final.odb`` of the RTL of ``d8df496``, after the handshake's reset mend
     - ``792e3d751ef6``
     - 241 s
     - the same 8
   * - 2026-12-28 04:53
     - ``ane``
     - ``electrical_third/6_final.odb`` of the RTL of ``d8df496``, rebuilt by ``make electrical`` into an empty build folder on a new machine, with the same SHA-256 as the database of record
     - ``d11606d577dc``
     - 277 s
     - the same 8
   * - 2026-12-28 06:05
     - ``ane_eco``
     - ``eco_close/6_final.odb``, rebuilt by ``make eco`` from that database, with the same SHA-256 as the database of record
     - ``72d43b8f1e2e``
     - 237 s
     - the same 8

The whole runs of record and the release run gave the same 8 differences at both levels (``runs/signoff_clock_move.rst``, ``runs/release_1_0.rst``), and so did the whole runs of both levels on the RTL of ``d8df496`` (``runs/handshake_layout.rst``).
