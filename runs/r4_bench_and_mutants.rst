R4: bench, coverage and mutants
===============================

The top-level bench passed ten of its twelve runs on the first integrated
RTL. rates (R = 1, D = 8) and restart (R = 2, D = 4 after a disable) sent all
zero or wrong samples. The path's clock gates opened only with its run bit,
so the FIR never had a clear cycle with the coefficient set and decimation
that were written while the path was stopped, and it started with the reset
values. Control now starts the datapath two clk_q cycles after the gates open
(commit f1917c9), and all twelve runs pass in sign-off's bench check (16 of
16 items, figures ``bench_output_interval_clk_h`` 16 and
``bench_adc_samples_lost`` 0).

Coverage passed at once (3 of 3 items). The first mutant run caught 26 of 30
over all modules and 13 of 20 in control logic, one short of the bar. The
survivors got port-level checks in the bench (commit cc6480c).

.. list-table::
   :header-rows: 1

   * - Mutants
     - Before
     - After
     - Bar
   * - All modules
     - 26 of 30
     - 27 of 30
     - 26
   * - Control logic
     - 13 of 20
     - 17 of 20
     - 14

The six mutants that still survive are listed with their reasons in the
verification document.
