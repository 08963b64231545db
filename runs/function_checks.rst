Function checks
===============

``make bench`` runs signoff's lock, design, bench, coverage and mutant checks on the RTL. On commit ``08280a4`` (one path) all five passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 9 of 9 runs pass, 2 s of simulation
   * - coverage
     - 99.4% of lines, 99.3% of branches
   * - mutants
     - 27 of 30 over all modules, 18 of 20 in control logic

The workload run prints ``FIGURE samples_per_cycle 6.000``, ``FIGURE trigger_latency_cycles 20`` and ``FIGURE trigger_latency_spread_cycles 0``.

Surviving mutants
-----------------

Each survivor was run against every bench run, and none changed a port. We traced each one to the reason below. None could be caught by a better test, so they stay listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``ane_enc.sv`` line 231, bit 2 of lane 1's symbol number stuck at 0 in the SFD comparison
     - The preamble length is 16 or 64 symbols, a multiple of 8, so clearing bit 2 never moves a symbol number across it.
   * - the clock of the encoder's frame-register gate inverted
     - The frame registers then load half a cycle early in the swap cycle, and nothing sampled at the end of that cycle reads them. The old frame's last chips are zero, because the last symbol's position bit is a zero tail bit.
   * - ``ane_path.sv`` line 423, bit 19 of the remaining chip count stuck at 0
     - The count stays below 2^18 for the longest frame and the largest delay.
   * - ``ane_regs.sv`` line 486, the path memory's enable stuck at 1
     - It adds idle reads of ``u_anc_path`` whose data no client takes.
   * - ``ane_track.sv`` line 157, the snapshot wait flag without reset
     - Everything that feeds it is in reset at the first edge of a reset, so it clears itself, and the stage valid bits that it would start are held in reset.

With two paths (commit ``232203a``) the draw held two more: a tap-set load condition that differs only when a path drifts beyond the 32 samples the specification allows, and a chip-buffer write enable on a window position that a push of five chips cannot reach.

Four-state reset check
----------------------

``scripts/xcheck.sh`` runs the RTL in Icarus from unknown inputs and reset ports, holds both resets for their minimum length and checks that ``smp_valid``, ``smp_sof``, ``rpt_ready``, ``pready`` and ``pslverr`` are known during and after reset, and the sample bus outside a window. It passes on ``08280a4``. On a copy of the RTL whose ``smp_valid`` reset value was made unknown it failed with ``XCHECK FAIL during reset: smp_valid=x``, as intended.
