R9: make signoff from a clean checkout
======================================

A fresh clone of commit 21bae5e ran ``make signoff`` from synthesis onwards.
The clock tree stage stopped on its own log check: the second balancing
round removed clk_h and clk_q again and drew a warning. With that fixed
(commit 3a13a2d) the run went on from the clock tree, since synthesis,
floorplan and placement had not changed, and reached GDS, LEF, Liberty at SS
and FF, the full sign-off run (with ``--record``, which wrote runs/signoff.csv)
and the project's own checks. The flow took about 8 minutes and the sign-off
run 63 minutes.

The floorplan now sizes the core for the scan netlist, so the core grew from
227.502 x 151.740 um (R7) to 235.386 x 156.870 um, and the grid has vertical
M7 straps every 12.5 um and an M8 mesh that reaches the east edge.

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_clock_gen.u_gate_cap_p0.u_icg/SE 0.4509 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  ir           drop/VDD: 4.5397 % (at most 3); drop/VSS: 4.6144 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL lyndhurst_dfe (not signed off): 26 passed; failed: electrical; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Setup slack, worst scene (ps)
     - +73.5
     - +67.1
   * - Hold slack, worst scene (ps)
     - +7.8
     - +8.1
   * - Drop, VDD / VSS (%)
     - 5.61 / 5.30
     - 4.54 / 4.61
   * - Standard cell area (um2)
     - 15,112
     - 15,005
   * - Utilization, routed (%)
     - about 64
     - 59.5
   * - Pins over the slew limit
     - 0
     - 18

The drop improved with the M8 mesh at the east edge, but the readback FIFO
macro of path 0 is still the worst point, and the logic area reads up to
about 4% with one feed point a bump. The slew misses are all on scan_en: a
BUFx2 that timing repair put in drives SE pins from the clock head at the west
edge to the readback FIFO at the east edge. R8 had no such net because its
placement differed. Both stand in signoff/pending. The next steps are a
buffered scan_en tree after repair, as an ECO on the routed database, and more
mesh copper or feed points, none of which ran.
