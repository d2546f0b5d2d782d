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

Results
-------

Every bench run named above passed at commit cc6480c, in the sign-off bench
check and in the runs of record R4. The four-state check passed at the same
commit. The crossings check of the sign-off run has not run yet.
