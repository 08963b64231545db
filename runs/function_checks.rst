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

On the RTL of ``d8df496`` signoff's mutant check draws the same 50 mutants in every run. ``make bench`` on 2026-12-27 caught 27 of 30 over all modules and 18 of 20 in control logic, and signoff proved two more control mutants equivalent by itself, 100 and 102. Five survivors are left.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Why no port shows it
   * - 6 (all)
     - ``ane_enc.sv`` line 250, bit 2 of lane 1's symbol number stuck at 0 in the SFD comparison
     - The preamble length is 16 or 64 symbols (line 221), a multiple of 8, so clearing bit 2 never moves a symbol number across it.
   * - 8 (all)
     - the clock of the encoder's frame-register gate (``u_enc.u_frame_gate``) inverted
     - The frame registers then load at the falling edge inside the swap cycle, with the same next-frame values. Every register clocked at the edge that ends that cycle and fed from them takes its swap branch, which loads from the next-frame registers or a constant (lane and data steppers, scrambler, check sequence, ``in_data``), or loads the queue head while it is invalid, which is loaded again one edge later. No clock-gate enable reads them.
   * - 17 (all)
     - ``ane_path.sv`` line 423, bit 19 of the remaining chip count stuck at 0
     - The count stays below 2^18 for the longest frame and the largest delay, and the comparison for a count of 0 or less comes first.
   * - 92 (control)
     - ``ane_regs.sv`` line 480, the path memory's enable stuck at 1
     - It adds idle reads of ``u_anc_path`` whose data no client takes.
   * - 105 (control)
     - ``ane_track.sv`` line 157, the snapshot wait flag without reset
     - Everything that feeds it is in reset at the first edge of a reset, so it clears itself, and the stage valid bits that it would start are held in reset.

Survivors 6, 8, 17, 92 and 105 were first traced on the one-path RTL of ``08280a4``. On the RTL of ``7e8e469`` the reasons of 6, 17, 92 and 105 were read again at the lines given. The change of ``d8df496`` touches only the APB handshake, which none of the five reads. Survivor 8 was traced again on the RTL of ``d8df496``, since its first reason (a zero tail bit) no longer held: a copy of the RTL with the gate's clock inverted gave the same sample bus as the RTL in every cycle of all ten bench runs (110 swaps, each with the encoder idle, the last frame having ended 21 or more cycles before). A swap in the same cycle as a frame's last chips, which no run reached, was traced by reading only. For 17, the longest frame has 127 x 16 x 72 + 10,560 = 156,864 chips (a 127-chip code at a spreading factor of 16, 64 preamble and 8 SFD symbols, and the data chips, ``ane_sched.sv`` lines 215 to 226), and the remaining count exceeds the frame's chips by 4 at most.

Mutant 100 sets the high-row write of chip row 1 for window position 12 to 1 (``ane_enc_buffer.sv`` line 102). The chip buffer writes window positions ``offset`` to ``offset + 4`` at most (offset 0 to 7, five chips a push), so position 12 is never written. Besides signoff's own proof, ``make mutant-proofs`` proves that positions 12 to 15 are never written, by a one-step Yosys ``sat`` proof from a free state, after a bad copy with six chips a push must fail it.

With two paths (commit ``232203a``) the draw held two more: a tap-set load condition that differs only when a path drifts beyond the 32 samples the specification allows, and a chip-buffer write enable on a window position that a push of five chips cannot reach.

Second-order delay term
-----------------------

The drift term of the per-cycle delay step, (3 p1) >> 36 with p1 = d2 x tau, stays small in every bench run. ``make polynomial-bench-range`` builds the bench in Verilator on a copy of the RTL that prints 3 p1 at each evaluation of the polynomial, and runs each of its ten runs. On 2026-12-28 every run passed, and the largest magnitude was 7,902,182,700 (the drift run), below 2^36 = 68,719,476,736. The term is then 0 or -1, and a fault that shifts by 37 instead of 36 (``ane_poly.sv`` line 77) gives the same value, so all ten runs pass with it.

``make polynomial-range`` (``tests/polynomial``, in ``make ci`` and ``make signoff``) runs four frames back to back with tau near +0.99 x 2^39 (epoch 0) and -0.99 x 2^39 (epoch 1), and d2 at +2047 and -2048 on each, with d1 chosen so that the delay lies near 200,000 time units. The drift term is then about +/-48,750, and across a window of about 3,000 cycles it alone moves the path by about 4.4 delay steps. The taps of each delay step are drawn from a hash, so a delay one step off changes the sample words. The bench compares every sample word, the four truth words, ``CLAMP_COUNT`` and ``FRAME_COUNT`` with the reference model, and checks that no frame is clamped and that the drift term moves each path by three delay steps at least. Each fault of ``tests/polynomial/faults.txt`` must fail it on a wrong sample word before the RTL is run. On 2026-12-28 the fault at line 77 failed with 2,915 wrong sample words, the first at word 560 of the first window, and one wrong truth word, and the RTL passed with 11,996 sample words compared.

Four-state reset check
----------------------

``scripts/xcheck.sh`` runs the RTL in Icarus from unknown inputs and reset ports, holds both resets for their minimum length and checks that ``smp_valid``, ``smp_sof``, ``rpt_ready``, ``pready`` and ``pslverr`` are known during and after reset, and the sample bus outside a window. It passes on ``08280a4``. On a copy of the RTL whose ``smp_valid`` reset value was made unknown it failed with ``XCHECK FAIL during reset: smp_valid=x``, as intended.
