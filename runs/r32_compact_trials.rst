R32: placement trials of the compact derivative
===============================================

The compact derivative ``nls_compact`` lays release 1.1's patched netlist out in 321.408 x 200.880 um (64,565 um2) with release 1.0's flow and constraints (``flow/compact_config.mk``, ``scripts/compact.mk``). Its netlist is the patched RTL synthesized as release 1.0's (81,486 instances after synthesis). Five macro arrangements of ``flow/compact_macros.tcl`` were laid out with ``make compact-trial COMPACT_ARRANGEMENT=NAME`` on 8 threads, each in ``build/compact-trial-NAME``, and judged at placement and global route. Each trial was then routed to GDS without the repair stage and its drop judged by the sign-off's ``power`` and ``ir`` at the plan's bump alignment, the three half-pitch alignments and without the keep-out's bumps (``make ir-alignments`` with the derivative's configuration, on 3 threads each). The trials ran between commits 909a153 and f7626f2: the corner, southeast and north arrangements were added to ``flow/compact_macros.tcl`` as the earlier trials were read, and the scripts of all five are those of commit f7626f2. The first runs used the clock tree script of commit 909a153; the southeast trial was run again from its clock tree stage with that of commit a0378ba.

Arrangements
------------

Every arrangement keeps the LTE groups on the south margin from the west, the reference memories east of them across the ground bump row at 50 um, and the NR groups in the north row 20 um east of the keep-out (the north arrangement widens that gap to 21.3 um). They differ in the two power clusters.

.. list-table::
   :header-rows: 1

   * - Trial
     - North cluster
     - South cluster
   * - plan (the plan's arrangement)
     - east end of the north row (267.7 um)
     - south row, 14 um east of the reference memories (200.2 um)
   * - south
     - none
     - both in the south row, 14 um apart (200.2 and 239.4 um)
   * - corner
     - east end of the north row
     - south-east corner, against the core's east edge (294.1 um)
   * - southeast
     - east end of the north row
     - centred under the easternmost VDD bump column (262.5 um)
   * - north
     - both at the east end of the north row, against the core's east edge
     - none

Figures
-------

Worst setup slack at SS after placement with ideal clocks and estimated wires (``make compact-groups``), after the timing repair of the clock tree stage, and after detailed routing; the global route's tightest area (``GRT-9011``) and wire length. Slacks in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - CORE to CORE, placed
     - D2 to CORE (sample-buffer read), placed
     - lane array, placed
     - after the tree's repair
     - routed, setup / hold
     - tightest area
     - wire length (um)
   * - plan
     - -201.4
     - -123.6
     - -100.9
     - +10.7
     - not routed
     - 109% at (311, 113)
     - 890,620
   * - south
     - -621.7
     - -293.8
     - -117.0
     - +18.6
     - not routed
     - 104% at (154, 113)
     - 896,658
   * - corner
     - -69.5
     - -16.2
     - -20.1
     - +19.5
     - +30.2 / +13.7
     - 106% at (113, 95)
     - 880,557
   * - southeast
     - -326.1
     - +21.5
     - -15.8
     - +11.8
     - +36.6 / +12.6
     - 106% at (301, 113)
     - 895,868
   * - north
     - -128.0
     - -3.9
     - -42.1
     - +21.4
     - +43.9 / +13.2
     - 105% at (124, 91)
     - 859,236

Every routed trial ended with no global route overflow and no router DRC marker. In every trial the worst CORE path at placement runs from a group's ``channel_select`` register to its ``capture_data`` registers: the first select cells of the lower macro row sit beside the read-data pins at the foot of the group, and their select wire runs back to the band. The clock tree stage's repair closed it in every trial, so the placed figures rank the arrangements rather than predict the layout.

The placement pictures show why. In the plan and south trials the south cluster stands where release 1.0's lane array spilled out of the band (south-east of the LTE groups), so the 37,700 cells of the lane array fill the band and the ingress strip, and the capture logic is pushed out of the group mouths. The corner, southeast and north trials leave that region open, and the lane array, the search unit, the fabric interface and the joint loop settle there as in release 1.0.

Drop
----

Static drop of the routed trials in the sign-off's ``ir``, in percent of 0.63 V:

.. list-table::
   :header-rows: 1

   * - Trial
     - plan's alignment VDD / VSS
     - moved in x
     - moved in y
     - moved in x and y
     - without the keep-out's bumps
   * - corner
     - 2.36 / 1.66
     - 1.49 / 2.50
     - 2.79 / 1.57
     - 1.68 / 2.08
     - 2.36 / 1.67
   * - southeast, first run
     - 2.42 / 2.45
     - 2.22 / 2.48
     - 2.98 / 1.96
     - 2.76 / 2.02
     - 2.42 / 2.45
   * - southeast, clock channels per block
     - 1.28 / 1.66
     - 1.49 / 1.42
     - 1.57 / 1.57
     - 1.69 / 1.41
     - 1.28 / 1.67

In the corner trial the worst point at every failing alignment lies on the south-east cluster's memories at x 315 um: the nearest VDD bump column is at 275 um, and the one at 325 um falls off the die, and the same holds for VSS when the bumps move in x. The southeast arrangement centres that cluster under the VDD column at 275 um, with VSS columns at 250 and 300 um, so that a column of each supply lies within 25 um of it at every alignment. Its first run was worse at every alignment, and its worst point at all of them was one SRAM clock buffer at (293, 2) um. The clock tree script had joined the channels of both power clusters, which stand in one column, into one channel of eight SRAMs and put its BUFx24 at the die's south edge, below the lower cluster. With channels kept to one macro block (commit a0378ba) each cluster got its buffer at its own mouth, and every alignment came under 2%. The worst points are then the reference memories (up to 10.6 mV), the first bank of LTE group 0 in the south-west corner (10.5 mV on VSS at the plan's alignment) and a clock buffer in the north-east strip (9.9 mV on VDD moved in y).

The plan, south and north trials were not judged on drop. The plan and south trials were set aside on timing before routing. The north trial's drop runs failed to run: the sign-off's extraction did not find nine port buffers named after ingress bus ports (``ing_data[107]_buffer12302``), which the clock tree script inserts with the port's brackets unescaped; commit a0378ba names them without brackets.

Choice
------

The southeast arrangement is the derivative's. It keeps release 1.0's open south-east for the lane array, the best placed slack of the sample-buffer read path (+21.5 ps) and of the lane array (-15.8 ps), no routing overflow, and drop under 2% at every alignment with release 1.0's grid. The north trial timed better but puts all eight power memories in one block in the strip above 158 um, which has no VSS row at the plan's alignment, against the design review's rule for the dense loads; the corner trial failed the drop at four alignments. No smaller outline was tried.

Pictures
--------

Placement by unit and the global route's congestion map (nets per gcell over tracks per gcell, from the route guides) of each trial, written by ``make compact-trial``:

.. figure:: ../doc/images/nls_compact_trial_southeast_placement.png

   Southeast trial, placement.

.. figure:: ../doc/images/nls_compact_trial_southeast_congestion.png

   Southeast trial, congestion after global route.

The plan, south, corner and north trials' pictures are ``doc/images/nls_compact_trial_NAME_placement.png`` and ``..._congestion.png``.
