R10: scan_en slew and the drop map
==================================

Two trial layouts were built and given to the sign-off checks that R9 failed,
each with ``signoff run --only`` and its own output folder. Both started from
the synthesis and placement of commit 7223fa0, which are those of R9.

Trial A repaired the scan_en and test_mode nets with their case analysis
lifted, at the clock tree and after the global-route repair, on the R9 grid.
``electrical`` passed in both modes: repair had seen no slew on the two nets
before, because both are constant in every mode, and a scan_en buffer that the
clock tree stretched from the clock head to the east edge drove 18 SE pins at
up to 0.451 ns. The first version read the SDC again after the repair, which
left the shift mode current and dropped the path groups of clk_h and clk_q
from the reports; the committed version sets the case analysis back and
leaves the functional mode current.

Trial A's ``ir`` run repeated R9's drop exactly, and its voltage files showed
where it came from. No pin had less than 9 mV of drop, even beside a feed
point, so most of the drop lay in the mesh between the points and the cells.
Each bump was one point 1.6 um wide on an M9 strap, and its current spread
into an M8/M9 mesh of 6.3 ohm a square for each rail (0.401 ohm a square at
1.6 um every 25 um).

::

   VDD  R9 grid: max 31.78 mV  min 11.67 mV  median 18.49 mV
   VSS  R9 grid: max 32.30 mV  min  9.23 mV  median 15.85 mV

Trial B, whose files are those of commit dd2d183, narrowed the M8/M9 pitch to
10 um (M8 and M9 carry no signal), gave the M7 straps their own 12.5 um
pitch, and fed each bump as a 16 um pad on its rail's straps. The worst drop
is now at the readback FIFO macros, which draw 1.5 mW each through their M4
pins at the east edge.

::

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   ir   drop/VDD 1.4169 %, 9.9 mV at u_path0.u_store.u_rb_fifo.u_ram.u_macro (233.356, 144.912)

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - Trial A
     - Trial B
   * - Pins over the slew limit
     - 18
     - 0
     - 0
   * - Drop, VDD / VSS (mV)
     - 31.8 / 32.3
     - 31.8 / 32.3
     - 9.9 / 6.3
   * - Drop, VDD (%)
     - 4.54
     - 4.54
     - 1.42
   * - Setup slack, worst scene (ps)
     - +67.1
     - not run
     - +86.0
   * - Hold slack, worst scene (ps)
     - +8.1
     - not run
     - +2.3 (FF)

The ``ir`` check of trial B failed only on the two pending rows, which no
longer had a miss under them. Trial B ran only the checks listed, and trial A
only ``electrical`` and ``ir``. Hold at FF fell from 8.1 to 2.3 ps, which
passes but leaves little margin.
