R18: release 1.1 sign-off
=========================

R18 is the release run of release 1.1. Its inputs are R17's but for commit
2f759f6, which declares the row-gated storage as packed arrays so that the
sign-off command's RTL reader takes them as registers (r17_release_1_1.rst).
A fresh clone of commit 2f759f6 built the layout from an empty build folder.
A ``--record`` run renewed runs/signoff.csv, and ``make signoff
SIGNOFF_FLAGS=--release`` ran in the same clone, started while the record run
was still in its timing checks, so that its record check read the renewed
file at its end.

Results against R15
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (release 1.0)
     - R18 (release 1.1)
     - Change
   * - Synthesized cells
     - 81,279
     - 71,765
     - -11.7%
   * - Standard cell area (um2)
     - 15,189.9
     - 13,835.3
     - -8.9%
   * - Die area (um2)
     - 38,638.2
     - 36,848.1
     - -4.6%
   * - Workload power (mW)
     - 51.38
     - 47.68
     - -7.2%
   * - Power outside the macros (mW)
     - 15.56
     - 11.86
     - -23.8%
   * - Sequential, clock, combinational power (mW)
     - 7.22, 4.03, 4.31
     - 4.86, 3.01, 3.99
     - \-
   * - Setup slack, func SS (ps)
     - +86.1
     - +95.8
     - \-
   * - Hold slack, FF (ps)
     - +10.1
     - +6.4
     - \-
   * - Wire length (um)
     - 541,603
     - 496,820
     - -8.3%
   * - Placed cells
     - 94,606
     - 80,954
     - -14.4%
   * - Hold buffers in the routed layout
     - 6,506
     - 3,154
     - -52%
   * - Enabled bits behind a gate of their own
     - 55.4%
     - 89.4%
     - \-

The figures are those of the ``--record`` run, and ``make breakdown`` split
them by unit and kind (r18_breakdown_tables.rst).

Expected and measured savings
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Expected (r15_breakdown.rst)
     - Measured
   * - Storage row gates of the FIFOs and the FIR delay lines, and the gain and capture groups (aa6f431)
     - about -720 um2 and -2.2 mW
     - -668.7 um2 in synthesis alone. In R18 the FIR units went from 1,273 and 1,270 to 1,065 and 1,064 um2, and from 1.41 and 1.38 to 0.69 and 0.68 mW. The three FIFOs went from 1,518 to 1,235 um2 and from 1.06 to 0.31 mW. That is -2.2 mW in all.
   * - Window table rows and widths (3682d8f)
     - -100 um2 or more
     - -108.9 um2 in synthesis alone. In R18 the table went from 2,122 to 1,996 um2 and from 0.23 to 0.11 mW.
   * - Register bits the ranges never use (d5800ed, 8f3d582)
     - set by the audit
     - 309 registers, -177.2 um2 in synthesis alone for the first 189. In R18 control went from 576 to 477 um2 and the two Farrows from 2,370 to 2,218 um2.
   * - Trunk padding above the heads (f152ace)
     - about -25 um2, up to -0.5 mW
     - -2.4 um2 and about -0.03 mW at the trunk on R15's placement (r17_release_1_1.rst). In R18 the root buffer and four BUFx4 lead to path 1's clk_adc gate, against R15's BUFx12 and six BUFx12f. Most balancing stages lie inside the trees and were left.
   * - Chain reorder (f8bd656), not in the breakdown's list
     - the 1,000 hold buffers that R16 added on scan inputs
     - 4,709 fewer hold buffers than R16 and 3,352 fewer than R15, -275 um2 against R15

The hold multiplexers fell from 6,202 to 1,397, the inverters at flip-flops
from 9,040 to 5,303 and the flip-flops' power from 7.22 to 4.86 mW. The
clock tree drew 2.90 mW instead of 3.95, because the rows' leaf buffers no
longer switch between writes. The breakdown counts 246 balancing stages in
R18 against 151 in R15: the rows' gates add small trees, whose one- and
two-load stages count as balancing stages, though they draw 0.65 mW against
0.55.

Hold at FF
----------

The worst hold slack at FF is +6.4 ps, at a data input of path 0's capture
RAM 1 (from ``u_path0.u_store.u_capture.info_ts[0][49]`` to ``wd_in[35]``),
the same class of endpoint as in R13. The routing stage repairs hold with a
margin of 13 ps on its estimates, and this endpoint lost 6.6 ps to
extraction, within the 6.7 ps that the margin allows, so the 6 ps that the
specification's Clocks section keeps for timing in the top are left. In R17
the same class of endpoint had lost 8.7 ps and kept 4.3 ps.

Hand-off views
--------------

The hand-off checks ran on the R18 layout. The stand-alone constraints gave
the project's worst slacks exactly in all 24 cases (0.000 ps apart). The
views check passed 71 of its 72 arcs, the largest difference among them
1.52 ps (the same arc at FF), and failed one: the setup of ``cfg_tvalid`` at
SS, where the func view reads 18.20 ps against the block's 11.49 ps, 6.71 ps
pessimistic against a bound of 5 ps.

The cause was found on R17's layout, where the same arc was 6.38 ps
pessimistic. The model writer times the input setup arcs with every output
at its largest capacitance (184.32 fF) instead of the constraints' 20 fF, and
the net of the ``cfg_tready`` output also drives an AND3 ahead of the hold
buffers on ``cfg_tvalid``'s path, so the slew into the first hold buffer rises
from 24.4 to 40.2 ps. Timed with ``cfg_tready`` at 184.32 fF, R17's block gave
9.70 ps, 0.08 ps from its view of 9.62 ps, and release 1.0's 3.18 ps has the
same cause. On R18 that test was not repeated. The view is pessimistic, so it
is safe for a top that loads ``cfg_tready`` up to 184.32 fF. The check is left
as it is, so ``make handoff`` stops at it. Giving the AND3 its own driver,
ahead of the port buffer, would take the port's load off the internal path.
That is a layout change and was not made for this release.

Release sign-off
----------------

::

   PASS  rtl          7 of 7 items passed, 3551 s
   PASS  mutants      2 of 2 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 2550 s
   PASS  faults       7 of 7 items passed, 544 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lyndhurst_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff/reports/r18_signoff.txt holds the whole output. The RTL check, which
stopped on R17, passed. The mutation check caught 28 of 30 and 16 of 20, with
the same survivors as R17, and coverage was 98.8% of lines and 97.4% of
branches. The static drop was 1.35% (9.4 mV) on VDD and 1.57% (11.0 mV) on
VSS, both at path 1's readback FIFO macro, and the DRC deck ran on 77 of the
die's 384 windows with nothing beyond a stock block's rules. The own checks
ran after the sign-off command in the same clone and passed: utilization 56.5% at the floorplan, no SLVT cell, all 30 chains of up to 620 flip-flops trace and shift, no control output unknown after reset, the clock report (insertion at SS 326, 349, 355 and 158 ps on clk_adc, clk_h, clk_q and clk_bb, skew at most 40.5 ps in a domain and 29.9 ps at a crossing pair), the crossing report, and the bump and feed points.

Not checked
-----------

Macro views are typical only, so paths and power through the macros are
estimates. The DRC deck covered 77 of 384 windows in this draw. The hand-off
views fail their check on one arc, as above. The unit benches are not part
of sign-off; the verification document gives their state.
