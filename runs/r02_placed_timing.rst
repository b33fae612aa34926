R02: placed setup timing
========================

The first placed runs at SS, with ideal clocks, scan flops, OCV derates and uncertainty and before any timing repair, missed CORE and one divided clock. Each column below is a rebuild from synthesis through placement (``make place``, 6 to 8 threads, about one minute).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - CORE WNS / TNS (ps)
     - D2 WNS (ps)
     - D4 WNS (ps)
     - HCLK
     - Cells after synthesis
   * - R02a
     - 24 lanes, first full RTL
     - -90.9 / -3,209
     - met
     - -100.9
     - met
     - 84,354
   * - R02b
     - 17 lanes
     - -86.8 / -966
     - -105.1
     - met
     - met
     - 78,964
   * - R02c
     - lane controls registered in each lane; synthesis late derate 1.10
     - -129.9 / -1,173
     - met
     - met
     - met
     - 79,605
   * - R02d
     - capture registers without enable
     - met
     - -148.5
     - met
     - met
     - not recorded
   * - R02e
     - synthesis derate of 1.35 on full-adder cells
     - -28.3 / -147
     - met
     - met
     - met
     - 80,395

In R02a and R02b the worst CORE path started at the lane array's shared first-tap flag, which drove the accumulator select of every lane through a buffer tree of about 150 ps before the 590 ps of adder logic. Each lane now registers its accumulate controls one cycle early, as it already did for the rotated tap. In R02a the D4 miss was the stamp-conversion product of the joint loop, which the 17-lane netlist met.

R02c then showed the next fan-out problem. Each stream group's capture-load flag enabled all 64 bits of its capture register and the returned-word valid, and placement buffered it with slews above 200 ps::

    u_capture.g_group[3].u_group.capture_load$_DFF_P_/QN ...
    rebuffer2587/Y (INVx1_ASAP7_75t_L)  fanout 12  slew 214.3
    u_capture.rd_valid$_DFF_P_/D  -129.86 (VIOLATED)

The capture register now loads in every cycle, since its word is only read in the cycle after the load.

In R02b and R02d the D2 misses were the CIC integrators, which synthesis had built as 25-bit ripple chains of full-adder cells (about 57 ps a bit after placement against the estimate it used). A late derate of 1.35 on the full-adder cells in synthesis alone made it choose faster adders where time is short. Barring the cell instead brought D2 to -27 ps with CORE met, but took the netlist to 89,374 cells, so the derate was kept.

R02e meets the placement target of the trial netlist: CORE within 37 ps (5% of its period) and D2, D4 and HCLK met, before any repair. The 15 failing CORE endpoints are in the lane multipliers' partial-product registers (worst -28.3 ps). The design area after placement is 38,940 um2, 56% of the whole core.
