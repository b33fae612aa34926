R40: four function faults seen at the ports, their mends and their tests
=========================================================================

Four faults of the RTL of releases 1.0 to 1.3 were shown at the block's ports: the correction port uncleared through a power-up reset, a track load written with a round start acting after the round took its centres, a reference write reaching passes that started on the memory that REF had just left, and a frequency estimate that could not measure the step between two symbols. Each was mended at its cause, and each has a test in the project's testbench that fails on the RTL of commit 76e90ec and passes on the mended RTL. The runs below are simulator runs of the final testbench at 17 lanes, on commit 76e90ec's ``rtl/`` and on the mended ``rtl/``, unless the text names another.

Power-up reset
--------------

The divider gates closed on the last bit of the 24-cycle reset history alone. That bit has no defined power-up value, so in some start states both gates closed in the first cycles of the reset, before the D4 reset synchronizer, which runs on the gated D4 clock, had passed the reset on. The D2 and D4 registers then kept their power-up values, ``corr_word`` among them, for the whole reset. The gates now close only when the whole history reads as reset and a CORE flag, sampled at every D4 edge, shows that the D2 and D4 resets were asserted at the last D4 edge, the edge that cleared them. A 28-cycle history closes them without the flag, so that a four-state start still reaches a known phase within the minimum reset. From running clocks they still close at cycle 24.

``+test=powerup`` holds both resets low from time 0 with every register at a random value and checks ``corr_valid`` and ``corr_word`` at every CORE edge from the 16th, and the forwarded clocks. On the old RTL 13 of 24 random start states failed (seeds 1 to 24), for example seed 10:

.. code-block:: text

   BENCH FAIL at 73.730 ns: power-up: corr_valid 1 corr_word aa766ccb36ef2e from CORE edge 16 of rst_n low,
     not 0 at 84 of 84 CORE edges from 16 to 99, ...

On the mended RTL ``make powerup-states`` passed all 24 (``0 of 24 start states failed``). The sign-off runs the test in Verilator from the start state of seed 10, at which the old RTL fails. A start state in which the whole history and the flag already read as done closes the gates at once, as before; that case is listed in the README.

Track load with round start
---------------------------

The joint loop registers a track load at the D4 edge after the write and loads the centres at the next one, but the round start reached the search control one D4 cycle and one CORE cycle after the write, so a round written with a track load took the old centres. Search and round starts now wait two D4 cycles, the round start still one CORE cycle behind the search start. A search or round starts 4 CORE cycles later than before.

``+test=command_order`` writes the commands of the interface specification's list together and checks the window, the cells, the loop states and the centres at the ports. On the old RTL 9 checks failed:

.. code-block:: text

   BENCH FAIL at 16100.413 ns: track load with round start after reset: observation 0 at 8161.0 samples (001fe100),
     expected in the window of centre 300, 268 to 331 samples
   BENCH FAIL at 19487.913 ns: track load with round start: observation 0 at 291.2 samples (0001233f),
     expected in the window of centre 560, 528 to 591 samples

Reference write after a REF change
----------------------------------

A reference write was refused only when it addressed the memory that REF selects. A queued or running pass that started on the other memory still read it, and the write went in between its reads. A write now waits while a queued, issued or running pass reads its memory, and is then written and answered OKAY; the wait is at most 76 HCLK cycles at 400 MHz. New passes take REF's memory, so the wait always ends.

``+test=ref_pingpong`` changes REF and writes six words of memory 0 at eight points of a round and checks that every pass's cells equal those of a round on memory 0 or on memory 1 whole. On the old RTL all eight points failed:

.. code-block:: text

   BENCH FAIL at 101482.913 ns: REF change 768 CORE cycles into the round: peak 0 slot 1 pass 2 (window 34 to 50)
     matches neither memory: cell 98 reads 10016, memory 0 gives 10877 and memory 1 gives 592

On the mended RTL the delayed writes took 41 to 74 HCLK cycles (at 12, 17 and 28 lanes).

Frequency estimate
------------------

The reference-3 slots of a round covered the same 64 offsets as the root, so ``c1`` lay at the PSS's own timing, where there is no SSS. The new register SYMBOL_GAP moves the reference-3 slots of LTE and NR peaks to ``c + g - 32``, so ``c1`` lies on the second symbol. This changed the round's architecture, and the review of the changed plan found seven faults (design review, rows H1 to H7). Three were high: the range of the estimate, one estimate over peaks of two gaps or carriers, and one reference 3 for every peak. The range is stated in the plan. For the other two, TRACK_ENABLE bits 15:8 leave peaks out of the estimate; the power unit takes the mask when the round's first result arrives and sends it with each observation, so a round started before the previous round's observations have all gone out cannot change them.

``+test=freq_step`` puts the PSS at offset 300 and the SSS at 574 on all four streams with a phase step of -0.9 rad and then +0.6 rad, and a third round gives the LTE peaks a wrong gap and leaves them out. The sign-off runs it with ``command_order`` and ``ref_pingpong`` as ``+test=rounds``.

.. list-table::
   :header-rows: 1

   * - Round
     - Expected (1/65536 turn)
     - Old RTL
     - Mended RTL
   * - -0.9 rad
     - -9387 +- 48
     - -4290, and SYMBOL_GAP gets ERROR
     - -9378
   * - +0.6 rad
     - 6258 +- 48
     - -5754
     - 6262
   * - +0.6 rad, LTE peaks on a wrong gap and left out
     - 6258 +- 48
     - -5754
     - 6252; 6556 with the mask bits clear

Not covered
-----------

- ``powerup`` sees one start state in the sign-off and 24 in CI, and does not check that D4 ran during the reset.
- ``command_order`` uses peak 0 and one root, so peak 4 and the update of D are not checked there.
- ``ref_pingpong`` changes REF from 0 to 1 during rounds only, at eight fixed points a lane count, and compares runs with each other, not with the model.
- ``freq_step`` gives every peak the same step, so swapped antennas would not show, and it checks the two gap fields through the cells only.
- At 28 lanes the ``track_carry`` case cannot be generated ("no stimulus carries in every lane"), as before these changes.
