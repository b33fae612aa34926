Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had only the requirements and the plan and who worked concrete cases through it. Each row gives the failing case that was shown, its severity, the fix that the specification now carries, and the test or run that covers it. Rows R1 to R10 come from the first review and S1 to S5 from the second. Rows E1, E2 and E6 come from the review of the release 1.1 change (HOLD), F1 to F5 from the review of the release 1.1 sign-off and the 1.45 GHz speed grade, G1 to G5 from the review of the compact derivative, and H1 to H7 from the review of the tracking round's symbol gap, in each case the findings that touch the design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The divided-clock ports had neither their clock nor its phase at the boundary. A front end on the other D2 parity launches 740.74 ps late and keeps 106 ps of an 847 ps input budget, and a timing controller that samples one to three CORE cycles after the block's D4 edge catches ``corr_word`` while it settles.
     - high
     - Forwarded clocks ``clk_d2_out`` (west) and ``clk_d4_out`` (east) as generated clocks on the ports, with the ingress and correction budgets counted from them.
     - Constraints of both modes; sign-off timing at SS and FF; the testbench drives ingress from ``clk_d2_out`` and samples the correction on ``clk_d4_out``.
   * - R2
     - Divider gates closed during the CORE reset left every D2 and D4 register with a synchronous reset uncleared, so ``corr_valid`` stayed at 1 through a reset and was unknown through the first one.
     - high
     - The dividers keep their rates through the whole reset, so no register's value can stop them, and the phase is set in the first CORE cycle after the synchronized release (see S1). The D2 and D4 reset synchronizers take the CORE reset.
     - Testbench: ``rst_n`` alone in mid-traffic, ``corr_valid`` low within 16 CORE cycles; ``+test=powerup`` from a random start state (one in the sign-off, 24 in ``make powerup-states``) and from start states with the CORE reset synchronizer in reset and the reset history at 1 (80 in ``make powerup-start-states``); divider run; four-state simulation with no control output unknown after reset.
   * - R3
     - ``hresetn`` released through a two-stage synchronizer kept the slave in reset for the first transfer after the release, which then completed OKAY and wrote nothing.
     - medium
     - ``hresetn`` is AHB's synchronously released bus reset, timed with the AHB input budget and used directly.
     - Testbench: a write and a read in the first HCLK cycle after the release.
   * - R4
     - A reset of one side in mid-handshake cleared the held data while the other side was loading it, so a read returned 0 with OKAY and a write could store a mixed word.
     - medium
     - Held-data registers have no reset. A transfer during which the other side's reset is seen ends with ERROR, and the interface specification gives the outcome in each phase of the handshake (see S5).
     - Testbench: each reset alone in each cycle of a configuration write, a reference write and a result read.
   * - R5
     - Toggle synchronizers for interrupt events raised a false ``ahb_irq`` after a reset of either side alone, depending on the number of past events.
     - medium
     - Interrupt causes are sticky levels in the CORE domain, cleared by write-one-to-clear through the handshake and synchronized as levels.
     - Testbench: events, then each reset alone, with no interrupt raised.
   * - R6
     - The kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR each write into the old word and drive X while disabled, so the second lap of a capture buffer and every power update read wrong.
     - medium
     - The project's own models of all three macros, named as their models in sign-off.
     - Testbench case ``wrap`` (a search across the wrap point after one lap); power sums over two tracking rounds; sign-off macros check of the model pins.
   * - R7
     - The plan gave one sample-buffer word every 8 decimated samples, against four samples a word.
     - medium
     - One word every 4 decimated samples (every 32 input samples, about every 703 D2 cycles at the nominal rate).
     - Testbench: write pointers after a capture; case ``wrap``.
   * - R8
     - With one feed point a bump on a 50 um pitch, the block's 1.9 W/mm2 reads about 3% static drop against 2%.
     - high
     - Feed points under each bump's 16 x 16 um footprint of M9 straps, strap widths sized by analysis, power memories in two clusters.
     - Sign-off ``ir`` with those sources (run R07b: 1.94% on VSS, 1.29% on VDD, after widening the M8 and M9 straps and moving the reference memories onto a ground bump row); the bump assumption in the integration notes.
   * - R9
     - Flipping every macro of a stream group put the far row's clock and control pins 84 um from the channel mouth: about 115 ps of clock-pin slew against 60 ps, 30 ps of near-far skew, and no tapped rows in an 8 um channel for hold buffers.
     - medium
     - Only the row nearest the band is flipped, so the control pins of both rows meet at the group's middle. Selects, hold buffers and the channel clock buffer stand at the mouth.
     - Floorplan check of orientations; the project's clock tree script, with skew at the SRAM clock pins (run R07b: D2 47.1 ps, crossing pairs 50.5 ps at the most); sign-off ``clocks`` and ``electrical``.
   * - R10
     - The 62% was taken over the area outside the keep-out while sign-off's ``utilisation_pct`` divides by the whole core, so the outline and a floorplan check could disagree.
     - medium
     - The specification defines utilization over the core outside the keep-out, and the floorplan check prints both figures.
     - Floorplan check, seen to fail on a wrong outline.
   * - S1
     - With both gates held open during ``rst_n``, the forwarded clocks ran at 1.35 GHz into the front end and the timing controller for the whole reset, which neither of them is built for, and no timing check sees it.
     - high
     - The dividers keep their rates through the reset (see R2) and take the same phase at every release. The CORE group stays in reset 17 more cycles after a reset of 16 cycles or more, so the D2 and D4 logic clears on running clocks. The minimum ``rst_n`` is 32 CORE cycles, and a shorter pulse is not allowed.
     - Testbench divider run: the rising-to-rising interval of each forwarded clock is never below 2 and 4 CORE periods, across minimum and long resets.
   * - S2
     - ``rst_n`` asserted asynchronously reached synchronous-reset registers untimed, so a D4 edge during its propagation could send ``corr_valid`` with a partly cleared word, and the same net could cut a divider pulse short.
     - high
     - Both edges of ``rst_n`` are synchronized to CORE, and the domain resets are ordinary timed synchronous signals to every register and gate enable.
     - Sign-off ``constrained`` and ``slack`` on the reset paths; ``crossings`` for the reset synchronizer.
   * - S3
     - LTE and NR captures had no common time origin, so an NR capture started later gave the LTE-to-NR offset an error of the start difference, and a reset between two streams' valids gave a bias that changed from reset to reset.
     - medium
     - Each stream's first sample is stamped from one free-running D2 counter, which also fixes its decimation phase, and the joint loop converts the stamp difference into the offset observation.
     - Testbench case ``track``: NR streams start a known number of D2 cycles late, and the stamps and the loop's offset state follow the model.
   * - S4
     - A multicycle exception tied only to the launching register's enable let a faster capturing clock take unsettled data.
     - medium
     - No multicycle exception is used between CORE, D2 and D4. Every such path is timed single-cycle at the faster clock, and values for D4 change only at D4 edges.
     - Sign-off ``exceptions`` (none on these clocks) and ``slack``.
   * - S5
     - A reference write that the CORE side had done before the CORE reset reached the HCLK side ended with ERROR, although the word had already been written, against the rule that such a transfer writes nothing.
     - medium
     - After an ERROR caused by ``rst_n`` during a reference write, the addressed word holds its old or its new value and must be written again before use. Register writes are undone by the reset itself.
     - Testbench reset sweep over a reference write; the reference model accepts either value.
   * - E1
     - The cells first listed for the HOLD change gated only ``corr_valid``. The 56 ``corr_word`` registers share their load enable with the loop states, so a held update would still load a new word without ``corr_valid``, against the rule that ``corr_word`` changes only where ``corr_valid`` rises.
     - high
     - The HOLD ECO gives the words a load enable of their own, built from the update term gated by HOLD, with its buffers. The stage fails unless every path from the update's registers to a word or to ``corr_valid`` passes the new gates.
     - HOLD testbench run (held updates with ``corr_word`` watched at ``clk_d4_out``), on the RTL and on the layout's netlist (gate-level bench); the proof of the gate-level reference against the patched RTL, which covers the 56 words that ``rtl`` leaves to random cycles (``make eqcheck-hold``, run record R18).
   * - E2
     - A write of HOLD crosses the asynchronous handshake, so no test can place it on a chosen D4 edge, and no port shows which update it first governed.
     - high
     - The interface specification states the effect from the end of the write's data phase in ``clk_d4_out`` cycles, with a band of 4.4 to 1.5 cycles before it in which either outcome is allowed.
     - HOLD testbench run: writes of HOLD swept across the band around an update.
   * - E6
     - The flop nearest to a HOLD register placed beside the correction pins may be on a D4 chain, and a chain must stay in one clock domain.
     - low
     - HOLD is placed beside the loop enable and follows it on its CORE chain, on the same clock leaf. The stage fails if the next flop on the chain is on another leaf.
     - Scan-shift simulation of the HOLD ECO's netlist through every chain.
   * - F1
     - A gate-level reference built from the same description as the HOLD ECO makes ``equiv`` compare the change with itself, so a wrong enable class would land in both and pass. The ``corr_word`` bits, whose next states run through a multiplier, may rest on random cycles in ``rtl``.
     - high
     - ``equiv`` is taken to prove only the layout's own additions against the reference. Every register that the change touches is proved against the patched RTL by ``rtl`` or by the project's own proof, which cuts at the joint loop's products and takes release 1.0's completed proof for the unchanged multipliers, or is listed as a miss.
     - ``rtl`` and its list of points left to random cycles; ``make eqcheck-hold`` and its planted fault (run records R22 and R18).
   * - F2
     - At the 1.45 GHz grade the D2 and D4 periods shorten by two and four times the CORE loss (49.6, 99.1 and 198.2 ps after the smaller uncertainty), so one CORE budget misjudges the divided domains and the loop's one-D4-cycle state update.
     - high
     - Closure is planned from release 1.0's slack by path group at SS less each domain's own loss, confirmed by a placement trial of the grade's netlist before routing, with the loop update's own slack reported.
     - Placement trial and closure records of the grade (run records R20 and R21).
   * - F3
     - The DRC deck's draws are not uniform: five draws reached 280 windows where uniform draws would reach about 500, so every one of the 748 windows may not be reachable, and a seed's windows differ between GDS files that differ only in their dates.
     - medium
     - Seeds are probed by their window lists first, every reachable window is judged once, the others are listed with the reason, and the record is keyed to the checksum of the GDS judged, with a time bound on each deck.
     - DRC coverage target and its run record R19.
   * - F4
     - One set of constraints for both clock grades would edit release 1.0's constraint files, which feed its synthesis, layout and views, so releases 1.0 and 1.1 would rebuild with other checksums.
     - medium
     - Release 1.0's files stay as they are. The grade has files of its own, with every period-derived figure in one clock section, and their difference from release 1.0's is recorded.
     - Fresh-clone rebuild with release 1.0's checksums unchanged; the constraint comparison of the grade (run record R20).
   * - F5
     - The HOLD band's margin, a synchronizer resolving one HCLK cycle late, rests on HCLK against the 337.5 MHz D4 period. At 362.5 MHz a late synchronizer gives about 4.53 ``clk_d4_out`` cycles against the stated 4.4.
     - medium
     - The interface specification restates the band for the grade (4.7 to 1.7 cycles) and says which band the testbench checks.
     - Interface specification, section Hold; ``make hold-band`` on each layout.
   * - G1
     - No outline under the derivative's area goal can start at the specification's 62% utilization: the macros and cells give 73.5% at 311.04 x 194.40 um, and the floorplan and utilization checks held 62% +- 2 for every level, so both fail on the derivative.
     - high
     - The derivative's outline replaces the starting utilization for ``nls_compact`` (67.7% on release 1.0's cell area), while 62% stays the target of ``nls``. Both checks read each level's target from its flow configuration (``NLS_UTILIZATION``).
     - ``make check-floorplan-compact`` in CI (67.4% against 67.7 +- 2), release 1.0's check at 62%, ``make check-floorplan-fails-compact``, and the utilization own check on the derivative's layout.
   * - G2
     - Below 208 um of die height one supply loses a bump row at each alignment (VSS 18 bumps against 24 at the plan's), so its current a bump rises by a third and release 1.0's grid scales to about 2.2%; the strip above 158 um has no VSS row under the north macros.
     - high
     - The drop is budgeted from each supply's bump count at each alignment, and macro places and grid are chosen together, with the drop of the trials at every alignment as the gate before closure.
     - Drop of the routed trials at five alignments (run record R32); ``make ir-alignments-compact`` on the derivative's layout.
   * - G3
     - Keeping release 1.0's absolute keep-out (84.672 x 63.504 um) departs from the specification's rule, costs 816 um2 and fails the floorplan check, which wants CLK_CORE within 5 um of a quarter of the width.
     - medium
     - The derivative keeps the rule, a quarter of the width by 30% of the height (80.352 x 60.264 um).
     - ``make check-floorplan-compact``.
   * - G4
     - Counted over placeable rows rather than the free core, 311.04 x 194.40 um leaves about 18,800 um2 of rows, which puts the cells at 70 to 76%, above the flow's placement density of 0.72.
     - medium
     - The goal is 64,600 um2 (321.408 x 200.880 um), and the plan derives the rows and the density from the floorplan: 22,710 um2 of rows, 57% after placement.
     - The plan's section on the derivative; the placement trials (run record R32).
   * - G5
     - The ingress pins lie between the LTE groups and the keep-out, not along the whole west edge below it: 36.7 um at the smaller outline, not 130.9 um.
     - low
     - 46.3 um and about 0.35 um a pin at the chosen outline, in release 1.0's order; the ingress strip is part of the congestion trial.
     - Pin spacing in the plan; ``make check-floorplan-compact``; the trials' congestion maps (run record R32).
   * - H1
     - The phase step over ``g`` samples measures the whole frequency offset, not what remains after the peak's bin, and is unambiguous only within +-1.92 MHz / ``g`` (7.0 kHz at 274, 1.75 kHz at 1,096). A peak in the bin at 3.75 kHz with a true offset of 3.6 kHz and ``g`` = 548 reads -3.4 kHz.
     - high
     - No change to the estimator, since the range is that of a phase step over ``g`` samples. The plan states the range and the scale, and that software pulls in with the search's bins before it enables the loop and scales GAIN_F with the gap.
     - The plan, section Frequency estimator; ``+test=freq_step`` at steps of -0.9 and +0.6 rad and ``g`` = 274.
   * - H2
     - One ``z`` summed every observed peak. LTE peak 0 at ``g`` = 1,096 and NR peak 4 at ``g`` = 274 with a common 1 kHz offset turn by 102.9 and 25.7 degrees, and their sum reads 64.3 degrees, neither value.
     - high
     - TRACK_ENABLE bits 15:8 leave peaks out of the estimate. The power unit takes them when the round's first result arrives and sends a counted bit with each observation, so a later round start cannot change them.
     - ``+test=freq_step``: a round with the LTE peaks on a wrong gap and left out gives the NR peaks' step; the model's self-test checks of a left-out peak and of a round with every peak left out.
   * - H3
     - The active memory holds one reference 3 for every peak, so in a round with an LTE CRS peak and an NR PSS peak one of them correlates its second symbol against the wrong sequence, and NR peaks of other cells against another cell's SSS.
     - high
     - As H2: such peaks are left out of the estimate, and the plan says so.
     - As H2.
   * - H4
     - A round now reads up to ``c + g + 162`` at 17 lanes. An NR peak at ``c`` = 4,000 with ``g`` = 548 and the write pointer at 4,300 reads 2 ms old samples for reference 3.
     - medium
     - The plan states the span that a round reads for each peak and when software may start a round against the write pointer.
     - The plan, section Search control.
   * - H5
     - LTE gaps counted between symbol starts (1,098 and 822) are 2 samples off the gaps between the symbols' bodies after their cyclic prefixes (1,096 and 824), so ``c1`` would be taken beside its correlation peak.
     - medium
     - The gap is the distance between the first taps of the two references in the signal, and the plan gives 1,096 and 824 for LTE, 274 and 548 for NR.
     - The plan, section Search control.
   * - H6
     - The plan's figures on what a full search sees took 384 offsets for a workload block of 391 and gave 5.86 million offsets a second and 26.7 ms for two searches.
     - medium
     - 5.97 million offsets a second and at least 26.4 ms for two searches; ``k`` = 3 and 52,224 samples stand.
     - The plan, section Size and throughput.
   * - H7
     - Reference-3 cells add windows of two gaps after a change of SYMBOL_GAP, and a peak found by a search has a PSS root, so an LTE peak has no CRS root to measure from.
     - low
     - The plan asks for a power clear with a change of gap, and for an LTE peak's root and centre to be moved to a CRS symbol in TRACK_CFG before its frequency is tracked.
     - The plan, section Search control.
