R19: release 1.2 sign-off
=========================

Release 1.2 is a metal-only change on release 1.1's routed and filled
layout. It removes the cause of the one arc that failed release 1.1's views
check, holds the outline and pins that the top integrates, and closes the
bench and unit bench items that release 1.1 left open. R19 is its release
run.

Start database
--------------

The fill stage (``flow/finish.tcl``) now writes ``filled.odb`` with its DEF,
netlists and SPEF, and a new stage (``flow/eco.tcl``) makes the change on it
and writes the final files under the names that every later target reads.
Every stage up to the fill is release 1.1's, unchanged. A fresh clone at
commit eb84842, whose flow inputs are those of the release commit 539708f,
rebuilt the filled layout from the committed files, and its DEF, netlist,
netlist with supplies and SPEF equal R18's final files byte for byte.
``flow/release_1_1.sha256`` holds R18's sums, and the final stage checks
them before it starts (``make base-check`` runs the same
check alone). A copy of the sum file that names a truncated DEF fails with
"FAILED" and status 1.

Change
------

The stage searches the net of every output port for inputs other than the
port buffer's. Three of the 97 outputs had such loads:

.. list-table::
   :header-rows: 1

   * - Output
     - Input on the pin net
     - Moved to
   * - ``cfg_tready``
     - ``_101456_/B`` (AND3x1), on ``cfg_tvalid``'s path to its register
     - ``port_net5163``
   * - ``out_tlast``
     - ``_113465_/B1`` (AO32x1) and ``u_stream.u_transmitter.accepted_last``'s D (SDFHx3)
     - ``port_net5229``
   * - ``out_tvalid``
     - ``_101514_/A3`` (AO32x1) and ``_101453_/B`` (AND3x1)
     - ``port_net5231``

Each input moves to the net ahead of its port buffer, which carries the same
value, so the logic is unchanged and no cell is added, moved or resized. The
stage destroys the wires of the six touched nets, routes them again with the
global router's incremental mode and the detailed router, and then checks
the whole layout with the router (no violation). The thirty scan outputs have
no internal load. The stage took about 20 seconds in the release clone.

The sign-off configuration declares the change in a frozen section whose
start is the filled DEF and which keeps base layers, pins, pin order,
outline, clock tree and logic. The layout's own database could not be the
start, because the timer that sign-off runs reads an older schema of it
("incompatible database schema revision 0.139 > 0.129").

::

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Views check
-----------

The views check (``make views-check``) was run on R18's layout and views
again for the table below, and then on R19's.

.. list-table::
   :header-rows: 1

   * - Arc
     - R18 view, block (ps)
     - R19 view, block (ps)
   * - ``cfg_tvalid`` setup to clk_bb, func SS
     - 18.20, 11.49 (+6.71, fails the 5 ps bound)
     - 10.63, 10.63 (+0.00)
   * - ``cfg_tvalid`` setup to clk_bb, func FF
     - -4.89, -6.41 (+1.52)
     - -6.73, -6.73 (+0.00)
   * - ``out_tvalid`` latest from clk_bb, func SS
     - 279.57, 279.24
     - 289.41, 289.14
   * - ``cfg_tready`` latest from clk_bb, func SS
     - 325.22, 325.08
     - 329.93, 329.58
   * - Arcs passing, largest difference among them
     - 71 of 72, 1.52 ps
     - 72 of 72, 0.41 ps

The view now equals the block at the arc that failed. The block's own setup
of ``cfg_tvalid`` at SS fell by 0.86 ps, since the AND3's input no longer
carries the pin's load. The clock-to-output of
``out_tvalid`` and ``cfg_tready`` rose by 4 to 10 ps at SS, because their
registers now drive the moved inputs too. Their output setup slack stays
above 0.73 ns.

Release sign-off
----------------

A fresh clone built the flow to GDS and the views at commit eb84842 and was
then moved to commit 539708f. The commits between change only the bench,
the case generator and its cases, tb/pending and documents, so every flow
stage was taken unchanged
through its content stamp. Its final DEF equals, byte for byte, the one that
the working build made for the change above. A ``--record`` run (``-j 4
--record --only bench,size,slack,constrained,exceptions,power,placement,
routing``, 44 minutes, all eight passed) renewed runs/signoff.csv, where only
the wire length moved (496,824 to 496,833 um). ``make signoff
SIGNOFF_FLAGS=--release`` was started beside it and read the renewed file at
its end.

::

   PASS  frozen       6 of 6 items passed, 852 s
   PASS  slack        36 of 36 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 2821 s
   PASS  rtl          7 of 7 items passed, 3914 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lyndhurst_dfe: 31 passed; not applicable: antenna, rebuilt, levels

signoff/reports/r19_signoff.txt holds the whole output. The first release
run was stopped three minutes in, because tb/pending still held the views
check's row, which the change had made stale. The row was removed in
539708f and the run started again.

Against R18
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (release 1.1)
     - R19 (release 1.2)
   * - Setup slack, func SS, TT, FF (ps)
     - +95.8, +285.0, +347.5
     - +95.8, +285.0, +347.5
   * - Hold slack, func SS, TT, FF (ps)
     - +36.1, +20.2, +6.4
     - +36.1, +20.2, +6.4
   * - Setup slack, shift SS, TT, FF (ps)
     - +1,601.2, +1,736.8, +1,809.9
     - +1,601.2, +1,736.8, +1,809.9
   * - Hold slack, shift SS, TT, FF (ps)
     - +36.1, +19.4, +6.4
     - +36.1, +19.4, +6.4
   * - Output setup slack, func SS and FF, at ``cfg_tready`` (ps)
     - +736.5, +843.9
     - +732.3, +843.1
   * - ``cfg_tvalid`` setup, view and block, func SS (ps)
     - 18.20, 11.49
     - 10.63, 10.63
   * - Views check
     - fails 1 of 72 arcs
     - passes 72 of 72
   * - Skew within a domain, at crossing pairs, SS (ps)
     - 40.5, 29.9
     - 40.5, 29.9
   * - Latest insertion at SS, clk_adc, clk_h, clk_q, clk_bb (ps)
     - 326, 349, 355, 158
     - 326, 349, 355, 158
   * - Static IR drop, VSS (VDD)
     - 1.57% (1.35%)
     - 1.57% (1.35%)
   * - Workload power (mW)
     - 47.680138
     - 47.680140
   * - Wire length (um), vias
     - 496,824.2, 815,425
     - 496,832.9, 815,431
   * - Cells added, removed, resized, moved, nets rerouted
     - \-
     - 0, 0, 0, 0, 6
   * - Mutants caught, default draw, all and control
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Line and branch coverage
     - 98.8%, 97.4%
     - 98.8%, 97.5%

Every other figure of the two runs' reports is equal, synthesized cells,
cell area, die, placed cells and the DRC deck's stock markers (65,911 in 77
windows) among them.

Bench and unit benches
----------------------

The bench of release 1.2 (2b61fb8) catches release 1.1's surviving mutant 2
(the window table's send gate of entry 2) in the ``bb_reset`` run, which now
holds a sent, unaccepted request in each of the eight entries at one of two
clk_bb resets, and release 1.0's bit 13 of path 0's retune word in the
``retune`` run, whose words now have bits below 2^22. Eight eviction requests
in the ``rates`` run caught a new mutant of the first draw of seed 3 (the
window table's loser queue, row 3). Each was also built by hand. The
mutation draws on release 1.2's RTL, run with ``--only mutants`` and their
own output folders, gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivors
   * - default (R19)
     - 29 of 30
     - 16 of 20
     - 5, 93, 96, 102, 108
   * - seed 2
     - 28 of 30
     - 16 of 20
     - 7, 27, 91, 94, 97, 110
   * - seed 3
     - 29 of 30
     - 17 of 20
     - 12, 91, 96, 98

The verification document (Known weaknesses) gives each survivor's reason,
and tb/pending lists each. The gate-level runs still leave out the clock gate
edge checks, for the reasons in the verification document (Gate-level runs).

The unit benches (81b817e) now end with ``$fatal`` on a failure, and a planted
fault in a copy of the window table gave status 1 where release 1.1's bench
gave 0. ``path_filter_tb`` runs three cases from
``tb/unit/path_filter_cases.py``. ``window_table_tb`` read the RF request's
time one cycle after the push, at +100, while the table sent at +96, its own
latest case, so the bench was fixed and the table left as it is. ``make
unit`` runs all seven benches in a few seconds and fails on a failure that
tb/pending does not list, and ``make ci`` runs it first.

Release 1.1 rebuilt
-------------------

A clean clone checked out at 2f759f6, release 1.1's commit, built through
placement (``make place THREADS=4``, no tags in the clone). Its synthesized
netlist and placed DEF equal R18's byte for byte (SHA-256 ``09a4015c...`` and
``8805ca31...``). The flow's own thread setting pins the place and route
threads, so the make variable did not change the result. The later stages
were not rebuilt from that clone.

DRC windows
-----------

The DRC deck checks a draw of 77 of the die's 384 windows in each run, a
fifth of them, and ``--seed`` draws others. Beside R19's default draw, nine
draws ran on release 1.2's layout, each as ``signoff run
signoff/lyndhurst_dfe.toml -j 3 --only drc --seed N --out
build/signoff_drc_seedN`` (seed 2 at ``-j 5``, seed 7 at ``-j 4``), in 26 to
40 minutes. ``scripts/drc_windows.py`` places each window of a draw on the
die by the centre of the shapes in its GDS, leaving out layers that run
across the die, and maps and counts them. It fails under 90% of the windows
or on a draw whose check failed or found a marker, and so it fails on these
ten draws:

::

   $PYTHON_EXE scripts/drc_windows.py --die 234.09 157.41 default=build/signoff/lyndhurst_dfe \
       seed2=build/signoff_drc_seed2 ... seed5=build/signoff_drc_seed5
   drc windows: 298 of 384 windows checked (77.6%)
   drc windows: FAIL, 77.6% is under 90%

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Checked so far
     - Result
   * - default (R19)
     - 77
     - 77
     - 77
     - pass, no marker beyond the stock rules
   * - seed 2
     - 77
     - 56
     - 133
     - pass
   * - seed 7
     - 77
     - 42
     - 175
     - pass
   * - seed 13
     - 77
     - 31
     - 206
     - pass
   * - seed 12
     - 77
     - 27
     - 233
     - pass
   * - seed 3
     - 77
     - 21
     - 254
     - pass
   * - seed 6
     - 77
     - 14
     - 268
     - pass
   * - seed 18
     - 77
     - 11
     - 279
     - pass
   * - seed 9
     - 77
     - 9
     - 288
     - pass
   * - seed 4
     - 77
     - 5
     - 293
     - pass
   * - seed 5
     - 77
     - 5
     - 298
     - pass

No draw found a marker outside the rules that stock blocks break too (12 to
14 of them in each draw, 63,024 to 67,072 markers).
Together the draws checked 298 of the 384 windows (77.6%), short of the 90%
that release 1.2 set out to reach.

The draw is not uniform. Windows full of cells come up again and again,
while windows over the macros come rarely. Of the 230 windows that no macro
touches, the draws above checked 217, of the 128 that a macro covers in part
78, and of the 26 that lie wholly over a macro 3. Among the 18 draws whose
windows were cut (the default draw and seeds 2 to 18), 20 of those 26 never
came up. Each seed's windows are cut
at the start of its run, so after seeds 2 and 7 the seeds 3 to 18 were each
started with ``--only drc`` and stopped once their windows were cut, before
the deck ran, and the runs above took them in the order of the windows they
added. The seven other seeds previewed so (8, 10, 11, 14, 15, 16 and 17) would
have added 16 windows in all, to 314 (81.8%), and each further draw takes
about two core hours. The map shows the checked windows (``#``), north at
the top. The macros stand in the north and south rows east of x = 70 um.

::

   #.###....##..#..#.......
   ######.#.##.##..#..#..#.
   ##########..##..##.####.
   .##########.##.##.#..##.
   ###########.########.###
   ########################
   .#######################
   ########.###############
   ######################.#
   ########################
   ########################
   ##.########..###########
   ##########...#.##.##.##.
   ###########.##.##.#...#.
   #######..#####..#..#..#.
   ..###....####..........#

The remaining 86 windows are listed in tb/pending as an open item.


Not checked
-----------

Macro views are typical only, so paths and power through the macros are
estimates. The RTL check rests 1,503 of 55,703 compare points on random
cycles. The draws of seeds 2 and 3 ran in another worktree with the same RTL
and bench files as 539708f, not in the release clone. The DRC draws of other
seeds read the working build's GDS, which has the release clone's size and
differs from it in 1,092 bytes, all in the time fields of its library and
structure headers.
