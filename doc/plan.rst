Anchor network emulator core: design plan
==========================================

The core makes a tag under test hear up to 256 virtual anchors. Each slot trigger starts one frame of one anchor. The scheduler evaluates that anchor's delay polynomial and carrier offset, the encoder turns the frame into ternary chips, each path synthesizer shapes the chips into pulses at its own delay, gain and carrier phase, and the combiner adds the paths into six 8-bit I/Q samples per core cycle. The error tracker compares the tag's receive-timestamp reports with the transmit truth that the scheduler wrote for each frame. The block is hardened flat on IHP SG13G2 at 104 MHz. What is seen at the ports and registers is given in the interface note, and this plan gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - APB interface
     - ``ane_apb``
     - ``pclk``
     - APB slave, request/acknowledge handshake, 32-bit halves of 64-bit words
   * - register file and arbiter
     - ``ane_regs``
     - ``clk``
     - registers, counters, every SRAM port's arbiter
   * - frame scheduler
     - ``ane_sched``
     - ``clk``
     - slot plan walk, state fetch, overrun rule, window timing, truth write
   * - polynomial
     - ``ane_poly``
     - ``clk``
     - delay, rate and phase step of a frame, fixed latency
   * - frame encoder
     - ``ane_enc``
     - ``clk``
     - code table, preamble, SFD, PHR with SECDED, PSDU with CRC-16, Reed-Solomon, convolutional code, BPM-BPSK, chip buffer
   * - path synthesizer
     - ``ane_path`` x ``NUM_PATHS``
     - ``clk``
     - delay and phase accumulators, tap sets, pulse shaping, gain and rotation
   * - combiner
     - ``ane_comb``
     - ``clk``
     - sum of paths, rounding, saturation, sample port registers
   * - error tracker
     - ``ane_track``
     - ``clk``
     - report intake, truth lookup, statistics read-modify-write, snapshot, clear
   * - wrappers
     - ``ane_sram_256x64``, ``ane_sram_1024x32``, ``ane_clock_gate``, ``ane_sync``, ``ane_reset_sync``
     -
     - kit macros and special cells

``ane_sched`` instantiates ``ane_poly``, one ``ane_path`` per path and ``ane_comb``, so the whole trigger-to-sample pipeline sits under one unit and its fixed latency is kept in one place. The SRAM wrappers sit at the top level: ``u_anc_coef``, ``u_anc_path``, ``u_anc_frame``, ``u_anc_truth``, ``u_stat_a``, ``u_stat_b`` and one waveform memory per path (``u_wave0``, and ``u_wave1`` and ``u_wave2`` under generate blocks with more paths). With one path there are seven macros.

Unit interfaces
---------------

The port lists are in ``ane_top``. All of them are in the ``clk`` domain except the APB side of ``ane_apb``. A pulse is high for one cycle.

APB handshake (``ane_apb`` to ``ane_regs``)
  ``req`` is a level. ``ane_apb`` raises it with ``req_write``, ``req_wide``, ``req_addr`` and ``req_wdata`` stable in ``pclk`` registers without reset. ``ane_regs`` synchronizes ``req``, performs the access, loads ``ack_rdata`` and ``ack_err`` into registers without reset that change only for a new request, and raises ``ack``. ``ane_apb`` synchronizes ``ack``, completes the transfer and lowers ``req``, and ``ane_regs`` lowers ``ack`` when it sees ``req`` low. After a core reset ``ane_regs`` takes no request until it has seen ``req`` low, and it counts ``req`` as seen only from the third ``clk`` edge after its reset ends, when its synchronizer holds a real sample. ``req_wide`` marks a 64-bit access at the low-half address. ``ane_apb`` synchronizes the ``rst_n`` port into ``pclk`` to refuse accesses while the core is in reset. Its synchronizers hold their reset values for two edges after its own reset, so an access that arrives then is held with ``pready`` low and is sent or refused once they hold real samples. ``ane_apb`` raises ``req`` only while a real sample shows ``ack`` low. A request is therefore raised only to a core seen out of reset, and one that ends with ``pslverr`` in flight was cut off by a core reset.

Anchor state fetch (``ane_sched`` to ``ane_regs``)
  ``fetch_req`` reads the word of anchor ``fetch_addr`` from ``u_anc_coef``, ``u_anc_path``, ``u_anc_frame`` and ``u_anc_truth`` at once. It always wins arbitration, and the data is on ``coef_rdata``, ``path_rdata``, ``frame_rdata`` and ``truth_rdata`` in the third cycle after the request. ``truth_wr`` writes ``truth_wr_data`` to ``u_anc_truth`` at ``truth_wr_addr`` and also always wins. The scheduler never asserts both in one cycle.

Anchor writes (``ane_regs`` to ``ane_sched``)
  ``anc_write`` pulses with ``anc_write_addr`` when APB writes a word of any of the four anchor memories. ``refetch`` pulses when APB writes ``FIRST_ANCHOR`` or sets ``CTRL.enable``.

Tracker truth read
  ``trk_truth_req`` with ``trk_truth_addr`` is granted in the same cycle (``trk_truth_gnt``) unless the scheduler or a waiting APB access uses the truth port, and the data follows on ``truth_rdata`` in the third cycle after a granted request. APB ranks above the tracker so that an APB access, and with it the minimum length of ``presetn``, has a bound.

Waveform reads
  ``wave_req[p]`` with ``wave_addr[p]`` always wins, and the word is on ``wave_rdata[p]`` in the third cycle. APB accesses take the cycles without a request.

Statistics memories
  ``ane_track`` drives ``u_stat_a`` and ``u_stat_b`` directly with one shared enable, write enable and address. Read data follows in the third cycle.

Frame encoder (``ane_sched`` to ``ane_enc``)
  ``load`` hands over one frame: the frame-field word, sequence number, anchor number and payload transmit time. ``frame_base`` gives the global chip index of that frame's chip 0 in the cycle after ``load``. Frames follow each other in the global chip index with no gap, modulo 2^20. Path p presents ``rd_ptr[p]`` and receives chips ``rd_ptr`` to ``rd_ptr + 7`` on ``rd_data[p]`` (chip i in bits 2i+1:2i, coded as in the code table) in the next cycle. While ``rd_hold[p]`` is high, the encoder never overwrites a chip at or after ``rd_ptr[p]``. The buffer holds 128 chips and the encoder writes up to five chips a cycle, so it stays ahead of every path that reads within 128 chips of the slowest.

Code table (``ane_regs`` to ``ane_enc``)
  The chip words of both code slots are held in ``ane_enc`` next to the five lane selectors that read them, and ``ane_regs`` keeps only ``CODE0_CFG`` and ``CODE1_CFG``, which the scheduler also reads. ``code_write`` writes ``code_wdata`` to word ``code_word`` (slot in bit 3, word of the slot in bits 2:0) at the edge that ends the access, as for any other register. ``code_rdata`` is the word that ``code_word`` selects, read back in the same cycle. The port is not registered on either side, so APB sees the same timing, reset values and read-back as from a table in the register file. Every word has its own ``ane_clock_gate``, open while the core is in reset. The port has 69 signals, where the whole table would need 512.

Events and status (to ``ane_regs``)
  ``evt_*`` are pulses that the counters count. ``st_*`` are levels for ``STATUS``. ``cmd_stat_clear`` and ``cmd_snap`` are pulses to ``ane_track``, and ``snap_data`` is its 128-bit holding register.

Frame pipeline and latency
--------------------------

The trigger sampled at edge k launches the first sample word at edge k + 20. The table gives the edge at which each stage loads, and the RTL keeps it.

.. list-table::
   :header-rows: 1

   * - Step
     - Loads at edge
   * - ``sys_slot`` and ``sys_time`` port registers
     - k
   * - issue, tau = t_trig - epoch (state already fetched)
     - k + 1
   * - d2 tau + d1 2^18, pipelined multiply
     - k + 2 to k + 4
   * - (..) tau + d0, pipelined multiply, then the clamp
     - k + 5 to k + 7
   * - per-path delay A0 and window length
     - k + 8
   * - start sample and first tap addresses
     - k + 9
   * - four tap-set reads through the pin registers, macro and output register
     - k + 10 to k + 15
   * - pulse shaping (tap sums)
     - k + 16
   * - gain and carrier rotation
     - k + 17, k + 18
   * - combine and round, then saturate into the output register
     - k + 19, k + 20

The polynomial takes six stages from the cycle after issue:

* edge k + 2: d2 times two 20-bit slices of tau;
* edge k + 3: p1 from the two partial products;
* edge k + 4: u, S and W;
* edge k + 5: u times four 10-bit slices of tau, each a 37 x 11-bit multiply;
* edge k + 6: the four partial products and d0 2^46 in one 78-bit sum, of which bits 77:30 are kept;
* edge k + 7: clamp to [0, DMAX], with the clamp pulse in the next cycle.

The second multiply had three slices of up to 15 bits in the first placement and held every failing setup path there. Four narrower slices make each product shallower. The extra partial product adds one carry-save level to the sum stage, which has the shorter paths of the two after synthesis.

The delay and carrier-phase accumulators are 48-bit single-cycle loops, written as a registered add whose output is registered again before any use. The delay accumulator's bits above 33 never reach a tap address or sample position, and the phase step has no bits below 24, so the RTL keeps bits 33:0 and 47:24. The results are those of the full 48-bit loops.

The tap sets are refreshed in four of every eight cycles. A new frame's first fill takes free cycles of the same eight, so no refresh is ever skipped and every sample follows the refresh-epoch formula of the interface note. The scheduler writes a frame's truth word 32 cycles after its trigger and has the next anchor's state 37 cycles after it.

Clocking and resets
-------------------

``clk`` runs the whole core, and ``pclk`` only the APB slave and its side of the handshake. Both resets are sampled by their own clocks through ``ane_reset_sync``, and the synchronized reset drives the asynchronous clear pins, so every flip-flop enters and leaves reset at a clock edge even behind a closed clock gate. The macro pin registers in the SRAM wrappers take this reset at a clock edge, so a reset never moves a macro pin between edges. In ``test_mode`` the port resets bypass the synchronizers.

Clock gating is by ``ane_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``) for each enable group: each path's context and datapath, the encoder's sections, the tracker, the polynomial and the register banks.

Size
----

The requirements' figure of about 32,000 standard cells is an estimate. ``NUM_PATHS`` is 1, the accepted path count nearest it, and the planned size is the one-path count of the first synthesis, 55,755 cells without ABC's buffers (``runs/cell_counts.rst``). The frozen RTL synthesizes to 56,109 logic cells, and sign-off counts 59,968 synthesized cells. The locked planned size of 64,000 cells is the ceiling that the design meets. With one path the reflection path is not built, and the block has seven macros instead of eight, since each path has its own waveform memory.

Changes to the architecture plan
--------------------------------

We changed the architecture plan in these points. Each was reviewed like the plan itself, and the findings are in the design review table as CR-n.

* Both resets are sampled by their own clock through two flip-flops, so assertion is synchronized as well as release. The plan asserted them asynchronously, which lets upstream flip-flops clear between edges while a macro pin register is loading. A reset now needs a running clock, and its minimum length counts the sampling edges.
* An SRAM read takes three cycles from request to registered data (pin registers, macro, output register), so the trigger-to-sample latency is 20 cycles instead of 19.
* The two preamble codes are held in a code table of registers, written over APB, and each anchor selects a slot. The anchor's frame-field word keeps the slot number, the preamble length and the scrambler seed.
* The transmit truth is defined at the RMARKER, with the direct path's delay in the refresh epoch of the RMARKER. The payload carries the nominal RMARKER time without the delay.
* The window length is fixed once a frame's delays are known, with 32 samples for drift, and serves both the overrun rule and the context swap.
* An APB write to any state word of the fetched anchor repeats the fetch.
* ``ane_sched`` instantiates the polynomial, the paths and the combiner.
* The statistics memories have no APB window. A clear command and the snapshot are their only software access.
* The data rate is 6.8 Mb/s (64-chip BPM-BPSK symbols), and the PSDU has a fixed 12-octet format.
* The code table's registers stand in the encoder (``u_enc.u_code``) rather than in the register bank, which writes and reads them one 32-bit word at a time. The 512-bit table bus was the most congested net group in the first global route.
* The macros are clocked from a branch of their own, about 1 ns ahead of the register tree, and hold is repaired with buffers only.

Memories and their clock
------------------------

Each SRAM wrapper registers the macro's enables, address and data in pin registers that take the synchronized reset at a clock edge, and registers the read data straight at the macro's output. Words are written whole, so ``A_BM`` is tied to ones. The BIST inputs are tied off, ``A_DLY`` is tied to 1, and the macros are disabled in ``test_mode``. The macros are clocked about 1.0 to 1.1 ns ahead of the register tree at the slow corner. That clears most of the macro inputs' hold (about 1.0 ns at the slow corner) without delay cells, and the pin registers' own clock-to-output covers the rest.

Clock tree
----------

The tree builder sees the registers and clock gates alone. Before it runs, the macros' ``A_CLK`` pins are taken off the clock net. After it, they hang on a branch of their own from the ``clk`` port: a ``sg13g2_buf_16`` root by the pin, one trunk buffer under each column (with a repeater half-way to the east column), and a ``sg13g2_buf_8`` leaf under each macro pin. Each macro's branch is then lengthened by ``sg13g2_buf_2`` stages until the macro is no more than 1.1 ns ahead of the mean register arrival at the slow corner.

Placement estimates read the branch's trunk-to-leaf wires far too fast. On the routed base database of ``bd6a58f`` the trunk-to-leaf wire of ``u_stat_b`` took 0.016 ns estimated and 0.412 ns extracted, and most macros led by only 0.37 to 0.61 ns at the slow corner. The leads are therefore set again on extracted wires. Each electrical pass reads signoff's extraction, removes delay stages from the pin end of a macro whose lead is under 0.95 ns and adds stages to one over 1.1 ns. Each stage is counted at the mean extracted delay of the macro's own stages (0.11 to 0.13 ns at the slow corner), and the count is chosen nearest 1.03 ns. The window is 0.15 ns wide, so one stage count always falls inside it. At the fast corner the same stages give about half the slow lead, which stays above the macro inputs' fast hold requirement of up to 0.34 ns.

* Leaves hold eight sinks at most, within the kit's fanout limit, which binds the tree as well.
* Gated branches are balanced by the tree builder's own latency balancing, which inserts delay buffers ahead of the clock gates.
* The tree builder pads every branch to its slowest, and the largest gated groups set that. Before the tree is built, a clock gate with more than 192 registers is therefore cloned, one copy for each cluster of up to 96 of its registers (k-means on their locations), placed at the cluster's centre. The copies share the gate's clock, enable and test enable. Four gates get 15 copies: the path's data gate (737 registers, 8 clusters), the polynomial's gate (456, 5), the frame gate (235, 3) and the truth gate (214, 3). On the same placement (``7eb3285``) and placement estimates after the tree and its repair, this took the registers' arrival at slow from 2.846 to 3.584 ns (mean 3.259) to 2.609 to 3.162 ns (mean 2.919), the latency buffers from 99 to 83 and the hold buffers from 2,958 to 1,770 (commit ``2ed473d``).
* The constraints are sourced again once the tree is built, so that the port budgets count from the mean register arrival.
* Setup and hold are then repaired at both corners. Hold is repaired with buffers, since the kit update removes every delay cell, and the delay cells are excluded for the whole flow.

Antenna diodes (``sg13g2_antennanp``) are placed beside every macro input and beside every gate that a macro output drives before global routing, because the SRAM abstracts carry no antenna values. Signoff's antenna check reads the database, and the kit's deck allows a driver that only a higher metal joins, so a run-time copy of the deck without that allowance reads each level's final GDS (``make antenna-strict``).

After detailed routing, three routed repairs read signoff's own extraction of the database before them and reroute only the nets that they touch (``flow/eco/eco.tcl``). Each adds a clock leaf buffer for each group of slow clock pins within 100 um of each other, gives each net over Liberty's slew or capacitance limit a ``sg13g2_buf_8`` (at the mouth of the macro channel that holds all its loads, or beside its driver), then sizes cells for setup and adds hold buffers. The global-route estimate of these nets misses their detour round the macro columns (CR-43), so only the extracted wires show them. Both repairs judge each wire 15% heavier than extracted. That keeps the margin that the kit update's 12% on Metal1 to Metal5 needs, so that the ECO starts within the limits, and it covers the change that a later repair's reroute makes to a neighbour's wire (up to 15% on one net in the runs of ``2489b52``). The second and third repairs take what the reroute before them pushed over: on the layout of ``d8df496`` the second repair's reroute took one read-data net to 320.9 fF against the 300 fF limit at slow.

Sign-off holds the registers on port paths within 0.5 ns of their clock's mean arrival (in a block with macros, the larger of 3% of the period and 500 ps). The ECO keeps the tree as frozen, so the ``ane`` level must leave room for the kit update, whose 12% on the wires of a long branch moves its end further from the mean: on the tree of ``5fcffc5`` the two scan-out registers in the channel under ``u_stat_b`` moved from 0.470 ns at ``ane`` to 0.515 ns at ``ane_eco`` at slow, 0.045 ns for the update on a branch that crossed the macro twice. The plan therefore keeps every port register within 0.40 ns of the mean at ``ane``, which leaves twice that shift for the update. The cause of the outlier was placement, not depth: the tree builder had set the level-5 buffer ``clkbuf_5_28_0_clk_regs`` above ``u_stat_b``, 144 um from its driver and all seven of its leaves in the channel below, so the branch crossed the macro up and down again. Each routed repair therefore first moves a clock buffer that stands more than 100 um outside the box of its driver's pin and its loads' pins to the nearest point of that box (``ANE_ECO_CLOCK_DETOUR``). The limit lies under the 119 um height of a stat macro and above the tree's ordinary offsets: on the final database of ``5fcffc5`` the same box rule read 87 um for the largest offset under 100 um, and 121 to 147 um for the five over it. In the first pass of the flow of this change five buffers moved (121 to 147 um), four of them across ``u_stat_a`` or ``u_stat_b``, and the second pass found none to move.

Floorplan
---------

The outline was derived from the cell area counted at the floorplan, after scan replacement and with the tie cells, at a starting utilization of 52%. The figures below are from the one-path placement of the frozen RTL (``7e8e469``, ``runs/global_route.rst``). The die and core are now fixed at these figures. The floorplan script takes them as given and stops if the netlist fills the core to more than a point away from 52%, so a changed netlist cannot move the outline unnoticed. It gives the same floorplan database as the derivation did (its DEF compared byte for byte at ``7eb3285``), and a run with a starting utilization of 45% set stopped with FLW-0903 as intended.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan replacement, with ties
     - 0.910 mm2
   * - macros (6 x 784.48 x 118.78 um, 1 x 416.64 x 336.46 um)
     - 0.699 mm2
   * - core at 52.1%
     - 2086.08 x 1481.76 um, 3.091 mm2
   * - die, 1.4:1, long edge south
     - 2106.24 x 1504.44 um, 3.169 mm2
   * - macro columns, three rows with 70 um channels below each
     - 566.3 um from the north core edge
   * - waveform macro under the west column
     - 336.46 um
   * - south band under the columns
     - 579 um

The six 256x64 macros stand in two columns flush with the west and east core edges at the north, upright so that their pins face south, with a 70 um channel below each. The gap between the columns is 517 um wide and carries the north-south traffic of the anchor and statistics memories, since Metal5 is the only signal layer over a macro. ``u_wave0`` stands flush with the west edge under its column, with its pins facing the path synthesizer in the south band. With one path there is no second waveform macro, so the row between the columns runs to the east edge. No cell is placed within 5 um of a macro, and soft blockages keep the global placer out of the channels. After global placement, the cells that connect to an anchor or statistics macro pin (pin registers, read-data registers and ties) are moved into the channel under that pin, so that the macro's own wires stay in the channel and only registered buses cross the gap.

The registered buses into and out of the channels between stacked macros run up the gap and along the channel, up to about 1.5 mm. Global routing reads them short of extraction, and the routed repair buffers those over a limit. Repeaters placed with the design at the mouths, for every such net over 1 mm, raised the base global route's overflow at the east column's mouths from 46 to 116 edges inside the mouths and to 117 in the gap before them, so the flow does not place them (``runs/power_grid.rst``).

A channel between stacked macros opens only at its mouth, so every wire between its cells and the rest of the core passes there. The buses need one wire a bit, but the nets that also reach many cells outside (the scan enable and each memory's enable) got their buffer trees from timing-driven placement, which groups loads by distance alone. A tree buffer in the gap then drove a few pin registers and a few outside cells, and each such net crossed the mouth. After global placement, each tree with at least eight leaf loads in such a channel and anything outside it therefore gets a ``sg13g2_buf_4`` in the channel that drives all its loads there (``flow/channel_fanout.tcl``), and the repair after placement builds that buffer's own tree inside the channel. On the placement of the moved grid this made 10 buffers in five channels and took out 136 tree buffers, and the nets that cross a mouth after detailed placement fell as follows (commit ``5fcffc5``, counted by ``scripts/channel_nets.tcl``, ``runs/power_grid.rst``):

.. list-table::
   :header-rows: 1

   * - Channel under
     - Crossing nets before
     - After
   * - ``u_anc_truth`` (east, middle)
     - 232
     - 145
   * - ``u_anc_path`` (east, upper)
     - 218
     - 146
   * - ``u_anc_frame`` (west, middle)
     - 225
     - 147
   * - ``u_anc_coef`` (west, upper)
     - 218
     - 147
   * - ``u_stat_a`` (west, above ``u_wave0``)
     - 114
     - 81

The base global route after the tree then had no overflow, where it had had 63 overflowing edges around the east column's middle mouth.

The gap between the columns is the narrowest part of the vertical routing. The first global route of the trial placement overflowed there and over the bottom macro row: the vertical tiles of the gap held 18 to 19 wires against a capacity of 17. Global routing therefore keeps back only 0.45 of the Metal2 tracks, 0.4 of Metal3 and 0.1 of Metal4 and Metal5, in place of 0.65, 0.5 and 0.15.

The south edge carries the sample bus, report bus and time base in the front-end interface block's order, spread evenly, about 10 um apart. The west edge carries APB, scan, clocks and resets in groups below the macro columns. Nothing is placed on the north or east edge.

Standard-cell density by region after detailed placement, before the clock tree and repair. The free area of the middle row still counts the channels under its lowest macros, which now hold the macro pin registers:

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - gap between the macro columns
     - 252,904
     - 77,974
     - 30.8%
   * - row between the waveform macro and the east edge
     - 671,042
     - 294,127
     - 43.8%
   * - south band
     - 1,205,649
     - 529,718
     - 43.9%

The clock tree and repair added 13.1% to the standard-cell area of this placement (0.955 to 1.081 mm2, ``runs/clock_tree.rst``). After the tree and its repair, on the flow of ``5fcffc5``, the densities by region are as follows (``make region-density``, limit 60%):

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - gap between the macro columns
     - 252,904
     - 78,369
     - 31.0%
   * - row between the waveform macro and the east edge
     - 590,379
     - 285,104
     - 48.3%
   * - south band
     - 1,205,649
     - 597,518
     - 49.6%
   * - channels under the six 256x64 macros
     - 47,069 to 50,991 each
     - 14,933 to 24,157 each
     - 31.7 to 47.4%

Here the middle row's free area leaves out the channels, which the script counts as regions of their own.

Power grid
----------

Metal1 rails run under the cell rows, and TopMetal1 stripes run north-south at a 75.6 um pitch as the block's supply pins, joined to the rails by via stacks. Each VSS and VDD pair keeps at least 19 um from the macros' vertical edges (offset 59.2 um from the core's west edge), because the stacks under a stripe beside a macro leave the nets that turn past the macro too narrow a lane. The end stripes then stand 59 um from the core's west edge and 49 um from its east edge. Metal5 stripes 2 um wide run east-west over the cell rows, a VDD and a VSS stripe in every 75.6 um, each centred on a Metal1 rail of its own net. Where a stripe crosses a TopMetal1 stripe of its net, that rail's via stack runs through it and joins the three layers; the other net's rails are a row away, and their stacks keep 2.5 um from the stripe. Each stripe stops 3 um short of a macro. Over the macros, Metal5 straps 10 um apart cross every macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1 stripes. TopMetal2 is left to the chip.

The grid generator builds the rails, the TopMetal1 stripes, the stacks and the macro straps (``flow/pdn.tcl``). Given the Metal5 stripes over the cells as well, it reports the rails near each stripe as an unconnected channel and stops (PDN-0179, "Unable to repair all channels"), whatever the stripes' width and position, so ``flow/pdn_metal5.tcl`` draws them after it, on rails that it finds by query. The two stripes in each 75.6 um take about 12 of its 180 Metal5 tracks. Static drop on the workload at the typical corner, with each TopMetal1 stripe fed at both ends, is 0.237% on VDD and 0.220% on VSS at the ``ane`` level (whole sign-off on the flow of ``5fcffc5``), against the limit of 3% a rail.
