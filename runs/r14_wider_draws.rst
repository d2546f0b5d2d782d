R14: wider draws of mutants and DRC windows
===========================================

The sign-off command draws its mutants and the DRC deck's windows from a
seed. Each check was run again with other seeds, with ``signoff run --only``
and an output folder of its own, to see what the default draw leaves out.

DRC windows
-----------

The deck ran on the layout of trial R13, whose DEF is byte for byte the one
that the release run R15 rebuilt, with the default draw and with seeds 2, 3
and 4. Each run checks 82 of the die's 408 windows of 10 um.

::

   signoff run signoff/lyndhurst_dfe.toml -j 3 --only drc --seed 2 --out build/signoff_drc_seed2
   PASS  drc          3 of 3 items passed
         note: the deck ran on 82 of the die's 408 windows; --seed draws others
         note: 68708 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not in another draw
     - Stock markers (not judged)
     - Result
   * - default
     - 82
     - 30
     - 70,071 in 14 rules
     - pass
   * - seed 2
     - 82 (79 places)
     - 23
     - 68,708 in 14 rules
     - pass
   * - seed 3
     - 82
     - 32
     - 66,496 in 13 rules
     - pass
   * - seed 4
     - 82
     - 27
     - 66,827 in 14 rules
     - pass

Together the four draws covered 203 of the 408 windows, about half of the
die, and found no marker outside the rules that stock blocks break. The map
below marks each covered window with ``#``, north at the top and the clock
head on the west edge. A window is placed here by the centre of its shapes,
which put three of seed 2's windows on places that others of its windows
took, so the count may be up to three short. The other windows, most of them
over the macros (black boxes with no shapes of their own) and along the north
and south edges, were not checked by any draw.

::

   ........................
   .#.#..#.................
   .#####...#...#..#....#..
   ..##.#...#.....##.....#.
   ##..##.##...##.##.####..
   .########......####...#.
   ######.########.#.#####.
   ######.#####.###.#######
   .#...##..###.##########.
   #.####.#.########.##..##
   ##.######.#.############
   ####.#....#####.####.###
   ##.#.#.#.#...#.##.#..###
   .##.####.#...#....##.#..
   ..######.##.##.##.......
   #..#..#..#..............
   ...##.......#..........#

Mutants
-------

The mutation check ran on the bench of commit 08eb135, whose clock gate
checks caught the two survivors of R12 that left a gate open, with the
default draw and with seeds 2 and 3. Mutant numbers are those of each draw's
``mutants.csv``. Before the bench's last checks (statuses in packet order, a
gap past its deadline, a full status FIFO, FLUSH writes that carry a value,
gate edges only on clk_adc edges), seed 2 caught 26 of 30 and 15 of 20, and
seed 3 26 of 30 and 16 of 20.

::

   signoff run signoff/lyndhurst_dfe.toml -j 4 --only mutants --seed 2 --out build/signoff_mutants_seed2
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivors
   * - default
     - 30 of 30
     - 18 of 20
     - 95, 104
   * - seed 2
     - 28 of 30
     - 16 of 20
     - 6, 20, 91, 94, 97, 109
   * - seed 3
     - 28 of 30
     - 17 of 20
     - 12, 23, 94, 97, 100

Each of the eleven new survivors was traced at the ports in all twelve bench
runs, and each has its reason in the verification document, section Known
weaknesses. Ten change only a timing or an order that the interface leaves
open (``cfg_tready`` after a reset or a load, the order of RF requests due in
one sweep) or nothing that a run can reach at the ports (a clear that a shift
of cleared taps repeats, a flag whose one use a gate's hold-open covers, an
acknowledge that differs only in one clk_bb cycle of a reset during a
flush). Survivor 20 of seed 2 (bit 13 of path 0's retune word stuck at 0) is
a gap in the stimulus: every frequency word of the reference cases is a
multiple of 2^22, so no run can see bits 0 to 21 of a retune word. It stays a
listed weakness until the case generator makes such a word. Mutant 27 of
seed 2 (``rf_full`` ignoring ``rf_ready``) is redundant: the proof showed it
in this run and ran out of time in an earlier one, which counted it as a
survivor, so its reason is written down too.
