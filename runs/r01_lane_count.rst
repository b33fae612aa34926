R01: lane count from the first synthesis
========================================

The first synthesis of the whole RTL at 24 lanes gave 89,415 cells, well over the planned 80,000, because the power and peak unit (about 14,400 cells against 6,000 planned) and the ingress (9,600 against 9,000) came out larger than the plan's estimates. The lane count is the size parameter, so the whole block was synthesized at the slow corner for lane counts from 16 to 28 with the same script, constraints and four threads.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, ideal clocks before repair (ps)
   * - 16
     - 77,524
     - 13,122
     - 36,237
     - -350
   * - 17
     - 79,770
     - 13,336
     - 36,499
     - -165
   * - 18
     - 81,011
     - 13,550
     - 36,668
     - -225
   * - 19
     - 82,616
     - 13,764
     - 36,880
     - -197
   * - 20
     - 83,603
     - 13,978
     - 37,069
     - -158
   * - 24
     - 89,415
     - 14,834
     - 37,856
     - -195
   * - 28
     - 95,671
     - 15,692
     - 38,692
     - -355

A lane costs about 1,450 cells. The area includes the 42 SRAMs (26,002 um2), so the standard cells take about 10,500 um2 at 17 lanes. The slack column is synthesis's own report before any buffering or sizing; synthesis's layout estimate met the 740.7 ps clock at every lane count but 28, which it missed by 89 ps.

LANES was set to 17, the count nearest 80,000 cells (79,770). The search of a 384-offset block then needs 88,320 CORE cycles without overhead, and the specification's 12-lane limit leaves 7.9% for pass overhead. The lane count only changes how many offsets a pass covers, and the reference model gives the same peak lists for every count from 12 to 28, so the cases were regenerated for 17 lanes with the same expected results.
