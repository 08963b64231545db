Design review
=============

Each finding below comes from a reading of the architecture plan that had only the requirements and the plan to go on, with the case that fails, the fix that the plan or this project's specification adopted, and the test or run that covers it. Findings DR-1 to DR-10 come from the first such reading and SR-1 to SR-6 from a second one. Findings CR-n come from readings of the same kind of our own later changes to the plan.

Test names are bench runs (``+test=NAME``) of the top-level testbench, and a run record under ``runs/`` is named by its file.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - high
     - A drift of 20 ppm moves the delay by more than a sample within one frame. With only the fractional delay refreshed, every pulse after the crossing is a whole sample early.
     - Both parts of the delay stay live. The tap sets are reloaded every eight cycles with their sample positions, and each path reads the shared chip buffer at its own drifting position.
     - ``+test=drift``
   * - DR-2
     - high
     - An absolute 40-bit time wraps every 17.2 s, so the delay jumps. A negative delay wraps the start count and stops every later window.
     - tau is taken against one of two epoch registers, modulo 2^40 and signed. The delay is clamped to its range and counted, and the truth follows the clamp.
     - ``+test=epoch``
   * - DR-3
     - high
     - Fetching the next anchor before the truth write sends stale sequence numbers and fields in a one-anchor plan, and every report meets the wrong truth.
     - The fetch follows the truth write. Every word that a frame uses travels with it, reports are matched by sequence number, and stale reports are counted.
     - ``+test=workload``, ``+test=plan``
   * - DR-4
     - medium
     - A read-modify-write of the statistics meets an APB read-and-clear or a second report for the same anchor, and a report is lost or counted twice.
     - One tracker operation per report or snapshot, with forwarding between operations on the same anchor. Software reads through a snapshot register.
     - ``+test=stats``
   * - DR-5
     - medium
     - No unit computed the PSDU frame check sequence, so a tag that checks it drops every frame.
     - CRC-16 section in the encoder ahead of the Reed-Solomon encoder.
     - ``+test=workload`` (samples against the model), ``+test=plan`` (the model's CRC-16 of "123456789" against the catalogue value 0x2189, and zero Reed-Solomon syndromes)
   * - DR-6
     - medium
     - A trigger whose window opens after the current window ends is accepted while an earlier frame still waits for its window.
     - A trigger is an overrun while a frame waits, or when its window would open before the last accepted window ends.
     - ``+test=overrun``
   * - DR-7
     - medium
     - A reset during a 64-bit write tears the word, and an asynchronous reset moves a macro pin inside its setup or hold window.
     - 64-bit words are written whole from the APB interface. The reset is applied to every core flip-flop at a clock edge.
     - ``+test=resets``, ``+test=handshake``
   * - DR-8
     - high
     - The drawing packed nearly all logic between the macro columns, at 86 to 102% before the tree and repair.
     - Path synthesizers, encoder and tracker stand in the south band. The plan gives each region's cell area.
     - ``runs/first_placement.rst``: 40.0, 47.6 and 44.6% by region after placement, with the congestion map
   * - DR-9
     - medium
     - About 540 macro input pins need 1 ns of hold at the slow corner, which costs delay cells that the kit update removes.
     - Macros are clocked about 0.75 ns ahead of the register tree, and hold repair stays under 4% of cell area.
     - clock-tree run (not yet run)
   * - DR-10
     - low
     - The south band depth was stated as 450 um, which does not fit a 1.4:1 outline.
     - The band is 527 um deep.
     - ``flow/floorplan.tcl`` and ``scripts/check_floorplan.tcl`` in CI (the band is 575 um with the counted area and one path)
   * - SR-1
     - high
     - The truth was written without the drift between the trigger and the RMARKER, so a 20 ppm anchor is scored 94 time units wrong on every frame.
     - The truth is defined at the RMARKER, with the delay that the direct path has in the refresh epoch of the RMARKER.
     - ``+test=drift``
   * - SR-2
     - high
     - With the payload time equal to the truth, the tag's time differences cancel.
     - The payload carries the nominal RMARKER time without the delay. Only the truth word holds the delay.
     - ``+test=plan`` (t_tx of anchors with different delays)
   * - SR-3
     - high
     - An asynchronous reset clears upstream flip-flops between edges, so a macro pin register can capture a write enable with a half-cleared address.
     - Both resets are sampled by their own clock, and every flip-flop of the domain enters reset at a clock edge.
     - ``+test=handshake`` (write in flight when ``rst_n`` falls at each of 28 offsets, every other word unchanged)
   * - SR-4
     - medium
     - A fetched anchor keeps old coefficients while software moves it between epochs, so the frame combines old coefficients with a new epoch.
     - An APB write to any state word of the fetched anchor repeats the fetch, and the epoch value is read at the trigger.
     - ``+test=epoch``
   * - SR-5
     - medium
     - With drift, a window's last tap moves into the next word after the next trigger has been accepted.
     - The window length is fixed once the delays are known, with 32 samples for drift, and is used for the overrun rule and the swap.
     - ``+test=overrun``, ``+test=drift``
   * - SR-6
     - medium
     - An APB read that meets a core reset can return cleared data without an error.
     - The core holds read data in a register without reset that changes only for a new request, and an access acknowledged before the reset is seen completes with that data.
     - ``+test=handshake`` (read meeting ``rst_n`` at each offset: right data or ``pslverr``)
   * - CR-1
     - high
     - The data part used the 2-chip bursts of the 16 MHz mean PRF, while the preamble offered the 64 MHz codes, so a tag in BPRF mode could not decode any header.
     - The data part follows BPRF at 6.81 Mb/s: 8-chip bursts, hop position from one scrambler bit.
     - ``+test=workload`` (samples against the model)
   * - CR-2
     - high
     - The PHY header announced 850 kb/s, and its preamble-duration field did not follow the standard's code.
     - R1 R0 = 10, and the preamble length is limited to 16 or 64 symbols, coded 00 and 01 as the standard does.
     - ``+test=workload``
   * - CR-3
     - medium
     - The latency table counted 20 stages including the port register, which lands the first word at k + 19 while the interface says k + 20.
     - The table gives the edge of each stage, from k to k + 20, with a clamp and window-length stage at k + 8.
     - ``+test=workload`` (latency figure)
   * - CR-4
     - medium
     - An APB write to the issued anchor could repeat its fetch while the frame still used its words, or a repeated fetch could meet the next anchor's fetch.
     - The issued frame keeps its own copy. Only writes to the anchor being fetched for the next frame repeat the fetch, and a FIRST_ANCHOR write restarts the plan.
     - ``+test=epoch``
   * - CR-5
     - medium
     - The outcome of code table, channel and epoch writes during a frame was not given.
     - The frame takes channel, epoch and code length at issue. A code slot in use must not be written, and the interface says so.
     - not tested (a software rule)
   * - CR-6
     - medium
     - The changed plan carried no floorplan, macro clock advance or tie-offs, and pin registers that drive macro inputs directly need hold delay.
     - The plan restates the macro clock advance and tie-offs, and the floorplan section gives the counted areas.
     - clock-tree run (not yet run); placement run record
   * - CR-7
     - medium
     - Statistics forwarding covered only the next cycle, but the read-modify-write spans several cycles.
     - Every operation whose read comes before an earlier operation's write on the same anchor takes the forwarded result.
     - ``+test=stats``
   * - CR-8
     - medium
     - The stale boundary had no stated cycle, so the revisit rule had no reference.
     - The truth word is written within 80 cycles of the trigger, and the revisit rule counts from the trigger.
     - ``+test=plan``
   * - CR-9
     - medium
     - With a synchronous reset in the data logic, flip-flops behind a closed clock gate would not clear.
     - The synchronized reset drives the asynchronous clear pins.
     - ``+test=resets``
   * - CR-10
     - low
     - A starved APB access on the truth memory could outlast the minimum presetn length and hand old read data to a new access.
     - APB ranks above the tracker on the truth memory, and presetn lasts at least 8 pclk and 20 clk periods.
     - ``+test=resets``
   * - CR-11
     - low
     - The code configuration reset to a length of 0, outside its range.
     - Reset value 127 with L = 4, and a length of 0 counts as 1.
     - ``+test=config``
   * - CR-12
     - low
     - The truth wording promised the delay at the RMARKER, while the formula takes the refresh epoch from the undrifted position.
     - The wording now names the refresh epoch computed from A0. The difference is at most eight cycles of drift, about 1.6 time units at the largest drift.
     - ``+test=drift``
   * - CR-13
     - high
     - The middle row's density counts the soft-blocked channels under the lowest macros as free. On the 594,320 um2 that the placer may use, its cells are at 53.6% after placement and reach 61.6 to 64.3% with the tree and repair.
     - The pin and read-data registers of each wrapper now stand in the channel under their macro. After the tree and repair the middle row is at 49.6% of its placeable area, and the fullest channel at 51.2%.
     - ``scripts/region_density.tcl``, ``runs/clock_tree.rst``
   * - CR-14
     - high
     - A back-to-back frame's four first tap-set reads can fall in the cycles of the old frame's last refresh when the window length is 1, 2 or 3 modulo 8.
     - The paths schedule refresh reads in any four free cycles of the eight and never skip one. A bench run sweeps the window length over every residue modulo 8, abutting and spaced, with drift, and passes sample by sample.
     - ``+test=workload``, ``+test=overrun``, ``+test=window``
   * - CR-15
     - medium
     - One path departs from the requirements' planned two paths, removes the reflection, and is still 74% over the cell estimate.
     - Kept. The path count is set by the count nearest the estimate, which is one; the deviation and its causes are in the cell count record.
     - ``runs/cell_counts.rst``
   * - CR-16
     - medium
     - A macro clock advance of 0.75 ns leaves about 0.1 ns of input hold before OCV at the slow corner and almost nothing at the fast corner.
     - The clock-tree hook aims at no more than 1.1 ns at the slow corner, and reports the lead and macro-input hold at both corners. Leads of 0.87 to 0.98 ns were reached, and the routed database still misses macro-input hold (CR-23).
     - ``runs/clock_tree.rst``, ``runs/route.rst``
   * - CR-17
     - medium
     - The latency table has no spare edge, and every failing setup path is in the second multiply.
     - The second multiply now uses four 10-bit slices of tau with a five-term sum, in the same stages. None of the worst paths after placement, the tree or routing lies in the polynomial.
     - ``runs/global_route.rst``, ``runs/route.rst``
   * - CR-18
     - medium
     - Delay cells in the frozen hold repair turn into about 2.4 times their area in buffers after the kit update, so more than about 3.4% of frozen hold-cell area cannot meet 8% at the ECO level.
     - Delay cells are excluded for the whole flow, and hold is repaired with buffers. Hold buffers are 2.62% of standard-cell area on the repaired routed database (limit 4%) and 2.62% after the ECO (limit 8%, ``make eco-check``); the ECO added three hold buffers and no delay cell.
     - ``scripts/hold_share.py``, ``runs/clock_tree.rst``
   * - CR-19
     - low
     - With the channels soft-blocked, read-data registers land far from the macro outputs, over the pins' 0.064 pF limit.
     - Same change as CR-13. The read-data registers stand 30 um below the macro outputs. No macro output pin is among the 134 slew and capacitance misses that a trial of the routed repair read on signoff's extraction of the routed database. The read-data registers' own outputs are, on the wires to their consumers; sizing them up in that trial left a detailed route that did not converge (``runs/route_repair.rst``). The electrical passes now buffer those wires, and on the flow of ``5fcffc5`` sign-off finds no slew or capacitance miss at either level; the worst macro output is ``u_wave0/u_macro/A_DOUT[4]`` at 40.8 fF on 64 fF at slow (``runs/signoff_metal5.rst``).
     - signoff ``electrical``
   * - CR-20
     - low
     - The core grid is the platform's stripe pitch, and the supply's entry points for the IR analysis are not stated. Fed at one end of a TopMetal1 stripe, a column at 60 mW/mm2 would drop 39 mV, over 3%.
     - The IR analysis feeds every TopMetal1 stripe at both ends (``signoff/ane_power.toml``, generated by ``scripts/ir_sources.tcl``) and passes on the routed database. Stripe width and pitch are unchanged.
     - signoff ``ir`` (``runs/route.rst``)
   * - CR-21
     - low
     - West pins placed beside the waveform macro would sit where it blocks Metal1 to Metal4.
     - The 107 west pins stand between 23.8 and 578.1 um, below the waveform macro (from 590.3 um). The floorplan check fails a west pin beside any macro on the west edge, and fails a copy of the placed database with ``clk`` moved up beside the waveform macro.
     - ``scripts/check_floorplan.tcl``, ``tests/floorplan`` (``make floorplan-test``, in CI)
   * - CR-22
     - low
     - Several sentences still described two paths and eight macros.
     - Reworded for one path and seven macros.
     - this table's text
   * - CR-23
     - high
     - The macro clock lead is tuned at the slow corner against the mean register arrival only. On-chip variation on the unshared parts of the macro branch and the register tree can cut a 1.1 ns lead to about 0.86 ns, and the upper bound that the read-data registers' hold sets is not derived.
     - The clock-tree hook reports each macro's lead and its input hold slack at both corners, and hold repair at both corners closes what the lead leaves. Sign-off times the macro inputs and the read-data registers at every corner with extracted parasitics. The first routed run still misses hold at the macro data inputs by up to 0.363 ns, so the item stays open until the routed database is repaired.
     - ``runs/clock_tree.rst``, ``runs/route.rst``, signoff ``slack``
   * - CR-24
     - high
     - The middle row's free area counts the channels, which are closed to the placer, so its placeable density is about 53.8% before the tree and could pass 60% after repair.
     - The macro pin registers now stand in the channels, and the region check counts each channel as a region of its own. After the tree and repair the middle row is at 49.6% of its placeable area.
     - ``scripts/region_density.tcl`` (``make region-density``), ``runs/clock_tree.rst``
   * - CR-25
     - medium
     - Lower global-routing adjustments hide the overflow in the gap rather than remove the demand, and apply to the whole block.
     - The main cause was found and removed instead: scan chains stitched column by column and pin registers far from their macros. The lower adjustments stay. Detailed routing ended with no violation, and signoff's routing check passes.
     - ``runs/global_route.rst``, ``runs/route.rst``, signoff ``routing``
   * - CR-26
     - medium
     - If the code table's word gates sat behind an encoder section gate, an APB write while the encoder is idle would be lost.
     - Each word has its own clock gate on the ungated core clock, open in reset (``ane_enc_code``).
     - ``+test=config`` (all words read back after reset and after writes)
   * - CR-27
     - medium
     - The APB data now reach the code table across the die, and a constraint written by name in the register bank could leave these paths unbounded.
     - The table is written from the core-side command registers, inside the ``clk`` domain, so no new crossing exists. The crossing search lists only the handshake, its held fields and the resets.
     - signoff ``crossings``
   * - CR-28
     - low
     - A 64-bit access at a code-table address would need two words in one edge.
     - None needed. Every APB access is 32 bits wide, and only the anchor memories and the epoch registers are 64-bit words, staged in halves. The code table is a set of 32-bit registers.
     - ``+test=config``
   * - CR-29
     - medium
     - Hold repair with buffers only may cost more area than planned, and the share is not measured.
     - The hold-share script measures the repair's area on the database after the tree.
     - ``scripts/hold_share.py``, ``runs/clock_tree.rst``
   * - CR-30
     - medium
     - Every NAND4, NOR4 and MUX4 of the frozen design must be replaced at the ECO level, within the 15% changed-instance allowance.
     - The placed netlist holds none of these cells, since synthesis with the area script does not pick them. The ECO script still replaces any that appear, and the frozen-share script counts the changed instances.
     - ``scripts/frozen_share.py`` at the ECO level
   * - CR-31
     - medium
     - The 12% higher wire capacitance of the kit update slows the macro branch and the register tree differently, so the macro lead moves.
     - ``make macro-lead`` reads each macro's lead on the extracted wires of both whole sign-off runs, at the slow and the fast corner. The update moved the mean register arrival later by 0.060 ns at the slow corner and 0.021 ns at the fast one, and the leads from 0.389 to 1.197 ns to 0.341 to 1.217 ns (slow) and from 0.168 to 0.603 ns to 0.138 to 0.610 ns (fast). The ECO level meets hold at every corner at sign-off (+0.028 ns at the typical corner is its least), so the shift is taken as it stands (``runs/signoff_eco.rst``).
     - ``make macro-lead``, signoff ``slack`` at the ``ane_eco`` level
   * - CR-32
     - low
     - The mean register arrival for the port budgets is computed once, for one corner and mode.
     - The constraints use the sign-off procedure for the mean arrival, which sets the reference at every corner, and they are sourced again after the tree.
     - signoff ``sdc`` and ``clocks``
   * - CR-33
     - low
     - Pin registers moved after global placement could leave the scan order linking them to distant flip-flops.
     - The move runs in the same hook just before the chains are stitched, so the chains see the final positions.
     - ``scripts/scan_shift.py`` on the placed and routed databases (both pass); hold on the channel scan links still misses by up to 0.278 ns at the fast corner (``runs/route.rst``)
   * - CR-34
     - low
     - The channels' density is not measured although macro-pin cells, leaf buffers, diodes and hold buffers all land there.
     - The region check gives each channel its own row. After the tree and repair the fullest channel, under ``u_stat_b``, is at 51.2%.
     - ``scripts/region_density.tcl`` (``make region-density``), ``runs/clock_tree.rst``
   * - CR-35
     - high
     - Placement estimates read the long nets from the register bank to the six channels at half to two thirds of their extracted load, because they detour round the macro rows. The tree's repair left 165 capacitance and 464 slew misses and -3.676 ns of setup at sign-off.
     - The flow repairs again after global routing, on its parasitics, with 20% slew and capacitance margins and a 0.2 ns setup margin. A routed-repair stage then reads signoff's extraction of the routed database, sizes cells for setup and adds hold buffers. Setup and hold now pass at sign-off. A trial that sized the drivers of the remaining slew and capacitance misses did not finish detailed routing (``runs/route_repair.rst``); the two electrical passes that buffer them instead leave none at either level on the flow of ``5fcffc5`` (``runs/signoff_metal5.rst``).
     - signoff ``slack`` and ``electrical``, ``runs/route_repair.rst``
   * - CR-36
     - low
     - The flow timed setup from the scan enable and the test mode at the core period, although sign-off holds both constant in each mode. Those paths read -5.8 ns and drew the repair onto the scan enable's tree.
     - The flow alone gets a setup false path from both ports (``flow/grt_pre.tcl``, ``flow/eco/eco.tcl``), with its reason. The sign-off constraints are unchanged, and hold on the shift paths is still repaired in the flow.
     - signoff ``sdc`` and ``exceptions``, ``runs/route_repair.rst``
   * - CR-37
     - medium
     - In shift mode the reset ports carried a 10 ns core port budget and then met the 9.615 ns crossing bound into the other domain's reset synchronizer, which no layout can meet (-4.007 ns).
     - Both reset ports take the functional bound on the wire to the first synchronizer stage in shift mode too.
     - signoff ``slack`` (shift)
   * - CR-38
     - low
     - The rtl check's random runs read the RTL flat through an optimiser that merges the address registers of ``u_stat_a`` and ``u_stat_b``, which the RTL and the netlist keep apart. A random start then sets the netlist's second copy apart in cycle 0.
     - Listed as a tool limit in ``signoff/pending``. A proof on the final netlist shows that both copies share the clock and the next-state function and drive only their own macro's address pins.
     - ``tests/twins`` (``make twins``), with its bad-input cases
   * - CR-39
     - medium
     - On extracted wires the macro clock lead spreads from 0.39 to 1.20 ns over the seven macros, against 0.87 to 0.98 ns on placement estimates, because the branch's leaf wires differ in length.
     - The cause is the trunk-to-leaf wires of the macro branch, which placement estimates read 10 to 25 times faster than extraction (``u_stat_b``: 0.016 ns estimated, 0.412 ns extracted). Each electrical pass now sets the leads again on signoff's extraction: it removes delay stages from the pin end of a macro that leads by less than 0.95 ns and adds stages to one that leads by more than 1.1 ns (``flow/eco/macro_lead.tcl``). On the moved-grid base database the first pass took the leads from 0.21 to 1.21 ns to 0.99 to 1.09 ns at slow, on the new wires' estimates, and inserted 185 hold buffers, against 338 in the pass on the old grid, which had no such step. On the database after both passes of ``5fcffc5``, with signoff's extraction, every lead lies between 1.012 and 1.088 ns at slow and between 0.399 and 0.538 ns at fast (``runs/clock_tree.rst``).
     - ``scripts/macro_lead.tcl`` (``make macro-lead``), ``flow/eco/macro_lead.tcl``, signoff ``slack``
   * - CR-40
     - low
     - The tree builder fed two register clock pins in the channel under ``u_stat_b`` straight from a level-five buffer over a long wire, so their slew reached 187 to 207 ps at the typical corner.
     - The routed repair adds a leaf buffer for every register clock pin whose slew passes 0.16 ns at the slow corner.
     - signoff ``clocks``
   * - CR-41
     - medium
     - The ECO level proved its netlist against the frozen synthesis, which holds ``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and ``sg13g2_nor4_2``. The update's Liberty lacks them, so sign-off could map neither that netlist (size) nor prove against it (equiv).
     - The frozen RTL is synthesised again on the updated platform (``flow/eco.mk``), with the same script and settings, and the ECO level names that netlist. It holds no banned cell, and the ECO netlist is proved equal to it.
     - signoff ``size`` and ``equiv`` at the ``ane_eco`` level
   * - CR-42
     - high
     - Sign-off applies its corner spread (1.12 and 0.88 times the capacitance) only to rules that carry the kit's file name. The ECO level named the update's copy ``rcx_patterns.rules``, so its slow and fast corners read the nominal update and the ECO repair met setup by +0.067 ns on those; with the spread, the same database reads -0.543 ns.
     - The level's corners name the update's copy of ``IHP_rcx_patterns.rules`` (both copies are scaled alike), so the spread lies on top of the update as at the ``ane`` level, and the ECO's start extraction, which depends on the level's configuration, is made with it.
     - signoff ``corners`` (its note on the spread) and ``slack`` at the ``ane_eco`` level
   * - CR-43
     - high
     - The slew and capacitance misses that the routed repair left are long wires whose global-route estimate does not hold the detour that detailed routing takes round the macro columns: the write-data net ``truth_wdata[60]`` reads 70 fF estimated and 468 fF extracted, and the 93 nets over a limit a median 1.67 times their estimate. No margin of the repair after global routing reaches them without loading the rest of the design.
     - Two further routed repairs on signoff's extraction (``make electrical``) give each such net a drive buffer, at the mouth of the macro channel that holds its loads or beside its driver, so that no wire segment is left over its driver's limit; the columns stay flush with the core edges, as the plan sets them.
     - ``scripts/grt_calibrate.tcl`` and ``scripts/grt_calibrate.py`` (``make grt-calibrate``), signoff ``electrical`` and ``slack``, ``runs/route_repair.rst``
   * - CR-44
     - medium
     - A buffer instance that carries the name of the net it drives shares one SPEF name with that net, and signoff then counts the net as without parasitics (93 nets in the first buffer trial).
     - The electrical step names each buffer ``ane_drive_<n>_buf`` and its net ``ane_drive_<n>``, with the first free index. The same database with only the instances renamed passes signoff's parasitics check.
     - signoff ``parasitics`` on the renamed trial and on each electrical pass, ``runs/route_repair.rst``
   * - CR-45
     - high
     - The plan sets Metal5 stripes east-west over the cell rows. Given them, the grid generator reports the rails near each stripe as an unconnected channel and stops (PDN-0179) at every width and position tried, so the routed databases up to ``fca6a7c`` had Metal5 over the macros only, and signoff's grid check, which judges connection and not layers, passed them.
     - The grid generator builds the rails, TopMetal1 stripes, stacks and macro straps, and ``flow/pdn_metal5.tcl`` then draws a Metal5 stripe on a rail of its own net every half pitch, where the rail's stacks join it to TopMetal1. A check of our own holds the layers.
     - ``scripts/grid_layers.py`` with ``tests/grid/run.sh`` (``make grid-layers`` in CI, ``make grid-layers-final``), its two bad copies, ``runs/power_grid.rst``
   * - CR-46
     - medium
     - The update's 12% on Metal1 to Metal5 takes a frozen database that just meets Liberty's limits over them, and the reroute of a routed repair moves a neighbour's wire by up to 15%, so the ECO had to buffer 27 and then 35 nets, and the ane level kept 2 capacitance misses after its closing pass.
     - Both electrical passes of the ane level judge each wire 15% heavier than extracted. The ECO rounds repair setup to 0.15 ns, since the closing round's reroute cost up to 0.08 ns against its start extraction. On the flow of ``5fcffc5`` the ECO found no slew or capacitance miss in its first round and 5 in its closing round, and sign-off of ``ane_eco`` finds none (worst 285.1 fF on 300 at slow) with setup +0.059 ns.
     - signoff ``electrical`` and ``slack`` at both levels, ``runs/signoff_eco.rst``, ``runs/signoff_metal5.rst``
   * - CR-47
     - high
     - The first electrical pass of the Metal5 flow adds 514 cells and reroutes 984 nets, and its detailed route stalls at the south-west corner of ``u_stat_b``, where the nets into the east channel turn north between the macro's outline and the via stacks of a VSS stripe on TopMetal1 1.7 um from it. Spreading the mouth buffers, placing them halfway to their loads, rerouting the nets in violation and routing every net again from its guide each left 69 to 145 violations in that corner; a Metal2 and Metal4 blockage of the macro outlines changed no global route.
     - The TopMetal1 stripe pairs now keep at least 19.46 um from the macros' vertical edges. On the base database rebuilt on that grid the first pass still left 63 of 107 violations in the corner after iteration 3, so the stripe was not the cause. The base global route already overflows at the channel mouths (64 edges in its report, all there), and the pass adds 40 of its 182 drive buffers at those mouths. Its incremental global route then took the wires of 654 nets that no edit had reached, at the mouths and in the corner; with the overflow allowed it kept them, but the new nets crossed ``u_stat_b`` on Metal4 and left over 1,000 violations. Repeaters into and out of the channels placed with the design, inside the mouths or in the gap before them, raised the base global route's overflow there from 46 to 116 and 117 edges, so they were taken out again. The overflow came from buffer trees that mixed channel registers with outside cells: at the east column's middle mouth 64 nets of the scan enable's tree and 25 of the truth memory's enable crossed beside the 128 bus bits. Each tree's loads in a channel between stacked macros now get a buffer of their own there (``flow/channel_fanout.tcl``, ``5fcffc5``), which took the nets crossing the four upper mouths from 218 to 232 down to 145 to 147 and the base global route from 63 overflowing edges to none. On that base both passes converged in detailed routing (0 violations after iteration 4 each, 261 and 42 nets rerouted), and sign-off of their database finds no setup, hold, slew or capacitance miss (``runs/signoff_metal5.rst``).
     - ``make grid-layers``, ``scripts/channel_nets.tcl``, ``make electrical``, signoff ``routing``, ``slack`` and ``electrical``, ``runs/power_grid.rst``
   * - CR-48
     - medium
     - The register tree's insertion delay is set by its largest gated group: 737 registers 1.7 to 2.0 ns below the path's data gate. The tree builder pads every other branch to it, with nine ``sg13g2_buf_16`` in series ahead of the ungated tree, so ``clk`` arrives at 2.73 to 4.04 ns at slow, a skew of 1.31 ns.
     - Gates with more than 192 registers are cloned before the tree, one copy per k-means cluster of up to 96 registers at the cluster's centre (``flow/cts_pre.tcl``). On the same placement and placement estimates after the tree and its repair, the registers' arrival at slow went from 2.846 to 3.584 ns (mean 3.259) to 2.609 to 3.162 ns (mean 2.919), and the hold buffers from 2,958 to 1,770. On the database after both passes of ``5fcffc5``, with signoff's extraction, ``clk`` arrives at 2.390 to 3.164 ns at slow (mean 2.670 ns, skew 0.773 ns) and 1.051 to 1.537 ns at fast (skew 0.487 ns), against 2.728 to 4.042 ns (skew 1.314 ns) and 1.210 to 1.998 ns before (``runs/clock_tree.rst``).
     - ``scripts/clock_report.tcl`` (``make clock-report``, ``make clock-report-test``), ``runs/clock_tree.rst``
   * - CR-49
     - medium
     - Sign-off holds the registers on port paths within 0.5 ns of their clock's mean arrival. At the ``ane`` level the read-data registers in the channel under ``u_stat_b``, at the far end of the tree, stand 0.470 ns after the mean at slow, and the kit update's 12% on the wire capacitance takes them to 0.515 ns at the ECO level, where the clock tree must stay as frozen.
     - Closed. The cause was a level-5 buffer of the register tree that the tree builder had set above ``u_stat_b``, 144 um from its driver and all seven of its leaves in the channel below, so the branch crossed the macro twice. Each routed repair now moves a clock buffer that stands more than 100 um outside the box of its driver's and loads' pins into that box (``ANE_ECO_CLOCK_DETOUR``); five buffers moved. The plan keeps the port registers within 0.40 ns of the mean at ``ane``, twice the update's 0.045 ns on the old branch. The whole sign-off runs with the scripts of ``b23a3a0`` read 0.247 ns at slow, 0.167 ns at typical and 0.116 ns at fast at ``ane``, and 0.249, 0.171 and 0.118 ns at ``ane_eco``, where the clocks check passes; the item left ``signoff/pending``.
     - signoff ``clocks`` at both levels, ``runs/clock_tree.rst`` (Clock buffers moved out of the macro detours), ``runs/signoff_metal5.rst``, ``runs/signoff_clock_move.rst``
   * - CR-50
     - high
     - Both resets low and ``presetn`` released first, with an access at the APB side's first edge out of reset and ``rst_n`` rising 0 to 27 ns after that edge. ``ane_apb`` raised ``req`` while its ``rst_n`` synchronizer still held its reset value, then refused the write with ``pslverr`` two edges later. The core had left reset meanwhile, went from RELEASE to IDLE on the reset value of its ``req`` synchronizer, performed the write and raised ``ack``, and the next access completed on that acknowledge with the write's data.
     - ``ane_apb`` holds an access that comes before its synchronizers hold real samples with ``pready`` low, then sends or refuses it, so no request goes to a core whose reset state is unknown. ``ane_regs`` leaves RELEASE only on a real sample of ``req`` low, from the third edge after its reset ends (``d8df496``).
     - ``+test=handshake`` (``rst_n`` released every 3 ns from 45 ns before to 42 ns after the edge that samples the write, 15 of 30 offsets refused, failing on the RTL before the change), ``make handshake-probe`` (release group: 14,340 cases at four ``pclk`` periods and phases, 0 failed, 73 failed on the unmended copy)
   * - CR-51
     - medium
     - ``pready`` is high and ``pslverr`` low while the APB side is in reset, so an access whose setup phase is sampled at or before the edge at which the APB side leaves reset ends without ``pslverr``, has no effect, and a read returns zero.
     - Kept, since the specification requires ``pready`` high and ``pslverr`` low during the APB reset. The reset table says that such an access has no effect. A master reset by ``presetn`` must start its first access after the APB side leaves reset.
     - ``+test=resets`` (``pready`` and ``pslverr`` during the APB reset); the handshake probe counts such accesses as in reset
   * - CR-52
     - high
     - ``pclk`` stopped while ``rst_n`` pulses, restarted 1 to 28 ns after ``rst_n`` rises. The APB side never saw the core in reset, sends the first access at once, and the core, whose first real sample of ``req`` is high, waits in RELEASE for it to fall, so the access never completes. Before ``d8df496`` the same case was served, but a restart up to 40 ns before the rise performed a write that the APB side refused.
     - Open. No rule at the core can tell a new request from one that a restarted APB side will still refuse. The interface note's minimum lengths count edges of running clocks, and ``pclk`` may stop between accesses but not while a reset is low.
     - ``make handshake-stopped`` (404 restarts from 40 ns before to 60 ns after the rise at four ``pclk`` periods) fails: 101 accesses never complete, all with the restart after the rise. It is a listed miss, outside CI.
   * - CR-53
     - medium
     - The ``presetn`` minimum holds only if the core ends an abandoned access before the APB side's first real sample of ``ack``. With the old 12-cycle memory wait the core could raise ``ack`` of a request it took just before ``req`` fell about 250 ns after ``presetn`` fell.
     - The memory wait is at most 8 cycles (the waveform fill and the refresh that follows it), so the core ends such an access within 15 cycles after ``req`` falls, about 195 ns after ``presetn`` falls, before the APB side leaves reset at 225 ns or later. The interface note gives the 8 cycles.
     - ``make handshake-probe`` (pulse group: ``presetn`` pulses of the minimum length starting every eighth of a ``pclk`` period over 12 periods of five kinds of access, 0 failed)
   * - CR-54
     - medium
     - The plan did not say that ``ane_apb`` raises ``req`` only when a real sample shows ``ack`` low, and without it the previous access's acknowledge completes the next one.
     - The plan says so. The request payload is loaded when the access is decided and the core works from its own copy taken at capture.
     - ``+test=handshake``, ``make handshake-probe`` (14 back-to-back accesses after each release)
   * - CR-55
     - medium
     - "The third edge" had no reference edge, and counting from the wrong one would act on a synchronizer's reset value.
     - The plan and the interface note count from the edge at which the domain leaves reset, the second edge after its reset port rises.
     - ``make handshake-probe`` (release group, first setup phase at the first, second and fifth edge out of reset)
   * - CR-56
     - low
     - "Refused" named both an access never sent (no effect) and one cut off in flight by a core reset (may have taken effect), and the core side of the reset table let only truth and statistics writes in flight take place.
     - The plan and note say cut off for the second, and the core side now names an APB write in flight too.
     - ``+test=handshake`` (core reset across a write and a read at 28 offsets each), ``make handshake-probe`` (pulse group)
   * - CR-57
     - low
     - The staged and held halves of 64-bit words have no reset, so a high-half read after a core reset returns the half held before it, and a tester cannot tell whether that or ``pslverr`` is meant.
     - The interface note says that a core reset keeps the staged and held halves.
     - ``make handshake-probe`` (halves group)
   * - CR-58
     - low
     - The outcome of an access near a ``rst_n`` edge depended on internal sample times.
     - The interface note gives the window at the ports: within three ``pclk`` edges after ``rst_n`` falls an access may be sent and then cut off, and within three edges after it rises it may still be refused.
     - ``make handshake-probe`` (pulse group, ``rst_n`` pulses starting every eighth of a ``pclk`` period)
   * - CR-59
     - low
     - The core's first real sample of ``req`` after its reset must come before the APB side's first request, which needs four ``clk`` periods to be shorter than two ``pclk`` periods.
     - The interface note states it, and it holds for any ``pclk`` up to 40 MHz (38.5 ns against 50 ns or more).
     - ``make handshake-probe`` (release group at ``pclk`` periods of 25, 30, 40 and 100 ns)
