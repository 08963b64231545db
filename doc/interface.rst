Interface of the anchor network emulator core
=============================================

The core ``ane_top`` turns slot triggers from the system timer into IEEE 802.15.4z HRP frames of up to 256 virtual anchors and delivers them as six 8-bit I/Q samples per core cycle. It scores the tag's receive-timestamp reports against the transmit truth of each frame. Software configures it over APB. This note gives everything that is seen at the ports and registers, in enough detail to build a reference model from it.

Clocks and units
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core clock ``clk``
     - 104 MHz (9.615 ns), six samples a cycle
   * - APB clock ``pclk``
     - up to 40 MHz (25 ns), asynchronous to ``clk``, and may stop between accesses but not while a reset is low
   * - Sample rate
     - 624 MS/s
   * - Chip rate
     - 499.2 MHz, one chip every 1.25 samples
   * - Time unit (``sys_time``, reports, truth)
     - 1/(128 x 499.2 MHz), about 15.65 ps
   * - Delay step
     - 1/128 sample, about 12.52 ps, or 0.8 time units
   * - One sample
     - 102.4 time units
   * - One core cycle
     - 614.4 time units

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``sys_time``
     - in
     - 40
     - ``clk``
     - system time in time units, sampled every cycle
   * - ``sys_slot``
     - in
     - 1
     - ``clk``
     - slot trigger, one cycle high per trigger
   * - ``smp_valid``
     - out
     - 1
     - ``clk``
     - sample word lies inside a frame window
   * - ``smp_sof``
     - out
     - 1
     - ``clk``
     - first word of a window
   * - ``smp_i``, ``smp_q``
     - out
     - 48 each
     - ``clk``
     - six samples, lane k in bits 8k+7:8k, lane 0 first in time, two's complement
   * - ``rpt_valid``
     - in
     - 1
     - ``clk``
     - report word valid
   * - ``rpt_data``
     - in
     - 64
     - ``clk``
     - receive-timestamp report
   * - ``rpt_ready``
     - out
     - 1
     - ``clk``
     - report accepted when high together with ``rpt_valid``
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``pwdata``, ``prdata``
     - in, out
     - 32 each
     - ``pclk``
     - APB data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains

Port timing in ``func`` is budgeted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the core
   * - ``smp_*``, ``rpt_ready``
     - output delay 3.9 ns
   * - ``rpt_valid``, ``rpt_data``
     - input delay 4.8 ns
   * - ``sys_time``, ``sys_slot``
     - input delay 5.3 ns
   * - APB inputs
     - input delay 12.5 ns to ``pclk``
   * - APB outputs
     - output delay 11 ns to ``pclk``
   * - scan ports, and every port in ``shift``
     - 25% of the period

Every input and output of the ``clk`` domain goes through a port register in the core, so the budgets hold for any frame.

Resets
------

``rst_n`` and ``presetn`` are sampled by their own clocks through two flip-flops. Each domain enters reset at the second edge of its clock after the port falls and leaves it at the second edge after the port rises. The synchronized reset drives the asynchronous clear pins of the domain's flip-flops, so every flip-flop changes state at a clock edge, a closed clock gate does not keep a flip-flop out of reset, and no SRAM pin moves between edges. In ``test_mode`` the ports reset the domains directly.

Minimum lengths count edges of running clocks, so ``pclk`` must run while either reset is low:

* ``rst_n`` must stay low for at least 4 ``pclk`` periods and 8 ``clk`` periods (100 ns at the nominal clocks). This covers two ``clk`` edges to enter reset, one cycle in reset for every pipeline stage, and the two ``pclk`` edges that the APB side needs to see the core in reset.
* ``presetn`` must stay low for at least 8 ``pclk`` periods and 20 ``clk`` periods (200 ns). The core side finishes any access in flight and sees the request line low before the APB side leaves reset. An APB access waits at most 8 ``clk`` cycles for its memory, since the longest run of reads that rank above it is the waveform fill with the refresh that follows it.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``clk``) side
     - APB (``pclk``) side
   * - ``rst_n`` low
     - Every register, counter, window and report operation is cleared. ``smp_valid``, ``smp_sof``, ``smp_i``, ``smp_q`` and ``rpt_ready`` are low from the second ``clk`` edge on and stay low until one cycle after reset ends. SRAM contents are kept, except that a truth, statistics or APB write in flight may or may not take place, and a statistics clear that reset cuts leaves some anchors cleared and others not.
     - Accesses started while the APB side sees the core in reset complete at once with ``pslverr`` and no effect. An access in flight when ``rst_n`` falls ends with ``pslverr`` unless its acknowledge was seen first. It may or may not have taken effect, and a 64-bit word is never torn. The APB side sees ``rst_n`` two or three ``pclk`` edges late, so an access whose setup phase is sampled within three edges after ``rst_n`` falls may be sent and then cut off, and one within three edges after it rises may still be refused. The staged and held halves of 64-bit words are kept.
   * - ``presetn`` low
     - Continues. A request in flight is completed or discarded whole, because address and data are held in registers that the reset does not clear.
     - ``pready`` is high and ``pslverr`` low during reset, so an access whose setup phase is sampled at or before the edge at which the APB side leaves reset ends without ``pslverr`` and has no effect. The APB side has sampled ``rst_n`` from the third ``pclk`` edge after its reset ends. An access whose setup phase is sampled at the first or second of those edges is held with ``pready`` low, which adds at most two wait states, and then proceeds, or ends with ``pslverr`` and no effect if ``rst_n`` was low. The staged low half of a 64-bit write and the held high half of a 64-bit read become undefined.

After ``rst_n`` rises, the core side takes no APB request until it has seen the request line low. Its first sample of the line comes within four ``clk`` periods after the rise, and the APB side raises no request earlier than two ``pclk`` periods after it, so this holds for any ``pclk`` up to 40 MHz. ``rpt_ready`` rises one cycle after the core leaves reset. A trigger or report in the first cycle after reset ends is handled normally.

Sample bus
----------

A slot trigger (``sys_slot`` high at a ``clk`` edge) starts one frame of the next anchor of the slot plan. Let the trigger be sampled at edge k. The word with ``smp_sof`` high is launched at edge k + 20, so the trigger-to-sample latency is exactly 20 cycles for every frame. The window then lasts ``len`` words (see Sample values) with ``smp_valid`` high. Back-to-back windows follow with no gap, and ``smp_valid`` stays high across them. Outside every window, ``smp_valid``, ``smp_sof``, ``smp_i`` and ``smp_q`` are zero.

A trigger is accepted when ``CTRL.enable`` is set and none of the following holds. Otherwise it is an overrun: it is counted in ``OVERRUN_COUNT`` and dropped.

* a frame is already waiting for its window (its trigger was accepted less than 20 cycles ago);
* its window would open before the last accepted window ends (k + 20 is earlier than that window's last word plus one);
* the next anchor's state is not ready, because its fetch has not finished (``STATUS.next_ready`` low).

Triggers while ``CTRL.enable`` is clear are ignored and not counted. Clearing ``enable`` lets an open or waiting window finish.

Slot plan and anchor state
--------------------------

The slot plan is a linked list through the frame-field words. ``FIRST_ANCHOR`` names the first anchor. When a frame of anchor a is issued, the next anchor is ``FIRST_ANCHOR`` if a's last flag is set, and a's next field otherwise. The scheduler writes the issued frame's truth word within 80 cycles of its trigger and then fetches the next anchor's four state words into its next-state registers, so a one-anchor plan reads its own new sequence number. The issued frame keeps the copy of its words that it took at issue.

From the start of a fetch until the anchor's frame is issued, an APB write to any of the four state words of that anchor repeats the fetch, so the frame uses the words in force at the end of the last fetch. A write of ``FIRST_ANCHOR``, or a write that changes ``CTRL.enable`` from 0 to 1, restarts the plan: the next frame is ``FIRST_ANCHOR``'s, and its state is fetched at once, or right after the truth write if one is pending. A trigger in the same cycle as a restart or as such a write is an overrun. ``STATUS.next_ready`` rises at most 8 cycles after a fetch starts.

The epoch registers are read at the trigger, so an anchor uses the epoch value in force at its trigger with the coefficients in force at the end of its fetch. An epoch write committed in the trigger's cycle may or may not be seen by that frame.

Anchor memories
^^^^^^^^^^^^^^^

Each is 256 words of 64 bits, one word an anchor, at APB byte address base + 8a (low half) and base + 8a + 4 (high half).

``u_anc_coef`` (base 0x1000), delay polynomial and carrier offset:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 18:0
     - ``d0``
     - unsigned, time units
   * - 36:19
     - ``d1``
     - signed, 2^-28 time units per time unit
   * - 48:37
     - ``d2``
     - signed, 2^-70 time units per time unit squared
   * - 62:49
     - ``cfo``
     - signed, carrier phase step of 2^-24 cycles per sample
   * - 63
     - ``epoch_sel``
     - 0 selects ``EPOCH0``, 1 selects ``EPOCH1``

``u_anc_path`` (base 0x1800), one 21-bit field per path p at bits 21p+20:21p (paths 0 to 2, bit 63 unused). Path 0 is the direct path.

.. list-table::
   :header-rows: 1

   * - Bits of the field
     - Field
     - Format
   * - 10:0
     - ``excess``
     - unsigned, units of 4 time units (up to 8188 time units, 80 samples)
   * - 17:11
     - ``gain``
     - unsigned, gain/128
   * - 20:18
     - ``shape``
     - pulse shape, 0 to 7

``u_anc_frame`` (base 0x2000), frame fields and slot plan:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 7:0
     - ``next``
     - next anchor of the plan
   * - 8
     - ``last``
     - last anchor; the plan returns to ``FIRST_ANCHOR``
   * - 9
     - ``code_slot``
     - preamble code slot, 0 or 1
   * - 10
     - ``psr``
     - preamble length: 0 for 16 symbols, 1 for 64 symbols
   * - 11
     - reserved
     - read as written, unused
   * - 26:12
     - ``seed``
     - scrambler seed
   * - 42:27
     - ``frame_control``
     - PSDU octets 0 and 1
   * - 50:43
     - ``network``
     - PSDU octet 3
   * - 63:51
     - reserved
     - read as written, unused

``u_anc_truth`` (base 0x2800), written by the scheduler for each frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 39:0
     - ``truth``
     - transmit truth in time units (see Transmit truth)
   * - 47:40
     - ``seq``
     - sequence number of the anchor's last frame
   * - 48
     - ``valid``
     - a frame has been sent with this word
   * - 63:49
     - reserved
     - written as zero by the scheduler

A frame of anchor a uses sequence number ``seq + 1`` (modulo 256) from its fetched truth word, and writes back ``{valid = 1, seq + 1, truth}``.

Waveform memories
^^^^^^^^^^^^^^^^^

``u_wave0`` (with more paths also ``u_wave1`` and ``u_wave2``) holds each path's pulse shapes, 1024 words of 32 bits at base 0x4000, 0x5000 and 0x6000 plus 4w. Word w = 128 x shape + step holds four taps, tap t in bits 8t+7:8t as a signed 8-bit number. Tap t is the pulse's value at the sample that lies t samples after the sample in which the chip falls, for a chip that falls ``step``/128 of a sample after that sample's start.

Delay and carrier
-----------------

Let t_trig be ``sys_time`` sampled with the trigger, and tau = (t_trig - EPOCH[epoch_sel]) modulo 2^40, read as a signed 40-bit number. All products below are exact, and ``>>`` is an arithmetic shift (floor).

.. code-block:: text

   p1   = d2 * tau                                  (52-bit signed)
   u    = (p1 >> 24) + d1 * 2^18
   Dq   = d0 * 2^16 + ((u * tau) >> 30)            delay, time units * 2^16
   Rq   = d1 * 2^42 + 2 * p1                        rate, time units per time unit * 2^70
   S    = (6 * Rq) >> 38                            per-cycle delay step, samples * 2^32
   W    = 6 * cfo * 2^24                            per-cycle phase step, cycles * 2^48

The delay must lie between 0 and DMAX = (2^19 - 1) * 2^16. A value outside is clamped to the nearer end and counted in ``CLAMP_COUNT``, and everything below uses the clamped ``Dq``.

Path p (0 to ``NUM_PATHS`` - 1) starts each frame with

.. code-block:: text

   A0[p]     = (Dq + excess[p] * 4 * 2^16) * 640    modulo 2^48, samples * 2^32
   Theta0[p] = -(excess[p] * 4 * CH * 2^41)         modulo 2^48, cycles * 2^48

where CH is ``CTRL.channel`` (13 for channel 5, 16 for channel 9: the carrier frequency over 128 x 499.2 MHz, times 128). In window cycle c (c = 0 for the ``smp_sof`` word) the accumulators hold

.. code-block:: text

   A[p](c)     = A0[p] + c * S       modulo 2^48, read as signed
   Theta[p](c) = Theta0[p] + c * W   modulo 2^48

The delay used for pulse shaping is refreshed every eight cycles. For window sample n (n = 6c + lane) the path uses D7 = A[p](8 * floor(c / 8)) >> 25, its delay in delay steps.

Sample values
-------------

The frame is a sequence of ternary chips c_j in {-1, 0, +1}, j = 0 to N - 1 (see Frame format). In path p, chip j falls in sample s_j = (D7 + 160 j) >> 7 at step (D7 + 160 j) mod 128. The path's pulse value in sample n is

.. code-block:: text

   y[p](n) = sum over j with 0 <= n - s_j <= 3 of  c_j * TAP[p][128 * shape[p] + step_j][n - s_j]

with D7 taken for sample n as above, and TAP[p] the waveform memory of path p. The carrier rotation of cycle c uses a = Theta[p](c) bits 47:40 and the tables

.. code-block:: text

   COS[a] = round(127 * cos(2 pi a / 256))      SIN[a] = round(127 * sin(2 pi a / 256))
   GI[p](c) = (gain[p] * COS[a]) >> 7           GQ[p](c) = (gain[p] * SIN[a]) >> 7

Rounding is to the nearest integer, halves away from zero. The output sample of window sample n, lane n mod 6 of word c, is

.. code-block:: text

   smp_i = sat8((sum over p of y[p](n) * GI[p](c) + 64) >> 7)
   smp_q = sat8((sum over p of y[p](n) * GQ[p](c) + 64) >> 7)

where sat8 limits to -128 to 127. The window holds words c = 0 to len - 1, with

.. code-block:: text

   len = ((A0max >> 32) + ((5 * (N - 1)) >> 2) + 3 + 32) / 6 + 1     (integer division)

where A0max is the largest A0[p] read as signed. The 32 samples cover the drift within a frame, so the path delay must not move by more than 32 samples between the frame's first and last chip (160 ppm for the longest frame). A tap that would fall after the window is not emitted, and a tap at a negative sample index is dropped.

Transmit truth
--------------

The truth is the time at which the direct path's RMARKER, chip j_R (see Frame format), leaves the sample bus. It uses the direct path's delay in the refresh epoch that holds the RMARKER's position computed from A0. With n_R = (A0[0] >> 32) + ((5 * j_R) >> 2) and e_R = n_R / 48:

.. code-block:: text

   A_R   = A0[0] + 8 * e_R * S                         modulo 2^48, read as signed
   A_tot = A_R + (120 + 5 * j_R / 4) * 2^32
   truth = (t_trig + (A_tot * 512) / (5 * 2^32)) modulo 2^40     (floor)

The payload's transmit time is the nominal RMARKER time, without the delay: t_tx = (t_trig + 12288 + 128 j_R) modulo 2^40. The tag's time difference between two anchors therefore follows the difference of their delays.

Frame format
------------

Each frame is an IEEE 802.15.4z HRP frame without STS in the base pulse repetition frequency mode (BPRF, 62.4 MHz mean PRF in the data part) at 6.81 Mb/s: preamble, start-of-frame delimiter, PHY header, PSDU.

Preamble codes
^^^^^^^^^^^^^^

Two code slots are written over APB. Slot s has a length Ncode (1 to 127) and a spreading factor L (1 to 16), and a preamble symbol holds Lsym = Ncode x L chips: chip m of the symbol is code[m / L] when m mod L is 0, and 0 otherwise. A length-127 code with L = 4 gives the 508-chip symbol of the standard's 64 MHz mean PRF, and a length-31 code with L = 16 the 496-chip symbol of the 16 MHz mean PRF.

Synchronization header
^^^^^^^^^^^^^^^^^^^^^^

PSR symbols (16 or 64) of the code, then eight SFD symbols, where SFD symbol i is the preamble symbol multiplied by (0, +1, 0, -1, +1, 0, 0, -1)[i]. The RMARKER is the first chip after the SFD, j_R = (PSR + 8) x Lsym.

Data part
^^^^^^^^^

The data part is 165 BPM-BPSK symbols of 64 chips, so N = j_R + 10560. The bit stream into the convolutional encoder, in transmit order, is:

#. PHY header, 19 bits h0 to h18: R1 = 1, R0 = 0 (6.81 Mb/s), L6 to L0 = 12 (PSDU octets), ranging = 1, extension = 0, P1 = 0 and P0 = ``psr`` (00 for 16 symbols, 01 for 64), then the parity bits C5 to C0;
#. PSDU, 12 octets, each least significant bit first;
#. Reed-Solomon parity, 48 bits;
#. two tail bits of zero.

The header parity is a SECDED code over h0 to h12. Data bit h_i has the 5-bit check vector v_i = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)[i]. C_m (m = 0 to 4) is the exclusive OR of every h_i whose v_i has bit m set, and C5 is the exclusive OR of h0 to h12 and C0 to C4. These vectors have not been compared with the standard's table here, because the project holds no copy of it.

PSDU octets:

.. list-table::
   :header-rows: 1

   * - Octet
     - Content
   * - 0, 1
     - ``frame_control`` bits 7:0, 15:8
   * - 2
     - sequence number
   * - 3
     - ``network``
   * - 4
     - anchor number
   * - 5 to 9
     - t_tx bits 7:0 to 39:32
   * - 10, 11
     - frame check sequence, bits 7:0, 15:8

The frame check sequence is the ITU-T CRC-16 (x^16 + x^12 + x^5 + 1) of octets 0 to 9, least significant bit first, with a zero start value and no final inversion. For the ASCII string "123456789" it gives 0x2189.

The Reed-Solomon code is RS(63,55) over GF(64) with the field polynomial x^6 + x + 1 and the generator (x + a)(x + a^2)...(x + a^8), shortened to 16 message symbols. The 96 PSDU bits form symbols m_0 to m_15, six bits each in transmit order with the first bit as the least significant. The parity symbols are the remainder of (m_0 x^23 + m_1 x^22 + ... + m_15 x^8) divided by the generator, p_7 x^7 + ... + p_0, sent p_7 first, each least significant bit first.

The convolutional code has rate 1/2 and constraint length 3. For input bit x_n (zero before the first bit), the position bit is g0_n = x_(n-1) and the polarity bit is g1_n = x_n xor x_(n-2).

The scrambler is the sequence s_n = s_(n-14) xor s_(n-15) for n >= 0, with ``seed`` bit i as s_(-1-i). Data symbol k (k = 0 to 164) is 64 chips in two halves of 32. Its burst of eight chips starts at chip 32 g0_k + 8 h_k, with the hop position h_k = s_(8k) (0 or 1). Burst chip i (0 to 7) is (1 - 2 g1_k)(1 - 2 s_(8k+i)), and every other chip of the symbol is 0.

APB
---

Every access takes the APB setup and access phases and is then stretched with ``pready`` low while the core performs it. ``pready`` stays low for at most 15 ``clk`` cycles and 5 ``pclk`` cycles (10 wait states at the nominal clocks), and an access held after ``presetn`` adds at most two wait states (Resets). ``pslverr`` is high for an address outside the map below and for every access refused by a core reset. Writes to read-only registers are ignored without error.

64-bit words (the anchor memories and the epoch registers) are written whole. A write of the low half is held in the APB interface, and the write of the high half commits both halves together. A read of the low half fetches the whole word and holds the high half, and a read of the high half returns the held value without a new fetch. Software must therefore access the low half first in both directions. The staged and held halves are single registers shared by every 64-bit word: a high-half write commits the last staged low half to the high half's word, and a high-half read returns the high half of the last word whose low half was read. 32-bit accesses in between leave them unchanged.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x414E_000n
     - bits 3:0 ``NUM_PATHS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0D00
     - bit 0 ``enable``, bits 14:8 ``channel`` (read at issue)
   * - 0x008
     - ``COMMAND``
     - WO, reads as zero
     -
     - bit 0 clears the statistics of every anchor
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 window active, bit 1 frame waiting, bit 2 ``next_ready``, bit 3 statistics busy
   * - 0x010
     - ``FIRST_ANCHOR``
     - RW
     - 0
     - bits 7:0
   * - 0x018, 0x01C
     - ``EPOCH0``
     - RW, 64-bit
     - 0
     - bits 39:0
   * - 0x020, 0x024
     - ``EPOCH1``
     - RW, 64-bit
     - 0
     - bits 39:0
   * - 0x028
     - ``OVERRUN_COUNT``
     - RO, write clears
     - 0
     - dropped triggers
   * - 0x02C
     - ``CLAMP_COUNT``
     - RO, write clears
     - 0
     - clamped delays
   * - 0x030
     - ``STALE_COUNT``
     - RO, write clears
     - 0
     - reports not scored
   * - 0x034
     - ``FRAME_COUNT``
     - RO, write clears
     - 0
     - accepted triggers
   * - 0x038
     - ``REPORT_COUNT``
     - RO, write clears
     - 0
     - scored reports
   * - 0x040
     - ``SNAP_CMD``
     - WO, reads as zero
     -
     - bits 7:0 anchor, bit 8 clear after the copy
   * - 0x050 to 0x05C
     - ``SNAP_DATA0`` to ``SNAP_DATA3``
     - RO
     - 0
     - statistics words A (low, high) and B (low, high)
   * - 0x080, 0x084
     - ``CODE0_CFG``, ``CODE1_CFG``
     - RW
     - 0x0000_037F
     - bits 6:0 Ncode, bits 11:8 L - 1 (Ncode 0 counts as 1)
   * - 0x0C0 to 0x0DC
     - ``CODE0_CHIPS``
     - RW
     - 0
     - word w holds code chips 16w to 16w + 15, chip i in bits 2i+1:2i
   * - 0x0E0 to 0x0FC
     - ``CODE1_CHIPS``
     - RW
     - 0
     - as ``CODE0_CHIPS``
   * - 0x1000 to 0x2FFF
     - anchor memories
     - RW, 64-bit
     -
     - see Anchor memories
   * - 0x4000 to 0x6FFF
     - waveform memories
     - RW
     -
     - one window of 0x1000 per path; windows of absent paths give ``pslverr``

A code chip is coded 00 for 0, 01 for +1 and 11 for -1, and the encoder takes 10 as 0. Registers read back their fields as written. Bits outside the fields read as zero, in every register but ``ID``. Counters are 32 bits and wrap. ``STATUS.statistics busy`` is high from a ``COMMAND`` or ``SNAP_CMD`` write until the operation has finished, and ``SNAP_DATA`` is valid once it is low.

Reports and statistics
----------------------

A report is taken when ``rpt_valid`` and ``rpt_ready`` are both high at a ``clk`` edge. The tracker takes one report a cycle in bursts of four. Because the statistics memories are single-port, a read that would meet an earlier write holds ``rpt_ready`` low, so the sustained rate is about one report every two cycles.

.. list-table::
   :header-rows: 1

   * - ``rpt_data`` bits
     - Field
   * - 39:0
     - receive time of the RMARKER, time units
   * - 47:40
     - sequence number
   * - 55:48
     - anchor number
   * - 63:56
     - ignored

The tracker reads the anchor's truth word. If ``valid`` is set and ``seq`` equals the report's sequence number, the error e = (receive time - truth) modulo 2^40, read as signed and limited to -524287 to 524287, is added to the anchor's statistics and ``REPORT_COUNT`` is incremented. Otherwise the report is stale and counts in ``STALE_COUNT``. A report is scored only if its truth read comes before the anchor's next frame writes its truth word, within 80 cycles of that frame's trigger. An anchor's revisit interval, from trigger to trigger, must therefore exceed the tag's report latency counted from the trigger plus 80 cycles. A report taken within 80 cycles after the next trigger of its anchor may be scored or counted as stale.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Content
   * - ``u_stat_a``
     - 23:0
     - report count (wraps)
   * - ``u_stat_a``
     - 63:24
     - sum of e, signed, wraps
   * - ``u_stat_b``
     - 63:0
     - sum of e squared, unsigned, wraps

The statistics memories have no APB window. They are cleared by ``COMMAND`` bit 0, which takes 257 to 273 cycles with ``rpt_ready`` low, and read through a snapshot: a ``SNAP_CMD`` write copies both words of one anchor into ``SNAP_DATA`` as one tracker operation, with ``rpt_ready`` low for it, and clears them when bit 8 is set. A clear written while another waits or runs joins it, unless it reaches the tracker in the last two cycles of the run, in which case a second run follows. Their content after power-up is undefined until cleared.

Where requests meet
-------------------

Every SRAM port has a fixed priority. The scheduler and the path fills never wait, reports wait on ``rpt_ready`` and APB waits on ``pready``.

.. list-table::
   :header-rows: 1

   * - Resource
     - Order of priority
     - Outcome
   * - ``u_anc_coef``, ``u_anc_path``, ``u_anc_frame``
     - scheduler fetch, APB
     - A frame uses the words at the end of its fetch. An APB write to the fetched anchor repeats the fetch, and a trigger during the fetch is an overrun.
   * - ``u_anc_truth``
     - scheduler write and fetch, APB, tracker
     - The tracker reads the truth word within 11 cycles after it takes the report, and the report is scored against the word as it is then. An APB write and a truth write to the same anchor take effect in the order in which they reach the memory, and that order is free.
   * - ``u_wave0`` to ``u_wave2``
     - path fill and refresh, APB
     - An APB write takes effect for every tap set read after it. A frame can use old and new taps, and the order is free.
   * - ``u_stat_a``, ``u_stat_b``
     - tracker only
     - Reports, snapshots and the clear are one queue in arrival order. An operation whose statistics read comes before the write of an earlier operation on the same anchor takes the forwarded result, so each report is counted exactly once, and a snapshot holds every report taken before it and none after. A report taken between the start of the ``SNAP_CMD`` write and its completion may fall on either side of the snapshot.
   * - Counters
     - event, APB write
     - An event counted between the start of the clearing write and its completion may be lost. A trigger is counted in ``FRAME_COUNT`` or ``OVERRUN_COUNT`` one cycle after the edge that samples it, a clamp in ``CLAMP_COUNT`` eight cycles after its trigger, and a report in ``REPORT_COUNT`` or ``STALE_COUNT`` 5 to 16 cycles after it is taken.
   * - Code table, ``CTRL.channel``, epochs
     - APB write, frame
     - A frame takes ``channel``, the epoch and the code length at issue. Software must not write a code slot while a frame that uses it is in flight, because the encoder reads the chips during the frame and the truth uses the length at issue.
   * - ``SNAP_DATA``
     - tracker, APB read
     - A read during a snapshot returns old or new data; software waits for ``STATUS.statistics busy`` low.
