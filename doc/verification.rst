Lyndhurst-DFE verification
==========================

The top-level testbench ``lyndhurst_dfe_tb`` drives ``lyndhurst_dfe`` through
its ports only and checks every beat on ``out`` against the Lyndhurst-DFE
interface document. Sample values, timestamps and erasure runs come from the
bit-exact reference model, which writes them as hex files into
``tests/cases``. You select one of twelve runs with ``+test=NAME``. Each run
reports its progress and ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the first mismatch and raises ``$error``. Runs that fail on
the current RTL, and the mutants that survive the mutation draws, are listed
in ``tb/pending``.

Stimulus
--------

clk_adc runs at the period given by ``+period_ns`` (0.941176 ns by default)
and clk_bb at 2.0 ns. Sign-off adds the period of its configuration's design
description, so every run goes at 0.941176 ns in the grade 1 configuration
and at 0.813802 ns in the grade 2 configuration, and CI runs the bench at
both. At grade 2 the clk_adc to clk_bb ratio is 2.458 instead of 2.125, so
the east streams move at other clk_adc cycles, while the samples, packets,
timestamps, erasure flags and status that the bench compares are the same.
``test_mode``, ``scan_en`` and ``scan_in`` stay at 0.
The bench counts clk_adc edges from the edge at which ``adc_rst_n`` is first
sampled high, as the interface document defines the sample index (section Time
and sample index), and drives sample ``x[s mod 1024]`` of the reference ADC
wave for index ``s``. The wave repeats every 1024 samples and every path
starts on a multiple of 1024, so the reference outputs hold whatever start
sample a path gets.

The bench is the AXI4-Stream master on ``cfg``. It queues packets, holds
``cfg_tvalid`` until each beat is accepted and offers nothing while
``bb_rst_n`` is low. On ``out`` it is the slave, and ``out_tready`` follows a
16-cycle pattern that each run sets (always high, three in four, every other
cycle, or held low). Both resets are applied at their stated level, active
low, at power-on and again in the reset runs.

Checks
------

Every run applies the checks below to each beat and packet. The clock gate
checks count edges in the gate model, so they run on the RTL and in the
mutation runs, and not on the netlists (section Gate-level runs). The last
column names the section of the Lyndhurst-DFE interface or specification that
sets the rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``out_tvalid`` stays high, with ``out_tdata`` and ``out_tlast`` stable, until the beat is accepted
     - Interface, Ports
   * - Packet type known, ``out_tlast`` on the last beat, 2 + ceil(count / 2) beats, zero upper half after an odd count
     - Interface, Output packets
   * - Sequence numbers start at 0 and rise by one, with a gap only where packets may be dropped and exactly where samples are missing
     - Interface, Output packets
   * - Start sample S is a multiple of 1024 and at least 256 samples after the enable was accepted
     - Specification, Path start and stop
   * - Packet timestamp equals the reference's
     - Specification, Timestamps
   * - Every sample equals the reference, erased samples included
     - Specification, Datapath
   * - Erasure run equals the one that the bench derives from the windows it was granted, and the reference file's where the file holds the run's windows
     - Interface, Retunes, gaps and RF windows
   * - Status packets match an expected code, path and tag, with the expected detail and value, and every expected status arrives and no other
     - Interface, Output packets
   * - RF requests match in every field and arrive between ``start - RF_LEAD - 8`` and ``start - RF_LEAD + 256``
     - Interface, Retunes, gaps and RF windows
   * - ``cfg_tready`` is low while ``adc_rst_n`` is low, and ``cfg_tready`` and ``out_tvalid`` are low while ``bb_rst_n`` is low
     - Interface, Resets
   * - No unknown value on ``out_tvalid`` or ``cfg_tready``, nor on ``out_tdata`` and ``out_tlast`` while ``out_tvalid`` is high
     -
   * - ``out_tvalid`` does not fall between the beats of a packet
     - Interface, Ports
   * - Statuses leave in the order of the packets that caused them
     - Interface, Output packets
   * - Each clock gate, counted in windows of 64 samples: the divider gates at their rates, every gate of a running path open, the clk_adc, clk_h and clk_q gates of an idle path closed, its capture gate closed once its packets are sent and no clk_bb reset is taken, its coefficient gate closed with no load pending, and no gated edge outside a clk_adc rising edge
     - Specification, Clocks

A packet is placed in the reference stream by its timestamp. A packet that a
FLUSH or a disable closed early, or one that was dropped whole, is therefore
still checked sample by sample. A packet shorter than the reference's is
accepted only when a FLUSH or disable was accepted close to the timestamp of
the sample that follows it, and only once for each such write.

The specification leaves some latencies open. The bench uses the bounds below,
which widen acceptance windows and never move an expected value.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Applies to
   * - Enable to control logic
     - 256 samples
     - S is at most 256 + 1024 + 256 samples after the enable was accepted
   * - Early close
     - 256 samples before to 512 after
     - FLUSH or disable against the timestamp of the sample after the short packet
   * - Drain
     - 1000 samples
     - the last packet after a disable, by which every sample older than the disable less 256 samples must have arrived
   * - RF request delay
     - 256 samples
     - arrival after ``start - RF_LEAD``
   * - Reset levels
     - none
     - ``cfg_tready`` and ``out_tvalid`` are checked at every clk_bb edge while a reset pin is low
   * - Stale packets
     - 10 clk_bb cycles
     - no sample packet of a path cleared by ``adc_rst_n`` may be offered later than this after the reset
   * - Reset report
     - 1000 samples
     - RESET_DONE after an ``adc_rst_n`` pulse with both paths idle, counted from sample index 0

Runs
----

All windows are given relative to path 0's start sample S. Runs with retunes
or gaps first set RF_LEAD to 1024 and MIN_LEAD to 2048, except the ``rates``
run, whose eviction requests lie far beyond the run and keep the reset values
(RF_LEAD 8192, MIN_LEAD 16384).

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked beyond the common checks
     - Reference, packets compared
   * - workload
     - both paths at R 4, D 2, ratio 1, set 0, carriers at 37 and 301 x 2^22, ``out_tready`` three in four, idle cycles on ``cfg``
     - figures below
     - workload, 6 per path
   * - rates
     - path 0 at R 1, D 8, set 1, and path 1 at R 2, D 4, set 1, and eight gap requests far beyond the run that evict each other (table below)
     - every MOVED status of the gap requests, in its order for each window and with its value
     - rates, 3 per path, and evictions_statuses, 20 statuses
   * - fractional
     - path 0 at R 3, D 2, FARROW_RATIO 94444, and path 1 at R 3, D 2, FARROW_RATIO 100000 with gaps at 5000 (300 samples), 7600 (500) and 10100 (200) from path 1's start, priority 2
     - RF requests of the gaps, and the erasure run of every packet of both paths against the window rule and the reference. At R 3 and a fractional ratio, two samples reach the capture writer 6, 9 or 12 clk_q cycles apart, so erasure positions are also counted across odd intervals, and each gap begins and ends inside a path 1 packet
     - fractional, 5 per path
   * - retune
     - workload with path 1 at FARROW_RATIO 70000, a retune of path 0 to 0x1E88B96C (122 x 2^22 + 0x08B96C) and set 2 at 12288, and a retune of path 1 to 0x1E971B90 (122 x 2^22 + 0x171B90) and set 3 at 14500 (from path 1's start), both with settling 512, priority 3 and deadline 20000. A load into set 0 of path 1 follows at 16000
     - RF requests, NCO word and set changed at each start, erasure of each path in its own window and in the other's widened by ERASE_GUARD, and the load into the old set of path 1 accepted once the retune has started. The retune words are not multiples of 2^22, so their bits 0 to 21 reach the samples through the phase accumulator: the case generator checks that inverting any one of those bits of either word changes some of the samples that the run compares (3 to 125 of them), and stops if one changes none
     - retune, 8 per path
   * - collisions
     - workload with set 2 loaded into both paths, requests a to e, g and j as soon as S is known, then request f after the RF request of request a and request i at once (table below)
     - MOVED with the final start, REFUSED with the requested start, an RF request for every granted window that starts before 40000, erasures while the table holds four windows of each path, the moved retune j at its granted start and the refused retune c without effect (see below)
     - collisions, 17 and 16
   * - coefficients
     - path 0 as workload, with loads into the set in use, into set 5 while a retune to it at 14000 (settling 256) is held and after it starts, and into set 0 two samples after that start, besides accepted loads into sets 5 and 6 before the retune, and six reloads of set 0 with its own values at spread phases of the output grid once the retune's first sample has left the FIR
     - COEF_REFUSED for every protected set and for none of the six reloads of set 0. A refused load carries other values, so a load taken by mistake also changes the samples
     - coefficients, 8
   * - backpressure
     - workload with ``out_tready`` low and 72 pairs of FLUSH writes to both paths, 60 samples apart, then ``out_tready`` high for 20 beats of path 1, low again for 24 more pairs of FLUSH writes, and high
     - on each path, packets dropped, the last OVERFLOW value equal to the sequence numbers skipped, and normal flow for two full packets after the last flush within 4096 samples. The first flushes fill the bank that the reader does not hold. After the release the reader copies its own bank and takes the full one, and the second stall keeps it there, so the second flushes fill the other bank, and all 15 slots of both banks of path 1 are read back
     - workload, 6 and 3
   * - adc_reset
     - workload with ``out`` stalled for 2500 samples and then ready every other cycle, ``adc_rst_n`` low for 100 cycles three beats into a coefficient load and inside a sample packet, then a full reconfiguration
     - the packet in flight ends whole, no stale packet follows, the cut configuration packet is discarded (its data beats read as STATUS_REQUEST writes), one RESET_DONE reports 1 to 4 lost packets, and both paths match after the restart
     - workload, 3 and 2 per path
   * - bb_reset
     - workload with eight gaps (table below) that take entries 0 to 7 of the window table, path 1 disabled at 2600, ``out`` stalled at 3600, ``bb_rst_n`` low from 4800 to 5800 and a STATUS_REQUEST offered in the first cycle after, then ``out`` stalled again at 6100 and ``bb_rst_n`` low from 7900 to 8300
     - Each gap's RF request waits unaccepted at a reset. A gap that ended in its reset gets RF_LOST and no RF request, one that outlives it RF_RESENT and the RF request, each within 256 samples of the release. Nothing of the first reset's gaps is sent again or reported lost at the second reset, because their requests were accepted. No path 1 packet after the drain, and STATUS_REPORT and OVERFLOW counts no larger than the sequence gap
     - workload, 4 and 2
   * - errors
     - out-of-range writes, writes to a running path, an enable that breaks R x D x ratio >= 8, five malformed packets, reserved header bits set, two late requests, five windows on one path
     - WRITE_REFUSED, MALFORMED, STATUS_REPORT, LATE and TABLE_FULL with their values, path 0 unchanged by every refused or malformed packet, and no packet from path 1
     - workload, 3
   * - restart
     - path 0 as workload and disabled at 5000, enabled again with R 2, D 4, set 1 and disabled, then a STATUS_REQUEST, ``adc_rst_n`` pulsed with both paths idle right after its report, and path 0 enabled as workload
     - every sample older than the disable arrives, sequence numbers restart, and RESET_DONE reports 0 within the reset report bound
     - workload and restart, 2 each after the re-enables
   * - flush_ratio
     - path 0 as workload. Six FLUSH writes in packet 0 measure the delay from an accepted FLUSH to the output it splits, then FARROW_RATIO 70000 and a FLUSH are placed between FIR outputs 99 and 100
     - packet 2 starts at output 100 with the new ratio
     - flush_ratio, 6

The gaps of the ``bb_reset`` run are sent in this order as soon as S is
known, all with priority 2 and a deadline 4000 samples after their start. None
overlaps another, so each is granted as asked and takes the next entry of the
window table. The RF request of each is sent while ``out`` is stalled and is
still unaccepted when ``bb_rst_n`` falls, so every entry holds a sent request
at a clk_bb reset.

.. list-table::
   :header-rows: 1

   * - Entry
     - Path
     - Start
     - Duration
     - RF request
     - Reset
     - Outcome
   * - 0
     - 0
     - 5400
     - 256
     - 4376
     - first
     - RF_LOST
   * - 1
     - 0
     - 5700
     - 1000
     - 4676
     - first
     - RF_RESENT
   * - 2
     - 0
     - 4700
     - 250
     - 3676
     - first
     - RF_LOST
   * - 3
     - 0
     - 5000
     - 350
     - 3976
     - first
     - RF_LOST
   * - 4
     - 1
     - 7200
     - 250
     - 6176
     - second
     - RF_LOST
   * - 5
     - 1
     - 8000
     - 700
     - 6976
     - second
     - RF_RESENT
   * - 6
     - 1
     - 7500
     - 450
     - 6476
     - second
     - RF_LOST
   * - 7
     - 1
     - 8720
     - 580
     - 7696
     - second
     - RF_RESENT

The RF request column gives start - RF_LEAD, after which the request leaves
within a few sweeps of the table. Path 1's gaps erase path 0's samples within
ERASE_GUARD, which the packets after the second reset show.

The eviction requests of the ``rates`` run are sent at once, after both
enables, in this order, and given here from the sample index at which the
first is sent. All are gaps, none is late, and their windows lie so far
beyond the run that no RF request is sent and no sample is erased. Path 0's
gaps are held at priority 1, each with an earlier deadline than the one
before, so that they evict one another as they are checked again, and path
1's gaps then take their place at rising priorities. Held windows lose to a
new one 35 times in all, so the window table's loser queue, whose pointer
runs over 8 rows, passes every row several times, and one new window beats
four held windows in a single check of the slots. The outcome of each is the reference
model's, and ``evictions_statuses.hex`` gives the 20 MOVED statuses that the
table sends, in order, with the start that each reports.

.. list-table::
   :header-rows: 1

   * - Request
     - Path
     - Start
     - Duration
     - Priority
     - Deadline
     - Outcome
   * - 0
     - 0
     - 100000
     - 100
     - 1
     - 140000
     - moved to 103800
   * - 1
     - 0
     - 100200
     - 100
     - 1
     - 139000
     - moved to 103700
   * - 2
     - 0
     - 100400
     - 100
     - 1
     - 138000
     - moved to 103600
   * - 3
     - 0
     - 100600
     - 100
     - 1
     - 137000
     - moved to 103500
   * - 4
     - 1
     - 100000
     - 700
     - 3
     - 140000
     - moved to 102800
   * - 5
     - 1
     - 100700
     - 500
     - 4
     - 140000
     - moved to 102300
   * - 6
     - 1
     - 100300
     - 1000
     - 5
     - 140000
     - granted
   * - 7
     - 1
     - 101500
     - 800
     - 6
     - 140000
     - granted

Before these requests, the whole bench made one held window lose (request a
of the collisions run, to request b), so the queue never went past its first
row.

The collision requests are these.

.. list-table::
   :header-rows: 1

   * - Request
     - Path
     - Kind
     - Start
     - Duration
     - Priority
     - Deadline
   * - a
     - 0
     - gap
     - 20000
     - 2000
     - 2
     - 30000
   * - b
     - 1
     - gap
     - 21000
     - 1000
     - 5
     - 40000
   * - c
     - 1
     - retune, set 2
     - 22500
     - 500
     - 1
     - 22600
   * - d
     - 0
     - gap
     - 30000
     - 1000
     - 4
     - 40000
   * - e
     - 1
     - gap
     - 30500
     - 1000
     - 4
     - 40000
   * - f
     - 1
     - gap
     - 23900
     - 300
     - 7
     - 33000
   * - g
     - 0
     - gap
     - 50000
     - 500
     - 1
     - 60000
   * - i
     - 1
     - gap
     - 54000
     - 500
     - 1
     - 60000
   * - j
     - 0
     - retune, set 2
     - 31500
     - 256
     - 3
     - 33000

The outcome of each request (granted, moved, refused or late, with its start)
comes from the reference file, so the bench carries no copy of the window
rules. Requests g and i lie beyond the compared packets. Together with request
j they fill the table, so that the windows of requests a and f are in force
while the table is full. The RF requests of g and i would fall after the run
ends.

Both retunes go to 122 x 2^22. Request j overlaps the window of request e,
which has the higher priority and whose RF request has not been sent yet, so j
is moved to 32000, the end of that window. The bench checks that the granted
start is used for everything:

* The last MOVED status of j and its RF request carry 32000, and the RF
  request arrives within the bounds that 32000 - RF_LEAD sets.
* A path 0 packet begins at 32015, the first sample at or after 32000, and
  none begins at 31503, the first sample at or after 31500.
* The samples from 31503 to 31983 match the reference, which keeps the old
  NCO word and set 0 there, and the packet from 32015 matches the reference
  with the retune at 32000.

Request c is refused, so the reference of path 1 holds no retune. The bench
checks that no RF request is sent for it and that the 64 path 1 samples from
its requested start were compared. The generator counts the reference samples
that a retune landing at its requested start would change, and stops when
there are none. The counts are noted in ``collisions_windows.hex``: 14 of the
16 samples between the requested and granted start of j (14 for its NCO word
alone and 12 for its set alone), and 63 of the 64 samples after the start of
c.

Runs beyond the sign-off's twelve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the twelve runs above. tb/runs lists twelve more,
which ``make bench`` runs with the twelve, each in the simulator with the RTL
built with one and with two FIR multipliers per rail. The bench reads the
build from the ``DFE_FIR_MULTIPLIERS`` define. Each run keeps the common
checks. Each failed on release 1.4's RTL at both builds, except capture_rate
and capture_limit, which failed only with two multipliers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked beyond the common checks
   * - capture_rate
     - path 0 at R 1, D 4, ratio 114688 with two multipliers (R 1, D 8, ratio 70000 with one), path 1 at R 3, D 2, ratio 87382, both started at a predicted sample
     - every sample from the first packet on, and the drain after the disable
   * - capture_limit
     - an enable just below the rule, then both paths at the rule's limit
     - WRITE_REFUSED, then every sample
   * - flush_burst
     - both paths at the fastest whole-sample spacing, 200 FLUSH writes a path 20 to 44 samples apart, then 100 back to back
     - each FLUSH splits the stream near its measured delay, and no sample is lost or repeated
   * - enable_toggle
     - R 5, D 2, eight PATH_ENABLE 0 and 1 pairs a path, the disable 3 to 84 samples after a packet's last sample
     - the old run's last packet within 1000 samples, the new run from sequence 0 at its own start
   * - retune_spacing
     - three retunes 128 samples apart on each path, path 1 with an output every 82 samples, then a fourth 200 later
     - every sample, the RF requests, and a packet split at each start
   * - retune_stall
     - four gaps of path 1 fill the RF request FIFO while ``out`` stalls, so a path 0 retune's request leaves 100 samples before its start, then a retune across a ``bb_rst_n``
     - both retunes applied at their starts, both RF requests sent
   * - rf_stall
     - ``out`` stalled until a path 0 gap and retune have ended with their requests in the table
     - RF_LOST with each start, no RF request, the retune still applied
   * - rf_resend
     - a long gap due during a stall, then a ``bb_rst_n``, and a retune due during a ``bb_rst_n`` that outlasts its window
     - RF_RESENT and the request for the open window, RF_LOST and no request for the ended ones
   * - cfg_reset
     - bursts of whole configuration packets, ``bb_rst_n`` for 3 to 10 cycles 5 to 150 cycles in, then four STATUS_REQUEST
     - no MALFORMED, an exact STATUS_REPORT for each request after the reset
   * - adc_reset_race
     - ``adc_rst_n`` close to the offer of a sample packet's header, after a stall is released, and after a status packet has started
     - every started packet whole, RESET_DONE, no sample packet first offered more than 40 ns after the pin, the paths working after
   * - reset_order
     - ``out`` stopped after beat 31, 32 or 33 of a sample packet while a gap's request falls due, and ``adc_rst_n`` with a request and a status waiting
     - the RF request next after the stop, and nothing of before the reset first offered after the pin
   * - reset_levels
     - ``adc_rst_n`` for 15 cycles and ``bb_rst_n`` for exactly two, with requests offered at the edges
     - port levels at every edge, no valid withdrawn, a STATUS_REPORT for every request

Planted faults of the own checks
--------------------------------

Each of the project's own checks has been seen to fail on a bad input. The
input is made from a copy of a built file, or from a copy of a source where the
check reads the sources, so the real build is never changed. The table gives
the fault, the bad input and the failure message that the check printed, cut
to its first problem where it names several.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - Utilization
     - Floorplan DEF with every row cut back 10 um at the east edge of the core, as a core drawn too narrow would be
     - ``utilization: FAIL, 58.98% is more than 1 point from 56%``
   * - SLVT share
     - Final netlist with every RVT cell swapped for its SLVT twin, as a library list that names SLVT in place of RVT would give
     - ``slvt: FAIL, SLVT is 92.14% of 93118 standard cells, over 32%``
   * - Scan trace
     - Final netlist in which the SI pin of the flop at position 300 of chain 5 is tied low, as an unstitched replacement would leave it
     - ``scan: FAIL, 2 problems: chain 5 breaks after u_path0.u_filter.u_fir.line[30][19]$_DFFE_PP_: the net reaches no scan input``
   * - Four-state reset
     - RTL in which ``out_tlast`` has no reset, on the reasoning that ``out_tvalid`` qualifies it
     - ``four-state: 23 unknown values after reset``
   * - Clock insertion and skew
     - Final SPEF with 10 kohm and 20 fF of detour wire in front of the clock pin of ``u_adc_input.adc_sample[11]``
     - ``clocks: clk_adc 587 pins skew 162.6 ps (limit 80) FAIL``
   * - Crossing report
     - Functional constraints with a multicycle path from clk_adc to clk_h whose comment names no enable
     - ``crossing report: FAIL, func.sdc:134 set_multicycle_path has no enable in its comment``
   * - Bump points
     - Committed bump points with one VDD point moved 1 um along its strap, as a hand edit would leave them
     - ``bump points: FAIL, build/faults/bumps/bumps.toml differs from build/faults/bumps/generated.toml``
   * - Feed points
     - Committed bump points without the VDD bump nearest the middle of the die, at (105.8, 105.6) um
     - ``feed points: FAIL, VDD pitch 61.11 um over 50 um``
   * - Floorplan
     - Placed DEF with ``u_path0.u_store.u_capture_ram2.u_macro`` flipped from N to FN, so that its pins face east
     - ``FAIL  macro u_path0.u_store.u_capture_ram2.u_macro orientation FN, pins west (wanted N)``
   * - Output ports
     - Final DEF with a cell input added to the net of ``out_tvalid``, as release 1.1's layout had
     - ``output ports: FAIL, 1 of 97 output nets with internal loads or no driver``
   * - Outline and pins
     - Final DEF with ``adc_data[0]`` moved one track pair (1.08 um) up the west edge
     - ``outline: FAIL, 2 differences from flow/outline_1_2.txt``
   * - Grade descriptions
     - Functional constraints whose grade 2 period is 815.000 ps, against the committed grade 2 design description
     - ``grades: FAIL, designs/lyndhurst_dfe_grade2.json not as written from design.json and build/faults/grades/func.sdc``
   * - Crossing report, clocks
     - Final DEF in which the clock pin of ``u_stream.u_rf_fifo.mem[148]`` is moved ahead of the tree onto the output of the clk_h gate, so that the routed layout would be timed with ideal clocks
     - ``crossing report: FAIL, the layout is routed, but u_stream.u_rf_fifo.mem[148]$_DFF_P_/CLK is driven by u_clock_gen.u_gate_h.u_icg (ICGx1_ASAP7_75t_R)``
   * - Spare cells, use
     - Final DEF and netlist with the input of ``spare_c00_inv0`` moved from its tie net onto ``scan_en``, which no patch file lists
     - ``spares: FAIL, 1 problem: 1 unlisted use``
   * - Spare cells, cluster
     - Final DEF and netlist without cluster ``g0000``, its 26 cells and its two tie nets
     - ``spares: FAIL, 2 problems: 1 missing cluster, 1 reach``

On release 1.4's layout (R24), ``make own-check-faults THREADS=3`` caught all
15 faults. It was not run on release 1.5's layout.

Note that the crossing report judges exceptions and unconstrained endpoints,
not slack. The planted multicycle path also leaves the clk_adc to clk_h hold
slack at -884 ps, which the report lists in its table without failing on it.

Repeating the faults
~~~~~~~~~~~~~~~~~~~~

You plant every fault and run its check with one target, from the repository
root.

.. code-block:: sh

   make own-check-faults THREADS=3

The target needs the built synthesis netlist, the floorplan, placed and final
DEF, the scan chain table and the final netlist and SPEF, and it rebuilds none
of them. Each fault gets a folder under ``build/faults`` with its input, the
log of the planting step and the log of the check. The target prints one line
for each fault with the check, the input, the message seen and ``CAUGHT`` or
``MISSED``, and it fails if any fault is missed or any input could not be made.
It takes about 23 minutes with three threads, most of it in the clock and
crossing reports. ``tests/faults/plant.py`` makes the damaged files, and its
options choose another chain, macro, rail or size of fault.

A release run of the sign-off command plants seven of the faults through
``signoff/faults.toml``. There each fault damages the built file of a copy of
the project in place, and the check must pass on a clean copy before it is run
on the damaged one. The clock and crossing faults stay in the make target
alone, because each takes four timing sessions of 8 to 10 minutes. With all
nine entries, the sign-off command's faults check alone took 21 minutes with
``-j 3``.

Known weaknesses
----------------

The mutants below pass every run of the mutation check. The draw comes from
each expression's own text, so release 1.2's RTL, which is release 1.1's,
draws release 1.1's mutants by default, while the draws of seeds 2 and 3
differ from release 1.0's wherever release 1.1 changed the code. Mutant
numbers are those of each draw's ``mutants.csv``. The bench of release 1.2
was run in these draws on release 1.2's RTL, one at a time, each with its own
output folder; the figures come from the draw's ``report.json``.

.. code-block:: sh

   signoff run signoff/lyndhurst_dfe.toml -j 4 --only mutants --seed 2 --out build/signoff_mutants_seed2
   signoff run signoff/lyndhurst_dfe.toml -j 4 --only mutants --seed 3 --out build/signoff_mutants_seed3
   signoff run signoff/lyndhurst_dfe.toml -j 4 --only mutants --out build/signoff_mutants_default

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivors
   * - default draw on release 1.2's RTL
     - 29 of 30
     - 16 of 20
     - 5, 93, 96, 102, 108
   * - default draw on release 1.5's RTL (R28 to R30)
     - 29 of 30 (1 set aside)
     - 16 of 20
     - 5, 93, 96, 101, 107
   * - draw of seed 2 on release 1.2's RTL
     - 28 of 30 (1 set aside)
     - 16 of 20 (2 others proved equivalent)
     - 7, 27, 91, 94, 97, 110
   * - draw of seed 3 on release 1.2's RTL
     - 29 of 30 (1 set aside)
     - 17 of 20 (1 other proved equivalent)
     - 12, 91, 96, 98

Each draw took 8 to 9 minutes. The draw of seed 3 was first run with the
bench before the eviction requests of the ``rates`` run and gave 29 of 30 and
16 of 20, with mutant 102 surviving as well. The other two draws gave the
same figures and survivors with that bench and with the final one. Release
1.1's default draw (2f759f6, R18) gave 28 of 30 and 16 of 20.

Releases 1.3 and 1.4 keep release 1.2's RTL and bench, so the seeded draws
were not repeated. Release 1.3's runs R22 ran the default draw at both
grades, at 0.813802 and 0.941176 ns, and each gave 29 of 30 and 16 of 20 with
the same five survivors. In release 1.4's runs R24 and R25, sign-off set
mutants 5 and 30 of the all-modules draw aside by its own rule, as changes
of a RAM's idle pins, unused reads, word order or scan mode, and drew
others, so each gave 30 of 30 and 16 of 20 with the four control survivors
93, 96, 102 and 108.

Release 1.5 changes the RTL, so its default draw differs, and the seeded
draws were not repeated on it. R28, R29 and R30 drew the same survivors, and
tb/pending gives the reason of each. Each was also built by hand in a copy of
the RTL outside the repository and run against every run of ``make bench`` at
both builds, and run in sign-off's own mutated netlist against the runs of
tb/runs, and none of those runs fails on one. Mutant 107 inverts every read
of path 0's FIR ``sequence_switch``, its own hold included, so the register
toggles on each of the 16 sequencer steps and is read at the last, as release
1.2's mutant 108 did. A hand-built variant that inverts only the read into
the pipeline flips the old set's protection on every output after a retune.
The ``coefficients`` run loaded the old set only before the switch and now
reloads it six times after it, which catches that variant at both builds
(third reload refused with COEF_REFUSED).

Three mutants that earlier benches let pass are caught by the bench of
release 1.2. Each was also built by hand in a copy of the RTL outside the
repository and run with the bench built on it, where the run named fails and
every other run passes, while the clean RTL passes all twelve:

* The enable of the window table's send gate of entry 2 inverted (release
  1.1's default draw, 2, and the default draw on release 1.2's RTL, 2, caught
  by ``bb_reset``). Entry 2's sequence number then follows the issue count,
  so its request counts as accepted about two cycles after it is sent, and a
  clk_bb reset that catches it unaccepted neither sends it again nor reports
  it lost. The ``bb_reset`` run used entries 0 and 1 alone; it now holds a
  sent, unaccepted request in each of the eight entries at one of its two
  resets. By hand: "the gap in entry 2 (path 0, tag 18, ended in the reset)
  was not reported lost within 256 samples of the reset".
* Bit 13 of path 0's retune word stuck at 0, as ``load_word[13]`` of path 0's
  front (release 1.0's draw of seed 2, 20, and the draw of seed 2 on release
  1.2's RTL, 20, caught by ``retune``). Every frequency word of the reference
  cases was a multiple of 2^22, so no run could see bits 0 to 21 of a retune
  word. The retune run's words now have those bits (section Runs). By hand,
  with bit 13 of path 0's retune word held at 0 where the window table passes
  it to the path: 55 of the 64 samples of the packet at 14575 differ.
* The window table's loser queue, row 3, written on every loss but the one
  that it should take (the first draw of seed 3 on release 1.2's RTL, 102,
  caught by ``rates``). Only one held window ever lost in the bench, so the
  queue never went past row 0. The eviction requests of the ``rates`` run
  make 35 held windows lose. By hand: the MOVED status of eviction request 2
  carries 101022 where 101122 is expected.

The survivors were read against release 1.2's RTL. Most change nothing at the
ports. The others change only a timing or an order that the interface leaves
open. Those drawn before were examined with a trace of the ports in all
twelve runs, both from a zero and from a random start, when they were first
found (R14 and R18); the draws on release 1.2's RTL draw the same changes at
the same logic, and release 1.1 left that logic as it was, except the retune
search of the window table, whose reason below was read again from release
1.2's RTL. Each survivor of the draws on release 1.2's RTL has a row in
``tb/pending``, named after its draw and number.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it passes
   * - Reset of the control unit's ``packet_error`` taken off (release 1.1 and the default draw on release 1.2's RTL, 5)
     - ``packet_error`` is read only in the execute state, which is reached only from idle, whose first accepted beat loads it from ``cfg_error``. Its reset value is never read.
   * - Reset value of ``ack_seen_before`` of the RF request FIFO inverted (release 1.1 and the default draw on release 1.2's RTL, 93)
     - ``rf_lost_pulse`` is then high during the clk_q reset and one cycle after it. The window table shares that reset, so it holds no entry in that cycle, and its issue count is loaded with the accepted count, which is also 0 after reset.
   * - ``stray`` of path 1's capture writer with its state terms stuck at 1 (release 1.1 and the default draw on release 1.2's RTL, 96)
     - A sample that no data step takes is dropped by the RTL too, as soon as the writer is idle with no packet open. The mutant only drops it a few clk_q cycles earlier, and a later sample overwrites the held one either way. No run reaches the mutated term.
   * - Reset value of path 1's capture writer bank inverted (release 1.1 and the default draw on release 1.2's RTL, 102), and of path 0's (release 1.0, 104)
     - The reader copies whichever bank the writer hands over, so starting in bank B only exchanges the two banks, which are built and addressed alike.
   * - Every read of path 0's FIR ``sequence_switch`` inverted (release 1.1 and the default draw on release 1.2's RTL, 108)
     - The register then toggles on each of the 16 sequencer steps, so after an even number of toggles it is read right at the last step, the only place that uses it. This holds for ``FIR_MULTIPLIERS`` = 1 alone, with its 16 steps.
   * - ``stray`` of the capture writer stuck at 1 (release 1.0, 95, not drawn on release 1.2's RTL)
     - A sample that is not a packet's first never waits while the writer closes a packet, so dropping it at once or after the close is the same. A close that the next packet's first sample starts ends, and takes that sample, within three clk_q cycles of it, and the timestamp word is written in the fourth. Samples are at least 8 clk_q cycles apart with one FIR multiplier per rail and 4 with two, because the FIR makes one output per 16 clk_h cycles (8 with two). A probe in a copy of the RTL found no shorter interval in any run, nor in a sweep of every R and D at the least ratio the enable rule admits with a FLUSH before every output. A close after 64 samples is always followed by the next packet's first.
   * - ``ready`` of the configuration FIFO's clk_bb flush side ignores its own request and acknowledge (release 1.0, seed 2, 6; seed 2 on release 1.2's RTL, 7)
     - The write side then takes words in the cycles after a flush in which it still acknowledges the other side, and no clear comes in those cycles. ``cfg_tready`` rises two clk_bb cycles earlier after the power-on reset, which the interface allows, and the packet offered in the first cycle after each reset is still executed.
   * - ``rf_full`` ignores ``rf_ready`` (release 1.0, seed 2, 27; seed 2 on release 1.2's RTL, 27)
     - The RF request FIFO already reports no free entry while it is not ready (``wr_free`` is 0 whenever ``wr_ready`` is low), so the term is redundant. The prover showed this in one run with seed 2 on release 1.0's RTL and ran out of time in another, and in the draw of seed 2 on release 1.2's RTL, which then counted it as a survivor.
   * - Taps 1 and 2 of the even delay line of halfband 1 shift instead of clearing (release 1.0, seed 2, 91; seed 2 on release 1.2's RTL, 91)
     - The clear lasts from the enable to the start sample, at least 256 samples with the clk_h gate open, and shifts in the cleared tap 0, so the line is empty at the start as before.
   * - The RF request scan takes the last due window instead of the earliest (release 1.0, seed 2, 94; seed 2 on release 1.2's RTL, 94), or issues the window it scans instead of the chosen one (release 1.0, seed 3, 100; seed 3 on release 1.2's RTL, 96)
     - Both change only the order of RF requests that are due in the same sweep of the table, which the interface leaves open. Each request still leaves within the RF request delay.
   * - Coefficient writes of path 0 paced every clk_h cycle (release 1.0, seed 2, 97; seed 2 on release 1.2's RTL, 97), or of path 1 every second cycle (release 1.0, seed 2, 109; seed 2 on release 1.2's RTL, 110), instead of every fourth
     - Every word was still written before the control logic took it as done, also in the load of path 1 during FIR reads in the retune run. Only the time at which ``cfg_tready`` rises after a load moves, which the interface leaves open.
   * - ``busy`` of the reader of path 1 ignores ``active`` (release 1.0, seed 3, 12; seed 3 on release 1.2's RTL, 12)
     - The flag then drops only in the clk_q cycle between taking a bank and the first word. The capture gate stays open for two clk_q cycles after its enable falls, which covers that cycle, and the flag has no other use.
   * - ``out_toggle`` of the gain of path 0 flips on the other phases (release 1.0, seed 3, 23, not drawn on release 1.2's RTL, whose gain release 1.1 changed)
     - It then flips in every clk_h cycle except the one that brings a sample. clk_q sees every second clk_h edge, so the capture still sees one change per sample, at the same clk_q edge and with the same held data.
   * - The acknowledge of the status FIFO's clk_bb flush side skips its reset (release 1.0, seed 3, 94; seed 3 on release 1.2's RTL, 91)
     - Its synchronized request input is reset and clears it one cycle later. It can differ only in the first clk_bb cycle of a ``bb_rst_n`` pulse that falls into the flush after an ``adc_rst_n`` pulse.
   * - The retune search keeps running while a retune is staged (release 1.0, seed 3, 97; seed 3 on release 1.2's RTL, 98)
     - After the staged retune has started, the stale result of the search can only name that retune, which then lies in the past and is skipped. Since release 1.1 the best retune's entry, start, word and set sit behind a clock gate that stays shut while a retune is staged, so in release 1.2's RTL the mutant keeps only the sweep and found flags running, the stale entry is still the staged retune, and the sweep that follows finds a later retune as the RTL's does.

The twelve runs reach an overdue coefficient switch (retune, collisions and
coefficients), but never a second one while the first still waits, and no RF
request of theirs waits in the table through a flush or until its window
ends. ``window_table_tb`` covers these cases (section Unit benches). The
run ``retune_sparse``, which ``make bench`` adds to the twelve, sets both
paths to R 8 and D 8, so that outputs lie 469 (path 0) and 391 (path 1)
samples apart. Path 0 has three retunes and path 1 two, 128 samples apart,
between one pair of outputs, the last of them 2 or 3 samples before the
output. That output must begin one packet and be filtered with the last set
(Lyndhurst-DFE specification, section Retunes and RF requests). Path 1 then
has two retunes 128 samples apart that reach an output each.

Gate-level runs
---------------

The sign-off command's gatesim check runs all twelve runs of the same bench
on the synthesized netlist and on the final netlist, each from three random
starts and from all ones. Every check above runs there except the clock gate
checks, and each such run prints "no clock gate model in this build, so the
clock gate checks do not run". A netlist cannot carry them, for these
reasons, as the gatesim check's own files and the design check show:

* The check does not simulate the netlist as written. It writes it out as one
  flat module with the RTL's ports, in which every cell of the kit becomes
  expressions of its Liberty function (a clock gate an ``always_latch`` and
  an ``assign``), buffers and inverters are folded away and every net is
  renamed ``n_so`` and a number. An instance name such as
  ``u_clock_gen.u_gate_h.u_icg`` survives only as a comment, so no clock gate
  and no gated clock net of the netlist has a name that the bench could give.
  Only macros and the modules of ``[sim] models`` stay instances.
* Nothing marks a netlist run. The bench is built with the same defines
  (``FUNCTIONAL``, ``UNIT_DELAY``) for the RTL, the mutants and the netlists,
  and a netlist run only adds Verilator's plusargs for the random start.
* The design check fails a bench that names anything inside ``dut`` or binds
  into the design (item ``bench/inside``), so a netlist's nets could not be
  probed even by a known name.
* The gate model's edge counts reach the bench through a package, without a
  name inside the design, but in the netlists no cell is the gate model. The
  one way to keep it there would be to list the clock gate cells under ``[sim]
  models``. The sign-off command reserves that for delay lines, oscillators
  and own cells, and it would replace the Liberty function of every kit clock
  gate of both netlists, those that synthesis infers and those that the flow
  resizes included, with the bench's model, where the gate-level runs are
  meant to take every kit cell from Liberty. It has not been done.

What stands in for them on the netlists:

* The clock gate checks run on the RTL in every run and in every mutant's
  runs, with the same model at every gate, so a gate of the RTL that opens
  where it should not, or stays shut, fails there.
* The sign-off command's rtl and equiv checks compare the final netlist
  register by register with the RTL and with the synthesized netlist, and
  take clock gates as enables. A netlist whose gate lets a register take a
  new value on a cycle where the RTL's gate holds it, or the reverse, differs
  in that register's next state. In release 1.1 the rtl check rested 1,503 of
  its 55,703 compare points on random cycles instead of a proof (2f759f6,
  R18).
* A gate that a netlist leaves open where every register behind it holds its
  value anyway changes no register and no port. Nothing but power shows it:
  the power check takes its activity from the workload run on the final
  netlist, and the README's power figure would rise.

Unit benches
------------

The benches in tb/unit drive one unit each, outside sign-off. You run all of
them with ``make unit``, which ``make ci`` also runs before the function
checks and the flow. The target hands each bench to the simulator hook
(``tools/hooks/sim.sh TOP FILE_LIST``) with the RTL of ``design.json``, the
models in tb/models and the bench's own plusargs, and keeps every file list
and log in ``build/unit``. It prints one line for each run and a count of
passed and failed benches, and it takes a few seconds.

Two benches read generated inputs. Both generators draw nothing at random
and take about a second, so the target writes their inputs again into
``build/unit`` before each run, and none of them is committed.
``tb/unit/path_front_vectors.py`` writes the vectors of ``path_front_tb``
(``+vectors=DIR``). ``tb/unit/path_filter_cases.py`` writes one folder for
each case of ``path_filter_tb`` (``+case=DIR``), and the bench is run once
for each folder.

A run passes when the simulator exits with status 0 and the bench's last
line reports a pass. Every bench ends with ``$fatal`` on a failed check or at
its watchdog, which the simulator turns into exit status 1. The target fails
in these cases:

* a bench fails and tb/pending has no row keyed by its name,
* a bench with such a row passes, so that the row must go,
* a row ends in ``_tb`` and names no bench,
* the simulator command is missing, a generator fails, or a run ends without
  a verdict within 300 s.

A bench listed in tb/pending is still run, and its failure is printed and
counted, so a known miss never shows as a pass.

``stream_io_tb`` checks each FIFO flush against the reader of its FIFO, and
looks at the flush request inside the configuration FIFO to time the first
case:

* Three whole configuration packets wait at a ``bb_rst_n`` pulse, and the
  control model pops the first header in the cycle in which the clk_q side
  first sees the flush request. That packet must arrive whole, the two others
  not at all, and a packet sent after the reset whole.
* With ``out`` stalled on an RF request, a status packet and then a second RF
  request arrive. They must leave as RF request, RF request, status packet.
* With ``out`` stalled on an RF request and a status packet waiting, a clk_q
  reset must clear the status packet, while the RF request is sent whole.

Each of the three fails on the RTL of release 1.4.

``window_table_tb`` answers the window table as the paths do. It reports the
NCO word as taken at the start and the coefficient switch after a delay that
each case sets, and reports a switch taken at or after the staged start as
taking the staged switch, as the Farrow does. Its retune cases stage two
retunes of one path 128 samples apart four times: with the first switch
taken before the second start, with the first switch overdue at the second
start, with both switches overdue before one output, and with one output
taking the overdue first switch and the staged second one together. Its RF
request cases hold a due request in the table through a flush of the RF
request FIFO, beside one that is not yet due and one whose window has ended,
and hold a due request behind a full FIFO until its window ends. The bench
has the window table's present ports, so it cannot be run against release
1.4's window table. The top-level runs retune_spacing, retune_stall, rf_stall,
rf_resend and retune_sparse fail on release 1.4's RTL.

Results
~~~~~~~

The table compares the benches of release 1.1 with the current ones, both on
the release 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Benches of release 1.1
     - Current benches
   * - ``clock_gen_tb``
     - passes
     - passes
   * - ``control_tb``
     - passes, but exits with status 0 also after ``BENCH FAIL``
     - passes
   * - ``path_front_tb``
     - passes, latency 25 clk_adc
     - passes, latency 25 clk_adc
   * - ``stream_io_tb``
     - passes
     - passes
   * - ``path_store_tb``
     - passes
     - passes
   * - ``window_table_tb``
     - fails with status 0: "RF request sent at 80044136 for start 80052228"
     - passes
   * - ``path_filter_tb``
     - cannot run, no script makes its ``+case`` folder
     - passes all three cases

On the release 1.0 RTL (commit 16b27c7), the current ``path_filter_tb``
passes its three cases. The current ``window_table_tb`` also passes there
once its ``scan_en`` connection is taken out, because that release's table
has no such port. The other benches were not run again on release 1.0.

The storage gates of release 1.1 made ``scan_en`` a port of the stream unit
and the window table, and a bench that leaves it open sees every gated row
unknown, so the benches tie it to 0. ``path_store_tb`` drove packet spacings
that were not multiples of 8 and timestamp steps with fractions that were
not multiples of 4. The Farrow never sends such values (specification,
Timestamps), and the capture unit of release 1.1 no longer stores those
bits, so the stimulus was brought into that range.

Filter cases
~~~~~~~~~~~~

The generator takes the CIC inputs from the reference model's front end on
the ADC wave of the top-level cases, with the coefficient sets of those
cases. It runs the model's Farrow on each input and applies the Farrow's
packet rules. A FLUSH, a ratio change and a coefficient set switch each take
effect at the first packet start at or after the input that carries them. The
model's FIR and gain then give the expected samples. The bench compares every
Farrow output, every gain output and every packet timestamp and spacing, and
checks the delay line for overrun and the old set's protection after a
switch. Each case keeps R x D x ratio at 8 x 2^16 or more, as one FIR
multiplier needs. Inputs are counted in CIC outputs from the start S.

.. list-table::
   :header-rows: 1

   * - Case
     - R, D
     - Ratio
     - Taps, set, gain
     - Events
     - Farrow outputs, samples, packets
   * - plain
     - 4, 2
     - 65536
     - 32, 0, 4096
     - FLUSH at input 650, load of set 7 while the path runs
     - 1600, 800, 14
   * - retune
     - 3, 2
     - 94444, then 110000 from input 700
     - 32, 1, 5000
     - switch to set 2 at S + 18000, load of set 9 while the path runs
     - 1503, 751, 13
   * - tight
     - 1, 8
     - 65536
     - 24, 5, 6000
     - FLUSH at input 1234
     - 4000, 500, 9

A copy of the retune case with one expected sample and one packet timestamp
changed fails with status 1 and both mismatches.

RF request time in the window table bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.1 failed its check that a window's RF request leaves
between ``start - RF_LEAD`` and ``start - RF_LEAD + 96``. It read the time at
+100. The bench was at fault, because it read the time one cycle after the
request was sent. The table sent within its own bound.

The interface document (section Retunes, gaps and RF windows) has the RF
request sent RF_LEAD samples before the window's start. Its section
Registers asks for MIN_LEAD greater than RF_LEAD + 256, so the interface
allows the request up to 256 samples after ``start - RF_LEAD``. The top-level
bench checks that bound (RF request delay, above).

The specification (section Clocks) puts the windows on clk_q, so the table
sees four samples a cycle. The table compares each window's start with a
register of now + RF_LEAD, finds the earliest due window in one sweep of its
eight entries, and sends it when the scan next reaches that entry in the
following sweep. For entry 0 the latest case is one cycle for the register,
seven cycles until the scan reaches entry 0 and two sweeps of eight cycles:
4 + 28 + 64 = 96 samples. That is the bench's bound.

A scratch copy of the bench that printed ``now`` at each push showed the
request pushed in the cycle with ``now`` = 80044132, which is
``start - RF_LEAD + 96`` for start 80052228, so the table sent at the bound.
The bench waited on the log of RF beats with ``@(posedge clk)``, while an
``always`` block filled that log at the same edge. The standard leaves the
order of the two open. Here the waiting process ran first, found the log
empty, and read ``now`` one edge later, at +100.

The bench now takes the time in the block that logs the push and checks that
value against the same +96 bound, and it passes. The bound stays at the
table's own latest case rather than the interface's +256, so the bench still
catches a table that sends later than its design, as the fault below shows.

Planted fault
~~~~~~~~~~~~~

A scratch copy of ``rtl/window_table.sv`` outside the repository has its
lead time register lowered by 32 samples
(``lead_time <= now + {32'b0, rf_lead} - 64'd32``), which delays the RF
request of the checked window by one sweep. A scratch copy of ``design.json``
names that file in place of the real one, and ``/tmp/unit_fault/files.f``
lists its RTL, the models and the bench. You run the bench alone with the
hook, and all benches with the target's script.

.. code-block:: sh

   tools/hooks/sim.sh window_table_tb /tmp/unit_fault/files.f
   python3 scripts/unit_benches.py --sim tools/hooks/sim.sh \
       --design /tmp/unit_fault/design.json --out /tmp/unit_fault/out

.. list-table::
   :header-rows: 1

   * - Run on the faulty table
     - Exit status
     - Message
   * - ``window_table_tb`` of release 1.1
     - 0
     - "RF request sent at 80044168 for start 80052228", then ``BENCH FAIL: 1 errors``
   * - Current ``window_table_tb``
     - 1
     - "RF request sent at 80044164 for start 80052228", then ``BENCH FAIL: 1 errors``
   * - ``scripts/unit_benches.py``
     - 1
     - ``unit: FAIL, window_table_tb fails and tb/pending does not list it``

The old bench also read this request 4 samples late. The request itself left
at ``start - RF_LEAD + 128``.

A bench that only prints a failure and then calls ``$finish`` leaves exit
status 0 in the simulator, and so does a failed assertion whose ``else``
branch only prints. ``$error`` followed by ``$finish``, ``$fatal``, ``$stop``
and a failed assertion without an ``else`` branch each give status 1. The
target's script was also seen to fail with a pending row for a bench that
passes, a row that names no bench, a missing simulator command, a time-out
of 0 s, and a scratch bench that ends with status 0 but prints no pass line.

Figures
-------

The workload run prints two figures. ``output_interval_clk_h`` is the mean
distance between consecutive outputs of the slower path, taken from its packet
timestamps and converted to clk_h cycles of two clk_adc periods.
``adc_samples_lost`` adds, over both paths, the samples between each packet's
expected first timestamp (the previous packet's plus its count times the
spacing) and its actual one. The specification's limits are 16 and 0.

Running the bench
-----------------

Build the bench with the RTL files and the bench files listed in
``design.json``, then run it from the repository root.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module lyndhurst_dfe_tb \
       -Mdir build/bench/obj -o sim RTL_FILES BENCH_FILES
   build/bench/obj/sim +test=workload +period_ns=0.941176

``make bench`` runs the twelve and the runs of tb/runs in the simulator, at
one and two FIR multipliers per rail, and compares the failures with
tb/pending. ``+cases=DIR`` reads the reference files from another folder. A missing file,
a line that is not hexadecimal or a file shorter than the run needs ends the
run with ``BENCH FAIL``. Each run has a watchdog of 25,000 to 70,000 clk_adc
cycles. With release 1.2's bench all twelve together took 3.5 s and 5.0 s
in two runs of the sign-off command's bench check (``rtl_simulation_s``), and
5.6 s of Verilator's CPU time in a build made as above, against 6.0 s with
release 1.1's bench on the same machine. This document gave about 1.9 s for
release 1.1's bench, measured another way.
