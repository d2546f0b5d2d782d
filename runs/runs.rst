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
