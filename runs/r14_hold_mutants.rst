R14: mutant draws on the HOLD copy
==================================

Release 1.1 adds HOLD, bit 1 of LOOP_CTRL. The mutant check was run on the patched copy that ``make hold-copy`` writes, with the RTL and model patches of the change and the testbench patch that adds the hold run, in the default draw and with ``--seed 5``. Every survivor was given a test written from the interface specification where a port or register could show it. The RTL and the draws did not change between the runs before and after.

Cause and fix
-------------

Of the five survivors, one repeats the default-draw survivor of run R09 and three change nothing that a port shows, for the reasons below. The fifth, a track load that never ends for the bin field of the tracked peaks, was missed because no test wrote TRACK_CFG after a load and read TRACK_STATE back.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it covers
     - Survivors it catches
   * - TRACK_CFG after a track load
     - hold
     - TRACK_CFG 0 and 3 are written with other centres, roots and bins after the load, through the pipelined master, and TRACK_STATE 0 and 3 must keep the loaded root and bin and their own centre
     - seed 5: ``nls_joint_loop.sv`` line 217
   * - search D
     - ahb
     - memory 1 holds a copy of memory 0 and is active at the start, REF moves between the two while words 0 to 7 of memory 1 are written again with their own values, and the peak list must equal that of search A
     - none, but it gives the count behind the reason for ``nls_sram_128x64.sv`` line 10

Catch rates
-----------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - seed 5
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)

Mutants proved equivalent were redrawn: one in all modules and two in control for the default draw, two and two for seed 5. Seed 5 also set one aside by rule (``nls_lane_array.sv`` line 414, a read enable stuck at 1 that only changes the reference memory's idle pins). The copy's bench passes its ten runs in 4.65 s of simulation, and its coverage is 99.1% of lines and 97.9% of branches.

Neither draw placed a mutant on a line that the HOLD change adds. Those lines were changed by hand in copies of the patched RTL, and each copy ran the hold run of the final testbench.

.. list-table::
   :header-rows: 1

   * - Change
     - Hold run
   * - a held update still loads ``corr_word`` (``tests/faults/hold_word_not_held.patch``)
     - fails, with ``corr_word`` changing without ``corr_valid``
   * - a loop reset clears HOLD
     - fails, with LOOP_CTRL reading 1 after the loop reset
   * - HOLD has no CORE group reset
     - fails, with LOOP_CTRL reading 2 after ``rst_n``
   * - LOOP_CTRL reads bit 0 only
     - fails at the first read-back
   * - the joint loop takes HOLD through one D4 register
     - passes, as it should, because the change moves the band by one ``clk_d4_out`` cycle and the stated band allows that
   * - the same through two D4 registers
     - fails, with updates 0.72 and 1.01 cycles before the end of a write that sets HOLD obeying the old value

Survivors still standing
------------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no test shows it
   * - default, all
     - ``nls_lane_array.sv`` line 257, ``feed_start & feed_pick_queued`` inverted
     - The same mutant survives the default draw of run R09, and the HOLD change leaves the lane array as it was, so the reason given there holds.
   * - seed 5, all
     - ``nls_power_queue.sv`` line 27, ``~full`` stuck at 1 in the push
     - The queue holds tracking results until the single port of their power memory is free. It has 16 entries for the backlog of 28 lanes, and at the block's 17 lanes it does not fill. An instrumented copy counted at most 8 entries over all ten runs.
   * - seed 5, all
     - ``nls_sram_128x64.sv`` line 10, reference memory 1 clocked on the inverted CORE clock
     - Every input of the memory changes at a rising CORE edge and its output is taken only in the cycle after a read, so the memory then samples the same inputs half a cycle early and its output differs only while nothing takes it. It would show if a write to memory 1 came in the cycle right after a read of memory 1. Writes leave the register block on the D4 strobe, a search starts on a D4 edge, and a pass reads one word every four taps. The instrumented copy counted 13 writes to memory 1 during passes that read it, all in search D, and each landed two cycles after a read.
   * - seed 5, control
     - ``nls_joint_loop.sv`` line 133, ``obs_valid_q`` stuck at 1 for ``centre_seen``
     - ``obs_peak`` and ``obs_offset`` change only with ``obs_valid`` or at the CORE group reset, so the mutant writes the centre that the last observation already wrote. After a reset, a peak's centre is taken only when an observation of that peak has marked it, and that observation writes the centre first.

Commands
--------

.. code-block:: text

   make hold-copy
   signoff run signoff/nls_hold.toml --only design,bench,coverage,mutants --out build/h_hold_so -j 4
   signoff run signoff/nls_hold.toml --only mutants --out build/h_mut0 -j 4
   signoff run signoff/nls_hold.toml --only mutants --seed 5 --out build/h_mut5 -j 4
   signoff run signoff/nls_hold.toml --only design,bench,coverage,mutants --out build/h_hold_final -j 4
   signoff run signoff/nls_hold.toml --only mutants --seed 5 --out build/h_mut5_after -j 4
   make hold-fails

The runs before the new tests are ``build/h_mut0`` and ``build/h_mut5``, and the default draw after them is part of ``build/h_hold_final``. The hand changes and the instrumented copy were built and run outside the sign-off with the bench's simulator options. Gate-level simulation of the pipeline and hold runs was not run, nor the hold run at HCLK phases other than that of seed 1.
