R6: first routed layout and timing sign-off
===========================================

With the macro pins on tracks (R5), the back end ran to a filled, routed
layout and a merged GDS in under five minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Clock tree, balancing, repair
     - 66 s
     - WNS +53.3 ps, hold +10.0 ps, 3,851 hold buffers
   * - Global route, repair, detailed route
     - 69 s
     - overflow 0, 1,738 hold buffers, 0 router violations
   * - Fill, final DEF and netlist
     - 15 s
     - every row site covered, 0 violations after fill
   * - GDS merge
     - 72 s
     - every routed via layer present

The timing part of sign-off (slack, electrical, clocks, sdc, constrained and
exceptions) then took 25 minutes. Setup met at every corner, with +86.4 ps
at SS, and functional hold met with +6.7 ps at FF. Three checks failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_clock_gen.u_gate_cap_p1.u_icg/SE 0.3543 ns (at most 0.32)
   fail port_buffers: 50 ports meet logic with no buffer or pad between: adc_data[0], ...
   fail hold/shift/SS: -0.078367 ns (at least 0), scan_in[0] to u_path1.u_front.u_halfband2.
        odd_tap[0][2][2]$_SDFF_PP0_/SI; 11 of 38250 endpoints miss

The clock report on the sign-off parasitics passed every skew and crossing
figure at both corners, but clk_adc reached 356.3 ps at SS against its limit
of 350 ps.

Causes and fixes
----------------

- The functional constraints switch scan shift off, so no repair saw the
  scan inputs' hold. The clock tree and route stages now load both modes, each
  with its own constraints, and both corners as separate scenes, and repair
  hold in all four.
- Moving the clock gates to the west edge stretched the scan enable net of
  the far gate. The clock tree stage now runs repair_design after the tree.
- Placement buffered only some ports. The clock tree stage gives every
  switching port without a buffer one of its own.
- The tree builder pads every branch to the latest one, which runs through
  two clock gates to the east macros. The balancing step now holds the
  clk_adc heads under their limit, less 15 ps, by moving them up the padding
  chains, at most 40 ps ahead of the divided clocks, so that crossing pairs
  stay well inside 80 ps.

The rest of sign-off (layout, decks, power, drop and the function checks)
did not run on this layout.
