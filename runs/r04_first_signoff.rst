R04: first whole layout and sign-off run
========================================

The flow ran from the floorplan with the macro rows 0.12 um apart (R03) through the clock trees, routing, the final report and the GDS merge, on 8 threads, and sign-off ran once on the result (``make signoff-full``). Stage times were: placement 27 s, clock tree with repair 112 s, global route with repair 22 s, detailed route 12 s, final report 12 s, GDS merge 15 s.

Clock trees
-----------

Late arrivals on the extracted final layout, from the final report:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SRAMs
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Limit (ps)
   * - CLK_CORE
     - 9,795
     - 10
     - 340.6
     - 31.6
     - 215.8
     - 380
   * - CLK_D2
     - 2,279
     - 32
     - 405.7
     - 90.2
     - 269.6
     - 450
   * - CLK_D4
     - 1,248
     - 0
     - 326.2
     - 11.1
     - 
     - 450
   * - HCLK
     - 89
     - 0
     - 80.3
     - 0.9
     - 
     - 380

The skew columns include the SRAM clock pins. Without the sample buffers, CORE, D2 and D4 registers span 309 to 341 ps at SS. The sample-buffer clock pins come 80 to 90 ps after the D2 registers, so D2 and the spread across CORE, D2 and D4 (96.7 ps) miss the 60 ps limit. The channel buffers stand at the channels' mouths, and the wire along a channel to four 25 fF clock pins costs about 120 ps in the estimate. Moving the buffer up the shallow D2 tree gains only one level. The forwarded clocks land within 8 ps of their port registers' mean (``clk_d2_out`` 7.8 ps early, ``clk_d4_out`` 0.1 ps late).

Routing
-------

Global routing ended without overflow (one gcell edge over its adjusted capacity, with free tracks). Detailed routing left one marker, an M4 spacing fault between a wire and the lower reference memory at (186.22, 23.76), where the two reference memories abut. Utilization after routing is 57%, 39,534 um2 of cells and macros.

Sign-off
--------

The bench checks were not judged here. Of the layout checks, placement, size, structure, design, grid, equiv, crossings, lvs, parasitics and corners passed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_in[13], ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.082464 ns (at least 0), scan_in[15] to u_ahb.u_slave.data_addr[5]$_DFFE_PP_/SI; 10 of 29427 endpoints miss
           fail hold/shift/TT: -0.06576 ns (at least 0), ...; 10 of 29427 endpoints miss
           fail hold/shift/FF: -0.060363 ns (at least 0), ...; 14 of 29427 endpoints miss

Setup met in every mode and corner, and hold met in ``func``. The shift hold misses are all on scan inputs: their budgets count from the mean TCK arrival, taken at a CORE register (274 ps at FF), while the first flop of the HCLK chain is clocked at 325 ps through the TCK tree to the HCLK mux. The flow repairs hold only in ``func``, where these ports are bounded by a maximum delay without a hold check. The scan port buffers were removed by timing repair, which the port buffer check finds. Both are in signoff/pending, and the ECO stage was not yet run on them.
