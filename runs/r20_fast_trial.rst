R20: placement trial of the 1.45 GHz grade
==========================================

The speed grade ``nls_fast`` is release 1.1's function, the patched copy of the RTL in ``build/hold/src`` (``make hold-copy``), synthesized at the grade's clocks and laid out afresh by release 1.0's flow and hooks in ``build/fast`` (``scripts/fast.mk``). CLK_CORE runs at 1.45 GHz (689.655 ps), and D2 and D4 follow it at 725 and 362.5 MHz. HCLK, TCK, the port budgets and the outline are release 1.0's. R20 is the first synthesis and placement of the grade, at commit d08b194 and 8 threads (``make fast-place fast-groups``), with release 1.0's layout measured at both clocks for comparison.

Constraints
-----------

The grade's functional constraints are ``constraints/nls_fast_func.sdc``. Every figure that follows a period is set or derived in the clock section at its top: the CORE and HCLK periods, the setup uncertainties, the divided and forwarded clocks, and the bounds of the CORE reset and of the fabric crossings, which take ``$core_period``. The uncertainties are 3% of each period, rounded up to 0.01 ps (20.69, 41.38 and 82.76 ps), because the grade's limits give them to five decimals in ns and 41.379 ps would lie below 0.04138 ns. The shift mode has no figure that follows CORE, so the grade uses release 1.0's ``constraints/nls_shift.sdc``.

``make fast-sdc-diff`` takes the clock section out of both functional files, moves release 1.0's two period settings of the fabric section into it and names its literal CORE period there, and compares the rest:

.. code-block:: text

   clock section: 32 lines in constraints/nls_func.sdc, 39 in constraints/nls_fast_func.sdc
   names set there: core_period d2_uncertainty d4_uncertainty hclk_period
   moved from the release body: core_period 740.741, hclk_period 2500
   PASS  constraints/nls_fast_func.sdc equals constraints/nls_func.sdc outside its clock section (100 lines compared)

``make fast-sdc-diff-fails`` changes the ingress budget from 590 to 600 ps in a copy, and the comparison fails on it.

The constraints hold no multicycle path. Each exception was read again at the new periods:

.. list-table::
   :header-rows: 1

   * - Exception
     - RTL enable
     - Reason at 1.45 GHz
   * - Request into CORE, one CORE period
     - ``u_request_sync``, a two-flop synchronizer
     - holds: the bound only keeps the wire short against the synchronizer's first stage
   * - Held address, write flag and data, two CORE periods
     - ``request_seen``, registered after ``u_request_sync``
     - holds: the loads come at least two CORE edges after the request reaches the synchronizer, whatever the period
   * - ``hresetn`` into its CORE synchronizer, one HCLK period
     - ``u_host_reset_sync``
     - holds: HCLK and the AHB input budget are unchanged
   * - Acknowledge, CORE reset, busy flags and interrupt causes into HCLK, one CORE period
     - the HCLK synchronizers of ``u_ahb.u_slave``
     - holds, as for the request
   * - Held read data and error, one HCLK period
     - ``u_ack_sync``; the data load on ``direct_acknowledge`` or ``forward_acknowledge``
     - holds: HCLK is unchanged
   * - ``rst_n`` into the CORE reset synchronizer, one CORE period
     - ``u_core_reset_sync``
     - holds: the bound is a wire from the port
   * - Scan ports in the functional mode, one TCK period
     - ``scan_en`` held low
     - holds: TCK is unchanged

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``build/nls``)
     - Grade (``build/fast``)
   * - Cells, registers
     - 80,395, 13,369
     - 82,355, 13,370
   * - Area after synthesis (um2)
     - 36,694.9
     - 36,865.6
   * - Synthesis estimate
     - 741 ps met with 4 ps to spare
     - 690 ps met with 2 ps to spare
   * - Die, utilization outside the keep-out
     - 338.688 x 211.680 um, 60.2%
     - 338.688 x 211.680 um (pinned), 60.5%
   * - Design area after placement (um2)
     - 38,940 (run R02e)
     - 38,932

The flow sizes the die from the netlist (``flow/floorplan_size.tcl``). The grade sets ``NLS_DIE_HEIGHT`` to 211.680 um in ``flow/fast_config.mk``, which pins the outline to release 1.0's whatever the cell count. Release 1.0's flow leaves it unset, and ``make eco`` in ``build/nls`` after that change gave the final DEF of release 1.0 (SHA-256 ``3bcb296e...``).

Setup by clock relation
-----------------------

``scripts/fast_groups.tcl`` reports the worst setup slack at SS of each launch and capture relation and of the joint loop's state update (the 96 ``state_t``, ``state_f`` and ``state_d`` registers, loaded once a D4 cycle from the registered errors). Release 1.0's layout was read with its sign-off extraction at SS and propagated clocks, at its own constraints and at the grade's (``make fast-groups-release`` on run R16's database and extraction). The grade's placement was read with ideal clocks and estimated wires, before any repair.

.. list-table::
   :header-rows: 1

   * - Relation (ps)
     - Release 1.0, its clocks
     - Release 1.0, grade clocks
     - Grade, placed
     - Failing endpoints, grade placed
   * - CORE to CORE
     - +46.4
     - -3.2
     - -54.3
     - 6 of 20,032
   * - D2 to D2
     - +118.0
     - +18.9
     - -13.5
     - 2 of 6,729
   * - D4 to D4
     - +210.2
     - +12.0
     - +257.0
     - 0
   * - D2 to CORE
     - +82.9
     - +33.3
     - -10.1
     - 1 of 333
   * - CORE to D2
     - +125.2
     - +77.1
     - +147.7
     - 0
   * - CORE to D4, D4 to CORE
     - +403.8, +146.8
     - +358.8, +97.3
     - +320.9, +118.2
     - 0
   * - D2 to D4, D4 to D2
     - +1,163.2, +994.2
     - +1,067.1, +895.1
     - +1,110.0, +922.3
     - 0
   * - Joint loop state update (D4)
     - +309.4
     - +111.2
     - +404.6
     - 0

Release 1.0's layout at the grade's clocks misses only CORE to CORE, by 3.2 ps on two endpoints of the lane multipliers. Its worst D4 path (``u_freq_est`` pair sums, +12.0 ps) and the joint loop (+111.2 ps) keep margin.

The grade's placement misses on 9 endpoints before repair. The worst, CORE to CORE at -54.3 ps, is the lane feeder's credit counter (``u_lane_array.u_feeder.credit[2]`` to ``credit[5]``): an SDFHx1 drives an AND4x1 and a BUFx3 into an adder of LVT full-adder cells, which repair resizes. The D2 misses are the ingress CIC comb registers (``comb2_held[24]``, -13.5 ps) and the D2 to CORE miss is a stream's write pointer into the AHB read data (-10.1 ps). Every other relation meets with ideal clocks. The trial showed no path class that repair could not reach, so the grade was laid out at its clocks (run record R21).

Not checked
-----------

The placed figures use ideal clocks and estimated wires, while release 1.0's use propagated clocks and the sign-off extraction, so the columns compare only roughly. Hold was not read at placement. The trial's pins came from the pin placer and not from release 1.0's layout, which run record R21 found and mended.
