R22: release 1.3 sign-off at both speed grades
==============================================

Release 1.3 is a new layout of the unchanged RTL, built at speed grade 2
(clk_adc at 1228.8 MHz) in release 1.2's outline and pins, and signed off at
grade 2 and, unchanged, at grade 1 (1062.5 MHz). R21 is the pair of
``--record`` runs in the working build, and R22 the pair of ``--release``
runs from a fresh clone.

Flow at grade 2
---------------

R20 measured release 1.2's layout at grade 2: four functional groups short
at SS by up to 97.9 ps, all set by logic depth at release 1.2's sizing. The
first lever of the plan, sizing and buffering in the repair stages at grade
2's clocks, closed them. The flow was run with ``GRADE=2`` and no other
timing change, and every stage met timing in its own estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_adc
     - clk_h
     - clk_q
     - clk_bb
     - Hold
   * - placement, ideal clocks
     - +38.3
     - +91.1
     - +170.6
     - +626.9
     - \-
   * - clock tree and repair
     - +17.6
     - +48.1
     - +155.0
     - +570.1
     - +10.0
   * - global route and repair
     - +44.5
     - +87.8
     - +170.7
     - +575.8
     - +13.0
   * - detailed route, extracted
     - +47.8
     - +95.6
     - +170.3
     - +578.0
     - +1.3
   * - ECO, extracted
     - +26.7
     - +20.3
     - +21.5
     - +468.0
     - +13.0

Slack is in picoseconds, worst setup per capture clock at SS in the flow's
timer, and worst hold over both modes and corners. Global routing had no
overflow, and detailed routing and every router check after it found no
violation. Since timing was met at the first pass, no separate threshold
voltage step was run: the repair stages' sizing picked LVT cells as in
earlier releases (11,020 ahead of the ECO stage, against R19's final 9,286),
no SLVT cell was used, and the RTL is unchanged.

Three other changes made the layout:

- The floorplan takes release 1.2's die (234.090 x 157.410 um) and every
  signal pin from ``flow/outline_1_2.txt``, written from R19's final DEF.
  The first grade 2 run still sized the die from the netlist, which had
  grown by 74 um2, and gave 234.522 x 157.680 um with every pin moved.
  ``scripts/check_outline.py`` compares the die and all 182 pin statements
  with that file and passes on the final DEF. A pin moved by one track
  fails it (planted fault ``outline_pin_moved``).
- The clock tree stage moves internal loads off the output port nets, four
  here, so release 1.2's output port rule stands where its cause is.
  ``scripts/check_output_ports.py`` passes on the final DEF, and fails on
  release 1.2's filled DEF (three nets) and on a planted load.
- The ECO stage (``flow/eco.tcl``) repairs what is left on the extracted
  wires of the filled layout. The detailed route left hold at +1.3 ps, so
  it added 460 hold buffers and resized 12 cells, rerouted the 930 changed
  nets without violation and filled the rows again. It then moved LVT cells
  back to RVT wherever slack allowed: 5,048 of the 11,020 LVT cells moved,
  in passes at 200, 120, 80 and 50 ps of slack, each taking back the swaps
  on paths under 20 ps. That cost the flow's worst setup 27.5 ps, to
  +20.3 ps, and leaves 5,972 LVT cells (7.2%). Hold was repaired before
  the swaps, which only slow cells down, so hold stayed at +13.0 ps in the
  flow's timer and reads +12.3 ps at FF in sign-off.

.. image:: ../doc/images/layout.png
   :width: 480
   :alt: Placed cells of release 1.3's layout

The picture (``make layout-picture``, from this layout) shows the cells
without routing or fill: logic in grey, clock tree buffers in blue, the clock
head at the middle of the west edge in red and the twelve macros in yellow.

Sign-off
--------

R21 ran ``signoff run CONFIG -j 4 --record`` for each grade side by side in
the working build at commit 718277a's flow, both ending in SIGNOFF PASS with
28 checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. The renewed runs/signoff.csv (50ed5ea) holds a row set for each
configuration.

R22 is a fresh clone at 50ed5ea with an empty build folder, built to GDS
with ``make gds`` and then judged by the two release runs side by side, each
as ``signoff run CONFIG -j 4 --release`` with its output kept where ``make
signoff`` keeps it (``build/signoff/NAME.log``):

::

   signoff run signoff/lyndhurst_dfe_grade2.toml -j 4 --release
   PASS  slack        36 of 36 items passed, 1390 s
   PASS  power        4 of 4 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 2051 s
   PASS  drc          3 of 3 items passed, 2875 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 316 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=72650 die_area_um2=36848 cell_area_um2=14138 power_mw=51.461
            period_ns=0.8138 setup_slack_ns=0.030196 hold_slack_ns=0.012263 ...
   SIGNOFF PASS lyndhurst_dfe_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/lyndhurst_dfe.toml -j 4 --release
   PASS  slack        36 of 36 items passed, 999 s
   PASS  power        4 of 4 items passed, 1155 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 333 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=72650 die_area_um2=36848 cell_area_um2=14138 power_mw=48.133
            period_ns=0.94118 setup_slack_ns=0.16228 hold_slack_ns=0.012263 ...
   SIGNOFF PASS lyndhurst_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both runs took 62 to 64 minutes side by side, beside two DRC draws of three
threads each. Every figure in the ``figures`` lines equals R21's, and the
record check found the main figures within 2% of runs/signoff.csv.

R23 then ran the target itself, ``make signoff SIGNOFF_FLAGS=--release``, in
a second fresh clone at 50ed5ea with an empty build folder: GDS and views,
the grade 2 configuration with ``-j 8`` (39 minutes), then the grade 1
configuration (43 minutes), then the own checks (14 minutes). Both ended in
SIGNOFF PASS with 30 checks passed and the same ``figures`` lines as R22, and
the own checks passed. It took 1 hour 45 minutes in all, and its synthesized
netlist, final DEF, final netlist and SPEF equal R22's byte for byte.

signoff/reports/r22_signoff_grade2.txt and r22_signoff_grade1.txt hold the
excerpts.

Against release 1.2
-------------------

R19 is release 1.2 at grade 1 and R20 the same layout at grade 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 / R20 (release 1.2)
     - Grade 2, release 1.3
     - Grade 1, release 1.3
   * - Setup slack, func SS, TT, FF (ps)
     - R19 +95.8, +285.0, +347.5; R20 -97.9 at SS, +220.2 at FF
     - +30.2, +241.5, +287.3
     - +162.3, +368.8, +414.7
   * - Hold slack, func SS, TT, FF (ps)
     - +36.1, +20.2, +6.4
     - +34.8, +20.9, +12.3
     - +34.8, +20.9, +12.3
   * - Setup slack, shift SS, TT, FF (ps)
     - +1,601.2, +1,736.8, +1,809.9
     - +1,629.6, +1,755.2, +1,822.9
     - the same
   * - Hold slack, shift SS, FF (ps)
     - +36.1, +6.4
     - +34.8, +12.3
     - the same
   * - Workload power (mW)
     - 47.68 (grade 1)
     - 51.46
     - 48.13
   * - of it internal, switching, leakage (mW)
     - 19.67, 4.44, 1.57
     - 22.64, 5.25, 1.57
     - 20.00, 4.56, 1.57
   * - of it clock network, sequential, combinational, macros (mW)
     - 3.01, 4.86, 3.99, 35.82
     - 3.74, 5.55, 4.84, 37.33
     - 3.28, 4.85, 4.18, 35.82
   * - Static IR drop, VDD and VSS
     - 1.35%, 1.57%
     - 1.39%, 1.62%
     - 1.35%, 1.58%
   * - Synthesized cells, placed standard cells
     - 71,765, 80,954
     - 72,650, 83,440
     - the same
   * - Standard cell area (um2), utilization routed
     - 13,835, 59.1%
     - 14,138, 60.0%
     - the same
   * - RVT, LVT, SLVT cells
     - 71,668, 9,286, 0
     - 77,468, 5,972, 0
     - the same
   * - Latest insertion at SS, clk_adc, clk_h, clk_q, clk_bb (ps)
     - 326, 349, 355, 158
     - 328, 364, 368, 177
     - the same
   * - Skew within a domain, at crossing pairs, SS (ps)
     - 40.5, 29.9
     - 34.0, 47.1
     - the same
   * - Wire length (um), vias
     - 496,833, 815,431
     - 514,383, 837,023
     - the same
   * - Die (um), pins
     - 234.090 x 157.410, 182
     - the same, every pin statement equal to R19's
     - the same

The power and drop figures are sign-off's at TT on each grade's own
workload run, at 0.8138 and 0.9412 ns. Energy per ADC sample is 7.5% lower
at grade 2 than at grade 1 (41.9 against 45.3 pJ), because the 22 mW that
the configuration assumes for the macros and the leakage do not scale with
the clock. Both grades meet their budgets: 51.46 of 57.6 mW and
48.13 of 49.8 mW. Leakage at TT is 1.57 mW, nearly all of it in the macros'
Liberty, and the 5,972 LVT cells leak 14.9 uW against 11.8 uW for all
77,468 RVT cells.

By kind and threshold voltage
-----------------------------

``scripts/breakdown.py`` splits each grade's power check table (standard
cells and the macros' Liberty power, without the 22 mW that the drop
analysis assumes for the macros).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells, R19
     - Cells, 1.3
     - R19 (mW)
     - Grade 2 (mW)
     - Grade 1 (mW)
   * - flip-flops
     - 18,198
     - 18,198
     - 4.86
     - 5.55
     - 4.85
   * - clock tree buffers and balancing stages
     - 1,501
     - 2,455
     - 2.89
     - 3.64
     - 3.19
   * - clock gates
     - 359
     - 359
     - 0.11
     - 0.11
     - 0.09
   * - hold buffers
     - 3,154
     - 3,808
     - 0.14
     - 0.20
     - 0.17
   * - other logic, hold multiplexers and inverters at flops
     - 57,742
     - 58,620
     - 3.85
     - 4.64
     - 4.01
   * - macros
     - 12
     - 12
     - 13.82
     - 15.33
     - 13.82

.. list-table::
   :header-rows: 1

   * - Flavor
     - Cells, R19
     - Cells, 1.3
     - Grade 2, internal and switching (mW)
     - Grade 2, leakage (uW)
     - Grade 1, internal and switching (mW)
   * - RVT
     - 71,668
     - 77,468
     - 6.08, 2.80
     - 11.8
     - 5.31, 2.42
   * - LVT
     - 9,286
     - 5,972
     - 2.78, 2.44
     - 14.9
     - 2.42, 2.13

The clock tree has 954 more buffers than release 1.2's. The tree builder,
with the flow's settings unchanged, built 2,237 buffers on clk_adc at
grade 2's placement against 1,333 in R19, with smaller clusters and 19
levels against 16. Insertion and skew stay within the specification's
limits, and the clock network takes 0.73 mW more at grade 2 than release
1.2 at grade 1. The cause within the tree builder was not looked into.

Path groups
-----------

``make path-groups`` times the final layout at both grades on the flow's
extraction (``scripts/path_groups.py``), in R21's build and again in R22's
clone, with the same figures. Its worst setup at grade 2,
func SS, is +21.0 ps against sign-off's +30.2 ps on its own extraction. The
table gives the functional groups at SS with R20's figure for release 1.2 at
grade 2.

.. list-table::
   :header-rows: 1

   * - Group, func SS
     - R20 setup
     - Grade 2 setup, hold
     - Grade 1 setup
     - Depth, Vt of the grade 2 path
   * - clk_adc to clk_adc
     - -31.5
     - +27.1, +37.6
     - +154.4
     - 11, 9/3/0
   * - clk_h to clk_h
     - -97.9
     - +21.0, +37.9
     - +275.7
     - 35, 7/29/0
   * - clk_q to clk_h
     - -58.5
     - +21.6, +51.2
     - +276.3
     - 25, 9/17/0
   * - clk_q to clk_q
     - -53.2
     - +24.9, +34.4
     - +534.4
     - 69, 51/19/0
   * - clk_q to clk_adc
     - +83.2
     - +82.3, +53.7
     - +209.7
     - 10, 11/0/0
   * - clk_bb to clk_bb
     - +687.9
     - +468.8, +48.7
     - +468.8
     - 32, 33/0/0
   * - clock gating, clk_adc
     - +127.3
     - +59.6, +247.3
     - +186.9
     - 7, 7/1/0
   * - clock gating, clk_q to clk_adc (path gates)
     - +294.5
     - +188.0, +395.4
     - +315.3
     - 2, 3/0/0
   * - clock gating, clk_q to clk_q
     - +127.3
     - +200.8, +142.4
     - +710.3
     - 55, 55/1/0

At FF every functional group has at least +287.0 ps of setup at grade 2,
and hold is at least +13.0 ps. Shift mode is at least +1,623 ps of setup.
The timer's recovery and removal group holds no endpoint in either mode,
corner or grade, because no cell of the netlist has an asynchronous set or
reset pin.
The full tables are build/checks/path_groups_grade2.rst and
path_groups_grade1.rst of the run, which make path-groups writes again.

DRC windows
-----------

The DRC deck checks a draw of 77 of the die's 384 windows in a run. Beside
the default draw of R22's release runs (the same windows at both grades),
the ten seeds that release 1.2 drew (R19: release 1.2 sign-off, section DRC windows)
ran on release 1.3's GDS in the release clone, each as ``signoff run
signoff/lyndhurst_dfe_grade2.toml -j 3 --only drc --seed N --out
/var/cache/lyndhurst/drc13_seedN`` (seeds 4 and 5 at ``-j 4``), in 17 to 24
minutes each. Release 1.2's order is kept, the seeds that added most windows
first. ``scripts/drc_windows.py`` maps them and fails, since 90% is not
reached:

::

   $PYTHON_EXE scripts/drc_windows.py --die 234.09 157.41 \
       default=build/signoff/lyndhurst_dfe_grade2 seed2=/var/cache/lyndhurst/drc13_seed2 ...
   drc windows: 290 of 384 windows checked (75.5%)
   drc windows: FAIL, 75.5% is under 90%

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Checked so far
     - Result
   * - default (R22, grade 2)
     - 77
     - 77
     - pass, no marker beyond the stock rules
   * - seed 2
     - 53
     - 130
     - pass, no marker beyond the stock rules
   * - seed 7
     - 40
     - 170
     - pass, no marker beyond the stock rules
   * - seed 13
     - 30
     - 200
     - pass, no marker beyond the stock rules
   * - seed 12
     - 29
     - 229
     - pass, no marker beyond the stock rules
   * - seed 3
     - 19
     - 248
     - pass, no marker beyond the stock rules
   * - seed 6
     - 12
     - 260
     - pass, no marker beyond the stock rules
   * - seed 18
     - 11
     - 271
     - pass, no marker beyond the stock rules
   * - seed 9
     - 9
     - 280
     - pass, no marker beyond the stock rules
   * - seed 4
     - 4
     - 284
     - pass, no marker beyond the stock rules
   * - seed 5
     - 6
     - 290
     - pass, no marker beyond the stock rules

Each draw found 64,145 to 68,000 markers, all in the 14 rules that stock
blocks break too, and none beyond them. The eleven draws checked 290 of the
384 windows (75.5%), against 298 (77.6%) for the same seeds on release 1.2's
layout, whose cells lay otherwise. By the map's grid, they reached 217 of the
230 windows that no macro touches, 71 of the 128 that a macro covers in part
and 2 of the 26 that lie wholly over a macro. The map shows the checked
windows (``#``), north at the top:

::

   #..####..#...#.##.......
   .#######.##.#...#.....#.
   ########.#..##..##.####.
   #######.###.##.##.#...##
   #####.#####.########.###
   ########################
   .###.###################
   .#######################
   ######################.#
   ########################
   ########################
   ##.#########.######.####
   ##########...#.##.##.##.
   ########.##.##.##.....#.
   #######..##..#..#..#..#.
   ..#.###..##.#..........#

Not checked or left open
------------------------

- DRC windows: 290 of 384 (75.5%) in eleven draws, under the 90% that
  release 1.2 set; tb/pending keeps the row ``drc_windows`` with this
  layout's figure.
- The clock tree of clk_adc has 904 more buffers than release 1.2's (2,237
  against 1,333), and skew at crossing register pairs rose from 29.9 to
  47.1 ps at SS. Both stay within the specification's limits, but the cause
  within the tree builder was not looked into, and the tree's extra
  0.73 mW is spent at grade 2.
- Retiming and SLVT were not needed, so the RTL, its unit benches and the
  seeded mutation draws are release 1.2's and were not run again. The
  default draw ran in both release runs.
- R22 ran the two configurations side by side by hand, with the target's
  command lines, to halve the time. R23 ran ``make signoff`` itself, one
  configuration after the other, with the same result.
- The RTL-to-netlist comparison rests 1,499 of 55,703 compare points on
  20,000 random cycles instead of a proof, at both grades, as in release 1.2.
- The macros' Liberty views are typical only, so paths and power through
  them are estimates with sign-off's 10% derate.
