Runs
====

Each row is one run that decided something. WNS and TNS are setup figures
at SS in the functional mode, hold is the worst hold slack, and the area
counts standard cells and macros. A dash means the stage had no such figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - b9805a1
     - synthesis
     - -307.8 (estimate)
     - -106,191 (estimate)
     - \-
     - \-
     - \-
     - 20,246
     - r1_first_synthesis.rst
   * - R2
     - 94cedc2
     - synthesis with clock gating
     - -322.8 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 19,167
     - r1_first_synthesis.rst
   * - R3
     - 94cedc2
     - detailed placement
     - +42.6 (clk_adc)
     - 0
     - -6.7 (clk_bb, ideal clocks)
     - \-
     - \-
     - 21,249
     - r3_first_placement.rst
   * - R4
     - cc6480c
     - bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r4_bench_and_mutants.rst
   * - R5
     - cc6480c
     - global route (detailed route stopped)
     - +33.6 (after the tree)
     - 0
     - +10.0 (estimate)
     - 0
     - \-
     - 21,810
     - r5_first_route.rst
   * - R6
     - cc6480c
     - GDS, timing sign-off
     - +86.4 (clk_adc)
     - 0
     - -78.4 (shift, scan_in)
     - 0
     - 0 (router)
     - 22,137
     - r6_first_timing_signoff.rst
   * - R7
     - 6dfb7d7
     - full sign-off
     - +75.6 (clk_adc)
     - 0
     - +8.9 (shift, FF)
     - 0
     - 2,920 (V6.S, M7.W.2)
     - 21,957
     - r7_first_full_signoff.rst
   * - R8
     - 6dfb7d7
     - sign-off without the RTL checks
     - +73.5 (clk_adc)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 22,081
     - r8_grid_straps.rst
   * - R9
     - 3a13a2d
     - full sign-off from a clean checkout
     - +67.1 (clk_adc)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 21,814
     - r9_clean_signoff.rst
   * - R10
     - 7223fa0, dd2d183
     - trial layouts, electrical and drop checks
     - +86.0 (trial B)
     - 0
     - +2.3 (FF, trial B)
     - 0
     - 0
     - 21,870
     - r10_slew_and_drop.rst
   * - R11
     - dd2d183
     - full sign-off from a clean checkout, SIGNOFF PASS
     - +86.0 (clk_adc)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 21,870
     - r11_clean_signoff.rst
   * - R12
     - e71bff8
     - full sign-off on the final bench, SIGNOFF PASS
     - +86.0 (clk_adc)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 21,870
     - r12_final_signoff.rst
   * - R13
     - d50a65a, 598ab58
     - trial layout with hold repaired last, timing and layout checks
     - +86.1 (clk_adc)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 21,998
     - r13_hold_order.rst
   * - R14
     - 598ab58, 08eb135
     - mutants and DRC windows with other seeds
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - r14_wider_draws.rst
   * - R15
     - 598ab58, 08eb135
     - release sign-off from a fresh clone, SIGNOFF PASS with the release bars
     - +86.1 (clk_adc)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 21,998
     - r15_release.rst
   * - R16
     - d2a94b5 (RTL of 8f3d582)
     - release 1.1 storage gates and widths, routed, sign-off power, slack, clocks and electrical
     - +73.9
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router)
     - 21,110
     - r16_storage_gates.rst
   * - R17
     - 020343e
     - release 1.1 candidate with chain reorder and trunk padding, fresh clone; SIGNOFF FAIL on the RTL check's reader alone
     - +68.2
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 20,763
     - r17_release_1_1.rst
   * - R18
     - 2f759f6
     - release 1.1 sign-off from a fresh clone, SIGNOFF PASS with the release bars
     - +95.8
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 20,644
     - r18_release_1_1.rst
   * - R19
     - 539708f
     - release 1.2, metal-only change on release 1.1's layout, sign-off from a fresh clone, SIGNOFF PASS with the release bars, goals and frozen check
     - +95.8
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 20,644
     - r19_release_1_2.rst
   * - R20
     - 539708f layout, 5620cff constraints
     - release 1.2's layout timed at grade 2 by sign-off's slack check, SIGNOFF FAIL (slack), every path group tabled
     - -97.9
     - -2,756
     - +6.4 (FF)
     - \-
     - \-
     - 20,644
     - r20_grade2_gap.rst
   * - R21
     - 718277a flow
     - release 1.3's layout, ``--record`` runs of both grades in the working build, SIGNOFF PASS at both
     - +30.2 (grade 2), +162.3 (grade 1)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 20,946
     - r22_release_1_3.rst
   * - R22
     - 50ed5ea
     - release 1.3, sign-off of both grades from a fresh clone, SIGNOFF PASS with the release bars at both
     - +30.2 (grade 2), +162.3 (grade 1)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 20,946
     - r22_release_1_3.rst
   * - R23
     - 50ed5ea
     - ``make signoff SIGNOFF_FLAGS=--release`` in a second fresh clone, both grades one after the other and the own checks, SIGNOFF PASS at both with R22's figures
     - +30.2 (grade 2), +162.3 (grade 1)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 20,946
     - r22_release_1_3.rst
   * - R24
     - 4212a54 flow
     - release 1.4's layout with 97 spare clusters, ``--record`` runs of both grades in the working build, SIGNOFF PASS at both
     - +20.3 (grade 2), +147.6 (grade 1)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,954
     - r24_release_1_4.rst
   * - R25
     - faef529
     - release 1.4, sign-off of both grades from a fresh clone, SIGNOFF PASS with the release bars at both, figures equal to R24's
     - +20.3 (grade 2), +147.6 (grade 1)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,954
     - r24_release_1_4.rst
   * - R26
     - faef529 layout
     - rehearsal of the metal-only stage on a copy of R24's layout, ECO configuration at grade 2 in full and at grade 1 by its slack, own checks on the patched copy, SIGNOFF PASS at grade 2 in the ``--record`` run after a first run failed only ``record`` for want of recorded rows, slack passed at grade 1, 12 nets rerouted and no cell moved
     - +20.3 (grade 2), +147.6 (grade 1)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,954
     - r24_release_1_4.rst
   * - R27
     - 8f02307 flow
     - release 1.5's first sign-off of both grades, FAIL in the bench and the checks that rerun it, where the bb_reset and restart runs asserted a reset pin in the step in which the monitor samples the ports; timing, DRC, drop and crossings passed
     - +28.3 (grade 2), +155.7 (grade 1)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,898
     - r27_release_1_5.rst
   * - R28
     - 155c8a7 layout
     - release 1.5's layout of the mended RTL, ``--record`` runs of both grades in the working build, SIGNOFF PASS at both; own checks and hand-off passed
     - +24.1 (grade 2), +151.5 (grade 1)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 20,866
     - r27_release_1_5.rst
   * - R29
     - 1c9b897
     - release 1.5 from a fresh clone with ``--release``, SIGNOFF FAIL at both grades on one planted fault alone, whose patch no longer applied to the transmitter; every other check passed with R28's figures
     - +24.1 (grade 2), +151.5 (grade 1)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 20,866
     - r27_release_1_5.rst
   * - R30
     - 2b87958
     - release 1.5, sign-off of both grades from a fresh clone, SIGNOFF PASS with the release bars at both, 30 passed, 11 planted faults caught, record 17 of 17, figures equal to R28's; own checks passed in the same clone
     - +24.1 (grade 2), +151.5 (grade 1)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 20,866
     - r27_release_1_5.rst
