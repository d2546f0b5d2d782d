R1 and R2: first synthesis of the full RTL
==========================================

The first synthesis at SS (commit b9805a1, RVT and LVT cells, registers kept
by name) gave 93,838 cells and 18,800 registers against the plan's 50,000
instances. Every register with an enable costs three cells on ASAP7: the
scan flip-flop has only a QN output, so synthesis adds an inverter and a hold
multiplexer (14,491 AO32x1 cells alone). The units that hold the most state
differ most from the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, both paths where per path
     - Cells (synthesized alone)
   * - Window table
     - 3,411
     - 15,443
   * - Stream side (receiver, three FIFOs, transmitter)
     - 2,717
     - 9,613
   * - Farrow, FIR and gain, per path
     - 2,739
     - 15,484

The estimate of the timing was -307.8 ps, all of it on clk_bb to clk_q paths
that the constraints of that time did not yet bound as crossings. It is not a
figure of the design.

The fix was to let synthesis turn the enables of register groups of 32 bits
or more into clock gates (R2, commit 94cedc2): 92,415 cells without gates and
81,291 with 282 inferred gates over 8,049 bits, on the same RTL. Nothing was
cut from the function.

FIR_MULTIPLIERS was then set by synthesizing both values on the same RTL
(commit 94cedc2, gated).

.. list-table::
   :header-rows: 1

   * - FIR_MULTIPLIERS
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 1
     - 81,291
     - 18,598
     - 19,167
   * - 2
     - 85,673
     - 18,958
     - 19,818

One multiplier per rail is nearer the planned 50,000 instances and keeps the
required output rate (one output per 16 clk_h cycles), so it stays. The count
is still far above the plan, and the README lists the difference.
