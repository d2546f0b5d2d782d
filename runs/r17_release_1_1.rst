R17: chain reorder, trunk padding and the first release 1.1 sign-off
=====================================================================

R17 was the first release candidate of release 1.1. It adds two flow changes
to R16's RTL and flow: the clock trunk's padding above the heads is rebuilt
with smaller cells (commit f152ace), and the scan chains are reordered by
clock arrival once the tree stands (f8bd656). A fresh clone of commit 020343e
built it from an empty build folder, and the working build of the same inputs
gave a byte-identical final DEF. In that clone a ``--record`` run of the
sign-off command renewed runs/signoff.csv, and then ``make signoff
SIGNOFF_FLAGS=--release`` ran and failed on the RTL check alone (below). The
release was signed off on R18, which differs only in how the storage arrays
are declared.

Chain reorder
-------------

R16 showed that 86% of the clock tree stage's hold buffers sat on scan
inputs between chain neighbours behind different gates. The reorder was
tried on R16's placed database, one change at a time, with the same clock
tree script otherwise.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Stitch order (R16)
     - Reordered, window 16
     - Reordered, window 32
   * - Hold buffers inserted
     - 4,647
     - 1,916
     - 1,516
   * - Scan inputs under 10 ps of hold slack
     - 3,150
     - 993
     - 651
   * - Scan wire, sum of hops (um)
     - 57,703
     - 38,774
     - 38,905
   * - Worst setup and hold slack (ps)
     - +24.5, +9.7
     - \-
     - +49.6, +9.9

The estimate behind the order takes the predecessor's early clock arrival
against the next flip-flop's late one, with the common path's credit, because
arrivals alone left hops between flip-flops of equal arrival up to 40 ps
short once the derates were applied. The scan shift simulation of the
reordered chains passed, and it failed on a chain file with two flip-flops
swapped. The scan wire also fell, since the greedy choice straightens the
stitch's zigzag within each 12 um strip. In R17 the clock tree stage inserted
1,510 hold buffers, and the routed layout holds 3,442 against R16's 7,863
and R15's 6,506.

Trunk padding
-------------

On R15's placed database the rebuild took the cells from the root buffer to
the clk_adc gate of path 1 from seven (BUFx12 and six BUFx12f) to five, and
13 padding cells (3.41 um2) to 9 (1.04 um2). The trunk's power at SS fell
from 45.7 to 20.3 uW by the stage's own report, and setup, hold and the
crossing skews stayed within 4 ps. In R17 the path to that gate has six
cells, all but the root buffer BUFx4 or smaller, against R15's seven. The
breakdown had counted 151 balancing stages and 0.55 mW, but most of them lie
inside the trees, where a rebuild of all 60 padding runs put heads up to
25 ps off their targets and clk_adc at 366 ps. Only the runs above the heads
were rebuilt, so the saving is far below the 0.5 mW that the breakdown
allowed.

Release sign-off
----------------

::

   SIGNOFF FAIL lyndhurst_dfe (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels

The RTL check stopped before comparing anything:

::

   run error read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
   read_verilog: yosys exited with 1: rtl/control.sv:3: ERROR: syntax error, unexpected TOK_IMPORT

Its reader infers a memory from every unpacked array that processes write,
and maps memories to flip-flops only where all rows are written on one
clock. The storage gates write each row of 29 such arrays on its own gated
clock (the three FIFOs' storage, the FIR delay lines and flag slots, and the
window table's entry, queue, order, slot and best retune arrays), so 29
memories stayed unmapped, and the reader's fallback cannot parse a package
import. The same reader in the mutation check had noted that the design "has a
cell that cannot be modelled, $mem_v2". Release 1.0 wrote each of these arrays
from one process on one clock. Commit 2f759f6 declares them as packed arrays,
which the reader takes as plain registers; synthesis then gives the same cells
under flat register names (``mem[197]`` for ``mem[1][5]``), so the layout was
built again as R18. Every other check passed on R17, among them the bench,
coverage, mutants (28 of 30 and 16 of 20), gate-level simulation, equivalence,
crossings, DRC, LVS, drop, timing and the planted faults (7 of 7).
