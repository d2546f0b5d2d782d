R3: first placement of the full RTL
===================================

The flow placed the gated netlist of R2 (commit 94cedc2) on a core of
227.502 x 151.740 um (die 231.822 x 156.060 um), sized from the synthesized
cell and macro area at 56% utilization. Utilization rose to 60% after the
scan swap and 62% after placement. The 30 scan chains are 634 and 635
flip-flops long on clk_adc and 491 on clk_bb.

Placed setup at SS in the functional mode, with 5% derates, the
uncertainties, scan flip-flops and clock gates, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS
     - Period (ps)
   * - clk_adc
     - +42.6
     - 0
     - 941
   * - clk_h
     - +182.0
     - 0
     - 1,882
   * - clk_q
     - +605.7
     - 0
     - 3,765
   * - clk_bb
     - +656.7
     - 0
     - 2,000

The ten worst paths are all on clk_adc in the front of the paths, from the
NCO's sine and cosine registers through the mixer's partial products, and from
the partial products through the sum and rounding. Earlier RTL revisions
ranged from +13.6 to +72 ps there, which leaves little for the clock tree and
routing. Hold with ideal clocks failed on 33 clk_bb endpoints (worst -6.7 ps),
all from ``cfg_tdata`` and ``cfg_tlast``, which hold repair after the clock
tree must mend.

The constraint checks before routing (lock, taps, sdc, constrained,
exceptions) passed in both modes, and the floorplan check passed. The
equivalence proof of the placed netlist against the RTL ended undecided after
18.5 minutes, with 6,260 registers unpaired, and is open.
