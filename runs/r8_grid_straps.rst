R8: M7 straps in the grid
=========================

R7's drop and grid DRC markers came from the few via stacks that joined the
horizontal M6 straps to the horizontal M8 mesh. This run used a run-time copy
of the grid script with vertical M7 straps (0.544 um, one pair every 25 um),
M6 to M7 cuts at a pitch of 0.34 by 0.08 um and M7 to M8 cuts at 0.12 um, in
place of the direct M6 to M8 connection. The floorplan copy of R6 and the
back end of R7, with the port buffers kept through repair, ran unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup slack, worst scene (ps)
     - +75.6
     - +73.5
   * - Hold slack, worst scene (ps)
     - +8.9
     - +7.8
   * - Drop, VDD / VSS (%)
     - 17.28 / 12.72
     - 5.61 / 5.30
   * - DRC rules beyond stock blocks
     - 2 (2,920 markers)
     - 0
   * - Router violations
     - 0
     - 0
   * - Standard cell area (um2)
     - 14,988
     - 15,112
   * - Power (mW)
     - 51.7
     - 51.9

Stage run times: floorplan 5 s, placement 32 s, clock tree and repair 140 s,
route 99 s, fill 12 s, GDS merge 63 s. Sign-off ran without the RTL-level
checks (bench, coverage, mutants, rtl), which R7 passed and the layout does not
touch. It passed placement, macros, grid, routing, power, DRC, LVS,
equivalence, gate-level simulation and every timing check. Crossings failed
only because the clk_q synchronizers take the retimed clk_q reset as a clear.
With that reset listed under gated_by, the crossings check alone passed.

The drop still misses 3%. The logic area reads 2 to 4% with one feed point
for each bump, and the two read-back FIFO macros at the east edge read 5.3 to
5.6%, because the M8 mesh ends at x = 219 um, short of them.

A second drop run took each bump as a 16 um pad, fed at five points along its
strap instead of one. It read 3.72% on VDD and 4.32% on VSS, still at the
read-back FIFO macros, so the misses are the grid's reach at the east edge
more than the feed model. The configuration keeps one point a bump, because
the pad size is not given.
