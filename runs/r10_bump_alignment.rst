R10: static drop at other bump alignments
=========================================

The chip's bump plan over the block is not fixed yet, and R08 met the 2% limit on VSS by 0.4 mV with the bumps at one alignment. The assumed map was moved by half a pitch (25 um) in x, in y and in both (``make ir-alignments``, ``bump_sources.py --shift``), and sign-off's power and drop checks ran on the R08 layout once for each, each with a configuration and an output folder of its own.

.. list-table:: R08 layout
   :header-rows: 1

   * - Bumps moved by
     - VDD drop
     - VSS drop
     - Worst point
   * - 0 (the plan's alignment, R08)
     - 1.29% (8.1 mV)
     - 1.94% (12.2 mV)
     - power memory 7 (VSS), power memory 3 (VDD)
   * - 25 um in x
     - 2.006% (12.6 mV), fail
     - 1.20% (7.6 mV)
     - power memory 7 (VDD)
   * - 25 um in y
     - 1.36% (8.6 mV)
     - 2.159% (13.6 mV), fail
     - power memory 7 (VSS)
   * - 25 um in x and y
     - 1.80% (11.3 mV)
     - 1.41% (8.9 mV)
     - power memory 7 (VDD)

Moving the map in both directions swaps the rails, so the third row is the first with VDD and VSS exchanged. Every miss lies at power memory 7, at (332.3, 188.7) um in the north-east corner. The last bump column that fits on the die stands at x = 300 or 325 um depending on the alignment, and with it at 300 um the memory, whose pins reach to 336.5 um, draws its current some 32 um sideways on M8. With a bump straight over it the same memory drops about 6 mV. The rest is in the memory's own path up the grid: its M4 supply pins join M5 straps every 2.7 um, M5 joins M6, and M6 reaches M8 only through the core's M7 straps, one pair every 10.8 um, so an 8.4 um wide memory had one M7 strap of each supply over it or none.

Three grid changes were laid out from the floorplan through the repair stage and judged at the two failing alignments:

.. list-table:: grid changes, flow's final report and sign-off's drop check
   :header-rows: 1

   * - Change
     - Setup (flow, ps)
     - VDD, x moved
     - VSS, y moved
   * - none (R08 layout rebuilt on 8 threads)
     - +67.8
     - 2.006%
     - 2.159%
   * - A: M7 straps every 2.7 um over the power and reference memories
     - +35.0
     - 1.774%
     - 1.790%
   * - B: as A, with M5 every 1.35 um and M6 every 2.7 um over them too
     - +26.6
     - 1.592%
     - 1.732%
   * - C: as A, over the power memories alone
     - +43.2
     - 1.774%
     - 1.790%

Each change routed without router violations, and the drop's worst point stayed at power memory 7 in A and C, while B moved it to an SRAM clock buffer between the memories. In A the worst setup paths lay in the lane array's multipliers next to the reference memories; the dense M7 over those memories was worth nothing to the drop (they were at 1.36% or less at every alignment), so C keeps them on the common SRAM grid. B bought another 0.06 to 0.2 points at the cost of 8 ps more setup slack and more of M5 and M6 over the memories, and was not taken. C went into the flow.

The figures of the adopted grid at all four alignments, on the layout of the rebuild from a fresh clone, are in run record R11.

The assumed map also counts the bumps whose footprints reach over the PLL keep-out (two of each rail at the plan's alignment), which the chip may give to the PLL. R11 also runs the drop without them (``--skip-keepout``).
