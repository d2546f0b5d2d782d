Breakdown of R15: where the area and the power go
===================================================

Release 1.0 (run R15) has 81,279 synthesized cells against the planned
50,000, 15,190 um2 of standard cells and 51.4 mW in the workload, of which
35.8 mW are in the macros. This record splits R15 by unit and by kind of
cell, and derives from that what each change of release 1.1 should save.

What was run
------------

``make breakdown RUN=R15 BREAKDOWN_FROM=<R15 build folder>`` read R15's
synthesized netlist, its final netlist and the power check's table of the
workload (``power/instances.tsv`` of R15's sign-off output, TT corner, the
signed-off periods). The tables it wrote are in r15_breakdown_tables.rst.

The kinds are found in the netlist's structure. A hold multiplexer is the
cell that feeds a flip-flop's D pin from that flip-flop's own output, and an
inverter at a flip-flop is one whose input is a QN pin. Clock tree buffers
are the buffers between the clock ports or a clock gate and the sinks. A
balancing stage is a tree buffer that drives only one or two other clock
cells, and hold buffers are the routing stage's ``hold*`` cells. Logic and
repair buffers without a hierarchical name take the unit that most of their
loads have. An enabled bit is a register that synthesis mapped with an
enable or that a clock gate of its own (not a path or divider gate) clocks,
and it counts as gated in the second case.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - Flip-flops
     - 18,598
     - 6,792.8
     - 7.22
   * - Hold multiplexers
     - 6,202
     - 729.6
     - 0.02
   * - Inverters at flip-flops
     - 9,040
     - 409.5
     - 0.28
   * - Clock gates
     - 294
     - 83.0
     - 0.08
   * - Clock tree buffers, without balancing stages
     - 1,905
     - 319.8
     - 3.40
   * - Clock balancing stages
     - 151
     - 38.8
     - 0.55
   * - Hold buffers
     - 6,506
     - 528.8
     - 0.32
   * - Other logic
     - 51,910
     - 6,287.5
     - 3.69
   * - Macros
     - 12
     - 6,808.4
     - 13.82 (35.82 with the assumed macro power)

The standard cells outside the macros add up to 15,190 um2 and 15.56 mW, the
figures of R15's sign-off. The power table gives the macros only their
Liberty power (13.82 mW), and sign-off adds the specification's assumed
macro power of 22.0 mW (2.0 mW for each of the eight capture RAMs and 1.5 mW
for each of the four others), which gives R15's 35.8 mW.

Findings
--------

Flip-flops draw 7.22 mW, nearly half of the power outside the macros, and
most of it is the clock pin's internal power, which a flip-flop takes on
every edge whether its data moves or not. The FIR delay lines (2 x 1,152
bits, written once a sample arrives) and the three stream FIFOs' storage
(1,824 bits, written once a beat) are clocked on every edge of clk_h, clk_q
and clk_bb. The FIR units draw 1.01 and 1.02 mW of flip-flop power and the
FIFOs 1.05 mW together.

Of the 14,518 enabled register bits, 8,049 (55.4%) sit behind a clock gate.
Of the 6,469 others, 6,202 carry a hold multiplexer and mostly an inverter
at QN, since the kit's scan flip-flop has only a QN output. They are, by
unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Hold multiplexers
     - Inverters at flip-flops
     - Why synthesis left them
   * - FIR, both paths
     - 2,645
     - 2,873
     - delay line rows of 32 bits, enable left ungated
   * - RF request FIFO
     - 980
     - 626
     - storage under a crossing exception
   * - Status FIFO
     - 650
     - 170
     - storage under a crossing exception
   * - Configuration FIFO
     - 570
     - 585
     - storage under a crossing exception
   * - Capture, both paths
     - 431
     - 520
     - small sets and late enables
   * - Window table
     - 324
     - 721
     - candidate and search registers with several enables
   * - Control
     - 156
     - 210
     - small sets
   * - Readback FIFOs, gain, readback, others
     - 446
     - about 500
     - small sets

Synthesis reported "282 clock gates for 8049 bits; no gate for 548 bits in
small sets and 2821 with a late or untimed enable". A synthesis of the same
RTL with the inference threshold lowered from 32 to 8 bits built 1,074
gates for only 305 more bits, and its area rose from 19,167 to 19,330 um2
(4 bits: 1,467 gates, 19,434 um2). The threshold therefore stays at 32 bits,
and the groups above get their gates in the RTL, through the clock gate
wrapper.

The window table has 3,411 flip-flops in 11,423 cells and 2,122 um2, but
only 0.23 mW, because 2,887 of its 3,336 enabled bits are already gated. Its
cost is in the logic around the storage (5,837 cells of read multiplexers,
comparators and adders) and in 1,034 hold buffers, the most of any unit.

The clock tree has 2,056 buffers and draws 3.95 mW. Of those, 151 are
balancing stages of fanout 1 or 2 (38.8 um2, 0.55 mW), among them the seven
BUFx12 and BUFx12f stages on clk_adc ahead of ``u_gate_adc_p1``, which
switch at 1.0625 GHz.

Expected savings
----------------

Each figure below is derived from the tables, with a hold multiplexer and
its inverter at 0.16 um2 a bit and a gate with the leaf buffer that the
clock tree stage puts behind it at 0.41 um2.

.. list-table::
   :header-rows: 1

   * - Change
     - Basis
     - Expected area
     - Expected power
   * - Gate the FIFO storage rows (24 rows) and the FIR delay line rows (72 rows) through the wrapper
     - 4,845 hold multiplexers and about 4,250 inverters, less 96 gates
     - about -720 um2
     - about -2.2 mW: the flip-flop power of the FIFO storage and of the 2,304 line bits, less the gates
   * - Gate the remaining small groups (capture, control, window table, others)
     - up to 1,357 hold multiplexers, where a group of 4 bits or more shares its enable
     - up to -150 um2
     - small: these registers already toggle little
   * - Window table structure
     - 324 hold multiplexers and 721 inverters, the read and compare logic and 1,034 hold buffers
     - -100 um2 or more, set by what the logic and widths allow
     - small (0.23 mW in all)
   * - Fewer or smaller clock balancing stages
     - 151 stages, 38.8 um2, 0.55 mW
     - about -25 um2
     - up to -0.5 mW
   * - Drop register bits that the specification's ranges never use
     - each bit a flip-flop (0.36 um2) and its logic
     - set by the audit
     - set by the audit

Together these aim at about 1,000 um2 (6.5% of the cells) and 3 mW (20% of
the power outside the macros). The macros' 35.8 mW do not change.
