Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each row below is a fault that was shown with a
concrete case, the fix that the specification now carries, and the test or run
that covers it. The result column says what has been run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - serious
     - Path gates driven by path-enable alone leave an idle path without clock edges during ``adc_rst_n``, so its flops never take their synchronous reset.
     - Every gate enable is ORed with its domain's reset.
     - Four-state reset simulation with both paths idle, bench run ``restart``
     - four-state check passes, ``restart`` passes
   * - R2
     - serious
     - ``adc_rst_n`` in mid-packet ended the packet with a beat sent during reset, and the loss count was cleared before it was reported.
     - The transmitter is not reset by ``adc_rst_n``. It finishes the packet, and a clk_bb counter reports the loss in RESET_DONE.
     - Bench run ``adc_reset`` with protocol checks on ``out``
     - ``adc_reset`` passes
   * - R3
     - serious
     - A reset carried from the adc side reset the receiver, which then parsed the rest of a cut packet as headers, and ``cfg_tready`` rose before control left reset.
     - The receiver keeps its framing and discards to the cut packet's ``cfg_tlast``. ``cfg_tready`` follows a synchronized ready flag from control.
     - Bench run ``adc_reset`` (cut coefficient load, ``cfg_tvalid`` in the first cycle after each reset)
     - ``adc_reset`` passes
   * - R4
     - serious
     - Disabling a path stopped the clock of its capture RAMs and reader, stranding up to 1,024 samples.
     - Separate capture gate, open while packets remain to be sent.
     - Bench run ``restart``
     - ``restart`` passes
   * - R5
     - serious
     - With a decimate-by-2 FIR and R x r >= 4, CIC factors 1 and 2 could not be used.
     - FIR decimation D of 2, 4 or 8 and the rule R x r x D >= 8.
     - Bench run ``rates`` (R = 1 with D = 8, R = 2 with D = 4)
     - ``rates`` passes
   * - R6
     - serious
     - At R = 3, r = 1.4411 three Farrow outputs can reach the FIR within 13 clk_h cycles.
     - Circular delay line with 4 spare entries, output started when D new inputs are in.
     - Bench run ``fractional`` and the FIR's overrun assertion
     - ``fractional`` passes, no overrun
   * - R7
     - serious
     - A readback pointer that moved by a whole packet could be read mid-change in clk_bb.
     - Gray pointer per word and a separate Gray count of published packets.
     - Sign-off crossings check, bench run ``workload`` with random ``out_tready``
     - ``workload`` passes, sign-off crossings check passes (sign-off run R12)
   * - R8
     - serious
     - Per-packet timestamps and erasure masks held in flops cost about 8,200 flip-flops.
     - Packet header and timestamp are written into the capture RAM slot at packet close. Only the open packet's metadata is held in flops.
     - Bench checks of every packet's timestamp and erasure run, first synthesis flip-flop count
     - every packet checked, 18,598 registers in all (run R2)
   * - R9
     - serious
     - A macro row with its channels did not fit the east half of the core.
     - Row from about x = 56 um to the east edge, datapath west of the rows.
     - Floorplan script and the floorplan check in CI, placed layout picture
     - floorplan check passes (run R3)
   * - R10
     - minor
     - The divider counter could not both be cleared by reset and count through it.
     - Counter held at 0 with both gates open during reset, clk_h and clk_q resets released on the first clk_q edge after the counter starts.
     - Four-state reset simulation, bench timestamps against the ADC sample index
     - four-state check and timestamps pass
   * - R11
     - minor
     - "Higher priority wins" contradicted "a sent window is never taken back".
     - A sent window always wins. Priority, deadline and path order apply among unsent windows.
     - Bench run ``collisions`` against the model's arbitration
     - ``collisions`` passes
   * - R12
     - minor
     - After a retune the FIR still reads the old set, and a load into it was accepted.
     - The old set stays protected until the first sample with the new set has left the FIR.
     - Bench run ``coefficients``
     - ``coefficients`` and ``retune`` pass
   * - R13
     - minor
     - A 48-bit sample index wraps after 73.6 hours.
     - Sample indexes are 64 bits.
     - None beyond the width, which the interface document states
     - not run
   * - R14
     - minor
     - Only three clk_bb FIFOs were named, and RF requests could not pass status packets.
     - Five FIFOs named, RF requests in their own FIFO ahead of status.
     - Bench runs ``adc_reset`` and ``bb_reset`` with both paths active
     - ``adc_reset`` and ``bb_reset`` pass
   * - R15
     - minor
     - A 200 x 134 um core gives 53.4% utilization.
     - Core derived from the synthesized area at 56%.
     - Floorplan script and the utilization check
     - 56.0% at the floorplan (run R3)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - S1
     - serious
     - When ``adc_rst_n`` asserted, the divider gates opened at once, so clk_h and clk_q logic ran at the clk_adc rate before its retimed reset had reached it. A coefficient RAM write or a Gray count could then be corrupted.
     - The dividers keep dividing for 12 clk_adc cycles after the synchronized reset, and only then hold the counter and open the gates.
     - Assertion in the clock generator on the order of reset and gate opening, bench run ``adc_reset`` with a coefficient load in flight
     - clock generator unit bench and ``adc_reset`` pass
   * - S2
     - serious
     - A retune shortly after a bank hand-over found no free bank while the other one drained, so a whole packet was dropped with ``out_tready`` high.
     - Packets carry their own timestamps in their RAM slot. A retune only closes a packet, and a bank is handed over after any packet when the reader is idle.
     - Bench run ``retune`` (no drop, no lost sample)
     - ``retune`` passes with no dropped packet
   * - S3
     - serious
     - ``adc_rst_n`` flushed the readback FIFO that the transmitter was still reading.
     - The clk_bb side clears only after the packet's last beat, and the clk_q side waits in reset for that.
     - Bench run ``adc_reset`` with ``out_tready`` toggling
     - ``adc_reset`` passes
   * - S4
     - serious
     - A retune whose RF window was moved by arbitration had two landing times.
     - The granted start is the retune's start for the RF request, the NCO, the coefficients and the packet split. A refused retune changes nothing, and the NCO word is staged only after the RF request has been sent.
     - Bench run ``collisions`` (moved and refused retunes)
     - ``collisions`` passes with a moved retune that lands at its granted start and a refused one that changes nothing
   * - S5
     - serious
     - ``bb_rst_n`` could not clear the readback FIFO of an idle path whose capture clock was stopped, so stale packets were sent.
     - The capture gate opens while the clk_bb reset is taken by the FIFO.
     - Bench run ``bb_reset`` with path 1 idle
     - ``bb_reset`` passes
   * - S6
     - serious
     - ``bb_rst_n`` discarded an RF request that the arbiter counted as sent.
     - Requests are held until their last beat is accepted, and sent again after a clk_bb reset, or reported as lost once the window has ended.
     - Bench run ``bb_reset``
     - ``bb_reset`` passes

Storage change of release 1.1
-----------------------------

Before the storage gates of release 1.1 were built, the change was reviewed by
a reviewer who had only the specification, the interface document and a
description of the change, and who worked cases through it cycle by cycle.
The latch array that the change rejects was judged right to reject under the
full-scan rule.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - C1
     - serious
     - A restarted path with a gated FIR delay line could read the samples of its last run, unless every clear of 1.0 also opens the gate. Outputs 0 to 14 at D = 2 would carry the old tone.
     - None needed: the line is written only on a sample's arrival in 1.0 too, and unwritten entries are read as 0 through the ``filled`` flags, which the path's clear resets. Each gate's enable is 1.0's load condition of its row.
     - Bench run ``restart``, four-state check
     - ``restart`` passes, four-state check passes (R18)
   * - C2
     - serious
     - A window that loses and is placed again would keep the fields of an earlier window if its entry group were rewritten on admission alone.
     - None needed: a window keeps its entry when it loses, only its slot moves, and only start and end are written again at placement. Each group's gate takes every write of that group in 1.0.
     - Bench run ``collisions`` (moved and refused windows), old and new table compared cycle by cycle on random requests
     - ``collisions`` passes (R18), outputs equal on ten random runs of a million cycles
   * - C3
     - minor
     - A FIFO row gated by the raw valid rather than the accepted write would overwrite the oldest unread row when full.
     - The row gate takes exactly 1.0's write condition (``wr_valid`` at the write address), so a full FIFO is written exactly when 1.0 wrote it.
     - Bench run ``backpressure`` (FIFOs filled with the reader stalled)
     - ``backpressure`` passes (R18)
   * - C4
     - minor
     - Storage rows without a reset give unknown read data after reset.
     - None needed: the rows had no reset in 1.0 either, and validity comes from the pointers.
     - Four-state check (no control output unknown after reset)
     - four-state check passes (R18)
   * - C5
     - minor
     - The rows' clock now arrives later than the Gray pointer's, by the gate and its leaf buffer, which the crossing's maximum delay ignores.
     - The extra 30 to 60 ps stays far inside the two synchronizer stages that the reader waits, and the register names still match the constraints.
     - Sign-off crossings and exceptions checks
     - crossings and exceptions pass (R18)
   * - C6
     - minor
     - One leaf buffer cannot drive the 128 and 192 flip-flops of a wide FIFO row.
     - The tree builder builds a tree below every gate, and the leaf buffer is added only where it left a gate driving its registers directly.
     - Sign-off electrical and clocks checks
     - electrical and clocks pass (R18)
   * - C7
     - minor
     - Gated rows are clocked later than the ungated flip-flops that feed them, which costs hold buffers, on scan paths too.
     - The tree builder balances the gated sinks with the others, and the routing stage repairs hold. The hold buffer count is compared with release 1.0.
     - Hold buffers of the routed layout, sign-off slack
     - 3,154 hold buffers after the chain reorder, against 6,506 in release 1.0 (R18)
   * - C8
     - minor
     - A gate's clock pin sits earlier in the tree than the flip-flop that launches its enable, so its setup check is tighter than a normal path.
     - None: the gating checks are timed in every mode and corner.
     - Sign-off slack check (gating slack)
     - slack passes in every mode and corner (R18)
   * - C9
     - note
     - The Test section named only the inferred gates as opened by ``scan_en``.
     - The specification's Test section now names the storage gates too.
     - Scan shift simulation of every chain
     - scan shift simulation passes on all 30 chains (R18)

Speed grade 2 plan
------------------

The plan for speed grade 2 (specification, Speed grades) was reviewed against
the budgets and at mode changes, from the requirements, the plan and release
1.2's measured figures. Each row is a fault in that plan, the fix that the
plan and the specification now carry, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - S1
     - serious
     - A power cap of release 1.2's power scaled by the clock ratio (55.1 mW) leaves room only for part of the leakage and the clk_bb side, since nearly all of the block's power scales with the related clocks, and every timing fix adds leakage or capacitance. The same layout at grade 1 had no budget at all.
     - The budget is one energy per ADC sample: 49.8 mW at grade 1 and 57.6 mW at grade 2, on the same layout. Sizing comes before threshold voltage, LVT and SLVT only where a path needs them, and cells go back to RVT where slack allows.
     - Power goals of both grades' sign-off runs, and the breakdown by kind and threshold voltage at grade 2 against release 1.2
     - R22: 51.46 mW at grade 2 against 57.6 mW, 48.13 mW at grade 1 against 49.8 mW; no SLVT cell, 5,972 LVT cells, 5,048 moved back to RVT by the ECO stage
   * - S2
     - serious
     - The gap was planned from the project's own per-group register figures, which leave out the clock-gating checks and need not match sign-off. The enables of the clk_adc path gates run from clk_q registers in the east control unit to the west clock head, with no figure.
     - Release 1.2's routed layout is timed with grade 2's constraints in the sign-off timer first, both modes and corners, every group and the gating checks, and the gaps are taken from that. An enable that cannot cross in one clk_adc period is registered near the clock head.
     - Timing-only sign-off run of release 1.2's layout at grade 2 (R20), with the worst path of each group
     - R20: four functional groups short at SS (-31.5 to -97.9 ps), every gating check passes, the clk_adc path gates' enables by +186 ps
   * - S3
     - serious
     - One locked limits file gives each clock's longest period, so a grade 2 run passes with any clk_adc period up to 941 ps, and nothing shows that 813.8 ps was met.
     - A second sign-off configuration for grade 2 includes the same limits and adds goals on its clk_adc period (0.81381 ns) and its power (57.6 mW). Both configurations judge the same layout.
     - Goals check of grade 2's release run, the period goal included
     - R22: grade 2's goals check passes with a period of 0.8138 ns, setup +30.2 ps at SS
   * - S4
     - serious
     - The testbench clocks clk_bb at a fixed 500 MHz, so at grade 2 the clk_adc to clk_bb ratio moves from 2.125 to 2.458. The FIFOs and back-pressure at the new ratio, the sustained 38.4 MS/s per path, and grade 2's power activity came from no run.
     - The ports keep the same samples, packets, timestamps, erasure flags and status, and the clk_adc side cycle for cycle. The testbench runs every case at both grades, and grade 2's power takes its activity from grade 2's workload run.
     - Bench, gate-level and power checks of grade 2's sign-off run at 0.813802 ns, and the workload's output interval and lost samples at both grades
     - R20: bench at grade 2 on release 1.2's RTL 16 of 16; R22 at grade 2: bench 16 of 16, gate-level and power checks at 0.813802 ns, output interval 16 clk_h cycles, no sample lost

Spare cell plan of release 1.4
------------------------------

The plan for the spare cells of release 1.4 (specification, section Spare
cells) was reviewed. Each row is a fault in that plan, the fix that the
specification now carries, and the run that covers it. R24 names the record
runs of release 1.4, and R26 the rehearsal of a metal-only change on a
scratch copy of its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - P1
     - serious
     - With every spare marked dont_touch, the tree builder stops on a dont_touch spare flip-flop, and a later change is refused on each spare that it rewires.
     - Only the combinational spares and the tie cells and nets are dont_touch. The spare flip-flops are left free and skipped by name in repair, buffer removal and the threshold voltage swap. A change clears dont_touch on the spares it uses before it rewires them.
     - Release 1.4's layout built through the clock tree stage with the spares in (R24), and the rehearsal's patch applied with no connection refused (R26)
     - R24: the tree stage ran with the 194 spare flip-flops free and the other 2,328 spares dont_touch; R26: the patch took 5 spares into use and made its 16 pin moves with none refused
   * - P2
     - serious
     - Spare scan flip-flops placed before the scan stitch stop it, because a tie cell and not a clock port drives their clock pins. Placed after it, they fail the scan trace with about 140 scan flip-flops on no chain. A used spare flip-flop listed as unscanned would break full scan.
     - The clusters are placed right after the stitch, and the stitch and the scan trace skip spare names. A used spare flip-flop is stitched by metal into a chain of its domain, and the chain file is written again.
     - Scan trace on release 1.4's layout (R24) and on the rehearsal's patched copy (R26), with the trial flip-flop in a clk_q chain that shifts
     - R24: 30 chains trace and shift with 194 unused spare flip-flops left out; R26: chain 17 traces and shifts with the trial flip-flop in it
   * - P3
     - serious
     - The crossing report decides whether the clocks are propagated by walking every register clock pin. A spare flip-flop's tie-driven clock pin makes it time both grades with ideal clocks, where it passes without the skew of the crossing pairs.
     - The scripts that walk register clock pins skip the pins that a tie cell drives, and the crossing report fails when it would time a routed layout with ideal clocks.
     - Crossing reports of both grades on release 1.4's layout, timed with propagated clocks (R24), and the report seen to fail on a routed layout forced to ideal clocks (planted fault)
     - R24: both grades' crossing reports timed with propagated clocks, 194 tie-driven pins left out; planted fault ideal-clocks caught
   * - P4
     - serious
     - On a 20 um grid, the channels west of capture RAMs 1 and 3, 11.5 um clear, fill less than half of any square and get no cluster below y = 40 um. A site at a channel's mouth, where a capture change is likely, is about 45 um from the nearest cluster.
     - One more cluster at mid-depth in each macro channel, and a limit of 15 um on the distance from any standard-cell site to its nearest cluster in the spare check.
     - Largest distance in the spare check on release 1.4's layout (R24), and the check's failure on a planted missing cluster. The grid and channel clusters alone left 21.7 um, which the reach clusters close.
     - R24: farthest site 14.25 um from a cluster; planted missing cluster caught
   * - P5
     - serious
     - The rehearsal was judged by the frozen check and timing alone, while the later change has to pass a full ECO sign-off and the project's own checks. The spare check failed by design on any used spare, the trial's clk_q flip-flop included.
     - The spare check reads the change's patch file and judges the spares it names by their new connections. The rehearsal runs through an ECO sign-off configuration at both grades, with the same locked limits and with base layers, pins, pin order, outline and clock tree frozen and the trial flip-flop listed, and through the own checks.
     - Rehearsal record (R26): the ECO sign-off configuration's runs at both grades and the own checks on the patched copy
     - R26: ECO configuration at grade 2 SIGNOFF PASS (29 passed, frozen 6 of 6, 0 cells moved, 12 nets rerouted) and at grade 1 slack passed; own checks on the patched copy passed, the spare check judging the 5 used spares by the patch

Results
-------

Every bench run named in the first two reviews passed at commit cc6480c, in
the sign-off bench check and in the runs of record R4, and the four-state
check passed at the same commit. The crossings check passed in the release
runs R15, R17 and R18. The rows of the storage change were checked in the release
run R18 of release 1.1, as their result column says.
