R7: first full sign-off
=======================

The fixes of R6 went in: both modes and both corners as four scenes in the
clock tree and route stages, repair_design after the tree, a buffer on every
switching port, and the clk_adc heads held under their insertion limit. The
layout used the same run-time floorplan as R6 (macro pins on tracks).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Clock tree, balancing, repair
     - 143 s
     - WNS +47.9 ps, 157 port buffers, 3,353 hold buffers
   * - Global route, repair, detailed route
     - 87 s
     - overflow 0, 1,717 hold buffers, 0 router violations
   * - Fill, final DEF, netlist and SPEF
     - 15 s
     - every row site covered
   * - GDS merge
     - 59 s
     - every routed via layer present
   * - Sign-off, every check
     - 46 min to the last layout check
     - see below

Timing now passes in both modes at every corner: setup +86 ps at SS in the
functional mode, and shift hold +8.9 ps at FF, where R6 missed by 78 ps. The
clock report on the sign-off parasitics passes at both corners, with clk_adc
at 310.9 to 327.3 ps at SS (limit 350) and the worst crossing pair at 26.8 ps.
The bench, coverage, mutants, equivalence, LVS, routing, power, placement,
grid and macro checks pass.

Failures
--------

.. code-block:: text

   fail drop/VDD: 17.28 % (at most 3), 121 mV at u_path0.u_store.u_rb_fifo.u_ram.u_macro (225.472, 139.776)
   fail drop/VSS: 12.72 % (at most 3), 89 mV at u_path0.u_store.u_rb_fifo.u_ram.u_macro (225.472, 139.776)
   fail rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm' at (115.91, 90.06) ...
   fail rule/V6.S.1-2-3: 2916 of 'Min. spacing between V6 : 45nm' at (14.48, 90.03) ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: adc_data[4], adc_rst_n, bb_rst_n
   fail unlisted/func: 1921 crossings with no [[crossing]] entry

- Drop: the grid's M6 straps and the M8 mesh both run horizontally, so they
  never cross, and pdngen joined them with only one or two via stacks per
  rail. All current from the bumps passes through those stacks, so the drop
  grows with the distance from them (2 to 4% in the south half, 9 to 17% in
  the north). Vertical M7 straps at the mesh pitch, joined to M6 below and M8
  above, give each rail some 300 stacks.
- M7.W.2 and V6.S are the pads and cut arrays of those few M6-to-M8 stacks.
  The M7 straps remove the stacks, and the M6-to-M7 arrays need a cut pitch of
  0.34 by 0.08 um to keep 45 nm between cuts.
- Port buffers: repair took out three of the buffers that the clock tree
  stage had put on the ports. The stage now marks every port buffer
  dont_touch.
- Crossings: the configuration had no [[crossing]] entries. Entries for the
  resets, the Gray pointers, the flush and ready flags and the FIFO words were
  added from the reasons that the constraints give.

The rtl check had not finished 15 minutes after the last layout check.
