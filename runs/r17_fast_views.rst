R17: the 1.45 GHz grade's targets on release 1.0's layout
=========================================================

The grade ``nls_fast`` has no layout yet, so the targets of ``scripts/fast_views.mk`` were run at commits 6ed4e79 to 596bffa on release 1.0's layout from run R16 in its place. The final database, flow results, whole sign-off run and hand-off views of R16 were copied into ``build/nls``, ``build/signoff-full`` and ``build/handoff``, and the targets were pointed at them with ``FAST_BUILD=build/nls FAST_SIGNOFF_OUT=build/signoff-full``. The grade's constraint files and sign-off configuration were not written yet either, so stand-ins in the build folder took their place (``FAST_SDC_PREFIX=build/standin/nls_fast_`` and ``FAST_CONFIG=build/standin/nls_fast.toml``):

- ``nls_fast_func.sdc`` is ``constraints/nls_func.sdc`` with 689.655 ps for 740.741 ps (CLK_CORE, the bound on ``rst_n`` and ``core_period``) and setup uncertainties of 20.69, 41.38 and 82.76 ps on CORE, D2 and D4 and their forwarded clocks, the figures of ``signoff/nls_fast.limits.toml``.
- ``nls_fast_shift.sdc`` is ``constraints/nls_shift.sdc`` unchanged, because TCK is unchanged.
- ``nls_fast.toml`` is ``signoff/nls.toml`` with ``signoff/nls_fast.limits.toml`` in place of release 1.0's limits, the two stand-in constraint files and the name ``nls_fast``. Its files are release 1.0's layout.

Every figure below is therefore release 1.0's layout timed or analysed at the grade's clocks and macro powers, not the grade's. The hand-off sessions ran on four threads (``HANDOFF_PNR`` given on the command line) and each drop run on one (``ALIGN_THREADS=1``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``signoff-own-fast``
     - passed. Clock insertion and skew as in R16: CORE 349.3 and 48.2 ps, D2 351.2 and 40.3 ps, D4 346.5 and 11.5 ps, HCLK 75.5 and 1.0 ps, crossing pairs 43.1 ps (D4 to CORE), TCK skew 50.1 ps. SLVT 16.88%, utilization 61.02% outside the keep-out, 16 chains shifted through.
   * - the crossing table of ``signoff-own-fast``
     - worst setup slack at SS 33.3 ps (D2 to CORE), against 82.9 ps at release 1.0's clocks in ``doc/crossings.rst``. Hold slacks are unchanged. No exception on the crossings.
   * - ``handoff-fast``, ``handoff-list-fast``
     - 17 views written, read back and listed, at commit bacabb9 and again at 596bffa with the same SHA-256 sums. The functional Liberty views, their constraints and the crossing table differ from release 1.0's, and the other views are byte-identical to them.
   * - ``lef-compare-fast``
     - passed, with 323 of 323 pins at the same places on the same layers (191 on M4, 130 on M5, VDD and VSS on M9), size 338.688 x 211.68 um
   * - ``chip-trial-fast``
     - passed on every row, with 4 figures of the chip constraints replaced (740.741, 22.222, 44.444 and 88.889 ps)
   * - ``ir-alignments-fast``
     - every alignment within 2%, see below

The drop runs took 25 minutes side by side (power 1,122 s, drop about 1,470 s). Each reported 230.8 mW, of it 195.6 mW in the SRAMs, against 224.1 mW and 188.9 mW in R16's whole run of release 1.0.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
     - Release 1.0 (run R12), VDD and VSS
   * - moved 25 um in x
     - 1.83%
     - 1.24%
     - 1.77%, 1.20%
   * - moved 25 um in y
     - 1.40%
     - 1.84%
     - 1.36%, 1.79%
   * - moved 25 um in x and y
     - 1.70%
     - 1.45%
     - 1.65%, 1.41%
   * - the plan's alignment without the bumps over the keep-out
     - 1.31%
     - 1.71%
     - 1.27%, 1.65%

The worst is 1.84% (VSS, bumps moved in y), 1.0 mV below the limit. The power check notes that "the workload test=workload,lanes=17 runs clk_core at 0.74 ns, and the mode func signs it off at 0.68965 ns". The cell power therefore comes from activity at release 1.0's clock, and only the macro powers of the grade's limits are scaled to 1.45 GHz. Unless the grade's configuration runs the workload at 689.655 ps, its cell power and drop will also be those of release 1.0's clock.

The closing grep of ``make ir-alignments`` found no ``drop/V`` line in the runs' logs, which carry none, so the drop figures above were read from each run's ``ir/VDD.log`` and ``ir/VSS.log``. The target now prints those lines itself (commit cbcdb43). It used to end with the exit code of that grep whatever the runs did, and it now fails naming each alignment whose run failed. A stand-in for the sign-off command that failed the y alignment made it end with ``FAIL  drop at the alignments: y``, and a configuration without ``signoff/nls_bumps.toml`` was refused before any run.

With the default variables and no ``build/fast``, ``signoff-own-fast`` failed on every check (no database with a clock tree, no netlist, no readable layout, no constraints, no extraction), ``handoff-fast`` stopped on the missing ``build/signoff-fast/parasitics/SS.spef`` and ``chip-trial-fast`` on the missing ``constraints/nls_fast_func.sdc``. ``lef-compare-fast`` and ``handoff-list-fast`` passed, on the stand-in's views left in ``build/handoff-fast``.

As first written, ``make handoff-fast`` would also have kept any view already in ``build/handoff-fast`` whose other inputs were older. The target takes the grade's ``final.def`` and ``final.gds`` as they are (``make -o``), so no view is ever older than its layout, and a second grade's layout would have been listed with the first one's views. The target now empties the folder first (commit 596bffa). ``make handoff-hold`` takes the HOLD ECO's results in the same way and keeps an existing ``build/handoff-hold`` likewise, which ``make signoff`` in an empty ``build/`` does not meet.

Bad inputs
----------

Every bad input was refused, with the grade's stand-in constraints and limits: ``signoff-own-fails-fast`` (12 clock tree misses on the placed database, a missing database, an SLVT share of 89.75%, utilization 59.53%, a 60 ps clock slew limit, an unread slew limit, chain 5 broken, a multicycle path from D4 to CORE and an unread sign-off table), ``chip-trial-fails-fast`` (all seven bad views of the trial, each with its own line) and ``lef-compare-fast-fails``:

.. code-block:: text

   FAIL  pin ing_valid[2] moved: M4 (0 129.312 0.084 129.336) where build/handoff/nls_top.lef has M4 (0 129.216 0.084 129.24)
   FAIL  pin ing_valid[2] moved: M6 (0 129.216 0.084 129.24) where build/handoff/nls_top.lef has M4 (0 129.216 0.084 129.24)
   FAIL  SIZE 338.904 BY 211.68 where build/handoff/nls_top.lef has 338.688 BY 211.68
   FAIL  abstract comparison: [Errno 2] No such file or directory: 'build/checks-fast/lef/missing.lef'

The grade's limits reach the clock tree check. With a CORE insertion limit of 340 ps and a skew limit of 45 ps given to ``signoff-own-fast``, it failed on CORE's insertion of 349.3 ps, CORE's skew of 48.2 ps and TCK's skew of 50.1 ps, and with limits that name CORE alone it failed without judging. ``chip_trial_case.py`` refused the shift constraints as the grade's (no CORE period), a hold uncertainty of 9 ps on HCLK, and a chip case already written for the grade.

Release 1.0 unchanged
---------------------

``make -n`` of 23 targets of release 1.0 and release 1.1 (the own checks and each check with its bad input, the hand-off, its list, the trials, ``ir-alignments`` and ``record``) at commit fdee29f and at 6ed4e79 gave the same commands but for the limits now passed to the clock tree script, whose values are the former ones, and the new recipe of ``ir-alignments``. The bad input of the scan shift now reads the chain table of the layout under check, so for the HOLD ECO it takes ``build/hold/checks/scan/chains.tsv`` where it took release 1.0's table before. On R16's release 1.0 layout, ``make signoff-own`` printed the same PASS lines as R16's own checks, with the same crossing slack tables and chain table, and left ``doc/crossings.rst`` unchanged. ``make signoff-own-fails`` refused every bad input. ``make handoff`` into another folder, with the layout stages taken as they were and four threads, wrote 17 views whose SHA-256 sums all equal those of R16's list, and ``make chip-trial`` on R16's views passed.

Not run
-------

``make record-fast``, which is a whole sign-off run, and everything on the grade's own layout. The release 1.1 targets ran only as ``make -n``, because the build folder holds no HOLD ECO layout. ``make signoff`` was not run.
