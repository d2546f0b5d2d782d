Lyndhurst-DFE integration
=========================

Lyndhurst-DFE is delivered as one flat hard block, ``lyndhurst_dfe``, of
239.706 x 161.190 um on ASAP7 (core 235.386 x 156.870 um), with one supply
pair and signals on M1 to M7. It takes the ADC data and ``clk_adc`` on its
west edge and talks to the modem fabric on its east edge, so you place it
between the ADC interface and the fabric. The ports and registers are given
in the Lyndhurst-DFE interface document, and the floorplan, power grid and
scan in the Lyndhurst-DFE specification (sections Floorplan, Power and Test).

Views
-----

Every view but the constraints is built by ``make`` targets from a clean
checkout. ``tools/README.rst`` lists the tool that runs each step.

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Built by
   * - Constraints, modes ``func`` and ``shift``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - source files
   * - Synthesized netlist
     - ``build/synth/lyndhurst_dfe.v``
     - ``make synth``
   * - Placed netlist and DEF, scan chain list
     - ``build/flow/place.v``, ``place.def``, ``scan_chains.tsv``
     - ``make place``
   * - Routed database, DEF, netlist and SPEF
     - ``build/backend/final.odb``, ``build/flow/final.def``, ``build/backend/final.v``, ``final.spef``
     - ``make finish``
   * - GDS
     - ``build/flow/final.gds``
     - ``make gds``
   * - LEF abstract, Liberty at SS and FF
     - ``build/backend/lyndhurst_dfe.lef``, ``lyndhurst_dfe_slow.lib``, ``lyndhurst_dfe_fast.lib``
     - ``make views``
   * - Crossing report and clock report
     - ``build/checks/crossing_report.rst``, ``build/checks/clocks/``
     - ``make own-checks``, also run by ``make signoff``

The Liberty views are written one corner a run from a copy of the
functional constraints without ``set_driving_cell``, so that the clock
port's driver is not counted into every arc.

The constraints source the sign-off command's SDC procedures, which place the
port delays against the mean clock arrival at the block's registers. Source
the same procedures when you read the constraints in the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source in the modem
     - Frequency
     - Insertion delay
   * - clk_adc
     - ``clk_adc``, middle of the west edge
     - the ADC, with ``adc_data``
     - 1062.5 MHz
     - at most 350 ps
   * - clk_h
     - none, divider gate in the block
     - clk_adc divided by 2
     - 531.25 MHz
     - at most 420 ps
   * - clk_q
     - none, divider gate in the block
     - clk_adc divided by 4
     - 265.625 MHz
     - at most 420 ps
   * - clk_bb
     - ``clk_bb``, middle of the east edge
     - the modem fabric
     - 500 MHz
     - at most 350 ps

The insertion delays are measured from the pin to the register clock pins.
The caps balance the block against its neighbor on the ADC interface, which
is clocked from the same ``clk_adc``. Skew is at most 80 ps within each
domain and among clk_adc, clk_h and clk_q at every crossing register pair.
Both clocks must run during reset. clk_bb is asynchronous to clk_adc, and you
need no phase relation between them.

The clock tree is not built in the first placement of the full RTL, so no
insertion delay or skew has been measured yet. The project's clock report
gives both for every domain at the slow and fast corners once the tree is in.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``adc_data``
     - ``func``
     - clk_adc
     - 0.38
     -
   * - ``cfg_tdata``, ``cfg_tvalid``, ``cfg_tlast``, ``out_tready``
     - ``func``
     - clk_bb
     - 1.0
     -
   * - ``cfg_tready``, ``out_tdata``, ``out_tvalid``, ``out_tlast``
     - ``func``
     - clk_bb
     -
     - 1.0
   * - ``scan_in``, ``adc_data``, stream inputs
     - ``shift``
     - scan clock of the port
     - 4.0
     -
   * - ``scan_out``, stream outputs
     - ``shift``
     - scan clock of the port
     -
     - 4.0

The delays are the maximum, and the minimum is 0 in every case. They count
from the mean clock arrival at the block's registers, so the block's own
insertion delay is not charged to the top. Every input is driven by
``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the two clock pins), and every
output drives 20 fF. ``adc_rst_n`` and ``bb_rst_n`` are asynchronous and need
no budget. ``test_mode`` and ``scan_en`` are static in each mode.

Resets
------

``adc_rst_n`` and ``bb_rst_n`` are active low and can be asserted at any time
without regard to either clock. Each passes a two-flop synchronizer in the
block. The interface document (section Resets) sets the minimum width of
``adc_rst_n`` at 14 clk_adc cycles, because the dividers must finish their
reset sequence. ``bb_rst_n`` must stay low for at least two clk_bb cycles so
that its synchronizer sees it.

At power-up, hold both resets low, start both clocks, and release the resets
in either order. Drive ``bb_rst_n`` from the reset of the fabric's stream
interfaces, so that both ends of each stream leave reset at a packet
boundary. Sample index 0, which every timestamp counts from, is set by the
release of ``adc_rst_n`` (interface document, section Time and sample index).
Either reset can later be applied alone, with the outcome given in the
interface document.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[26:0]``, ``scan_out[26:0]``
     - unused
     - shifted on clk_adc
     - unused
   * - ``scan_in[29:27]``, ``scan_out[29:27]``
     - unused
     - shifted on clk_bb
     - unused

Shift runs at 100 MHz on both clocks. ``scan_out`` is held low while
``test_mode`` is 0, so you can leave it unconnected in a product without scan
access. Every stage of a chain inverts, and ``build/flow/scan_chains.tsv``
gives each chain's order, its inversions and the synchronizer first stages for
pattern generation. Only shift is constrained, and no capture mode is timed.

There are 30 chains, 27 on clk_adc and 3 on clk_bb, none longer than 650
flops. The project's scan trace follows each chain through the final netlist
and shifts a pattern through all of them.

Power
-----

Connect VDD and VSS to the block's M9 mesh. The block's supply pins are its
M9 straps, 1.6 um wide at a pitch of 10 um for each pair. Keep your own
signals off the block above M7, because M8 and M9 carry the block's mesh.

The specification's drop limit of 3% per rail applies from the bumps to the
block's cells, because the feed points stand for the bumps and the block is
flat. The drop analysis assumes bumps 50 um apart on each rail, VSS offset by
25 um in both directions from VDD, each a 16 um pad on the M9 straps of its
rail. Your bump plan must give the block at least that. The feed points are
in the sign-off configuration, generated from the grid.

Crossing report
---------------

clk_adc, clk_h and clk_q are related, and nothing between them is
synchronized. Every path among them, in both directions, is timed at its
default relationship, and the design uses no multicycle path. The crossing
report is part of the hand-off. It lists every path group among the three
clocks by launch and capture clock, with the worst setup and hold slack at the
slow and fast corners, and for each multicycle path the RTL enable that holds
its data. It fails on an unconstrained path or an exception without an
enable. The report of the last sign-off run stands beside the sign-off
excerpts in the repository.

clk_bb is crossed only by the five FIFOs, the control unit's ready flag and
the reset synchronizers (specification, section Clocks). The constraints bound
each of these crossings and give the reason.

Performance
-----------

The testbench's twelve runs pass on the RTL. The workload run measures one
output per 16 clk_h cycles on a path and no lost ADC sample. In the RTL, a
sample takes 25 clk_adc cycles (6.25 clk_q cycles) from the ``adc_data`` pin
to the CIC output, within the 12 clk_q cycles that the specification allows.
Timestamps do not depend on this latency.

Known limitations
-----------------

* Retunes of one path must start at least 128 samples apart, because the NCO
  has one staging register. You must keep to this in the timed retunes you
  send.
* After a FARROW_RATIO write, the first spacing of the next packet can differ
  from the new spacing by up to one ADC sample, because the packet's timestamp
  still comes from the old ratio.
* At fractional ratios the Farrow has unity gain on average only. Single
  outputs ripple by about 2%.
