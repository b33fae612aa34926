NLS interface
=============

The block has four interfaces besides its clocks: ingress from the digital front end, correction to the chip's timing controller, AHB-Lite configuration on the fabric clock, and scan. Bit 0 is the least significant bit everywhere.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - north
     - CLK_CORE, 1,350 MHz
   * - ``rst_n``
     - 1
     - in
     - CLK_CORE
     - north
     - CORE group reset, active low, at least 32 CORE cycles
   * - ``clk_d2_out``
     - 1
     - out
     -
     - west
     - forwarded CLK_D2
   * - ``ing_data``
     - 128
     - in
     - ``clk_d2_out``
     - west
     - stream ``s`` in bits ``32s+31`` to ``32s``, I in the low half, Q in the high half, 16-bit two's complement
   * - ``ing_valid``
     - 4
     - in
     - ``clk_d2_out``
     - west
     - one bit a stream, sample valid in this D2 cycle
   * - ``clk_d4_out``
     - 1
     - out
     -
     - east
     - forwarded CLK_D4
   * - ``corr_word``
     - 56
     - out
     - ``clk_d4_out``
     - east
     - ``{T[31:8], F[31:12], D[31:20]}`` of the joint loop
   * - ``corr_valid``
     - 1
     - out
     - ``clk_d4_out``
     - east
     - high for one D4 cycle with each new word
   * - ``hclk``
     - 1
     - in
     -
     - south
     - fabric clock, 400 MHz
   * - ``hresetn``
     - 1
     - in
     - HCLK
     - south
     - AHB bus reset, active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - HCLK
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     -
     - out
     - HCLK
     - south
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - 1
     - out
     - HCLK
     - south
     - interrupt, high while an enabled cause is set
   * - ``tck``
     - 1
     - in
     -
     - south
     - scan clock, 100 MHz
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - selects TCK, opens every clock gate, holds every reset inactive
   * - ``scan_en``
     - 1
     - in
     - TCK
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - TCK
     - south
     - sixteen scan chains

HCLK may run at any frequency up to 400 MHz; the Hold band is given for 400 MHz.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Input delay (ps)
     - Output delay (ps)
   * - ``ing_*``
     - rising edge of ``clk_d2_out`` at its pin
     - 590
     -
   * - ``corr_*``
     - rising edge of ``clk_d4_out`` at its pin
     -
     - 1,480
   * - ``ahb_*``, ``hresetn``
     - mean HCLK arrival at the port registers
     - 1,375
     - 1,250
   * - ``scan_in``, ``scan_out``
     - mean TCK arrival at the port registers
     - 4,000
     - 4,000

Minimum delays are 0. Every port is driven by a BUFx4 cell and loaded with 5 fF.

Ingress
-------

A sample is taken in each D2 cycle in which its stream's valid is 1. There is no back-pressure. Samples of a stream whose capture is disabled, and all samples while the CORE group is in reset, are dropped. The ingress takes up to one valid a D2 cycle on each stream.

Correction
----------

``corr_word`` changes only at a D4 edge at which ``corr_valid`` rises, and holds until the next word is sent. ``corr_valid`` is high for exactly one D4 cycle a word. While the CORE group is in reset ``corr_valid`` is 0 from the 16th CORE cycle after ``rst_n`` falls, and ``corr_word`` is 0. A word sent before the 16th CORE cycle of a CORE group reset may be sent whatever HOLD was, and its value is free.

Hold
~~~~

HOLD is bit 1 of LOOP_CTRL, present from release 1.1. While it is 1 the joint loop updates as usual: the states, FREQ_ERR, EPOCH_STAMP, the window centres of the tracked peaks and the AGC hold take each update, and interrupt cause 2 is set. Only the port is held. ``corr_valid`` stays 0 and ``corr_word`` keeps the last word sent, or 0 after a CORE group reset. A held update is never sent later. The first update after HOLD returns to 0 sends its word as usual, formed from the states that every held update has moved. HOLD is cleared by the CORE group reset and not by a loop reset.

A LOOP_CTRL write crosses the handshake, so the update at which a change of HOLD takes effect is given from two port events. The first is the end of the write's data phase, the HCLK rising edge at which ``ahb_hreadyout`` is sampled high. The second is the update's edge, the rising edge of ``clk_d4_out`` at which its ``corr_valid`` rises, or would rise if the update were not held.

.. list-table::
   :header-rows: 1

   * - Update's edge, from the end of the data phase
     - Value of HOLD obeyed
   * - earlier than 4.4 ``clk_d4_out`` cycles (13.0 ns) before it
     - old
   * - from 4.4 to 1.5 cycles before it
     - old or new
   * - later than 1.5 cycles (4.4 ns) before it, and every edge after it
     - new

A register write in the CORE group waits for ``d4_strobe``, so HOLD changes at a D4 edge, at the same CORE edge at which the acknowledge rises. The first HCLK edge after that takes the acknowledge into the slave's two-stage synchronizer, the second passes it on, the third raises ``ahb_hreadyout`` and the fourth ends the data phase. HOLD therefore changes more than 3 and at most 4 HCLK cycles before the end, 7.5 to 10.0 ns or 2.53 to 3.38 D4 cycles with HCLK at 400 MHz and D4 at 337.5 MHz. The joint loop reads HOLD without a register of its own, so the update at the D4 edge at which HOLD changes still obeys the old value, and the new value reaches ``corr_valid`` at the next D4 edge. The band is thus 3.38 to 2.53 cycles before the end. One ``clk_d4_out`` cycle of margin on each side, for the phase spread between HCLK and CORE, rounded outward, gives the table's 4.4 and 1.5 cycles.

The band counts HCLK cycles back from the end of the data phase, so it does not depend on how long the transfer waited for the CORE side, because the request's synchronizer and the wait for ``d4_strobe`` both come before HOLD changes. It does depend on the HCLK period, with nominal ends 3 and 4 HCLK periods before the end. The margin also covers a synchronizer that resolves one HCLK cycle late, but only while the HCLK period is shorter than the D4 period. A write cut short by ``hresetn`` has no end of data phase and may take effect or not, as for any register write.

On the layout the band moves by the clock and data arrivals. On release 1.1's layout of run R44 the acknowledge reaches the synchronizer's first stage, setup included, 504.0 ps after its CORE source edge at SS (294.0 at FF), the synchronizer's HCLK arrives 92.5 ps after the ``hclk`` edge (54.4), and ``clk_d4_out`` leaves its pin 329.8 ps after the D4 source edge (209.8). The band therefore lies 96.8 ps (35.6 ps) further from the end than in zero-delay simulation. The last update that obeys the old value then lies at most 4.25 cycles before the end, with the synchronizer one HCLK cycle late, and every update from 2.56 cycles on obeys the new value, both inside the stated band. ``make hold-band`` measures these arrivals on the sign-off extraction of the HOLD ECO's layout and fails where the stated band does not hold.

At the 1.45 GHz speed grade the D4 period is 2.759 ns, and the same HCLK cycles give 2.72 to 3.62 cycles in zero-delay simulation, and 4.53 with a late synchronizer, which exceeds 4.4. The band of the grade is therefore stated as follows. The testbench checks the band of the first table, at the testbench's clocks (D4 at 337.5 MHz), for both releases and the grade.

.. list-table::
   :header-rows: 1

   * - Update's edge at the grade, from the end of the data phase
     - Value of HOLD obeyed
   * - earlier than 4.7 ``clk_d4_out`` cycles (13.0 ns) before it
     - old
   * - from 4.7 to 1.7 cycles before it
     - old or new
   * - later than 1.7 cycles (4.7 ns) before it, and every edge after it
     - new

AHB-Lite slave
--------------

The slave takes word transfers (``ahb_hsize`` = 2) at word-aligned addresses. A transfer with another size, an unaligned address, or an address outside the map below gets an ERROR response: ``ahb_hreadyout`` low with ``ahb_hresp`` high for one cycle, then both high. IDLE and BUSY transfers get a zero-wait OKAY. Registers in the HCLK domain answer with no wait state. Registers and memories in the CORE group are reached through the handshake and answer with wait states. At 400 MHz HCLK a transfer waits at most 9 cycles for a register read, 10 for a register write or a result read of the peak list or the observations, and 11 for a reference write, or 76 for one to the memory that REF has just left, which waits for the passes that started on that memory. A result read of a power memory while a round reads that memory waits up to 58 cycles at 17 lanes, since the round's 128 interpolation reads and up to ``2 LANES`` accumulation reads of that memory come first. A transfer taken after an ``hresetn`` that cut a transfer still running on the CORE side also waits for that transfer to end there. These maxima include a synchronizer that resolves one cycle late on each side. A write's data is taken from the data phase. Reads of write-only registers return 0. A write to a read-only register or result word gets an ERROR response.

HCLK registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - read
     - ``0x4E4C5301``
     - ``0x4E4C5301``
   * - 0x004
     - STATUS
     - read
     - [0] CORE group in reset, [1] search busy, [2] tracking round busy, each through a synchronizer
     - 1, 0, 0
   * - 0x008
     - IRQ_ENABLE
     - read, write
     - [2:0] enable of each cause
     - 0
   * - 0x00C
     - IRQ_STATUS
     - read
     - [2:0] causes, through a synchronizer
     - 0

``ahb_irq`` is registered and is high while any cause in IRQ_STATUS is set and enabled.

CORE registers
~~~~~~~~~~~~~~

Every register and result word here is cleared by the CORE group reset, except the power memories' result words. Fields not named read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x100
     - CTRL
     - write
     - [0] search start, [1] tracking round start, [2] track load, [3] power clear, [4] loop reset; each a command when written as 1
   * - 0x104
     - IRQ_CAUSE
     - read, write 1 to clear
     - [0] search done, [1] tracking round done, [2] loop update
   * - 0x108
     - CAPTURE
     - read, write
     - [3:0] capture enable of each stream, [4] AGC enable, [11:8] AGC shift (0 to 8), [21:16] AGC clip limit
   * - 0x10C
     - SEARCH
     - read, write
     - [12:0] first offset ``n0``, [16] RAT (0 LTE, 1 NR)
   * - 0x110
     - SEARCH_COUNT
     - read, write
     - [16:0] offsets
   * - 0x114
     - BIN_STEP
     - read, write
     - [9:0] phase step of one bin, two's complement
   * - 0x118
     - REF
     - read, write
     - [0] active reference memory
   * - 0x11C
     - TRACK_ENABLE
     - read, write
     - [7:0] enable of each tracked peak, [15:8] each tracked peak left out of the frequency estimate
   * - 0x120 + 4t
     - TRACK_CFG (t = 0 to 7)
     - read, write
     - [12:0] window centre, [17:16] root, [22:20] bin (0 to 4 for bins -2 to 2)
   * - 0x140
     - LOOP_CTRL
     - read, write
     - [0] loop enable, [1] hold (from release 1.1)
   * - 0x144, 0x148, 0x14C, 0x150
     - GAIN_T, GAIN_F, GAIN_D, GAIN_TF
     - read, write
     - [15:0] loop gains
   * - 0x154
     - PHASE_REF
     - read, write
     - [15:0] phase reference of the frequency estimator
   * - 0x158
     - SYMBOL_GAP
     - read, write
     - [12:0] symbol gap of the LTE peaks (0 to 3), [28:16] symbol gap of the NR peaks (4 to 7), in samples
   * - 0x180
     - CORE_STATUS
     - read
     - [0] search busy, [1] tracking round busy, [2] AGC held, [12:8] number of correlator lanes (``LANES``)
   * - 0x184
     - TIME_BASE
     - read
     - free-running D2 cycle count
   * - 0x188 + 4s
     - STREAM_STAMP (s = 0 to 3)
     - read
     - ``time_base`` at the stream's first sample
   * - 0x198
     - STREAM_STATUS
     - read
     - [3:0] stream running: set by the stream's first sample after its capture enable rises, cleared while the enable is 0
   * - 0x1A0 + 4s
     - STREAM_POINTER (s = 0 to 3)
     - read
     - [12:0] write pointer, [19:16] AGC shift
   * - 0x1B0
     - EPOCH_STAMP
     - read
     - ``time_base`` at the last loop update
   * - 0x1B4
     - FREQ_ERR
     - read
     - [15:0] last frequency error
   * - 0x1B8, 0x1BC, 0x1C0
     - STATE_T, STATE_F, STATE_D
     - read
     - loop states
   * - 0x1C4 + 4t
     - TRACK_STATE (t = 0 to 7)
     - read
     - [12:0] current window centre, [17:16] root, [22:20] bin
   * - 0x200
     - REF_DATA_LO
     - read, write
     - bits 31 to 0 of the next reference word
   * - 0x204
     - REF_DATA_HI
     - read, write
     - bits 63 to 32 of the next reference word
   * - 0x208
     - REF_WRITE
     - write
     - [6:0] word, [7] memory; writes ``{REF_DATA_HI, REF_DATA_LO}``
   * - 0x1000 + 4a
     - RESULT (a = 0 to 4095)
     - read
     - result word ``a``, below

Result words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``a``
     - Word
   * - ``256 t + cell`` (0 to 2047)
     - power memory of tracked peak ``t``, cell ``64 slot + w``, at offset ``c - 32 + w`` in slots 0 and 2 and ``c + g - 32 + w`` in slots 1 and 3
   * - ``2048 + 2e``
     - peak list entry ``e`` (0 to 7), power
   * - ``2048 + 2e + 1``
     - peak list entry ``e``, [12:0] offset, [20:16] hypothesis
   * - ``3072 + 2t``
     - last observation of tracked peak ``t``, [20:0] position in 1/256 sample
   * - ``3072 + 2t + 1``
     - last observation of tracked peak ``t``, power

Other result words read as 0.

Commands
~~~~~~~~

A search start or tracking round start is ignored while a search or a round runs. A track load copies TRACK_CFG into the joint loop's tracked peaks. A power clear makes the next round that covers each peak write its power memory instead of adding to it. A loop reset clears the states and AGC hold. Commands written together act in the order power clear, track load, loop reset, search start, tracking round start. A search of 0 offsets or a round with no peak enabled issues no pass and sets its done flag at once. A round's power cells and observations are final once its done flag can be read.

While a round runs, a track load loads the joint loop's centres at once, the round keeps the centres it took at its start, and its update then moves each observed peak's centre as usual. A loop reset clears the states at once, and the round's update then starts from the cleared states; a loop reset that meets the update cancels it. A power clear applies to the next round.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sample-buffer write and lane-array read of the same bank at one D2 edge
     - the write is done, and the read is served at the next D2 edge
   * - reference write to the active memory while a search or round runs
     - ERROR response, nothing written
   * - reference write to the memory that REF does not select
     - the transfer waits while a pass that started on that memory still reads it, and the word is then written
   * - REF change while a search or round runs
     - each pass reads the memory that REF selects when the pass starts; the order is free
   * - configuration written while a search or round runs
     - SEARCH, SEARCH_COUNT, BIN_STEP, TRACK_ENABLE and SYMBOL_GAP are taken when the search or round starts, the gains, PHASE_REF and the loop enable at the update, and CAPTURE at once
   * - result read of a power memory while a round writes it
     - the old or the new sum; the order is free
   * - result read of the peak list while a search runs
     - the list at some cycle of the read; the order is free
   * - IRQ_CAUSE clear in the same CORE cycle as a new event of that cause
     - the cause stays set
   * - AHB access to a CORE register while the CORE group is in reset (STATUS bit 0)
     - ERROR response, nothing written
   * - search or round start with the other running
     - ignored
   * - LOOP_CTRL write that changes HOLD near a loop update
     - the update obeys the old or the new value, within the band given under Hold

Resets and the handshake
------------------------

A transfer to the CORE group runs a four-phase handshake. The HCLK side raises a request with the address and data held, the CORE side does the access and raises an acknowledge with the read data and an error flag held, the HCLK side ends the transfer and drops the request, and the CORE side then drops the acknowledge. A new request waits until the acknowledge is low. Each side sees the other's reset through a two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase of the transfer
     - Outcome
   * - ``rst_n`` alone
     - transfer starts while the HCLK side sees the CORE group in reset
     - ERROR, nothing written
   * - ``rst_n`` alone
     - request raised, CORE side not yet acting
     - ERROR once the HCLK side sees the reset; nothing written
   * - ``rst_n`` alone
     - CORE side has acted, acknowledge not yet seen
     - ERROR once the HCLK side sees the reset. A register write is undone by the reset itself; a reference write may have taken place, so the addressed reference word holds its old or its new value and must be written again before use
   * - ``rst_n`` alone
     - acknowledge seen, transfer ending
     - OKAY; the transfer is complete
   * - ``hresetn`` alone
     - any
     - the AHB master is in reset and sees no response. A request that the CORE side took before it saw the reset is completed there, and its write may take effect. The CORE side drops its acknowledge, and the slave takes a new transfer in the first cycle after the release
   * - both
     - any
     - both sides return to idle; nothing of the transfer is kept but a reference write that had already taken place

A reset of one domain alone leaves the other domain's registers as they are. A CORE group reset clears the CORE registers, the peak list, the last observations, the loop states, the tracked peaks and the interrupt causes, stops the captures and sets ``corr_valid`` to 0. It does not clear the sample buffers, the power memories or the reference memories. An ``hresetn`` alone clears IRQ_ENABLE and the slave's state, and ends any handshake. No port takes a transfer while the logic behind it is in reset: ingress samples are dropped, ``corr_valid`` is 0, and AHB accesses to the CORE group get ERROR.
