R03: first route and the macro row spacing
==========================================

The first run through the clock tree and routing started from the placement of the committed flow, with the SRAM channel buffers and forwarded clocks as the flow README describes. Global routing ended without overflow (5 gcell edges over their adjusted capacity, all with free tracks), and setup and hold met after its repair. Detailed routing stopped after 11 rounds with 49 markers, all on M4 between SRAMs:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_capture.g_group\[0\].u_group.g_bank\[0\].u_bank.u_ram inst:u_capture.g_group\[0\].u_group.g_bank\[2\].u_bank.u_ram
     bbox = (2.1600, 44.1600) - (18.8800, 44.1840) on Layer M4
   violation type: Corner Spacing
     srcs: inst:u_capture.g_group\[0\].u_group.g_bank\[1\].u_bank.u_ram inst:u_capture.g_group\[0\].u_group.g_bank\[6\].u_bank.u_ram
     bbox = (44.0000, 44.1600) - (44.0000, 44.1840) on Layer M4

The upper macro row of each stream group and power cluster stood 0.024 um above the lower one. The macros' M4 obstructions count as wide metal, which needs 0.072 um of spacing, and 0.048 um at the diagonal corners where two groups abut. No wire was at fault, so the router could not mend them. The upper rows now stand 0.12 um above the lower ones, which keeps their pins on the M4 tracks, and the flow was run again from the floorplan (R04).

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Router markers
     - 49
     - 1
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS after global-route repair (ps, flow's estimate)
     - +32.5
     - +32.4
   * - Hold WNS after global-route repair (ps, flow's estimate)
     - +15.0
     - +15.0
