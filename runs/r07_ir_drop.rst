R07: static IR drop
===================

The whole sign-off run of R06 judged the static drop for the first time and found it over the 2% limit on both supplies:

.. code-block:: text

   fail drop/VDD: 2.1965 % (at most 2), 13.8 mV at u_lane_array.g_ref[0].u_ref.u_ram (177.88, 12.96)
   fail drop/VSS: 4.0895 % (at most 2), 25.8 mV at u_lane_array.g_ref[0].u_ref.u_ram (177.88, 12.576)

The block draws 223 mW in the workload run, 189 mW of it in the SRAMs (their own timing views' power plus the specification's macro powers), against the plan's estimate of about 120 mW. The worst point was the lower reference memory, stacked with the other one on the south edge. The ground bumps of the assumed bump map start 50 um from the south edge (footprint from 42 um), so both memories, 5 mW in 720 um2, drew their ground current some 30 um up the M9 straps, which were 1.6 um wide, one of each supply every 10.8 um.

Two changes went in, each run from the floorplan through the repair stage, and judged by ``signoff run --only power,ir``:

- R07a: the M8 and M9 straps at the layers' largest width, 2 um, on a 6 um pitch for each pair of supplies (1 um apart, the wide-metal spacing). That is 2.25 times the strap metal of each supply.
- R07b: the two reference memories moved north so that the pair straddles the first ground bump row, at 50 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07a
     - R07b
   * - VDD drop
     - 2.20% (13.8 mV)
     - met
     - 1.29% (8.1 mV)
   * - VSS drop
     - 4.09% (25.8 mV)
     - 2.24% (14.1 mV)
     - 1.94% (12.2 mV)
   * - Worst point
     - lower reference memory
     - lower reference memory
     - power memory 7, north-east corner
   * - Workload power
     - 223.7 mW
     - 221.6 mW
     - 223.3 mW

After R07b the clock tree and timing still met their targets in the flow's final report (CORE, D2 and D4 spread 56.2 ps at SS, setup +67.8 ps and hold +13.7 ps), and the project's own checks all passed. The margin left on VSS is 0.4 mV, and the worst point now lies at the power memories in the north-east corner, which would be the next place to strengthen.
