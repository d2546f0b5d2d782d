R15: release 1.0, SIGNOFF PASS with the release bars
=====================================================

A fresh clone of commit 598ab58, the last commit that changes a flow input,
built the flow to GDS and the four Liberty views (``make gds views``, 19
minutes on a loaded machine). The clone was then moved to commit 08eb135,
which changes only the bench and its gate model. Every flow stage was taken
unchanged, since the stamps hold the content of each stage's inputs, and the
DEF was byte for byte the one of trial R13.

The sign-off command refuses ``--release`` together with ``--record``, so
that a release compares its figures with a record written before it. The
record was written first by
``signoff run signoff/lyndhurst_dfe.toml -j 6 --record --only
bench,size,slack,constrained,exceptions,power,placement,routing --out
build/signoff_record`` (44 minutes, all eight checks passed), which renewed
the five figures that the hold fix had moved. ``make signoff
SIGNOFF_FLAGS=--release`` then ran every check with the release bars (88
minutes, beside the record run) and the project's own checks.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS lyndhurst_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff/reports/r15_signoff.txt holds the run's output. The seven planted
faults of the own checks were each caught, and each check passed on a clean
copy first.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R15
   * - Setup slack, func, SS (ps)
     - +86.0
     - +86.1
   * - Hold slack, FF, both modes (ps)
     - +2.3
     - +10.1
   * - Hold slack, SS, func and shift (ps)
     - +32.8 / +26.9
     - +31.9 / +25.6
   * - Setup slack, shift, SS (ps)
     - +1,580
     - +1,585
   * - Drop, VDD / VSS (%)
     - 1.42 / 0.89
     - 1.41 / 0.89
   * - Power of the workload, TT (mW)
     - 52.1
     - 51.4
   * - Standard cell area (um2)
     - 15,062
     - 15,190
   * - Die area (um2), goal at most 38,700
     - 38,638
     - 38,638
   * - Mutants caught, all modules and control
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Line and branch coverage (%)
     - 98.7 / 97.3
     - 98.7 / 97.3

The workload's power fell by 0.7 mW although routing added 1,500 hold
buffers. The bench changed since R12 (it now holds the configuration for 320
samples after the power-on reset), so the workload's activity is not R12's
and the two figures do not compare cell for cell. The fall was not traced
further.

The own checks, run by the same ``make signoff``:

::

   utilization: PASS, 56.46% is within 1 point of 56%
   slvt: PASS, SLVT is 0.00% of 94606 standard cells, at most 32%
   scan: PASS, 30 chains of up to 635 flops trace and shift as described
   four-state: PASS
   clock report: PASS at both corners
   crossing report: PASS, no unconstrained path and no unexplained exception among the related clocks
   bump points: PASS, signoff/bumps.toml equals the points of the grid
   feed points: PASS, every rail is fed at a pitch of at most 50 um
   own checks: PASS

``make reports RUN=R15`` copied the clock and crossing reports into
signoff/reports/. Insertion at SS is 327 ps on clk_adc, 369 ps on clk_h,
367 ps on clk_q and 151 ps on clk_bb. Skew is at most 25.3 ps within a
domain and 47.8 ps at a crossing pair at SS (27.1 and 29.0 ps at FF).

Latency
-------

The front unit bench was run on the frozen RTL at commit 7d9b888, whose
vector generator was added after 08eb135 and changes no RTL:

::

   python3 tb/unit/path_front_vectors.py --out build/unit/path_front
   tools/hooks/sim.sh path_front_tb build/unit/path_front/files.f
   latency, adc_data pin to CIC output (Farrow input): 25 clk_adc cycles, 6.25 clk_q cycles
   path front bench PASSED

Hand-off
--------

``make handoff`` ran in the same clone after the sign-off run. Its two checks
passed: the stand-alone constraints time the block to the project's worst
slack in all 24 cases (0.000 ps apart), and the four Liberty views agree with
the block on all 72 arcs within the limits, at most 0.35 ps apart but for
``cfg_tvalid`` setup at SS (3.18 ps pessimistic).

::

   views check: PASS, 72 arcs of 4 views against the routed block
   handoff: PASS, 26 files and MANIFEST.tsv in build/handoff

The picture in doc/images/layout.png was drawn from this run's DEF by ``make
layout-picture``.

Not checked
-----------

Sign-off notes what it left out. The DRC deck ran on 82 of the 408 windows
(R14 covered 203 with four draws). 1,548 of the 56,903 RTL compare points
rest on 20,000 random cycles instead of a proof, and the netlist comparison
holds scan_en at 0. The macros' timing and power views are typical only, so
paths and power through them are estimates. No capture-mode timing is signed
off, and the clock gate checks of the bench do not run on the netlists.
