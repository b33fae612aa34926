R34: the edge that the chip trial compares at the budget
========================================================

Run R33's chip trial of the compact derivative missed one row. In the shift mode at SS the chip, with the block's shift view ``nls_top_shift_ss.lib`` (``57b8a4f6...``), saw 7.8 ps more setup slack on ``scan_in`` at the block's budget than the block's own session, against 5 ps. This run traced the row in the trial's logs and in extra sessions of the chip and the block in the shift mode at SS, each set up as ``chip_trial_timing.tcl`` sets it up and followed by full path reports of both edges (2 threads each). It then ran the trial with the change on run R33's views and on the grade's views in ``build/handoff-fast`` (``nls_top_shift_ss.lib`` ``c2af27b5...``). The views were read where they lie and not written again.

Cause
-----

The view is right and the trial compared two different edges. The block's worst path starts with a rising edge at ``scan_in[12]`` and ends at ``u_ingress.g_stream[0].u_stream.wr_data[32]$_DFFE_PP_/SI``, through the port buffer and four inverters of the repair. The last inverter is an INVx1, which gives the rising edge at SI a slew of 166 ps against 130 ps for the falling one, and the flop's setup time is 47.6 ps against 35.0 ps. The rising edge is therefore the block's worst by 6.9 ps.

.. code-block:: text

   block, rising:   4000.000 4498.713 ^ input external delay
                    166.063    6.978 4883.090 ^ ...wr_data[32]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                              -47.609 10099.954   library setup time
                                       5216.864   slack (MET)
   block, falling:  130.064    6.961 4888.798 v ...wr_data[32]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                              -34.971 10112.593   library setup time
                                       5223.794   slack (MET)

In the chip the scan register and its BUFx4 deliver the falling edge 7.4 ps after the rising one (208.6 ps against 201.2 ps at the pin), and the view's setup at the pin is 6.8 ps smaller for it. The falling path was therefore the chip's worst as built, by 0.55 ps, and the session printed only that one. The comparison moves the chip's arrival to the budget, which is the same time for both edges, and so compared the chip's falling edge with the block's rising one. Taken edge by edge, the chip at the budget agrees with the block within 1.0 ps.

.. list-table::
   :header-rows: 1

   * - Edge at ``scan_in[12]``, shift, SS
     - Chip arrival at the pin
     - View's setup at the pin
     - Chip slack as built
     - Chip at the budget
     - Block
     - Difference
   * - rising
     - 201.2
     - -15.4
     - 9517.0
     - 5217.8
     - 5216.9
     - +1.0
   * - falling
     - 208.6
     - -22.2
     - 9516.5
     - 5224.8
     - 5223.8
     - +1.0

Figures are in ps. The falling row at the budget takes the driving cell's load part of the falling edge (1.58 ps), where the trial takes that of the block's worst path (1.68 ps) for every edge.

The other suspects were ruled out on the same sessions. At the block's own slews (13.8 ps rising and 15.3 ps falling at the port, 14.8 ps at ``tck``) the view's table gives -15.16 ps and -21.97 ps, and the block's flat timing gives -15.16 ps and -21.98 ps (data from the port plus setup, less the TCK_D2 capture clock from the ``tck`` port). The chip's slews at the pin (14.2 ps and 15.5 ps from its BUFx4, 16.2 ps at ``tck``) lie within 2 ps of those, where the table moves by less than 1 ps. The path has no clock reconvergence credit in the block. The chip's ``tck`` edge reaches the pin 0.7 ps later than the block's port, which is most of the remaining 1.0 ps. The chip's net to the pin carries only the pin's 0.783 fF, as the block's port net does. The view reproduces the block on both edges, so neither the views nor the layout need a change.

Fix and result
--------------

The chip session now gives its worst rising and its worst falling path of each group and clock at the block's pins, and the comparison keeps the worst of them at the budget, as it already does over the clocks. The block session is unchanged. ``make chip-trial`` on run R33's views then passed every row.

.. code-block:: text

   shift  SS     scan_in         setup    9517.0    5217.8    5216.9      1.0      5.0  ok
   PASS  chip trial timing
   PASS  chip trial of /work/main/build/handoff-compact

Every row that changed, on both layouts (difference, chip against block, in ps):

.. list-table::
   :header-rows: 1

   * - Row
     - Derivative, before
     - Derivative, after
     - Grade, before
     - Grade, after
     - Allowed
   * - shift SS ``scan_in`` setup
     - +7.8 (miss)
     - +1.0
     - +1.0
     - +1.0
     - -5.0 to +5.0
   * - func SS ``host_reset`` hold
     - +4.8
     - -1.2
     - +4.3
     - -1.2
     - -5.0 to +5.0
   * - func SS ``scan_in`` setup
     - -42.6
     - -49.5
     - -39.3
     - -39.3
     - -79.7 (grade -71.1) to +5.0
   * - func SS ``correction`` setup
     - -37.4
     - -37.4
     - -30.3
     - -34.7
     - -41.5 (grade -38.8) to +5.0
   * - func SS ``ahb_out_core`` setup
     - -330.9
     - -340.8
     - -305.8
     - -322.7
     - -383.8 (grade -343.6) to +5.0
   * - func SS ``scan_out`` setup
     - -359.9
     - -359.9
     - -308.3
     - -321.6
     - -383.8 (grade -343.6) to +5.0
   * - func FF ``ahb_out_core`` setup
     - -208.9
     - -214.6
     - -197.7
     - -202.0
     - -275.6 (grade -248.3) to +5.0
   * - func FF ``scan_out`` setup
     - -220.1
     - -222.8
     - -189.3
     - -194.1
     - -275.6 (grade -248.3) to +5.0
   * - shift SS ``scan_out`` setup
     - -33.4
     - -33.4
     - -26.5
     - -39.7
     - -49.7 (grade -42.5) to +5.0
   * - shift SS ``scan_out`` hold
     - -14.8
     - -14.9
     - -4.0
     - -15.3
     - -49.7 (grade -42.5) to +5.0
   * - shift FF ``scan_out`` setup
     - -22.2
     - -25.2
     - -15.8
     - -20.7
     - -34.9 (grade -33.2) to +5.0
   * - shift FF ``scan_out`` hold
     - -9.5
     - -10.5
     - -8.0
     - -10.9
     - -34.9 (grade -33.2) to +5.0

A row can only move down, because the chip now takes the worst of more paths at the budget. ``host_reset`` hold had the same fault on both layouts. It sat 0.2 ps and 0.7 ps inside the optimistic bound and now agrees within 1.2 ps. The closest row to a bound is the grade's shift SS ``scan_out`` setup, 2.8 ps inside its pessimism allowance.

``make chip-trial`` on the grade's views also passed every row. ``make chip-trial-fails`` on run R33's views, and ``make chip-trial-fails-fast`` on the grade's, failed on each of the eight bad inputs with its own line, the new one among them:

.. code-block:: text

   build/trial-compact/bad/optimistic.log:FAIL  shift SS scan_in setup: chip 5227.8 ps against block 5216.9 ps (+11.0, allowed -5.0 to +5.0)
   build/trial-fast/bad/optimistic.log:FAIL  shift SS scan_in setup: chip 5384.8 ps against block 5373.8 ps (+11.0, allowed -5.0 to +5.0)

Not checked
-----------

The views and trials of releases 1.0 and 1.1 are not on disk and were not rerun, so the change's effect on their rows is not known. Their last shift SS ``scan_in`` setup difference was +1.0 ps, and the change can only lower it. The trial still compares the worst edge of the chip with the worst edge of the block. A model that is optimistic only on the edge that is not the worst at the budget passes it. Comparing edge with edge would need the block session to give both edges as well, and was not tried.
