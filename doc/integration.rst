Lyndhurst-DFE integration
=========================

Lyndhurst-DFE is delivered as one flat hard block, ``lyndhurst_dfe``, of
234.090 x 157.410 um on ASAP7 (core 229.770 x 153.090 um), with one supply
pair and signals on M1 to M7. It takes the ADC data and ``clk_adc`` on its
west edge and talks to the modem fabric on its east edge, so you place it
between the ADC interface and the fabric. One layout serves both speed
grades, with clk_adc at 1062.5 MHz (grade 1) or 1228.8 MHz (grade 2), and
release 1.4, like release 1.3, keeps release 1.2's die, pins, layers and pin
order, so it drops
into the same slot. The ports and registers are given
in the Lyndhurst-DFE interface document, and the floorplan, power grid and
scan in the Lyndhurst-DFE specification (sections Floorplan, Power and Test).

Views
-----

``make handoff`` gathers every view of the routed block in ``build/handoff/``,
with a manifest, ``MANIFEST.tsv``, that gives each file's view, mode, corner,
SHA-256 and the ``make`` target that built it. The target builds the
stand-alone constraints, the Liberty views and their two checks itself, and
the routed layout if there is none yet. The GDS, the project's own checks and
the sign-off report come from ``make gds``, ``make own-checks`` and ``make
signoff``, which it does not start. It stops if one of their files is missing
or older than the layout, or if a file that the sign-off run read has changed
since. ``tools/README.rst`` lists the tool that runs each step.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Use
   * - ``final.odb``
     - all
     - all
     - Routed database of the router, for an ECO on the block
   * - ``final.def``
     - all
     - all
     - Placement and routing, for the top's router and DRC
   * - ``final.gds``
     - all
     - all
     - Layout of the cells and wires. The macros stay black boxes, because
       the kit has no GDS for them
   * - ``lyndhurst_dfe.lef``
     - all
     - all
     - Abstract for placement and routing at the top, with each layer that
       the block uses blocked over the die
   * - ``lyndhurst_dfe_func_slow.lib``, ``lyndhurst_dfe_func_fast.lib``
     - ``func``
     - SS, FF
     - Timing model for the top's functional timing, at either grade. The
       block's arcs do not depend on the grade, and the views are written
       from grade 2's constraints
   * - ``lyndhurst_dfe_shift_slow.lib``, ``lyndhurst_dfe_shift_fast.lib``
     - ``shift``
     - SS, FF
     - Timing model for scan shift through the block
   * - ``final.v``
     - all
     - all
     - Netlist without supply pins, for flat timing and simulation
   * - ``final_power.v``
     - all
     - all
     - Netlist with supply pins, for LVS and simulation with supplies
   * - ``final.spef``
     - all
     - all
     - Parasitics for flat timing
   * - ``lyndhurst_dfe_func_grade1_slow.sdc``, ``lyndhurst_dfe_func_grade1_fast.sdc``
     - ``func``
     - SS, FF
     - Stand-alone constraints of grade 1 (clk_adc at 1062.5 MHz), for flat
       timing of the block in the top
   * - ``lyndhurst_dfe_func_grade2_slow.sdc``, ``lyndhurst_dfe_func_grade2_fast.sdc``
     - ``func``
     - SS, FF
     - Stand-alone constraints of grade 2 (clk_adc at 1228.8 MHz)
   * - ``lyndhurst_dfe_shift_slow.sdc``, ``lyndhurst_dfe_shift_fast.sdc``
     - ``shift``
     - SS, FF
     - Stand-alone constraints of scan shift, the same at both grades
   * - ``scan_chains.tsv``
     - ``shift``
     - all
     - Order, inversions and synchronizer first stages of each chain, for
       pattern generation
   * - ``crossing_report_grade1.rst``, ``crossings_grade1_slow.tsv``,
       ``crossings_grade1_fast.tsv``, and the same for grade 2
     - ``func``
     - SS, FF
     - Crossing report and its tables at each grade
   * - ``clock_report.rst``, ``clocks_slow.tsv``, ``clocks_fast.tsv``
     - ``func``
     - SS, FF
     - Clock insertion and skew of every domain
   * - ``lyndhurst_dfe_grade2_report.json``, ``lyndhurst_dfe_grade2.log``,
       ``lyndhurst_dfe_report.json``, ``lyndhurst_dfe.log``
     - all
     - all
     - Verdict, figures and checks of the sign-off runs of grade 2 and grade
       1, and their printed output, which ``make signoff`` keeps in
       ``build/signoff/``
   * - ``sdc_check.txt``, ``views_check.txt``
     - all
     - all
     - Results of the two hand-off checks below

Both corners read the one extraction, ``final.spef``, because the kit has one
RC set. The slow corner is SS and the fast corner FF.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints source the sign-off command's SDC procedures, which
place the port delays against the mean clock arrival at the block's
registers. You read stand-alone copies in the top instead, one for each mode
and corner, which need no sourced file and no Tcl variable. In them, every
port delay counts from the clock pin of one named register
(``-reference_pin``), the one that the procedures choose at that corner. Every
clock, exception and comment of the project's constraints is kept in place,
and the first line names the script and the netlist and SPEF that they were
written from. Read the slow file in your SS scenario and the fast file in
your FF scenario, and give the pin names with the block's instance path.

A reference pin is used, not a number, because a number counts from the clock
edge at the pin and stays fixed, while the mean insertion of clk_adc is about
312 ps at SS and 186 ps at FF. One pin for both corners was tried first. The
best such pin is 0.9 ps from the mean at FF, and its common clock path with
the launching registers differs from that of the pin chosen at each corner,
so the worst slack of port paths moved by up to 7.0 ps (``scan_out`` hold,
``shift`` at SS). Each corner therefore has its own file.

``make handoff-sdc-check`` times the routed netlist and SPEF in a fresh session
for each mode and corner, once with the project's constraints and once with
the stand-alone ones, in the timer that sign-off runs. It compares the worst
setup and hold slack of all paths, of the paths from the inputs and of the
paths to the outputs, and fails where one differs by more than 0.5 ps. In
the hand-off of release 1.5 (layout of run R28), with the functional files of
both grades and the shift files, all 36 differences are 0.000 ps, as in
releases 1.4 (R24) and 1.3 (R22) and the 24 of R15, R18 and R19 were.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with only its corner's
libraries loaded, so that it holds that corner's delays alone. A view is
written from a copy of its mode and corner's stand-alone constraints without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc. The library is named after the view's file (for example
``lyndhurst_dfe_shift_fast``), and the cell is ``lyndhurst_dfe`` in all four.
The LEF is written once, with the functional view at SS.

The ``shift`` views time scan shift at 100 MHz, with ``test_mode`` and
``scan_en`` held at 1. Chains 0 to 26 shift on clk_adc and chains 27 to 29
on clk_bb. Use them with the ``shift`` constraints of your own scan mode.

Note these properties of the views when you time the top with them:

* The setup and hold checks at the inputs hold the block's own derates, 5% on
  cells and wires and 10% on the macros. Clock-to-output and the clock tree
  delays are nominal, and your derates apply to them as to any cell.
* No arc holds a clock uncertainty. Set your own on the top's clocks.
* The model writer leaves out exceptions that name ``-to`` or ``-through``.
  ``adc_rst_n`` and ``bb_rst_n`` therefore carry setup and hold arcs against
  their clocks, where the block bounds them to one period and checks no hold.
  Give them the same exceptions at the top.
* The clock tree delays of ``clk_adc`` cover clk_h and clk_q too, because
  they are divided inside the block.

``make views-check`` compares each view with the routed block, timed at the
view's corner under the constraints that wrote it, on these arcs:

.. list-table::
   :header-rows: 1

   * - Arc
     - Ports
     - View value
     - Block value
   * - Setup and hold
     - ``adc_data[0]`` and ``cfg_tvalid`` in ``func``, ``adc_data[0]``,
       ``scan_in[0]`` and ``scan_in[27]`` in ``shift``
     - Constraint at 0 ps input and clock slew
     - Data delay and library check against the capture clock latency
   * - Clock to output, latest and earliest
     - ``out_tvalid`` and ``cfg_tready`` in ``func``, ``scan_out[0]``,
       ``scan_out[27]`` and ``out_tvalid`` in ``shift``
     - Delay at 0 ps clock slew and 20 fF plus the pin's own capacitance
     - Arrival at the port without derates
   * - Least and greatest clock insertion, rise and fall
     - ``clk_adc``, ``clk_bb``
     - ``min_clock_tree_path``, ``max_clock_tree_path`` at 0 ps slew
     - ``report_clock_latency`` without derates

The check fails where a view is more than 2 ps optimistic or more than 5 ps
pessimistic against the block. In the hand-off of release 1.5 (layout of run R28)
all 72 arcs pass, the largest difference being 0.36 ps. Release 1.4's (R24)
was 0.32 ps and release 1.3's (R22) 0.60 ps. The clock-to-output arcs are
compared on register paths alone, because the reset pins also reach
``cfg_tready`` and ``out_tvalid`` through gates.

In release 1.1 (run R18) the setup of ``cfg_tvalid`` at SS failed, the view
giving 18.20 ps against the block's 11.49 ps. The model writer times input
setup arcs with every output at its largest capacitance (184.32 fF), and the
net of the ``cfg_tready`` output also drove a gate on ``cfg_tvalid``'s path,
so the port's load slowed that path in the view alone. Release 1.2 moves
every internal input off the output port nets onto the port buffers' inputs
(``cfg_tready``, ``out_tvalid`` and ``out_tlast``), so no output load reaches
an internal path. The view and the block now both give 10.63 ps.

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
     - 1062.5 MHz at grade 1, 1228.8 MHz at grade 2
     - at most 350 ps
   * - clk_h
     - none, divider gate in the block
     - clk_adc divided by 2
     - 531.25 MHz, 614.4 MHz
     - at most 420 ps
   * - clk_q
     - none, divider gate in the block
     - clk_adc divided by 4
     - 265.625 MHz, 307.2 MHz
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

In release 1.5 (the layout of runs R28 and R30), the latest insertion at SS
is 333 ps on clk_adc, 358 ps on clk_h, 364 ps on clk_q and 144 ps on clk_bb
(199, 199, 212 and 85 ps at FF). Skew is at most 61.0 ps within a domain and
44.6 ps at a crossing register pair at SS, and 32.6 and 32.8 ps at FF
(release 1.4: 33.8, 26.9, 26.7 and 21.1 ps). The trees are the
same at both grades. The clock report in ``signoff/reports/clock_report.rst``
gives each figure with its registers.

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
without regard to either clock. Each passes a two-flop synchronizer in its own
domain, and ``adc_rst_n`` also a three-flop synchronizer on clk_bb. The
interface document (section Resets) sets the minimum width of ``adc_rst_n`` at
14 clk_adc cycles, because the dividers must finish their reset sequence.
``bb_rst_n`` must stay low for at least two clk_bb cycles so that its
synchronizer sees it.

The pins also close the stream ports through gates, without waiting for a
synchronizer. ``cfg_tready`` falls with either pin and ``out_tvalid`` with
``bb_rst_n``, within one clk_bb period, which the constraints bound. Because
a pin is asynchronous, a port can fall close to a clk_bb edge, and the fabric
can then take that edge's handshake either way, as the block does.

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
access. Every stage of a chain inverts, and ``scan_chains.tsv`` in the
hand-off folder gives each chain's order, its inversions and the synchronizer
first stages for pattern generation. Only shift is constrained, and no capture
mode is timed.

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

Metal-only changes
------------------

From release 1.4 on, the block carries spare cells (specification, section
Spare cells), so that a later functional change can be made in metal alone.
Such a change keeps the base layers as they are, with every cell, the fill
and the pins in place. It may alter signal wires and vias on all of the
block's routing layers, M1 to M7, and it leaves the power mesh on M8 and M9
untouched.

Because the LEF abstract blocks the layers that the block uses over the whole
die, the abstract, the pins and the outline stay as they were, and the top
sees no new pin. The change moves the block's timing. The Liberty views, the
netlists, the SPEF, the DEF and the GDS are therefore delivered again, and you
time the top with the new views. A change that takes a spare flip-flop into a
scan chain also delivers ``scan_chains.tsv`` again, and your scan patterns
must be generated from the new one.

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
