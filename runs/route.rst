Routing and the first whole sign-off
====================================

We routed the clock-tree database of ``7e8e469`` (``make route final``, 8 threads) with the global-route settings of ``flow/grt_pre.tcl`` as committed in ``4c066f5`` and ran ``signoff run signoff/ane.toml`` whole on the result. This is the first routed database of the block, and it is not yet repaired after routing.

Routing
-------

Global routing left 25 overflow, which it allowed, and skipped the flow's repair and antenna rounds, whose incremental reroutes had not finished in 15 minutes with that residue. Detailed routing cleared every violation in its own iterations (22,123 after the first, 0 after the fifth). Its antenna loop then found 24 nets, added diodes and rerouted twice, and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Total wire length = 4297788 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
   * - global placement
     - 3:24
   * - clock tree and repair
     - 12:26
   * - global route
     - 6:22
   * - detailed route with antenna repair
     - 40:35
   * - final report
     - 3:50

The layout picture of the routed block is ``route_layout.png``.

Sign-off
--------

Of the whole run, lock, design, size, bench, coverage, mutants, gatesim, structure, crossings, equiv, placement, macros, grid, routing, antenna, power, ir, corners, parasitics, constrained, exceptions, sdc and lvs passed. The kit's DRC deck had found nothing in its main rules and four of its six extra-rule groups, and two groups had not finished after 50 minutes. These failed, each with a row in ``signoff/pending``:

* ``slack``: setup -3.676 ns at the slow corner on 124 endpoints, from the register bank's command registers to the pin registers in the channels, and hold -0.363 ns on 59 endpoints at the macros' data inputs.
* ``electrical``: 464 pins over the slew limit and 165 over the capacitance limit at the slow corner. The worst are the anchor write-data registers (613 fF on a 300 fF limit), whose wires run to all six channels.
* ``clocks``: two clock pins at 207 ps slew at the typical corner, on 150 ps.
* ``rtl``: 8 differences from the RTL in cycle 0 of the random runs, all on ``u_stat_b``'s address pins.

Cause and next step
-------------------

The flow repaired timing last at the clock tree, with placement parasitics. Those put the write-data nets under their capacitance limit, while the extracted wires are about twice as long as estimated, since every one of them runs to six channels. Global routing's own repair was skipped, so nothing buffered them afterwards. The routed database needs a repair stage of its own that sees extracted or global-route parasitics: buffer the write-data and command buses, repair setup and hold at both corners with buffers, then reroute the touched nets. The macro input hold misses come from the same cause, because the macro branch's leaf wires are longer than estimated, which cuts the lead under on-chip variation.
