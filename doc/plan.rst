Network-listen synchronizer
===========================

The network-listen synchronizer (NLS) holds the frame timing and frequency of an EN-DC small cell to the LTE anchor cell and the NR cell above it. It takes four antenna streams from the digital front end, decimates them to 3.84 Msps, scales them to 8-bit I/Q and writes them into circular capture buffers. A lane array correlates the captures against PSS, SSS and CRS references in several frequency bins. A power and peak unit accumulates correlation power around tracked peaks and interpolates them, a frequency estimator measures the phase step between symbol pairs, and a joint loop turns both observations into a 56-bit correction word for the chip's timing controller. Configuration and results are reached over a 32-bit AHB-Lite slave on the fabric clock.

The block is one hardened level, ``nls``, with top module ``nls_top``, laid out flat in ASAP7. It is signed off at SS, 0.63 V, 100 C for setup and at FF for hold, in two modes, ``func`` and ``shift``.

Ports, registers and the outcome of every access are given in the NLS interface specification. This document gives the function, clocking, memories, sizes and floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Insertion limit (ps)
     - Logic
   * - CLK_CORE
     - port ``clk_core``, chip PLL, 1,350 MHz
     - 740.741
     - 22.222
     - 380
     - lane array, capture registers, search control, power and peak, power and reference memories, CORE side of the fabric interface
   * - CLK_D2
     - gate output, CORE / 2
     - 1,481.481
     - 44.444
     - 450
     - ingress, decimation, AGC, sample buffers
   * - CLK_D4
     - gate output, CORE / 4
     - 2,962.963
     - 88.889
     - 450
     - frequency estimator, joint loop, correction port
   * - HCLK
     - port ``hclk``, fabric, 400 MHz
     - 2,500
     - 75
     - 380
     - AHB-Lite slave and its registers
   * - TCK
     - port ``tck``, 100 MHz
     - 10,000
     - 300
     - none
     - scan shift only

Hold uncertainty is 8 ps on every clock. Skew is at most 60 ps within each domain and across CORE, D2 and D4 at every register pair that crosses between them, SRAM clock pins included.

.. figure:: images/nls_clock_core.png

   The CLK_CORE tree of the final layout, from ``clk_core`` to the clock pins of CORE.

.. figure:: images/nls_clock_d2.png

   The CLK_D2 tree of the final layout, from the D2 divider gate.

.. figure:: images/nls_clock_d4.png

   The CLK_D4 tree of the final layout, from the D4 divider gate.

.. figure:: images/nls_clock_hclk.png

   The HCLK tree of the final layout, from ``hclk``, enlarged.

Dividers
~~~~~~~~

The dividers are integrated clock gates on the CORE root, not toggle flip-flops. A two-bit phase counter on CLK_CORE counts 0, 1, 2, 3. The D2 gate is enabled in the cycles with phase 1 and 3 and the D4 gate in the cycle with phase 3, so a D2 edge follows each of those cycles and a D4 edge follows phase 3. Every D4 edge is therefore a D2 edge and every D2 edge a CORE edge. Each divided clock is high for one CORE high phase, which the constraints state exactly as generated clocks at the gate outputs with ``-edges {1 2 5}`` and ``-edges {1 2 9}`` of CLK_CORE.

The phase enables are also given to CORE logic as strobes (``d2_strobe``, ``d4_strobe``). A CORE register loaded only in a cycle with ``d4_strobe`` changes exactly at D4 edges, which is how CORE logic hands a value to D4 logic for exactly one D4 cycle.

Both divided clocks leave the block as forwarded clocks, ``clk_d2_out`` on the west edge and ``clk_d4_out`` on the east edge, each a generated clock on its output port. The front end launches ``ing_*`` on ``clk_d2_out`` and the timing controller captures ``corr_*`` on ``clk_d4_out``. Their drivers are balanced to the mean clock arrival at the ingress and correction registers.

Scan clocking
~~~~~~~~~~~~~

A static clock multiplexer ahead of the CORE root selects ``tck`` when ``scan_mode`` is 1, and a second one does the same ahead of the HCLK root. In ``shift`` the divider gates are opened by their test enable, which is ``scan_mode``, so every register shifts on TCK. ``scan_mode`` is static in each mode. The multiplexers, gates and synchronizers are kit cells behind the wrappers ``nls_clock_mux``, ``nls_clock_gate``, ``nls_sync`` and ``nls_reset_sync``.

Resets
------

There are two resets, both active low. ``rst_n`` resets the CORE group (CORE, D2 and D4). ``hresetn`` is the AHB bus reset of the HCLK domain. No register has an asynchronous reset, because ASAP7's scan flip-flops have none. In ``shift``, ``scan_mode`` holds every reset inactive.

CORE group reset sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled by a two-stage synchronizer on CLK_CORE, so both its assertion and its release are synchronous to CORE. Counting CORE cycles from the first CORE edge at which the synchronizer output is low (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the CORE reset is asserted (registered one cycle later)
   * - within 4
     - the D2 reset synchronizer, clocked on D2, asserts the D2 reset
   * - within 12
     - the D4 reset synchronizer asserts the D4 reset, and at the next D4 edge every D4 register, ``corr_valid`` included, is cleared
   * - release + 0
     - the synchronizer output rises; in this cycle both divider enables are held low and the phase counter goes on from 1, so the next D2 edge follows 2 CORE cycles later and the next D4 edge 4 cycles later
   * - release + 17
     - the CORE reset is released
   * - release + 17 + 4 and + 8
     - the D2 and D4 resets are released after their two-stage synchronizers

The dividers keep their rates through the whole reset, so the D2 and D4 reset synchronizers and registers clear on running clocks from any start state, and no register's value can stop them. Setting the phase at the release only lengthens the divided period in which it falls, so the divided clocks never run faster than 675 MHz and 337.5 MHz, in reset or out of it. After release every D4 edge coincides with a CORE edge at which the phase counter returns to 0, and the phase of D2 and D4 against the release is the same after every reset.

The minimum length of ``rst_n`` is 32 CORE cycles (23.7 ns): 2 cycles of synchronizer latency and the 14 cycles within which the D4 registers are cleared, with margin for the synchronizer's uncertainty and the D4 edge alignment. A shorter pulse is not allowed; after one, ``rst_n`` must be held low for at least 32 CORE cycles.

HCLK domain reset
~~~~~~~~~~~~~~~~~

``hresetn`` is released synchronously to HCLK, as AHB specifies, so it is timed with the AHB input budget and used directly as the HCLK domain's synchronous reset. The slave takes a transfer in the first cycle after the release. The minimum length of ``hresetn`` is 2 HCLK cycles, enough for the CORE side to see it through its two-stage synchronizer within 3 HCLK cycles.

Each side sees the other's reset through a synchronizer. What a reset of one side alone does to a transfer in flight is given in the interface specification.

Data flow
---------

Ingress
~~~~~~~

Each of the four streams (0 LTE antenna 0, 1 LTE antenna 1, 2 NR antenna 0, 3 NR antenna 1) carries 16-bit signed I in the low half and Q in the high half of its 32-bit lane of ``ing_data``, qualified by its bit of ``ing_valid``. The nominal rate is 30.72 Msps, one valid about every 22 D2 cycles; the ingress takes up to one valid a D2 cycle on each stream. All ingress inputs are registered on D2.

A stream runs from its first valid sample after its capture enable rises, while the CORE group is out of reset, and stops while the enable is 0. That first sample starts the stream: the stream's stamp takes the value of the free-running D2 counter ``time_base`` at that sample, its decimator and AGC state are cleared, and its sample write pointer restarts at 0. The stamp gives all four streams one time origin. Decimated sample ``n`` of a stream covers input samples ``8n`` to ``8n+7`` after the stamp, so it lies ``stamp + 175.78125 n`` D2 cycles from the counter's origin (675 / 3.84 = 175.78125 exactly).

Decimation is a third-order CIC filter with a decimation of 8 on I and Q separately, in 25-bit two's complement arithmetic that wraps. For each valid input ``x``, with every right-hand value taken from before the update::

    i1 = i1 + x
    i2 = i2 + i1
    i3 = i3 + i2

On the eighth valid of each group, after that update, ``v = i3`` is taken and the combs run once::

    c1 = v  - v_prev
    c2 = c1 - c1_prev
    c3 = c2 - c2_prev
    y  = c3 >>> 9

Here ``v_prev``, ``c1_prev`` and ``c2_prev`` are the values from the previous decimated sample, and all of them start at 0 when the stream starts. ``y`` is the 16-bit decimated sample (the filter's DC gain is 512).

AGC scales ``y`` to 8 bits by an arithmetic right shift ``s`` of 0 to 8 and saturation to -128..127, on I and Q alike. A sample clips when either part lies outside -128..127 before saturation. The shift is adapted in blocks of 64 decimated samples, counted from the stream start. At the end of each block, if the number of clipped samples is greater than the clip limit, ``s`` rises by 1 (up to 8); otherwise, if the largest magnitude of any saturated I or Q value in the block is below 32, ``s`` falls by 1 (down to 0). The new shift applies from the next sample. When AGC is disabled, ``s`` follows the configured shift in every cycle. When it is enabled, ``s`` starts at the configured shift when the stream starts, and does not change while the joint loop holds it (``agc_hold``); blocks are still counted while it is held.

Four saturated samples make one 64-bit word, sample ``k`` of the word (``k`` = write pointer modulo 4) in bits ``16k+15`` to ``16k``, with I in the low byte and Q in the high byte. When the fourth sample of a word is complete, the word is written to word address ``write_pointer[12:2]`` of the stream's buffer. The pointer counts samples modulo 8,192 and is the index of the next sample.

Capture buffers
~~~~~~~~~~~~~~~

Each stream has a group of eight single-port 256x64 banks on CLK_D2, 2,048 words or 8,192 samples (2.13 ms). Banks are interleaved by word: word address ``w`` lies in bank ``w[2:0]`` at row ``w[10:3]``. A write takes its bank for one D2 cycle, one word every 32 D2 cycles at the most and about every 703 at the nominal rate.

The lane array reads one word at a time. A read request is issued at a CORE edge and served at the next D2 edge, unless the ingress writes the same bank at that edge; the write then wins and the read is served at the following D2 edge. The bank's read data, launched on the D2 edge, goes through the group's four-way channel select and two-way group select and is captured on the next CORE edge by the group's capture register, which stands at the group's mouth. This is the fixed latency of the specification: SRAM access (218 ps, 240 ps with the 10% derate on the typical-only view) and the eight-way bank select share one CORE cycle. The capture unit serves at most one read a D2 cycle, so the lane array can fetch two samples a CORE cycle.

Lane array
~~~~~~~~~~

The lane array runs passes. A pass correlates ``LANES`` consecutive timing offsets of one stream against one 128-tap reference in one frequency bin. Lane ``l`` of a pass with start offset ``n0`` computes, for the rotated reference ``rb``::

    acc_i[l] = sum over k of ( x_i[n0+l+k] * rb_i[k] + x_q[n0+l+k] * rb_q[k] )
    acc_q[l] = sum over k of ( x_q[n0+l+k] * rb_i[k] - x_i[n0+l+k] * rb_q[k] )

for ``k`` from 0 to 127, with sample indices modulo 8,192. The accumulators are 24 bits wide and cannot overflow. Every lane takes the same reference tap in a cycle while a delay line of ``LANES`` samples shifts one sample a cycle, so a pass takes 128 CORE cycles of one complex multiply-accumulate a lane. A shadow delay line is loaded with the first ``LANES`` samples of the next pass while a pass runs, so passes follow each other without a bubble as long as the next pass is issued in time.

References are 8-bit I/Q taps, four 128-tap references a reference memory, tap ``k`` of reference ``r`` in word ``32r + k/4``, at bits ``16(k mod 4)`` onwards with I in the low byte. A pass reads the memory selected by ``ref_active`` when it starts.

The frequency bin is a rotation of the reference. The pass's 10-bit phase step ``p`` (two's complement) gives the phase of tap ``k`` as ``phi = (k p) mod 1024`` and a table index ``j = phi[9:4]``. With ``C[j] = round(127 cos(2 pi j / 64))`` and ``S[j] = round(127 sin(2 pi j / 64))``::

    rb_i = sat8((r_i C[j] - r_q S[j]) >>> 7)
    rb_q = sat8((r_i S[j] + r_q C[j]) >>> 7)

where ``sat8`` saturates to -128..127. After tap 127 the accumulators are copied to result registers and handed to the power and peak unit one lane a cycle, lane 0 first, each with its offset ``(n0 + l) mod 8192``, while the next pass runs.

Search control
~~~~~~~~~~~~~~

A search covers one RAT (streams 0 and 1, or 2 and 3) over ``count`` offsets from ``n0``, rounded up to whole blocks of ``LANES`` offsets. For each block in turn it issues 30 passes, one for each hypothesis ``h`` from 0 to 29, with antenna ``h / 15``, root ``(h mod 15) / 5`` and bin ``b = h mod 5``. The pass uses reference ``root``, phase step ``(b - 2) * bin_step`` and stream ``2 rat + antenna``.

A tracking round covers each enabled tracked peak ``t`` (peaks 0 to 3 are LTE, on streams 0 and 1; peaks 4 to 7 are NR, on streams 2 and 3). The peak has a window centre ``c``, a root and a bin, which the joint loop holds. For each of four slots (slot 0 antenna 0 with the peak's root, slot 1 antenna 0 with reference 3, slot 2 antenna 1 with the root, slot 3 antenna 1 with reference 3) it issues ``ceil(64 / LANES)`` passes. The root slots cover the 64 offsets from ``c - 32``, and the reference-3 slots the 64 offsets from ``c + g - 32``, modulo 8,192, where ``g`` is the symbol gap of the peak's RAT in SYMBOL_GAP. The gap is the distance in samples from the root's first tap to reference 3's first tap in the received signal, so reference 3 holds the symbol that follows the root's: for NR the SSS, two symbols after the PSS (274 samples at a 30 kHz SSB, 548 at 15 kHz), and for LTE the CRS of a later symbol, with a CRS symbol as the root (1,096 samples from symbol 0 to symbol 4 of a slot and 824 from symbol 4 to the next slot's symbol 0, counted between the symbols' bodies). A peak found by a search has a PSS root, so software moves an LTE peak's root and centre to a CRS symbol in TRACK_CFG before it tracks its frequency. Every slot uses the peak's bin. A change of gap needs a power clear, since the reference-3 cells would otherwise add windows of two gaps. A round takes the window centres that the joint loop holds, TRACK_ENABLE and SYMBOL_GAP when it starts.

For each enabled peak a round reads the samples from ``c - 32`` to ``c + g + 94 + LANES * ceil(64 / LANES)`` (``c + g + 162`` at 17 lanes), modulo 8,192. Software starts a round when the stream's write pointer has passed the last of these for every enabled peak and lies far enough behind ``c - 32`` that the ingress does not reach it during the round, which writes 47 samples at 17 lanes.

A start command while a search or a round runs is ignored. The done flag rises when the last result of the last pass has been handed on.

Power and peak
~~~~~~~~~~~~~~

Each result gives a power ``P = (acc_i >>> 8)^2 + (acc_q >>> 8)^2``, 31 bits unsigned.

In a search, results go into a peak list of eight entries, each a power, an offset and a hypothesis, sorted by power with the largest first. A result is inserted ahead of the first entry whose power it exceeds, the later entries move down and the last is dropped, so among equal powers the earlier result stays ahead. The list is cleared to zero at each search start, and a result of power 0 never enters.

In a tracking round, the result of window index ``w`` (``w = pass * LANES + lane``, results with ``w`` of 64 or more are dropped) and slot ``s`` goes to cell ``64 s + w`` of the tracked peak's own 256x32 power memory, which sums powers non-coherently with saturation at ``2^32 - 1``. After a power clear command, the next round writes each cell instead of adding to it. The coherent values ``(acc_i >>> 8, acc_q >>> 8)`` of the centre cell (``w = 32``) of each slot, at offset ``c`` in the root slots and ``c + g`` in the reference-3 slots, are kept for the frequency estimator.

At the end of each round the unit interpolates each enabled peak. With ``Q[w]`` the sum of the antenna 0 and antenna 1 cells of the root slots (slots 0 and 2) at window index ``w``, it takes the first ``m`` of 1 to 62 at which ``Q`` is largest, and from ``a = Q[m-1]``, ``b = Q[m]`` and ``c = Q[m+1]`` the fraction::

    den  = 2 (2b - a - c)
    frac = 0                               if den = 0
    frac = trunc(256 (c - a) / den)        otherwise, clamped to -128..128

with ``trunc`` toward zero. The observation is the position ``((c_t - 32 + m) mod 8192) * 256 + frac`` modulo ``2^21`` in 1/256 of a sample, the power ``min(b, 2^32 - 1)`` and, for each antenna, the coherent centre values of the root slot (``c0``) and of the reference-3 slot (``c1``). Observations go to D4 in order of peak, one a D4 cycle, the last one marked.

Frequency estimator
~~~~~~~~~~~~~~~~~~~

For each observation of a peak that TRACK_ENABLE does not leave out of the estimate, and each antenna, the estimator accumulates ``z = c1 conj(c0)``::

    z_i = z_i + c1_i c0_i + c1_q c0_q
    z_q = z_q + c1_q c0_i - c1_i c0_q

in 40-bit accumulators. A frequency offset ``f`` turns ``c1`` against ``c0`` by ``2 pi f g / 3.84 MHz``, the whole offset and not what remains after the peak's bin, since each pass's rotation starts at its first tap. The estimate is therefore unambiguous within ``+-1.92 MHz / g``: 7.0 kHz at ``g`` = 274, 3.5 kHz at 548, 2.3 kHz at 824 and 1.75 kHz at 1,096, with ``65536 g / 3.84 MHz`` units a hertz (4.68 at 274). Software pulls in beyond that range with the search's bins before it enables the loop, and scales GAIN_F with the gap. Peaks whose terms turn by different angles for one oscillator error, because their gaps or carriers differ, or whose reference 3 is not their second symbol, because the memory holds one reference 3 for every peak, are left out of the estimate by TRACK_ENABLE. After the last observation of a round it runs a 16-step CORDIC in vectoring mode on ``x = z_i >>> 16`` and ``y = z_q >>> 16``, one step a D4 cycle. If ``x`` is negative, ``x`` and ``y`` are negated and the angle starts at 32,768, else at 0. Step ``i`` then, if ``y >= 0``, sets ``x, y = x + (y >>> i), y - (x >>> i)`` and adds ``A[i]`` to the angle, and otherwise sets ``x, y = x - (y >>> i), y + (x >>> i)`` and subtracts ``A[i]``. ``A[i] = round(atan(2^-i) 65536 / (2 pi))``, and the angle is 16 bits modulo 65,536 (one turn). The frequency error is the angle minus the configured phase reference, modulo 65,536, as a signed 16-bit value. The accumulators are cleared for the next round.

Joint loop
~~~~~~~~~~

The joint loop holds three 32-bit states: timing ``T``, frequency ``F`` and LTE-to-NR offset ``D``. It also holds the window centre, root and bin of each tracked peak, which it loads from the configuration on a track-load command and sends to the search control.

When a round's frequency error arrives and the loop is enabled, it updates the states in one D4 cycle from registered errors::

    e_t = obs0 - 256 c_0                  (21-bit signed, modulo 2^21; 0 unless peak 0 is observed)
    m_d = (obs4 - obs0) + (((stamp2 - stamp0) * 5965) >>> 12)
    e_d = m_d - D                         (0 unless peaks 0 and 4 are both observed)
    e_f = frequency error
    F'  = F + e_f * gain_f
    T'  = T + e_t * gain_t + ((F' * gain_tf) >>> 16)
    D'  = D + ((e_d * gain_d) >>> 8)

All states and sums are 32 bits modulo ``2^32``, gains are 16 bits unsigned, ``obs0`` and ``obs4`` are the observed positions of peaks 0 and 4, and ``obs4 - obs0`` is a 21-bit signed difference modulo ``2^21``. ``c_0`` is the centre of peak 0 that the loop holds at the update. Products are taken in full before the shift. The factor 5965 / 4096 converts D2 cycles into 1/256 of a decimated sample (256 x 3.84 / 675 = 1.45636). The correction word is ``{T'[31:8], F'[31:12], D'[31:20]}``, sent with ``corr_valid`` high for one D4 cycle. With each update the window centre of every observed peak moves to its observed position rounded to a sample, ``((obs + 128) mod 2^21) >> 8``. From the first update until a loop reset the loop holds AGC, so that the non-coherent sums compare like with like, and each update also marks an epoch at which the ingress latches ``time_base``.

Crossings between CORE, D2 and D4
---------------------------------

CORE, D2 and D4 are one synchronous group with a fixed phase. Every path between them is timed in both directions at both corners with the default single-cycle relation, and no multicycle exception is used, so the capture side never acts on data that the timing does not cover.

.. list-table::
   :header-rows: 1

   * - Direction
     - Paths
     - Timed over
   * - D2 to CORE
     - sample-buffer read data into the capture registers; write-conflict flags
     - one CORE cycle
   * - CORE to D2
     - read request, bank select and row into the buffers; capture configuration
     - one CORE cycle
   * - CORE to D4
     - observations, commands and configuration
     - one CORE cycle
   * - D4 to CORE
     - window centres, roots and bins; loop states and update flag
     - one CORE cycle
   * - D2 to D4
     - stream stamps (the time base)
     - one D2 cycle
   * - D4 to D2
     - AGC hold and epoch
     - one D2 cycle

CORE values for D4 change only at D4 edges (loaded on ``d4_strobe``), and a D4 pulse seen in CORE or D2 lasts one D4 cycle and is taken on its first cycle only.

HCLK is asynchronous to the group. Configuration, reference writes and result reads cross by a four-phase request and acknowledge handshake with the data held. The held-data registers have no reset, since they load only inside a handshake. Interrupt causes are sticky levels in the CORE domain, cleared by a write-one-to-clear through the handshake, and the HCLK side synchronizes the levels.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Count
     - Clock
     - Size (um)
     - Use
   * - Sample buffer
     - ``fakeram_256x64``
     - 32
     - CLK_D2
     - 16.72 x 42.00
     - eight banks a stream, four samples a word
   * - Power
     - ``fakeram7_256x32``
     - 8
     - CLK_CORE
     - 8.36 x 42.00
     - one tracked peak each, 256 cells of 32-bit power
   * - Reference
     - ``fakeram7_128x64``
     - 2
     - CLK_CORE
     - 16.72 x 21.60
     - four 128-tap references each, ping-pong

Each memory has a wrapper (``nls_sram_256x64``, ``nls_sram_256x32``, ``nls_sram_128x64``). The project's simulation models of the three macros write plainly, return the old word on a write cycle and hold the output while disabled. The kit's libraries for these macros are typical-only, so every SRAM arc carries a 10% derate.

Size and throughput
-------------------

The size parameter is ``LANES`` in ``nls_pkg``, accepted from 12 to 28. It is 17, the value at which the first synthesis of the whole block came nearest 80,000 cells (79,770 cells; 16 lanes gave 77,524, 18 gave 81,011 and 24 gave 89,415). The runs record gives the figures. Software reads the value in CORE_STATUS.

A full search covers 76,800 offsets (20 ms at 3.84 Msps) and 30 hypotheses, so it takes ``ceil(76800 / LANES) * 30 * 128`` CORE cycles without overhead: 17.35 million at 17 lanes and 24.58 million at 12, against 27.0 million CORE cycles in 20 ms. The testbench's workload searches one block of 384 offsets (1/200 of the period) and reports ``search_block_cycles``. The limits are ``200 * search_block_cycles`` at most 27,000,000 and, scaled to 12 lanes, ``200 * search_block_cycles * LANES / 12`` at most 27,000,000. At 17 lanes the block takes 23 blocks of 17 offsets, 88,320 cycles without overhead, so the second limit leaves 7.9% for pass overhead (95,294 cycles a block at the most).

Offsets are positions in the 8,192-sample capture buffers, which the ingress keeps rewriting during a search, so each pass sees the samples that its positions hold when it reads them. With the search's first offset ``n0`` at the stream's write pointer (STREAM_POINTER), the first pass reads the oldest sample in the buffer. The search's offset then advances faster than the write pointer and overtakes it ``k`` times, and each overtaking steps the samples seen back by 8,192, so a full search sees one stretch of ``76800 - 8192 k`` consecutive samples without a gap. At 17 lanes the search advances 5.97 million offsets a second (3,844 CORE cycles for each 17 offsets in the workload of run R41) against the pointer's 3.84 million, so ``k`` is 3 and one search sees 52,224 samples (13.6 ms), the 13.6 ms that begin 2.1 ms before it starts. At 12 lanes it advances 4.22 million a second, ``k`` is 0 and one search sees the whole 20 ms. Software covers a whole period at 17 lanes with two searches, each started at the write pointer and the second within 0.5 ms of the first one's end, which see at least 26.4 ms without a gap.

A tracking round of eight peaks takes ``8 * 4 * ceil(64 / LANES) * 128`` CORE cycles without overhead, 16,384 at 17 lanes (12.1 us), and at most ``46 + LANES + 2 floor((LANES + 6) / 4)`` cycles more from the CORE edge at which its start command acts to its done flag: 73 at 17 lanes, and at most 90 at any lane count. The overhead is the start, the first pass's sample fetches with at most one sample-buffer write in their way, and the last pass's results and pipeline.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, fixed at RTL freeze. Utilization is standard-cell and macro area over the core area outside the PLL keep-out. The macros take 26,002 um2.

The chip's PLL takes a keep-out in the northwest corner, a quarter of the width by 30% of the height, with a placement blockage and routing blockages on M1 to M5. CLK_CORE enters on the north edge at the keep-out's east boundary, ingress and ``clk_d2_out`` are on the west edge below the keep-out, correction and ``clk_d4_out`` on the east edge, and AHB and scan on the south edge. Signals route on M1 to M7, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Clock root
     - just south of the north edge at the keep-out's east boundary
   * - Ingress
     - west strip between the keep-out and the south row
   * - Stream groups 0 and 1 (LTE)
     - south-west, side by side on the south edge
   * - Stream groups 2 and 3 (NR)
     - north row, east of the clock root
   * - Capture registers
     - the band between the two rows, at each group's mouth
   * - Lane array
     - south-east of the LTE groups, along the band
   * - Power memories and power unit
     - north-east, the memories in two clusters of four
   * - Frequency estimator, joint loop
     - east, next to the correction pins
   * - Fabric interface
     - south-east, next to its pins

A stream group is eight banks in two pair-columns of two rows. In a pair the left macro is mirrored so that both macros' pins face a shared vertical channel. One row of each group is flipped so that the read-data pins of the row nearest the band end at the band and the control and clock pins of both rows meet at the group's middle. The macro's read-data pins lie at the bottom of its pin edge, so the flipped row is the one nearest the band in the south groups and the one farthest from it in the north groups. Macros keep their pin edges vertical (R0, MY, MX, R180), lie on the manufacturing grid and keep 14 um or 0 of row beside them.

.. figure:: images/nls_placement.png

   Placement of the final layout, with the standard cells coloured by top-level unit.

.. figure:: images/nls_routed.png

   Routing of the final layout, each point in the colour of the layer with the most wire.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the lower straps, and M8 and M9 the block's mesh, with M8 horizontal and M9 vertical, joined by narrow M7 straps. The M8 and M9 straps are 2 um wide, the layers' largest width, on a 6 um pitch for each pair of supplies, so every 16 um bump footprint covers two or three straps of each supply. The block's power pins are its M9 straps. The power memories draw 2.5 mW each on 8.4 um of width in the north-east corner, farther from a bump column than any other load whenever the chip's bumps fall at another alignment, so they carry M7 straps at a quarter of the core's pitch, which take their current from M6 straight up to M8. The two reference memories, the densest load in the block, straddle the first row of ground bumps 50 um from the south edge. Static IR drop is at most 2% of 0.63 V (12.6 mV) on each of VDD and VSS at SS, with 2.0 mW for each sample buffer at 675 MHz and 2.5 mW for each power or reference memory at 1.35 GHz (89 mW in all, an estimate from abstract models), added to what the memories' own timing views give. The chip feeds each rail through flip-chip bumps assumed on a 50 um pitch, each over a 16 x 16 um footprint of M9 straps, and the analysis places its feed points on the straps under every footprint.

.. figure:: images/nls_ir_vdd.png

   Static drop on VDD in the full sign-off run, with the worst point marked.

.. figure:: images/nls_ir_vss.png

   Static drop on VSS in the full sign-off run, with the worst point marked.

Scan
----

Sixteen chains of mux-D scan flip-flops are inserted after the floorplan and stitched by location after global placement, each inside one clock domain, so no lock-up latch is needed, with lengths within 10% of each other in a domain. Reset and crossing synchronizers stay out of the chains. ``scan_en`` selects shift, and ``scan_mode`` selects TCK, opens every clock gate and holds every reset inactive.

Compact derivative
------------------

The compact derivative, level ``nls_compact``, is release 1.1's function (the HOLD ECO's patched RTL, ``LANES`` 17) at the specification's clocks and targets, laid out afresh for a cost-reduced chip in an outline of at most 64,600 um2, about 10% below release 1.0's 71,694 um2. Its constraints are release 1.0's ``constraints/nls_func.sdc`` and ``constraints/nls_shift.sdc``, since no figure in them follows the outline. Its flow is release 1.0's with the settings of ``flow/compact_config.mk``, its sign-off configuration ``signoff/nls_compact.toml``, and its build folder ``build/compact``.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The outline stays 1.6:1 on whole 8-row steps of 2.16 um. The largest such die under the goal is 321.408 x 200.880 um, and the keep-out keeps the specification's rule, a quarter of the width by 30% of the height (80.352 x 60.264 um).

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Die, 321.408 x 200.880 um
     - 64,565
   * - Core, 317.088 x 196.560 um inside 2.16 um margins
     - 62,327
   * - Keep-out inside the core, 78.192 x 58.104 um
     - 4,543
   * - Macros (32 x 16.72 x 42.0, 8 x 8.36 x 42.0, 2 x 16.72 x 21.6)
     - 26,003
   * - Rows left for standard cells (the flow's rows after the macros and the keep-out)
     - 22,710
   * - Standard cells after placement (67.4% outside the keep-out)
     - 12,940

The outline replaces the specification's starting utilization of 62% for this level, which stays the target of ``nls``. The derivative starts at what its outline gives: 67.7% outside the keep-out on release 1.0's cell area, the target that ``flow/compact_config.mk`` sets in ``NLS_UTILIZATION`` and that the floorplan and utilization checks read, with the same band of 2 points. Counted over the rows, the standard cells after placement fill 57% of the 22,710 um2 (release 1.0: 44% of 29,066 um2), so the flow's placement density of 0.72 leaves room in every region. A smaller outline of 311.04 x 194.40 um would leave about 18,800 um2 of rows and put the cells at 70 to 76%, above that density.

Macro arrangement
~~~~~~~~~~~~~~~~~

Release 1.0's north row (root gap, NR groups and both power clusters) needs 336.3 um from the keep-out's boundary and does not fit. The derivative's arrangement (``NLS_ARRANGEMENT`` ``southeast``) was chosen by the placement trials of run R32 from five candidates.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower left, um)
     - Orientation
   * - Stream groups 0 and 1 (LTE)
     - 2.160 and 85.840, on the south margin
     - lower row MY and R0, upper row R180 and MX
   * - Stream groups 2 and 3 (NR)
     - 100.352 and 184.032, against the north margin (y 114.600)
     - as the LTE groups
   * - Reference memories
     - 169.520, stacked across the ground bump row at 50 um
     - MY, pins facing east
   * - Power memories 0 to 3
     - 267.712, at the east end of the north row
     - as the stream groups
   * - Power memories 4 to 7
     - 262.464, on the south margin, centred under the easternmost VDD bump column (275 um)
     - as the stream groups

A group is 83.68 x 84.12 um, two pairs with an 8.4 um pin channel each, and a power cluster 25.12 x 84.12 um. Every gap beside a macro is 0 or at least 14 um: the root gap is 20 um, NR group 3 abuts the north cluster, 26.4 um of rows remain east of it and 31.7 um east of the south cluster, and 76.2 um lie between the reference memories and the south cluster. The band between the rows is 28.3 um high (release 1.0: 39.1 um). The south-east region between the reference memories and the south cluster takes the lane array's overflow from the band, as release 1.0's open south-east did, and the power unit lies between its two clusters along the east edge, beside the frequency estimator and the correction pins.

Pins
~~~~

Each edge keeps release 1.0's pins in release 1.0's order (``flow/compact_pins.tcl``), scaled from release 1.0's free span of the edge to the derivative's and put on tracks at least two tracks apart. The ingress pins (133) lie on M4 between the LTE groups and the keep-out, from 90.252 to 136.572 um, about 0.35 um a pin. The correction pins (58) lie on the east edge from 24.54 to 30.01 um, the AHB and scan pins (128) on the south edge from 196.28 to 258.35 um, between the reference memories and the south cluster, and ``clk_core`` and ``rst_n`` on the north edge at 81.32 and 83.20 um, 1 and 3 um east of the keep-out.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's (``flow/pdn.tcl``). Below 208 um of die height one supply loses a bump row at each alignment: at the plan's alignment VDD has rows at 25, 75, 125 and 175 um (24 bumps) and VSS at 50, 100 and 150 um (18 bumps, against 24 in release 1.0), and at the alignments moved by half a pitch in y the two change places. The bump map ``signoff/nls_compact_bumps.toml`` is generated from the derivative's floorplan.

.. list-table::
   :header-rows: 1

   * - Alignment
     - VDD bumps
     - VSS bumps
   * - plan's, and moved in x
     - 24
     - 18
   * - moved in y, and in x and y
     - 18
     - 24
   * - plan's, without the bumps over the keep-out
     - 22
     - 17

The rail with fewer bumps carries a third more current a bump, so the macro places were chosen with the drop at every alignment in view. The power memories, 2.5 mW each on 8.4 um of width, sit where a bump row of each supply lies within 25 um at every alignment: the south cluster under the VDD column at 275 um with VSS columns 25 um to either side, the north cluster across the rows at 125 to 175 um. No dense load is left in the strip above 158 um but the upper row of the north cluster, which lies over a bump row at 175 um of one supply and 7 to 49 um above a row at 150 um of the other at every alignment. With release 1.0's grid, the routed trial of this arrangement read at most 1.69% on VDD and 1.67% on VSS over the plan's alignment, the three half-pitch alignments and the plan's without the keep-out's bumps (run R32), so the derivative keeps that grid: M5 and M6 straps on a 5.4 um pitch, M7 on 10.8 um (2.7 um over the power memories) and the 2 um M8 and M9 straps on 6 um.
