R06: closing the sign-off misses of R04
=======================================

Run R04 left four misses: the sample-buffer SRAM clock pins came 80 to 90 ps after the D2 registers, the scan inputs missed hold in the shift mode, ten ports, ``scan_in`` ports among them, had no port buffer, and the router left one marker between the reference memories. R06 is the flow run again from the floorplan with the fixes below, then ``make eco`` on the routed database and a whole sign-off run (``build/signoff-full``). The netlist was synthesized again at the start of the run, from the RTL as it then stood.

SRAM clock pins
---------------

The clock paths to the SRAM pins of R04, on the final extraction at SS, show where the time went:

.. code-block:: text

   u_clkrst.u_d2_gate.u_icg   ICGx2        out 161.1
   clkbuf_0_net950            BUFx12       out 191.4
   clkbuf_2_1_0_net950        BUFx6f       out 232.1
   clkbuf_3_4__f_net950       BUFx6f       out 281.9
   sram_clock_buffer_3        BUFx16f      out 341.9
   u_capture.g_group[2].u_group.g_bank[0].u_bank.u_ram/clk   405.1

The channel buffer was hung on the input net of a leaf, so its SRAM pins took a whole leaf stage plus the channel. The channel wire (four 25 fF pins at the end of about 42 um on M7) takes 63 ps after extraction, against 127 ps in the flow's estimate with the platform's plain wire values, so the balancing step judged the channels about 60 ps later than they were. Moving a channel buffer up the tree was allowed only two levels above a leaf and never onto the first three nets below a root cell. The D2 tree has four buffer levels, so no D2 channel buffer could move at all.

The clock script now estimates with the kit's extraction rules, which put the same two SRAM pins at 380.9 and 407.1 ps against 378.5 and 405.1 ps extracted. Each channel buffer is tried on the input nets of the three nearest leaves and of their parents, up to two levels above a leaf and as high as the net of the first buffer below the root cell. In R06 every D2 channel ended on the net of the first D2 buffer, and that buffer, which then drives eight channel branches, is made BUFx24. Estimated at the tree step, the channels came 11.6 ps early to 32.5 ps late against the registers beside them.

Port buffers
------------

Timing repair after the tree removes buffers that it did not insert. The scan stitch now marks its port buffers ``dont_touch`` once they are wired, and the clock script does the same for every other port buffer but those of the forwarded clocks. The placement's port buffering had also left ``rst_n`` without a buffer, and the clock script now inserts one there.

Shift-mode hold
---------------

The functional constraints bound the scan inputs by a maximum delay without a hold check, so no repair saw the shift-mode hold of the path from a ``scan_in`` port to the first flop of its chain. The ECO stage now repairs hold in the functional mode and then replaces the constraints with the shift ones and repairs hold again. In R06 it found 12 shift endpoints down to -82.6 ps and inserted 88 hold buffers. With the 15 ps margin of the earlier stages, the functional repair in a first ECO of this layout padded 16 endpoints that met hold by 14 ps with 1,505 buffers, so the ECO now keeps 5 ps. The ECO also sets the flow's cells that may not be used, which it had left out: an earlier trial placed HB1xp67 hold cells, and one of them broke the slew limit at an SRAM enable pin (337.5 ps against 320).

Reference memories
------------------

The two reference memories were stacked with no gap, and the wire into the lowest pin of the upper one passed 0.048 um from the M4 obstruction of the lower one, which counts as wide metal and needs 0.072 um. The upper memory now stands 0.096 um higher, on the next free track. Detailed routing and the ECO routing ended without a marker.

Results
-------

Clock figures are from the final report on the flow's extraction at SS. The crossing figure is the project's own clock-tree check (``make signoff-own``), which takes the worst pair of registers or SRAM pins across CORE, D2 and D4.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - D2 skew with SRAM pins, SS (ps)
     - 90.2
     - 36.2
   * - Sample-buffer clock pins, SS (ps)
     - 80 to 90 after the D2 registers
     - 301.2 to 335.2, registers 301.2 to 337.4
   * - Spread across CORE, D2 and D4 with SRAM pins, SS (ps)
     - 96.7
     - 55.5
   * - Worst crossing pair, own check, SS (ps)
     - 
     - 52.6 (D2 to CORE)
   * - Insertion CORE, D2, D4, HCLK, SS (ps)
     - 340.6, 405.7, 326.2, 80.3
     - 303.0, 337.4, 313.7, 78.7
   * - Shift hold, SS, TT and FF (ps, sign-off)
     - -82.5, -65.8, -60.4
     - met
   * - Ports without a buffer (sign-off)
     - 10
     - 0
   * - Router markers
     - 1
     - 0
   * - Setup and hold WNS over modes and corners (ps, sign-off)
     - met, -82.5
     - +46.1, +6.5
   * - Cell and macro area (um2)
     - 39,534
     - 39,253

Stage times on 8 threads were: placement 29 s, clock tree with repair 81 s, global route with repair 34 s, detailed route 11 s, final report 13 s.

Sign-off
--------

A first whole run on this layout failed only on the pending rows of the closed misses, the drop analysis and the missing figure record. With those rows taken out of ``signoff/pending``, a second whole run with ``--record`` wrote ``runs/signoff.csv`` and ended open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 299 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  clocks       25 of 25 items passed, 875 s
   PASS  routing      6 of 6 items passed, 976 s
   OPEN  ir           0 of 2 items passed, 1113 s
           fail drop/VDD: 2.1965 % (at most 2), 13.8 mV at u_lane_array.g_ref[0].u_ref.u_ram (177.88, 12.96)
           fail drop/VSS: 4.0895 % (at most 2), 25.8 mV at u_lane_array.g_ref[0].u_ref.u_ram (177.88, 12.576)
   PASS  drc          3 of 3 items passed, 1464 s
   figures: ... power_mw=223.71 period_ns=0.74074 setup_slack_ns=0.046121 hold_slack_ns=0.006534 ...
   SIGNOFF OPEN nls (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop analysis had not been judged before, as the R04 run was cut short. VSS drops more than VDD along the south edge because the assumed VSS bumps start 42 um from it, where the VDD bumps start at 17 um, and the SRAMs there draw 2.0 to 2.5 mW each at SS. Over 2% of drop were 2,106 VSS pins and 4 VDD pins. The grid was not changed in this run, and both items stand in ``signoff/pending``. The DRC deck ran on 150 of the 748 windows that sign-off draws, so the rest of the die is unchecked by it. ``make eqcheck`` proved the final netlist equal to the RTL, and every own check passed, among them the shift-mode skew of TCK (55.5 ps against 60).
