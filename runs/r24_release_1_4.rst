R24: release 1.4 sign-off at both speed grades, with spare cells
==================================================================

Release 1.4 is a new layout of the unchanged RTL that carries 97 clusters of
spare cells for metal-only changes (specification, section Spare cells), in
release 1.2's outline and pins, built at speed grade 2 and signed off at both
grades. R24 is the pair of ``--record`` runs in the working build, R25 the pair
of ``--release`` runs from a fresh clone, and R26 the rehearsal of the
metal-only stage on a scratch copy of R24's layout.

Spare cells
-----------

The placement stage plans the clusters on the floorplan and creates them
after global placement and the scan stitch, before the first detailed
placement. The plan's rule of one cluster in each 20 x 20 um square that is
at least half free and one at mid-depth in each macro channel gives 85
clusters, but it does not give the 15 um reach that the plan expects of it.
Sites at the closed ends of the 42 um channels between capture RAMs, at the
core's north and south edges, are 21.7 um from a cluster, and sites beside the
coefficient RAMs 20.8 um. The planner therefore adds a reach cluster on the
farthest site while any site is more than 14.2 um from every cluster target,
which took 12 more. The spare check measures every one of the 1,867,285 row
sites against the placed clusters:

::

   spares: reach: 1867285 row sites, the farthest at (41.931, 2.295) um is 14.25 um from cluster g0100, limit 15 um
   spares: PASS, 97 clusters (75 grid, 10 channel, 12 reach) of 2522 cells as planned and tied, every one of 1867285 sites within 14.25 um of a cluster (limit 15 um)

The cells are the kit's smallest drive of each kind. The xp33 and xp5
drives that the flow's cell list bars from synthesis and repair are taken on
purpose, as the plan sizes them, since a spare is never resized. The 2,522
spare cells take 240.4 um2, 1.7% of the standard cell area. The 97 clusters
legalized with every cell within 2.62 um of its cluster's center and every
grid or channel cluster within 0.66 um of its target.

The timer lists a register clock pin that a tie cell drives as unclocked, so
the placement stage's own check, which stops on an unclocked register, now
leaves out such pins and counts them (194). It was seen to stop on one real
flip-flop whose clock pin was moved onto an undriven net. Sign-off's
constraint check passed with the spares in (R24).

Clock tree
----------

Release 1.3's grade 2 tree had 2,237 clk_adc buffers and 19 levels against
1,333 and 16 in release 1.2. The tree builder keeps a reserve for cells,
legalization and routing inside its skew limit, 58 ps on this block, and its
report said that this reserve alone took up the flow's limit of 30 ps
(tools/logs/tree_builder_skew_limit.txt). Under a limit that it cannot meet,
the tree it builds follows incidental conditions. Replayed on release 1.3's
placement, the builder gave 2,237 buffers at grade 2 and 1,268 at grade 1 with
the 30 ps limit, 2,017 at grade 1 and 1,305 at grade 2 with timing-driven
clustering turned off, and 1,305 at grade 2 with any limit of 67 ps or more.
On release 1.4's first placement with spares it happened to build 1,285 with
the old limit.

The fix gives the builder the specification's 80 ps skew limit, which holds at
both grades. With the smaller tree, the clk_adc heads were no longer far over
the 335 ps insertion cap that the balance holds them to, and a head up to the
10 ps tolerance over the cap, then made later by the padding rebuild, put
clk_adc insertion at 356.5 ps against the 350 ps limit. The balance now moves
a clk_adc head that is over the cap even within the tolerance.

On release 1.4's placement the builder now makes 1,204 clk_adc buffers
(132 on clk_bb). The per-clock counts below come from
``scripts/clock_tree_figures.py`` on the final DEF, which gives each tree cell
to the clock below it (clk_h below its divider gate, clk_q below its gate,
clk_adc the rest), and the tree power from each run's power table at TT.

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers, R22
     - Buffers, R24
     - Buffer levels, R22
     - Buffer levels, R24
     - Tree power, grade 2, R22 / R24 (mW)
     - Tree power, grade 1, R22 / R24 (mW)
   * - clk_adc
     - 82
     - 64
     - 10 to 16
     - 10 to 15
     - 0.743 / 0.638
     - 0.642 / 0.551
   * - clk_h
     - 757
     - 333
     - 9 to 16
     - 8 to 15
     - 1.413 / 0.966
     - 1.221 / 0.835
   * - clk_q
     - 1,453
     - 873
     - 8 to 12
     - 7 to 11
     - 1.255 / 1.192
     - 1.085 / 1.030
   * - clk_bb
     - 163
     - 134
     - 4 to 5
     - 4 to 5
     - 0.331 / 0.333
     - 0.330 / 0.332

The 106 clock gates below clk_h, 222 below clk_q, 6 on clk_adc and 25 on
clk_bb are the same in both layouts. The tree power of the clk_adc family
fell from 3.411 to 2.796 mW at grade 2 and from 2.948 to 2.416 mW at grade 1,
and sign-off's clock power from 3.742 to 3.129 mW and from 3.277 to
2.748 mW. The clock report of the routed layout gives clk_adc insertion of
311.8 to 322.8 ps at SS (limit 350 ps), skew within a domain of at most
33.8 ps, and skew at crossing pairs of at most 26.9 ps at SS and 21.1 ps at
FF, against R22's 47.1 and 26.4 ps.

Timing ECO order
----------------

Release 1.3's ECO stage repaired hold before its RVT swaps. The swaps slow
data paths only, so hold could only gain, but the order is now the plan's:
the swaps first, then setup and hold repair on the extracted wires. On this
layout the flow measured +8.6 ps of hold after the swaps, above the 6 ps
margin, and the stage repaired nothing. 5,176 of 10,089 LVT cells went back to
RVT, and no SLVT cell is used.

Flow at grade 2
---------------

The flow ran with ``GRADE=2``, and R25 built it again from an empty build
folder with the same result. Slack is in
picoseconds, worst setup per capture clock at SS in the flow's own timer, and
hold over both modes at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_adc
     - clk_h
     - clk_q
     - clk_bb
     - Hold
   * - placement, ideal clocks, spares in
     - +37.6
     - +90.0
     - +164.9
     - +626.1
     - \-
   * - clock tree and repair
     - +36.0
     - +74.0
     - +167.1
     - +575.1
     - +10.0
   * - global route and repair
     - +14.3
     - +79.4
     - +200.5
     - +559.3
     - +13.0
   * - detailed route, extracted
     - +20.3
     - +83.2
     - +209.9
     - +565.5
     - +8.6
   * - timing ECO, after the RVT swaps
     - +20.3
     - +20.1
     - +35.5
     - +462.9
     - +8.6

Global routing left 4 gcell edges over their adjusted capacity, each with free
tracks, and detailed routing ended with no violation. The swaps take clk_h
and clk_q down to the 20 ps margin that they keep. R25's build from an empty folder
reached GDS in three and a half minutes on eight threads.

Sign-off
--------

R24 ran ``signoff run CONFIG -j 4 --record`` for each grade side by side in
the working build, on the layout of commit 4212a54's flow, which no later
commit changes (R25's fresh build at faef529 gave the same DEF, netlists and
SPEF byte for byte), and both ended in
SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable). The grade 2 run was stopped once by the machine's
memory limit, while another sign-off run was started beside it, and was run
again from the start. runs/signoff.csv took R24's figures in faef529.

::

   SIGNOFF PASS lyndhurst_dfe_grade2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14145 wire_length_um=5.0953e+05 power_mw=50.792 period_ns=0.8138 setup_slack_ns=0.020274 hold_slack_ns=0.007984 ...
   SIGNOFF PASS lyndhurst_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14145 wire_length_um=5.0953e+05 power_mw=47.556 period_ns=0.94118 setup_slack_ns=0.14765 hold_slack_ns=0.007984 ...

R25 is a fresh clone at faef529 with an empty build folder, built with
``make gds``, whose DEF, netlists, SPEF and scan chain file equal R24's byte
for byte. ``signoff run CONFIG -j 4 --release`` then ran for each grade side
by side, in 45 and 46 minutes, and both ended in SIGNOFF PASS with 30 checks
passed, the 11 planted faults of signoff/faults.toml caught (the two of the
spare check among them) and every recorded figure within its bound:

::

   PASS  faults       11 of 11 items passed, 273 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lyndhurst_dfe_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lyndhurst_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Their ``figures`` lines equal R24's. ``make own-checks`` then passed in the
same clone with R24's figures, and ``make reports RUN=R25`` copied its clock
and crossing reports into signoff/reports/. ``make handoff`` passed there
too, as it had in R24's build: the stand-alone constraints of both grades and
shift time as the project's in all 36 comparisons (0.000 ps), and the 72 arcs
of the four Liberty views lie at most 0.32 ps from the routed block.

In R24's build, ``make own-checks`` passed: utilization 56.71%, SLVT 0% of
84,052 cells (79,139 RVT, 4,913 LVT), 30 chains of up to 620 flops that trace
and shift with 194 unused spare flip-flops left out, the four-state reset,
the clock report and both grades' crossing reports timed with propagated
clocks (194 tie-driven clock pins left out of each), the bump and feed
points, the output ports, the outline, the spare check and the grade
descriptions.

Against release 1.3
-------------------

Figures are sign-off's, R22 (release 1.3) against R24. Slack is in ps,
power in mW at TT on each grade's own workload, and the drop is sign-off's
worst rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 2, R22
     - Grade 2, R24
     - Grade 1, R22
     - Grade 1, R24
   * - Setup, func SS
     - +30.2
     - +20.3
     - +162.3
     - +147.6
   * - Setup, func FF
     - +287.3
     - +205.9
     - +414.7
     - +333.3
   * - Hold, func SS
     - +34.8
     - +32.1
     - +34.8
     - +32.1
   * - Hold, both modes FF
     - +12.3
     - +8.0
     - +12.3
     - +8.0
   * - Setup, shift SS
     - +1,629.6
     - +1,626.2
     - +1,629.6
     - +1,626.2
   * - Power
     - 51.46
     - 50.79
     - 48.13
     - 47.56
   * - Internal, switching, leakage
     - 22.64, 5.25, 1.574
     - 22.11, 5.11, 1.570
     - 20.00, 4.56, 1.574
     - 19.55, 4.44, 1.570
   * - Clock, sequential, combinational
     - 3.74, 5.55, 4.84
     - 3.13, 5.55, 4.78
     - 3.28, 4.86, 4.18
     - 2.75, 4.86, 4.13
   * - Macros
     - 37.33
     - 37.33
     - 35.82
     - 35.82
   * - Static drop, worst rail
     - 1.62% (11.37 mV)
     - 1.63% (11.38 mV)
     - 1.58% (11.03 mV)
     - 1.58% (11.04 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R24
   * - Standard cell area (um2), of it spares
     - 14,138
     - 14,145, 240.4 (1.7%)
   * - Placed cells, of them spares
     - 83,440
     - 84,052, 2,522
   * - Routed utilization
     - 60.01%
     - 60.03%
   * - Wire length (um), vias
     - 514,383, 837,023
     - 509,531, 835,180
   * - Clock insertion at SS (ps), clk_adc, clk_h, clk_q, clk_bb
     - 328, 364, 368, 177
     - 323, 343, 348, 160
   * - Skew at SS (ps), within a domain, at crossing pairs
     - 34.0, 47.1
     - 33.8, 26.9
   * - Skew at FF (ps), within a domain, at crossing pairs
     - 24.8, 26.4
     - 26.7, 21.1
   * - Spare clusters, largest distance to a site
     - none
     - 97, 14.25 um
   * - DRC markers of the default draw, all in stock rules
     - 66,201
     - 66,503

The spare cells leak 0.16 uW at TT and draw no other power, since nothing
switches them. The smaller clock tree saves 0.61 mW at grade 2 and 0.53 mW
at grade 1, most of the 0.67 and 0.58 mW that the totals fell. Setup at
grade 2 lost 9.9 ps on R22. Its worst path is now the ADC input
``adc_data[4]`` into ``u_adc_input.adc_sample[4]`` (+20.3 ps), whose budget
sign-off takes from the clock tree's arrival at a reference register, and the
worst register path is path 1's mixer product at +28.7 ps, against R22's FIR
product at +30.2 ps. Hold at FF lost 4.3 ps, on the scan hop from
``u_windows.entry_deadline[483]`` to ``u_windows.entry_deadline[419]``
(+8.0 ps), which the ECO stage's 6 ps margin left alone.

By kind and threshold voltage
-----------------------------

From ``make breakdown`` and ``scripts/breakdown.py`` on each run's power
table. Power is the power check's table, where macros carry only their
Liberty power, so the totals are below sign-off's.

.. list-table:: By kind, R22 / R24
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power, grade 2 (mW)
     - Power, grade 1 (mW)
     - Of it leakage (uW)
   * - flip-flops (R24 with 194 spares)
     - 18,198 / 18,392
     - 6,648.0 / 6,717.6
     - 5.55 / 5.55
     - 4.85 / 4.86
     - 6.67 / 6.69
   * - clock tree buffers
     - 2,199 / 1,221
     - 358.6 / 210.5
     - 2.65 / 2.38
     - 2.33 / 2.09
     - 8.59 / 5.04
   * - clock balancing stages
     - 256 / 183
     - 65.2 / 46.5
     - 0.99 / 0.63
     - 0.86 / 0.55
     - 1.37 / 1.00
   * - clock gates
     - 359 / 359
     - 102.5 / 103.6
     - 0.11 / 0.13
     - 0.09 / 0.11
     - 1.08 / 1.20
   * - hold buffers
     - 3,808 / 2,966
     - 306.2 / 239.9
     - 0.20 / 0.16
     - 0.17 / 0.14
     - 0.52 / 0.44
   * - hold multiplexers
     - 1,405 / 1,402
     - 158.1 / 157.9
     - 0.02 / 0.02
     - 0.02 / 0.02
     - 0.21 / 0.20
   * - inverters at flops
     - 5,270 / 5,296
     - 242.9 / 244.0
     - 0.32 / 0.32
     - 0.28 / 0.27
     - 0.26 / 0.27
   * - other logic (R24 with 2,328 spares)
     - 51,945 / 54,233
     - 6,256.2 / 6,425.3
     - 4.30 / 4.29
     - 3.71 / 3.70
     - 8.01 / 8.14
   * - macros
     - 12 / 12
     - 6,808.4 / 6,808.4
     - 15.33 / 15.33
     - 13.82 / 13.82
     - 1,546.80 / 1,546.80
   * - total
     - 83,452 / 84,064
     - 20,946.3 / 20,953.7
     - 29.46 / 28.79
     - 26.13 / 25.56
     - 1,573.52 / 1,569.78

.. list-table:: By threshold voltage, R22 / R24
   :header-rows: 1

   * - Flavor
     - Cells
     - Area (um2)
     - Power, grade 2 (mW)
     - Power, grade 1 (mW)
     - Leakage (uW)
   * - RVT
     - 77,468 / 79,139
     - 13,108.9 / 13,277.1
     - 8.89 / 8.81
     - 7.74 / 7.67
     - 11.78 / 11.81
   * - LVT
     - 5,972 / 4,913
     - 1,029.0 / 868.2
     - 5.24 / 4.65
     - 4.57 / 4.06
     - 14.94 / 11.17
   * - SLVT
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

Leakage is at TT, as sign-off's power check takes it. The 1,059 fewer LVT
cells leak 3.8 uW less. The 978 fewer clock tree buffers and 73 fewer
balancing stages take 166.8 um2 less, which pays for the 240.4 um2 of spares
with the 842 fewer hold buffers (66.3 um2), so the standard cell area rose by
7.3 um2 only.

Path groups
-----------

``make path-groups RUN=R24`` times the final netlist and SPEF in the
project's own sessions, a mode and corner each, and tables the worst path of
every group (build/checks/path_groups_grade2.rst and
path_groups_grade1.rst). Its figures differ from sign-off's by up to 2 ps.
Functional groups at grade 2, setup / hold in ps, R22 against R24:

.. list-table::
   :header-rows: 1

   * - Group
     - SS, R22
     - SS, R24
     - FF, R22
     - FF, R24
   * - clk_adc to clk_adc
     - +27.1 / +37.6
     - +18.3 / +37.2
     - +287.0 / +13.3
     - +205.2 / +12.6
   * - clk_adc to clk_h
     - +299.6 / +79.8
     - +346.9 / +59.6
     - +530.6 / +27.0
     - +549.0 / +22.5
   * - clk_adc to clk_q
     - +360.7 / +69.9
     - +403.0 / +66.6
     - +549.8 / +26.5
     - +563.6 / +27.1
   * - clk_h to clk_adc
     - +521.5 / +71.7
     - +512.5 / +90.3
     - +652.9 / +25.9
     - +652.3 / +31.1
   * - clk_h to clk_h
     - +21.0 / +37.9
     - +20.6 / +32.2
     - +765.5 / +13.1
     - +752.3 / +11.3
   * - clk_h to clk_q
     - +799.0 / +70.2
     - +798.8 / +62.5
     - +1141.2 / +23.9
     - +1136.6 / +23.1
   * - clk_q to clk_adc
     - +82.3 / +53.7
     - +97.6 / +69.7
     - +442.8 / +23.8
     - +455.4 / +25.6
   * - clk_q to clk_h
     - +21.6 / +51.2
     - +30.0 / +42.4
     - +776.8 / +24.6
     - +779.2 / +20.4
   * - clk_q to clk_q
     - +24.9 / +34.4
     - +39.3 / +33.9
     - +1607.3 / +13.0
     - +1612.5 / +8.6
   * - clk_bb to clk_bb
     - +468.8 / +48.7
     - +463.8 / +44.5
     - +765.2 / +13.2
     - +757.0 / +11.6
   * - clk_adc to clk_adc, clock gating
     - +59.6 / +247.3
     - +81.4 / +279.0
     - +396.2 / +129.8
     - +405.7 / +134.8
   * - clk_h to clk_h, clock gating
     - +766.1 / +145.6
     - +780.4 / +155.4
     - +1182.2 / +65.5
     - +1176.9 / +71.6
   * - clk_h to clk_q, clock gating
     - +900.2 / +295.5
     - +902.1 / +245.2
     - +1218.5 / +140.2
     - +1225.5 / +114.0
   * - clk_q to clk_adc, clock gating
     - +188.0 / +395.4
     - +229.0 / +375.8
     - +470.7 / +202.5
     - +496.4 / +187.6
   * - clk_q to clk_h, clock gating
     - +869.8 / +207.2
     - +869.6 / +202.9
     - +1214.5 / +92.7
     - +1218.4 / +89.8
   * - clk_q to clk_q, clock gating
     - +200.8 / +142.4
     - +179.7 / +157.9
     - +1662.8 / +64.7
     - +1652.9 / +70.1
   * - clk_bb to clk_bb, clock gating
     - +665.4 / +149.4
     - +667.9 / +146.9
     - +799.6 / +74.4
     - +805.9 / +72.5

At grade 1 the worst functional setup is +145.7 ps at SS. Every
clock-gating group keeps at least +81.4 ps of setup at grade 2, and the
recovery and removal group holds no endpoint, since no cell has an
asynchronous set or reset pin. Shift mode's worst hold at FF is +8.6 ps in
these sessions, against sign-off's +8.0 ps.

Rehearsal of the metal-only stage
---------------------------------

R26 is the rehearsal of a metal-only change on a scratch copy of R24's
layout, ``make metal-eco ECO=eco/rehearsal.eco``, in build/eco/rehearsal.
The patch is logically neutral. It puts a pair of spare inverters on one net
of each path (path 0's capture RAM 1 read data into its AO32, cluster
g0605, and path 1's coefficient RAM read data into its AO32 and the
coefficient hold register, cluster r08), and hooks the spare flip-flop
``spare_g0605_dff0`` to the clk_q leaf of the capture spacing gate, 0.8 um
away, between ``spacing[11]`` and ``spacing[13]`` of chain 17, with its scan
enable from its neighbour's net, its D input tied and its QN on the chain
alone. The chain file is written again with the flop at position 102.

The stage's own lines:

::

   metal eco: 5 spares used, 16 pins moved, 12 nets changed
   metal eco: 90831 nets held as special wiring, 1661362 shapes, in 1.1 s
   metal eco: router time, global 0.6 s, detailed 6.2 s
   metal eco: detailed route violations 0
   metal eco: router check of the whole layout, 0 violations
   metal eco: nets rerouted 12 of 90843, 0 of them not changed by the patch
   metal eco: PASS, cells, pins, supply wiring and unchanged nets are the start's

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Before
     - After
   * - Flow's timer, func SS setup, FF hold
     - +20.1, +8.6
     - +20.1, +8.6
   * - Flow's timer, shift FF hold
     - +8.6
     - +8.6
   * - Sign-off, grade 2, func SS setup (R24, R26)
     - +20.3
     - +20.3
   * - Sign-off, grade 2, FF hold
     - +8.0
     - +8.0
   * - Sign-off, grade 1, func SS setup
     - +147.6
     - +147.6

The ECO sign-off configuration (signoff/lyndhurst_dfe_eco_grade2.toml)
includes the same locked limits and the grade 2 goals, freezes base layers,
pins, pin order, outline and the clock tree against R24's final DEF, and
lists the trial flop under except, because its clock pin moves from its
cluster's tie cell to the clk_q leaf, the one new sink of the tree. Its
reference netlist is the synthesized netlist with the trial flop added on the
clock of a register that shares its leaf, which ``make metal-eco`` writes,
since the flop has no RTL. A first run with the synthesized netlist alone, on
the first build with spares, failed equivalence on that flop as undecided.

The configuration's first full run at grade 2 (``make metal-eco-signoff``)
passed 29 checks and failed only ``record``, since runs/signoff.csv had no
row for the ECO configuration. It was run again in full with ``--record``,
which wrote those rows, and ended in SIGNOFF PASS with 29 checks passed. The
grade 1 configuration's ``--only slack`` passed (setup +147.6 ps, hold
+8.0 ps):

::

   PASS  frozen       6 of 6 items passed, 261 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 466 s
   SIGNOFF PASS lyndhurst_dfe_eco_grade2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are 0 cells added, removed, resized or moved and 12 nets
rerouted. Power is 50.793 mW against R24's 50.792 mW.

The frozen check was seen to fail on a copy of the patched DEF with one cell
moved (``make metal-eco-frozen-fault``):

::

   fault: eco-frozen | build/faults/eco-frozen/final.def, cell _081585_ moved from x 160002 to 160542 | fail base_layers: 2 changes: _081585_ (INVx1_ASAP7_75t_R gone from 160.002 106.11 R180), _081585_ (INVx1_ASAP7_75t_R new at 160.542 106.11 R180) | CAUGHT

The own checks on the patched copy (``make metal-eco-checks``) passed. The
scan trace shifted all 30 chains, chain 17 with 620 flops and the trial flop
in it, and left 193 unused spare flip-flops out. The spare check read the
patch and judged its 5 spares by their new connections:

::

   spares: PASS, 97 clusters (75 grid, 10 channel, 12 reach) of 2522 cells as planned and tied, 5 spares used as eco/rehearsal.eco leaves them, every one of 1867285 sites within 14.25 um of a cluster (limit 15 um)

The clock and crossing reports left the 193 tie-driven clock pins out and
timed the trial flop on its leaf.

The patch file was written on the first build with spares, whose chain 17
ran from ``spacing[13]`` to ``spacing[11]``. On R24's layout the chain runs
the other way, since the tree changed the clock arrivals that order it, and
the stage applied the stale patch without complaint: its guards check
names, pins and chain membership, not the order. The patch was rewritten for
R24's layout before the runs above. A later change must be written against
the chain file of the layout that it patches.

DRC windows
-----------

The DRC deck checks a draw of 77 of the die's 384 windows in a run. Beside
the default draw of R24's runs (the same windows at both grades and in R25),
seeds 2, 7 and 13 ran on R24's GDS, each as ``signoff run
signoff/lyndhurst_dfe_grade2.toml -j 3 --only drc --seed N --out
/var/cache/lyndhurst/drc14_seedN``, in 14 to 15 minutes each.

::

   $PYTHON_EXE scripts/drc_windows.py --die 234.09 157.41 default=build/signoff/lyndhurst_dfe_grade2 \
       seed2=/var/cache/lyndhurst/drc14_seed2 seed7=/var/cache/lyndhurst/drc14_seed7 seed13=/var/cache/lyndhurst/drc14_seed13
   drc windows: default: 77 windows at 77 places, 77 new, 77 of 384 so far, check pass, 0 violations
   drc windows: seed2: 77 windows at 77 places, 54 new, 131 of 384 so far, check pass, 0 violations
   drc windows: seed7: 77 windows at 77 places, 43 new, 174 of 384 so far, check pass, 0 violations
   drc windows: seed13: 77 windows at 77 places, 29 new, 203 of 384 so far, check pass, 0 violations
   drc windows: 203 of 384 windows checked (52.9%)
   drc windows: FAIL, 52.9% is under 90%

Each draw found 64,485 to 67,560 markers, all in the rules that stock blocks
break too, and none beyond them. The four draws reach 203 of the 384 windows,
against 200 for the same four draws on release 1.3's layout, and stay short of
the project's 90%, as tb/pending's row drc_windows says. Seeds 12, 3, 6, 18,
9, 4 and 5, which took release 1.3 to 290 windows, were not drawn on this
layout.

Not checked or left open
------------------------

- The RTL and the bench are release 1.3's, so no mutation draw was due,
  and the seeded draws were not repeated. R24's default draw counted 30 of 30
  on all modules, where R22 counted 29: sign-off set mutants 5 and 30 aside by
  its own rule and drew others, and R22's survivor 5 was one of them.
- DRC windows: four draws reach 203 of 384 windows (52.9%), short of 90%
  (tb/pending, row drc_windows).
- The planner samples every fourth row site when it adds reach clusters;
  the spare check measures every site.
- A spare flip-flop that a change stitches into one of the 620-flop chains
  makes it 621 long, and the floorplan check, which holds the chains to
  within one flop of each other, would then fail on the placed layout. The
  rehearsal chose chain 17 (619). A change that needs another chain must
  account for it.
- The metal-only stage checks a patch's names, pins and chain membership,
  but not the chain order. The own checks' scan trace is the check of that,
  as the stale patch above showed.
- The reference netlist that ``make metal-eco`` writes covers changes that
  add registers with tied data only; it refuses a patch that rewires a
  spare flip-flop's D input, whose change has RTL and a resynthesized
  netlist.
- The ECO configurations repeat the macro, scan, crossing and goal tables
  of the main configurations, because an included file cannot replace
  [files]. An edit to one must be made to both.
- The path group report now also fails on a register clock pin that has
  neither a built tree nor a tie cell. That failure was seen once on a
  planted netlist, and is not among the faults of ``make
  own-check-faults``.
- Grade 1 of the rehearsal was judged by its slack alone, as planned.
