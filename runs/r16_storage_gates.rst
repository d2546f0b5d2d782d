R16: storage gates, narrower registers and the first release 1.1 layout
=========================================================================

R16 is the first layout of the release 1.1 RTL: the storage row gates of
the FIFOs, the FIR delay lines and the gain and capture groups (commit
aa6f431), the register bits that the specification's ranges never use
(d5800ed, 8f3d582) and the window table's rows (3682d8f), with the flow of
d2a94b5. It was built to routing and GDS in the working build, and its
routed layout was given the sign-off power, slack, clocks and electrical
checks with ``signoff run --only`` and an output folder of its own. The
breakdown of r15_breakdown.rst derived the savings that each change should
bring, and ``make breakdown`` split R16 the same way.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (release 1.0)
     - R16
   * - Cells
     - 81,291
     - 71,777
   * - Registers
     - 18,598
     - 18,198
   * - Area (um2)
     - 19,166.8
     - 18,228.0
   * - Inferred clock gates
     - 282 for 8,049 bits
     - 172 for 4,690 bits
   * - Instantiated clock gates
     - 12 (the clock head)
     - 187 (the clock head and 175 storage gates)
   * - Enabled bits left without a gate, "late or untimed"
     - 2,821
     - 82

Each change was also synthesized alone on the release RTL: the storage gates
gave 73,345 cells and 18,498.1 um2 (-668.7 um2), the register widths 80,277
cells and 18,989.6 um2 (-177.2 um2, 189 registers fewer), and the window
table 80,306 cells and 19,057.9 um2 (-108.9 um2, 87 registers fewer). The
capture and gain widths took about 120 more registers off. The floorplan sized the
core from the smaller netlist, 229.770 x 153.090 um, and the die shrank from
38,638 to 36,848 um2.

Layout and sign-off checks
--------------------------

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=48.039 period_ns=0.94118 setup_slack_ns=0.073897 hold_slack_ns=0.004986

.. list-table::
   :header-rows: 1

   * - Kind
     - R15 cells
     - R15 area (um2)
     - R15 power (mW)
     - R16 cells
     - R16 area (um2)
     - R16 power (mW)
   * - Flip-flops
     - 18,598
     - 6,792.8
     - 7.22
     - 18,198
     - 6,663.1
     - 4.91
   * - Hold multiplexers
     - 6,202
     - 729.6
     - 0.02
     - 1,392
     - 157.1
     - 0.01
   * - Inverters at flip-flops
     - 9,040
     - 409.5
     - 0.28
     - 5,241
     - 239.3
     - 0.27
   * - Clock gates
     - 294
     - 83.0
     - 0.08
     - 359
     - 105.5
     - 0.12
   * - Clock tree buffers
     - 1,905
     - 319.8
     - 3.40
     - 1,443
     - 277.4
     - 2.25
   * - Clock balancing stages
     - 151
     - 38.8
     - 0.55
     - 198
     - 51.6
     - 0.64
   * - Hold buffers
     - 6,506
     - 528.9
     - 0.32
     - 7,863
     - 624.6
     - 0.42
   * - Other logic
     - 51,910
     - 6,287.5
     - 3.69
     - 51,236
     - 6,183.1
     - 3.59
   * - Standard cells in all
     - 94,606
     - 15,189.9
     - 15.56
     - 85,930
     - 14,301.7
     - 12.22

The workload draws 48.0 mW, 3.3 mW less than R15, all of it outside the
macros (15.56 to 12.22 mW, -21%). The flip-flops of the FIR units fell from
1.01 and 1.02 mW to 0.33 mW each, and those of the three FIFOs from 1.05 to
0.31 mW, as the breakdown expected, and the clock tree buffers behind the
gated rows from 3.40 to 2.25 mW. Setup was +73.9 ps and hold +5.0 ps at FF.

Hold buffers
------------

The hold repair of the clock tree stage inserted 4,647 buffers, against 3,662
in R15, and the hold buffers of the routed layout grew from 6,506 to 7,863,
which took 96 um2 of the area saved. Following each buffer to its load showed
that 86% of those of the clock tree stage sit on scan inputs (window table
908, configuration FIFO 281, status FIFO 241, RF request FIFO 194, Farrow
406, control 171). A scan input has no logic in front of it, and in shift
every gate is open, but a gated row is still clocked through its gate and
its own leaf tree, tens of picoseconds apart from the ungated chain
neighbour before it. The chains were stitched by location before the clock
tree existed, so the gates multiplied those pairs. R17 reorders the chains
once the tree stands.

Not checked in R16
------------------

The bench, coverage, mutants, equivalence, crossings, DRC, LVS and drop were
not run on R16, because its flow was replaced before the sign-off run. The
workload power is an estimate where the macros' figures come from Liberty
and the assumed macro power.
