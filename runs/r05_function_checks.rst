R05: function checks on the full RTL
====================================

The sign-off function checks (lock, design, bench, coverage, mutants) ran on the full RTL at 17 lanes with the top-level testbench's seven runs (``signoff run signoff/nls.toml --only lock,design,bench,coverage,mutants -j 4``).

The first attempts did not get that far. The testbench's compile in the simulator took about fifteen minutes, because every call of the AHB transfer task was built in full inside one process, about 200,000 lines of C++ in one function. One process now serves every transfer and the tasks only post a request, which took the compile to about two minutes.

With a passing bench, the mutant check first stopped before drawing a mutant: two runs failed on the RTL as the mutation tool reads it. The ingress wrote each sample of a buffer word through an indexed part-select, which that reading turns into a shift with a negative offset, and the testbench compared a 32-bit loop state with an expected value whose width followed the context of its cast. The ingress now writes through four constant slices, and the testbench computes the expected state in a 32-bit variable.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run
     - After the better tests
   * - Bench runs passing
     - 7 of 7
     - 7 of 7
   * - Line coverage
     - 
     - 98.6%
   * - Branch coverage
     - 
     - 97.1%
   * - Mutants caught, all modules
     - 25 of 30 (83.3%, limit 85%)
     - 27 of 30 (90%)
   * - Mutants caught, control logic
     - passed
     - 18 of 20 (90%)
   * - search_block_cycles
     - 88,407
     - 88,408

Two survivors of the first draw got better tests. A write enable of power memory 6, inverted, changed nothing because no run tracked peak 6; the track case now tracks all eight peaks. The fabric clock multiplexer with its select stuck low changed nothing because no run clocked the fabric interface in the shift mode with ``hclk`` high; the clock run now does and expects the ERROR of an unmapped read on ``tck`` edges.

After the whole sign-off run R08, a third better test went in: the time base is read over four waits of 200 to 203 D2 cycles and must move by the wait, give or take the handshake. That caught the surviving time-base mutant, and the control draw rose to 19 of 20 (95%) in a function-check run of the same RTL.

Three mutants of the all-modules draw and one of the control draw still survive, and stay listed here as known weaknesses of the testbench:

- ``nls_lane_array.sv`` line 257, ``feed_start & feed_pick_queued`` inverted, which changes which feed a queued pass takes.
- ``nls_lane_mac.sv`` line 50, bit 0 of lane 6's first accumulate stuck at 1, which only reaches an output when the accumulator's low byte carries into the bits that the power uses.
- ``nls_freq_cordic.sv`` line 42, bit 5 of the negated start value stuck at 1, which moves the angle by less than one step for the magnitudes of the track case.
- ``nls_search.sv`` line 110, bit 3 of the block offset inverted; the peak lists of the cases do not depend on the order in which blocks are searched.
