Lyndhurst-DFE specification
===========================

Lyndhurst-DFE is the receive digital front end of a dual-SIM, dual-active 5G
handset modem. It registers one 12-bit real IF sample from the ADC on every
clk_adc cycle, mixes each of the two carriers in the ADC's window down to
baseband, decimates and filters each to its network's sample rate, and sends
timestamped sample packets to the modem fabric. The block is built flat on
ASAP7 and signed off at SS (0.63 V, 100 C) at two speed grades, with clk_adc
at 1.0625 GHz and at 1.2288 GHz, on one layout (section Speed grades). Ports, registers and
packets are given in the Lyndhurst-DFE interface document. The sign-off
limits are the specification's, kept in the sign-off configuration.

Datapath
--------

Each path (path 0 for SIM 0, path 1 for SIM 1) is the chain below. Both paths
read the same registered ADC sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Rate in, per path
     - Function
   * - Input register
     - clk_adc
     - 1 per cycle
     - registers ``adc_data`` at the west edge
   * - NCO and mixer
     - clk_adc
     - 1 per cycle
     - 32-bit phase accumulator, quarter-wave sine table, real times complex
   * - Halfband 1
     - clk_h
     - 2 per cycle
     - 11-tap halfband, decimate by 2
   * - Halfband 2
     - clk_q
     - 2 per cycle
     - 19-tap halfband, decimate by 2
   * - CIC
     - clk_q
     - 1 per cycle
     - 5 stages, decimate by R = 1 to 8
   * - Farrow
     - clk_q
     - 1 per R cycles
     - transposed quadratic Farrow, decimate by r in [1, 2)
   * - FIR
     - clk_h
     - D per 16 cycles at most, on average
     - symmetric 32 taps, decimate by D = 2, 4 or 8, time-shared
   * - Gain
     - clk_h
     - 1 per 16 cycles
     - linear gain
   * - Capture
     - clk_q
     - 1 per 8 cycles at most (1 per 4 with two multipliers)
     - writes packets into the ping-pong banks
   * - Readback
     - clk_q to clk_bb
     -
     - copies finished packets through the two-clock FIFO

The total decimation is 4 x R x r x D. The FIR computes 16 multiply-accumulates
per rail for every output, so it makes one output per 16 clk_h cycles with one
multiplier per rail (8 with two). A path can therefore run only with
R x r x D >= 8 (>= 4 with two multipliers). The fastest output rate is
1062.5 / 32 = 33.2 MS/s per path and the slowest 1062.5 / 512 = 2.1 MS/s at
grade 1, and 1228.8 / 32 = 38.4 MS/s and 2.4 MS/s at grade 2.

Arithmetic
~~~~~~~~~~

Samples between stages are 16-bit two's complement I and Q. In the formulas
below, ``rnd(v, k)`` is ``(v + 2^(k-1)) >> k`` with an arithmetic shift (and
``v`` itself for k = 0), and ``sat(v)`` limits v to [-32768, 32767]. Every
stage output is ``sat(rnd(...))``. Indexes count the samples a stage has
received since its path started, from 0, and a sample with a negative index
is 0.

NCO and mixer
   The phase of ADC sample n of the path is ``p(n) = p(n-1) + f(n)`` modulo
   2^32, with ``p(0) = 0`` at the path's first sample, where ``f(n)`` is the
   frequency word in force for sample n. The table address is
   ``a = p >> 22``. With ``s(i) = round(32767 x sin(2 pi (i + 0.5) / 1024))``
   for i = 0 to 255, ``sin(a)`` is ``s(i)``, ``s(255 - i)``, ``-s(i)`` and
   ``-s(255 - i)`` for the quadrants ``a >> 8`` = 0, 1, 2 and 3, with
   ``i = a mod 256``, and ``cos(a) = sin((a + 256) mod 1024)``. The outputs are
   ``I = sat(rnd(x x cos(a), 11))`` and ``Q = sat(rnd(-x x sin(a), 11))``,
   where x is the 12-bit ADC sample.

Halfband 1
   ``y(m) = sat(rnd(sum h1(i) x(2m + 1 - i), 16))`` over i = 0 to 10, with
   h1 = 153, 0, -2890, 0, 19121, 32768, 19121, 0, -2890, 0, 153.

Halfband 2
   The same with 19 taps, h2 = 34, 0, -412, 0, 1674, 0, -5091, 0, 20179,
   32768, 20179, 0, -5091, 0, 1674, 0, -412, 0, 34.

CIC
   Five integrators ``I1(n) = I1(n-1) + u(n)`` to ``I5`` run at the input
   rate, modulo 2^32. ``v(k) = I5(kR + R - 1)``. Five combs
   ``C1(k) = v(k) - v(k-1)`` to ``C5`` run at the output rate, and
   ``y(k) = sat(rnd(C5(k), g(R)))`` with g = 0, 5, 8, 10, 12, 13, 15, 15 for
   R = 1 to 8. R = 1 passes samples through unchanged.

Farrow
   The Farrow works on the output grid. Its state is a distance ``mu``
   (16 fraction bits, 0 at start) from the current input to the next output,
   three accumulators A, B and C (0 at start), and the step
   ``delta = floor(2^32 / ratio)``, where ratio is the FARROW_RATIO value in
   force. For each input v:

   1. ``m2 = (mu x mu) >> 16``
   2. ``A += v x (m2 >> 1)``, ``B += v x (32768 + mu - m2)``,
      ``C += v x (32768 - mu + (m2 >> 1))``
   3. ``t = mu - delta``. If t >= 0, ``mu = t``. Otherwise the output
      ``z = sat(rnd(rnd(A, 16) x delta, 16))`` is produced, A takes B, B takes
      C, C is cleared, and ``mu = t + 65536``.

   The weights are the quadratic B-spline at the input's distance from the
   next three outputs, so every output is a weighted sum of the inputs within
   three output periods before it. The mean gain is one for every ratio.
   Single outputs ripple by about 2% at fractional ratios, because the spline
   is sampled at a spacing that is not a whole number of output periods.

FIR
   ``y(q) = sat(rnd(sum c(i) (z(qD + D - 1 - i) + z(qD + D - 32 + i)), 15))``
   over i = 0 to 15, where c is the coefficient set in force for output q.

Gain
   ``g(q) = sat(rnd(y(q) x G, 12))`` with G the GAIN value in force.

Timestamps
~~~~~~~~~~

The nominal instant of CIC output k of a path that started at ADC sample S is
``T(k) = S + 4R(k + 1) - 1``, the index of the last ADC sample that enters it.
A Farrow output produced on input k lies ``mu`` output periods after it, where
mu is the distance before step 3, so its instant in units of 2^-16 samples
is ``T(k) x 2^16 + ((mu x ratio) >> 16) x 4R``. FIR output q takes the
instant of Farrow output qD. A packet's timestamp is the instant of its first
output, and the later outputs' timestamps follow from it and the spacing (see
the interface document, section Output packets), which erasure uses. Only the
retune split compares the instant itself with the start. Because the shift
truncates, the two differ by less than 4R x 2^-16 samples. Filter group delays
are not subtracted: they are fixed for a configuration and you can correct for
them.

Packets
~~~~~~~

A path produces packets of up to 64 samples. A new packet starts with the
first sample after 64, with the first sample whose instant is at or after a
retune's start, and with the first sample after a FLUSH write. A FARROW_RATIO write waits for the
next packet start and then applies to all the packet's samples, so every
packet has one spacing. The Farrow decides packet starts, because it is the
first stage that knows each sample's timestamp, and marks the Farrow output
qD that begins output q.

Path start and stop
~~~~~~~~~~~~~~~~~~~

A path that is enabled starts at ADC sample S, the first multiple of 1024 that
is at least 256 samples after the enable reaches the control logic. Its NCO
takes S with phase 0, every filter starts empty, and every decimation counts
from the first sample the stage receives. Because S is a multiple of 1024, an
ADC signal with a period of 1024 samples gives the same output whenever the
path starts.

Disabling a path stops its NCO and filters at once. The capture unit closes
the packet it is filling, discards the packet starts whose samples will not
come, and only then takes samples again. This holds when PATH_ENABLE 0 and 1
are written back to back, because the close takes a few clk_q cycles and the
new run's first sample comes at least 256 samples later. The capture and
readback clock stays on until every finished packet has been sent. The next
enable starts afresh with the settings then written.

Capture and readback
~~~~~~~~~~~~~~~~~~~~

Each path has two banks, A (capture RAMs 0 and 1) and B (RAMs 2 and 3), of
512 words. A bank holds 15 packet slots of 34 words: the header, the
timestamp and 32 data words, laid out as the packet is sent. The writer
writes a slot's timestamp when the packet opens, fills its data words as
samples arrive and writes the header when the packet closes. After each packet, the writer hands its bank to the reader
if the reader is idle and goes on in the other bank. Otherwise it goes on in
the same bank and hands it over when the bank is full. A retune or flush
therefore only closes a packet and never waits for a bank. When both banks are
held, the packets that start are dropped whole, counted, and still take a
sequence number.

The writer checks every sample against the eight RF windows, one window per
clk_q cycle with one FIR multiplier per rail and two with two, so each check
ends before the next sample can arrive. A close writes the last odd sample,
then the header, and the next packet's open is followed by its timestamp word,
so a packet boundary takes four clk_q cycles, no more than the shortest
interval between samples. The Farrow's packet timestamps and spacings wait in
a queue from the packet start until the packet's first sample reaches the
writer. The queue has 4 entries with one multiplier and 8 with two. An entry
waits at most 24 clk_q cycles (17 with two multipliers), and at most 3 entries
(5 with two) were found in use with a packet start on every output, for every
R and D at the least ratio that the enable rule admits.

The reader copies each packet of its bank into the path's readback FIFO, one
word per clk_q cycle, and counts the packet as published after its last word.
The FIFO is one 64 x 64 two-clock register file with a Gray-coded word
pointer and a separate Gray-coded count of published packets, so the clk_bb
side only starts a packet that is whole. The transmitter removes a packet's
words from the FIFO only as they are accepted on ``out``.

Retunes and RF requests
~~~~~~~~~~~~~~~~~~~~~~~

The window table runs on clk_q, and its scan visits one of the eight entries
a cycle, so one sweep takes 32 samples. A window is due once its start is at
most RF_LEAD samples ahead. The table pushes the RF request of a due window
into the four-entry RF request FIFO when the FIFO has room, the earliest start
first. A request that is still waiting in the table when its window ends is
not pushed. The table reports it as RF_LOST and then treats it as accepted,
so the window retires as usual.

Each path has one retune stage, which holds the start, NCO word and
coefficient set of one retune. The scan stages a retune when the path's stage
is free and the retune's start lies 32 to 159 samples ahead. Because retunes
of one path start at least 128 samples apart, that range holds one retune at
most, so the stage needs no search. Every window that close is committed,
because RF_LEAD is at least 512, so staging does not wait for the RF request.
The front changes the NCO word at the start sample. The Farrow takes the
coefficient switch at the first output whose instant is at or after the
start, and that output begins a new packet.

Each Farrow input arrives 25 samples after its instant, and an output lies
less than 4R samples after the input that produces it, so the Farrow decides
an output between 6 samples before and 25 samples after its instant. A
switch that still waits 32 samples after its start is overdue, because every
output before the start has been decided by then. The table then hands it to
the Farrow as an overdue switch with its own set, which the next output
takes, and frees the stage. The next retune of the path is therefore staged
at least 57 samples before its start. When a second switch of the path
becomes overdue while the first still waits, no output lies between the two
starts, and the second replaces the first.

While an overdue switch waits, the Farrow still compares each output with
the start of the staged switch. An output at or after that start takes the
staged set and clears both switches, and an earlier output takes the overdue
set. Either way the output begins one packet. When two or more retune
starts of a path fall between two of its outputs, the later output is
therefore filtered with the last retune's set, and the earlier sets filter no
output. The NCO word changes at each start in every case.

At the end of a flush of the RF request FIFO, which follows every
``bb_rst_n``, the table marks each placed window whose request has not been
accepted as lost. The next sweep sends the request of a lost window that is
due and has not ended again with RF_RESENT, reports a lost window that has
ended as RF_LOST, and clears the mark of a window that is not yet due. A
request that falls due within that sweep therefore also carries RF_RESENT.
Note that a request that is already in the FIFO when its window ends is still
sent once ``out`` accepts it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, grade 1 (ns)
     - Period, grade 2 (ns)
     - Setup uncertainty (ps)
     - Units
   * - clk_adc
     - port ``clk_adc``, west
     - 0.941176
     - 0.813802
     - 30
     - input register, NCO, mixer, halfband 1 input pack, divider counter
   * - clk_h
     - clock gate on clk_adc, open 1 cycle in 2
     - 1.882352
     - 1.627604
     - 55
     - halfband 1, FIR, coefficient RAM, gain
   * - clk_q
     - clock gate on clk_adc, open 1 cycle in 4
     - 3.764704
     - 3.255208
     - 110
     - halfband 2, CIC, Farrow, capture, readback writer, control, timebase, windows
   * - clk_bb
     - port ``clk_bb``, east
     - 2.0
     - 2.0
     - 60
     - receiver, transmitter, clk_bb side of every FIFO

Hold uncertainty is 10 ps on every clock. The dividers are integrated clock
gates driven by a 2-bit counter on clk_adc, so every clk_q edge is also a clk_h
and a clk_adc edge, and the three trees start at matching cells under one root.
Every path among clk_adc, clk_h and clk_q is timed with its default
relationship: one clk_adc period for a path that touches clk_adc and one clk_h
period between clk_h and clk_q. Data between clk_h and clk_q pass with a toggle
and held data, so each word is stable for several cycles of the capturing
clock, but they are still timed at the default relationship.

The flow repairs hold at the clock tree with a margin of 10 ps, and again
after global routing with a margin of 13 ps, as its last repair before
detailed routing. The routing margin is the 6.7 ps that FF endpoints lost at
most from the global-route estimate to extraction in run R13, at the macros'
data inputs, and 6 ps for the hold that timing in the modem top takes from a
block's inner paths. The macros need 50 ps of hold at their data inputs, and
a capture macro of path 1 is clocked 44 ps after the registers that feed it
at FF, so its data inputs hold the thinnest margin.

clk_bb is asynchronous to the other three. Only the five FIFOs
(configuration, status, RF request and the two readback FIFOs), the
synchronizer of the control unit's ready flag and the reset synchronizers
cross it.

Each path has five clock gates: one on clk_adc (NCO and mixer), one on clk_h
(halfband 1, FIR, gain), one on clk_q (halfband 2, CIC, Farrow), one on clk_q
for capture and readback, and one on clk_h for the coefficient RAM. A gate is
open while its path runs, while its domain is in reset, and for the capture
gate also while packets remain to be sent or a clk_bb reset is being taken by
the FIFO. The coefficient gate also opens while a load is pending for its path.

In the shift mode, ``test_mode`` is 1 and drives the test enable of both
divider gates, so clk_h and clk_q equal clk_adc. ``scan_en`` drives the test
enable of the path gates.

Storage that is written a row at a time has a clock gate for each row, so
its flip-flops need no hold multiplexer and take no clock edge between
writes. The gate is opened by the row's write strobe in the writing clock's
domain, and ``scan_en`` drives its test enable.

.. list-table::
   :header-rows: 1

   * - Storage
     - Clock
     - Gates
     - Bits a gate
   * - Configuration FIFO rows
     - clk_bb
     - 16
     - 34
   * - Status FIFO rows
     - clk_q
     - 4
     - 128
   * - RF request FIFO rows
     - clk_q
     - 4
     - 192
   * - FIR delay line entries, each path
     - clk_h
     - 36
     - 32
   * - Window table entries: admission, placement and sequence writes
     - clk_q
     - 3 for each of the 8 entries
     - 178, 128 and 8

The FIR's sequencer and flag slots, the gain stage, the capture timestamp
and the window table's candidate, retune stage and status registers are gated
the same way. A gated group with a synchronous reset has its gate open during
that reset, like the path gates. Synthesis infers gates for the other
enabled register sets of 32 bits or more. A latch array would cost one cell
a bit, but latches cannot be scanned, so the storage stays in scan
flip-flops.

Speed grades
------------

The block runs at two speed grades, which differ only in the clk_adc
frequency. Grade 1 runs from an ADC clocked at 1062.5 MHz. Grade 2 runs from
one clocked at 1228.8 MHz (40 x 30.72 MHz, the usual NR sampling rate). One
layout serves both: it is built at grade 2 and signed off at both grades
unchanged, so a part that meets grade 2 meets grade 1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade 1
     - Grade 2
     - Period at grade 2 (ns)
   * - clk_adc
     - 1062.5 MHz
     - 1228.8 MHz
     - 0.813802
   * - clk_h
     - 531.25 MHz
     - 614.4 MHz
     - 1.627604
   * - clk_q
     - 265.625 MHz
     - 307.2 MHz
     - 3.255208
   * - clk_bb
     - 500 MHz
     - 500 MHz
     - 2.0
   * - scan shift
     - 100 MHz
     - 100 MHz
     - 10.0

Every other limit holds at both grades in absolute terms:

* setup uncertainty of 30, 55, 110 and 60 ps on clk_adc, clk_h, clk_q and
  clk_bb, and 10 ps of hold uncertainty on each
* the ADC input delay of 0.38 ns and the 1.0 ns budgets of the configuration
  and output streams
* clock insertion of at most 350 ps on clk_adc and clk_bb and 420 ps through
  the dividers, and skew of at most 80 ps within each domain and at the
  crossing pairs
* SLVT in at most 32% of the cells, and signals on M1 to M7
* static IR drop of at most 3% on each rail, with the same macro power
* ADC pin to Farrow input latency within 12 clk_q cycles (39.1 ns at grade 2)
* the sustained output rate and no lost ADC sample in the workload run

The function is the same at both grades. The ports give the same samples,
packets, timestamps, erasure flags and status, and the clk_adc side behaves
the same cycle for cycle. clk_bb stays at 500 MHz, so the clk_adc to clk_bb
ratio moves from 2.125 at grade 1 to 2.458 at grade 2, and the cycles at
which the east streams move against clk_adc differ between the grades.

The power budget is one energy per ADC sample: at most 49.8 mW at grade 1,
and 49.8 x 1228.8 / 1062.5 = 57.6 mW at grade 2, both on the one layout.
Nearly all of the block's power (the macros, the registers, the clock trees
and the logic) scales with the related clocks, and only leakage and the
clk_bb side do not. Each grade's figure takes its activity from the workload
run at that grade's clk_adc period.

The functional constraints take the grade from the variable ``GRADE`` (1 or
2), which the build sets to 2 and each grade's sign-off configuration sets
to its own grade.

Resets
------

``adc_rst_n`` and ``bb_rst_n`` are active low and asynchronous at the pin.
Each passes a two-flop synchronizer in its own domain, and every flip-flop
uses its domain's reset synchronously. ``adc_rst_n`` also passes a three-flop
synchronizer on clk_bb, which holds the receiver's ready flop low. Both clocks
keep running during reset.

``adc_rst_n``
   When the synchronized reset asserts, the dividers keep dividing for 12
   clk_adc cycles, so that the clk_h and clk_q resets, which are ordinary
   registers of those clocks, reach every flip-flop and macro enable at the
   divided rate. Only then is the counter held at 0 and both divider gates
   opened. Every clocked flip-flop then takes its reset value at the clk_adc
   rate with constant inputs, and every macro enable is held off. On release,
   the counter starts from 0, and the clk_h and clk_q resets are released on
   the first clk_q edge after that, which is the edge of ADC sample 0 of the
   timebase.

``bb_rst_n``
   Resets the receiver, the transmitter and the clk_bb side of each FIFO.

Each reset is also carried to the other side by the flush handshake of every
FIFO, which passes its own two-flop synchronizers. The side that answers a
flush waits while its reader is inside a packet, counted from the cycle in
which the reader takes the packet's first entry. For the configuration FIFO
that is the control's pop of the header. For the status, RF request and
readback FIFOs it is the transmitter's choice of the packet, and the entry is
held until the packet's last beat is accepted on ``out``. The packet under way
is finished whole, and the packets behind it are cleared.

The transmitter chooses a packet only after the last beat of the previous one
has been accepted. It takes the highest of the packets ready in that cycle, in
the order RF request, status packet, sample packet, and writes the first beat
in the same cycle, so that beat is offered on ``out`` two clk_bb cycles later
whatever ``out_tready`` does. Packets therefore leave with three idle clk_bb
cycles between them. A packet that waits behind a stalled one has not been
chosen, so an ``adc_rst_n`` clears it, and an RF request that falls due during
the stall goes ahead of a sample packet that waited. The transmitter chooses
nothing while the clk_bb copy of ``adc_rst_n`` is asserted, so a packet
chosen after the pin falls is one of the up to three clk_bb cycles that the
synchronizer takes. The clk_q reset raises the FIFOs' flush requests at the
clk_q edge at which it lowers the control unit's ready flag, so they reach the
clk_bb side before that copy is released, by the margin derived below.

A synchronized reset asserts up to three clk_bb edges after its pin falls,
which can be after a minimum pulse has ended, so the pins close the stream
ports themselves.

.. list-table:: Stream ports in reset
   :header-rows: 1

   * - Port
     - Driven by
   * - ``cfg_tready``
     - the receiver's ready flop, ``adc_rst_n``, ``bb_rst_n`` and the inverted clk_bb reset
   * - ``out_tvalid``
     - the transmitter's valid flop, ``bb_rst_n`` and the inverted clk_bb reset

The receiver registers its handshake from the gated ``cfg_tready`` and the
transmitter from the gated ``out_tvalid``, so the block counts exactly the
beats that the fabric sees. ``bb_rst_n`` also clears the ready and valid flops
at the next clk_bb edge, so they are low when a two-cycle pulse ends before
the clk_bb reset asserts, and the clk_bb reset keeps the ports closed until
it ends. A handshake flop can resolve either way at an edge where a pin falls,
as the fabric's own flop can.

After ``adc_rst_n``, ``cfg_tready`` rises only once the control unit is out of
reset. The three-flop synchronizer clears the ready flop at most four clk_bb
edges (8 ns) after the pin falls, within the minimum pulse of 14 clk_adc
cycles (11.4 ns at grade 2). The control unit's ready flag falls at most 11
clk_adc cycles after the pin: two of synchronizer, one to set the divided
reset, and two clk_q edges at the divided rate. Its own synchronizer shows it
on clk_bb at most two clk_bb edges later. The three-flop synchronizer releases
at least two clk_bb edges after the pin rises, so at least 14 clk_adc cycles
and two clk_bb edges after the pin fell. The ready flag has been seen low by
then, with a margin of three clk_adc cycles, and the ready flop waits for it to
rise again.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Other side
   * - ``adc_rst_n``
     - The transmitter is not reset. It finishes the packet it is sending, whose words are all in the readback FIFO. The clk_bb side of each readback FIFO is cleared only after that packet's last beat, and the clk_q side stays in reset until the clk_bb side has cleared. A clk_bb counter, cleared only by ``bb_rst_n``, counts the published packets that were lost, and the RESET_DONE status packet reports it. The receiver keeps its framing, holds ``cfg_tready`` low and discards the rest of a packet that the reset cut. The configuration, status and RF request FIFOs are cleared on both sides.
   * - ``bb_rst_n``
     - The clk_q side keeps sampling, and packets that cannot be published are dropped and counted. The control executes the configuration packet whose header it has popped, and the whole packets behind it in the configuration FIFO are discarded without a status packet. The capture gates open while the clk_bb reset is taken, so that an idle path's FIFO is cleared too. The window table keeps its windows, and every RF request that was not accepted is sent again or reported.

Latency
-------

Samples move from the ``adc_data`` pin to the Farrow input with a fixed
latency, which the design keeps under 12 clk_q cycles (48 clk_adc cycles) at
both grades.
Timestamps do not depend on it, because the Farrow counts its inputs from the
path start.

The window table runs on clk_q and takes one request at a time. A request's
last beat reaches the table 10 clk_q cycles (40 samples) later, through the
configuration FIFO's synchronizer and the control logic, and the table
judges LATE and TABLE_FULL in that cycle. Placing a request costs at most 83
cycles: at most 7 moves of 9 cycles (a CHECK for each slot up to the window
it loses to, then MOVE), because the candidate's start only increases and it
passes no window twice, and then 8 CHECK cycles and PLACE. A held window
loses only to a candidate that strictly outranks it, and a window whose RF
request is due never loses, so the held window ranked k-th below the request
loses at most 2^(k-1) times, at most 127 times in all. Each loss costs a LOAD
and a further pass of at most 73 cycles. REPORT posts at most 8 statuses in
16 cycles and waits a few more where the 4-entry status FIFO fills, since out
takes a status packet every 6 clk_bb cycles. That gives 9,488 cycles and
some margin: a request is decided, with its last status handed to the
status path, at most 9,600 clk_q cycles (38,400 samples) after its last beat,
and a request queued behind it waits that long before it is judged. The
cascades that the testbench's runs make end within a few hundred samples.

Floorplan
---------

The core is sized from the synthesized netlist so that standard cells and
macros fill 56% of it, in a rectangle of 3:2, wider than tall. Each
flip-flop counts at the size of the scan flip-flop that replaces it in the
floorplan stage, because the swap adds about 7 points of utilization and
placement starts from the scan netlist. With the cell area A_c and the macro
area A_m, the core width and height are

.. code-block:: text

   W = sqrt(1.5 x (A_c + A_m) / 0.56)
   H = (A_c + A_m) / (0.56 x W)

For the netlist of release 1.1 (commit 8f3d582, 71,777 cells),
A_c = 12,904.3 um2 and A_m = 6,808.4 um2, so
W = sqrt(1.5 x 19,712.7 / 0.56) = 229.79 um and H = 153.2 um. Snapped to the
0.054 um site and the 0.27 um row, the core is 229.770 x 153.090 um at 56.0%.
A margin of 2.16 um on every side gives a die of 234.090 x 157.410 um
(36,848 um2). With the taps, the utilization check reads 56.5% at the
floorplan stage. Release 1.0 (commit 21bae5e, 81,291 cells, A_c =
13,872.2 um2) had a core of 235.386 x 156.870 um and a die of
239.706 x 161.190 um (38,638 um2).

The top integrates the block at release 1.1's outline and pin positions, so a
later release keeps both exactly. Release 1.2 changed only metal on release
1.1's layout. Release 1.3 is a new layout, and its floorplan takes the die and
every pin's layer, shape and place from release 1.2's final DEF instead of
sizing the die from the netlist. Its netlist is 74 um2 larger, so the core
stands at 56.3% at the floorplan stage.

Macros
~~~~~~

The twelve macros stand in two rows, path 0 along the north edge and path 1
along the south edge as its mirror image (orientation MX) about the core's
horizontal center line. From west to east, each row holds the coefficient
RAM, capture RAMs 0 to 3 and the readback FIFO.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per path
     - Clock
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - coefficient RAM
     - clk_h, coefficient gate
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - capture RAMs 0 to 3
     - clk_q, capture gate
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - readback FIFO
     - clk_q write, clk_bb read

Every macro has its pins on its west edge on M4 and blocks M1 to M4, so each
one is preceded by a channel on its west side for its pin wiring and hold
buffers. A row ends at the core's east edge and begins about 56 um from the
core's west edge, and the six channels share what the 91.96 um of macros
leave: (235.39 - 56 - 91.96) / 6 = 14.57 um each, against a minimum of
8 um. The band between the capture RAMs of the two rows is
156.87 - 2 x 42.0 = 72.87 um tall. A halo of 1.08 um around every macro is
kept free of cell rows.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West, middle half
     - ``clk_adc`` at the center, ``adc_rst_n``, ``adc_data``
     - M4
   * - East, middle half
     - ``clk_bb`` at the center, ``bb_rst_n``, ``cfg_*``, ``out_*``
     - M4
   * - South, west of path 1's macro row
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

The north edge has no port.

Every data port has a buffer of its own next to the pin. An output's pin net
carries that buffer and the pin alone, and any gate inside the block that
reads the output takes it from the buffer's input. A top loads an output
with up to the Liberty view's largest capacitance, and a gate on the pin net
would pass the slow edge of that load to its own fan-out. The final stage
moved every such input in release 1.2 (``cfg_tready``, ``out_tvalid`` and
``out_tlast``, five pins). From release 1.3 on, the clock tree stage moves
them as it buffers the ports, four in release 1.3's netlist, and an own check
fails on a final DEF with any such input.

Clock head and datapath
~~~~~~~~~~~~~~~~~~~~~~~

The clock head stands at the middle of the west edge, behind the ``clk_adc``
pin. It holds the root buffer, the divider counter, both divider gates and the
ten path gates, so that the trees of clk_adc, clk_h and clk_q start from
matching gates under one root. The clk_bb tree starts at its pin in the middle
of the east edge.

The tree builder balances the trees behind the head against each other, so
it pads the shallow ones (the root's own registers, the clk_adc path gates,
the coefficient gates) with runs of its large tree cell, one or two loads a
stage within a few microns. Once the head is balanced, each such run above a
head is rebuilt stage by stage with BUFx4, whose delay ratio between SS and
FF is near that of BUFx12f, until each load is back within 10 ps of its
arrival at both corners. Release 1.0 had seven BUFx12 and BUFx12f stages
from the root to the clk_adc gate of path 1, and release 1.1 has five (run
R18), all but the root buffer BUFx4.

The datapath follows the data flow from west to east. The input register lies
behind the ``adc_data`` pins, and west of the macro rows, over the full
height, run the NCO and mixer, halfband 1, halfband 2 and the CIC, path 0 in
the north half and path 1 in the south half. Each path's Farrow, FIR, gain and
capture logic lie along its own macro row, the FIR next to its coefficient RAM
at the row's west end. Control, the window table and the clk_bb logic are at
the east end, next to the stream pins. The flow fixes only the macros and the
pins, and timing-driven global placement arranges the cells from their
connections, with no region or fence.

Signals are routed on M2 to M7 and clocks on M4 to M7. Tap cells are placed
every 25 um.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps over the core and the macros
     - 0.12
     - 2.16
   * - M6
     - straps over the core and the macros
     - 0.288
     - 4.32
   * - M7
     - straps from M6 up to the mesh
     - 0.544
     - 12.5
   * - M8, M9
     - mesh over the whole die, no signals
     - 1.6
     - 10.0

The pitch is that of each VDD and VSS pair. The macros' M4 supply pins connect
to the M5 straps that cross them. The block is fed on the M9 mesh under the
modem's bumps, which are 50 um apart on each rail, with the VSS bumps offset
by 25 um in both directions from the VDD bumps. Each bump is taken as a 16 um
pad that feeds every M9 strap of its rail under it, at points 2 um apart
along the strap. The points are generated from the floorplan's grid into the
sign-off configuration.

M8 and M9 carry no signal, so their pitch is set by the drop alone. A bump's
current spreads into the mesh through the mesh's sheet resistance, which at a
pitch of 25 um (6.3 ohm a square for each rail) gave most of the drop.

The static drop limit is 3% of the supply on each rail (21 mV of the typical 0.7 V), from the
feed points to every cell and macro pin. The feed points are the bumps
themselves, so no grid of the modem top lies between them and the block, and
the block is built flat, so the whole limit belongs to its own grid. The
analysis takes 2.0 mW for each
``fakeram_256x64`` and 1.5 mW for each other macro, 22 mW for the twelve, and
the activity of the testbench's workload run for the logic.

In the runs R28 of release 1.5 the workload draws 50.9 mW at grade 2 and 47.7 mW
at grade 1, of which sign-off puts 37.3 and 35.8 mW in the macros. The worst static drop
at grade 2 is 9.7 mV (1.39%) on VDD and 11.4 mV (1.62%) on VSS, and at grade 1 9.4 mV
(1.35%) and 11.0 mV (1.58%), all at path 1's readback FIFO macro on the east edge.
Release 1.3 (run R22) drew 51.5 and 48.1 mW, release 1.2 (run R19) 47.7 mW at grade 1,
and release 1.0 (run R15) 51.4 mW.

Test
----

The block has full scan. Synthesis maps every register to DFFHQN, whose scan
twin is the ASAP7 scan flip-flop SDFH (QN output only), and the floorplan stage
replaces each one with its twin and connects the scan enable to ``scan_en``. The macros are not scanned. Their wrappers hold the
chip, read and write enables off while ``scan_en`` is 1, so shift never
reads or writes a macro.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flip-flops
   * - 0 to 26
     - ``scan_in[26:0]``, ``scan_out[26:0]``
     - clk_adc, which also clocks every clk_h and clk_q flip-flop in test
     - all but those of clk_bb
   * - 27 to 29
     - ``scan_in[29:27]``, ``scan_out[29:27]``
     - clk_bb
     - those of clk_bb

Chains are stitched after global placement. Each group's flip-flops are
ordered along a serpentine of vertical strips 12 um wide and cut into chains
whose lengths differ by at most one, so every chain covers one compact stretch
of the die. No chain is longer than 650 flip-flops, and no chain ends on the
first stage of a synchronizer. Because SDFH has only a QN output, every stage
inverts. The stitch writes each chain's order and inversions for the scan
shift simulation.

A scan input has no logic in front of it, so a stage whose clock arrives
later than its predecessor's needs hold buffers in shift, and flip-flops
behind different gates often differ by tens of picoseconds. Once the clock
tree stands, the clock tree stage therefore reorders each chain, keeping its
flip-flops, ends and length and moving no flip-flop more than 32 places.
Each next stage is chosen by its estimated shift hold slack at FF (the
predecessor's early arrival against its own late arrival, with the common
path's credit) and, at half weight per micron, by its distance. The stage
writes the chain file again, and the checks of routed netlists read that
one.

Shift runs at 100 MHz on clk_adc and clk_bb with ``test_mode`` and
``scan_en`` at 1, so the divider and path gates are open (section Clocks).
``scan_en`` also drives the test enable of every storage gate of the RTL and
of every clock gate that synthesis infers, so every flip-flop is clocked in
shift. Each ``scan_out`` bit is the chain's end ANDed
with ``test_mode``, so it is held low in functional mode.

The plan had 24 chains for an estimate of 14,500 flip-flops. The first
placement of the full RTL has 17,127 flip-flops on clk_adc and 1,473 on
clk_bb, which 24 chains would cut into 779 and 737, over the 650 limit. The
chain count and the port width were therefore raised to 27 chains on clk_adc
and 3 on clk_bb, at most 635 and 491 long.

Spare cells
-----------

Release 1.4 is a new layout of the unchanged RTL that carries spare cells
among the logic. A later functional change can then be made by rewiring
spares in the routing layers alone, while the cells, fill and pins stay as
they are (a metal-only change). The layouts of release 1.3 and earlier have
no spares.

The spares are sized for a change of up to about 30 gates and 4 flip-flops
within one unit. They stand in clusters, and every standard-cell row site
must have a cluster within 15 um, so that such a change finds its cells next
to the logic it changes. The distance is the Euclidean distance from the
center of the site to the center of the bounding box of the cluster's placed
cells. A cluster holds 22 logic cells and 2 flip-flops, and a change of that
size draws on a few neighboring clusters.

Cluster plan
~~~~~~~~~~~~

``scripts/spare_plan.py`` plans the clusters from the floorplan DEF and the
flow settings, and writes each cluster's name, kind and target in um to
``build/flow/spare_plan.tsv``. The core is the bounding box of the rows,
(2.16, 2.16) to (231.93, 155.25) um, and each macro's box grown by the
1.08 um halo is blocked. The plan has three kinds of cluster.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Placed
   * - Grid
     - ``g``, then the column and row of the square, two digits each
       (``g0305``)
     - one in each 20 x 20 um square whose free part is at least half of its
       part in the core, at the centroid of the free part
   * - Channel
     - ``c``, then the macro row and the channel (``c12``)
     - one at the center of each channel between two neighboring macros of a
       row
   * - Reach
     - ``r``, then a count of two digits (``r04``)
     - one on the row site whose nearest cluster target is farthest, added
       while any site is more than 14.2 um from every target

The squares are counted from the core's lower-left corner, and the last
column and row are cut at the core's edge, 9.77 um wide and 13.09 um tall. A
square's free part is its part in the core less the blocked area.

Macro row 0 is the south row (path 1) and macro row 1 the north row (path 0).
The five channels of a row count from 0 at the west. A channel runs from the
west macro's east edge to the east macro's west edge less both halos, about
11.5 um, and over the height that both macros cover. Channels 1 to 3 lie
between capture RAMs and are 42 um deep. The capture RAMs' pin wiring runs
in the channels, where a capture change is likely. A channel fills less than
half of any grid square, and the grid alone leaves it without a cluster over
most of its depth. The channel clusters close that gap.

With the grid and one cluster at mid-depth of each channel alone, the sites
at the closed ends of the 42 um channels and beside the macros are about
21 um from a cluster, which the reach clusters cover. Their limit of 14.2 um
is the distance from a grid square's center to its corner, and it leaves
0.8 um of the 15 um rule to the moves that legalization makes.

The placement stage places the clusters after global placement and the scan
stitch and before the first detailed placement, each at its target, and
detailed placement legalizes them on the rows. A tie cell drives the spare
flip-flops' clock pins, and the stitch, which expects a clock port there,
would stop on them if they were placed before it.

Release 1.4's plan and final layout give these figures (R24).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
   * - Grid clusters
     - 75
   * - Channel clusters
     - 10
   * - Reach clusters
     - 12
   * - Spare cells in the final layout
     - 2,522 in 97 clusters
   * - Spare cell area in the final layout (um2)
     - 240.4, 1.7% of the standard cell area

Cluster contents
~~~~~~~~~~~~~~~~

Each cluster holds the cells below, which the flow settings list in
``spare_kinds``. All are RVT, at the kit's smallest drive of each function.
The last column gives the cluster's tie net that the inputs of each kind are
on, ``_lo`` for low and ``_hi`` for high.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs on
   * - ``inv``
     - ``INVxp33_ASAP7_75t_R``
     - 4
     - ``_lo`` net
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - ``_lo`` net
   * - ``nand``
     - ``NAND2xp33_ASAP7_75t_R``
     - 4
     - ``_hi`` net
   * - ``nor``
     - ``NOR2xp33_ASAP7_75t_R``
     - 4
     - ``_lo`` net
   * - ``aoi``
     - ``AOI22xp33_ASAP7_75t_R``
     - 2
     - ``_hi`` net
   * - ``oai``
     - ``OAI22xp33_ASAP7_75t_R``
     - 2
     - ``_hi`` net
   * - ``xor``
     - ``XOR2xp5_ASAP7_75t_R``
     - 2
     - ``_lo`` net
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - ``_hi`` net
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``_lo`` net (CLK, D, SE and SI)
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - none, its output L drives the ``_lo`` net
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - none, its output H drives the ``_hi`` net

The kit has no two-input multiplexer. The ``mux`` spares are therefore AO22
cells, which with an inverter on the select give the nearest function. The
flip-flop is SDFH, the scan chains' flip-flop, with a QN output only. A
cluster holds 26 cells and 2.48 um2, of which the two flip-flops take
0.73 um2.

Names and ties
~~~~~~~~~~~~~~

A spare is named ``spare_<cluster>_<kind><n>``, with n counted from 0 within
its kind (``spare_g0305_nand3``, ``spare_c12_dff1``, ``spare_r04_tielo0``).
The checks and a later change find each spare, its cluster and its kind by
the name alone, which matches ``^spare_([gcr]\d+)_([a-z]+)(\d+)$``.

The tie-low cell of a cluster drives the net ``spare_<cluster>_lo`` and the
tie-high cell the net ``spare_<cluster>_hi``. Each spare input is on one of
the two nets, as the table above gives, and the outputs (Y and QN) are left
without a net. No spare drives a net that logic reads.

A spare flip-flop's clock pin is driven by a tie cell, so it is on no clock
tree and no scan chain. The scan stitch leaves the spare flip-flops out by
name, and the scan trace does not count them among the unchained scan
flip-flops. The clock, crossing and path group reports, which walk the
register clock pins, skip the pins that a tie cell drives, because such a pin
is on no clock. The crossing report decides from those pins whether the
clocks are propagated, and it fails when it would time a routed layout with
ideal clocks.

Optimization
~~~~~~~~~~~~

The combinational spares, the tie cells and the two tie nets of each cluster
are dont_touch, so that no repair, resizing, threshold voltage swap or buffer
removal changes them. The spare flip-flops are left free, because the tree
builder stops on a dont_touch flip-flop. The repair stages, buffer removal and
the threshold voltage swap skip them by name instead, so that they keep the
cell that the table gives.

Sign-off needs no entry for the spares. Since no spare drives logic, the
equivalence proof is unchanged, and their leakage enters the power figure.
The spares add no sink to any clock tree.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is applied to the routed and filled layout. The cells, fill and
pins stay, and only signal wires and vias on M1 to M7 change (the
Lyndhurst-DFE integration guide, section Metal-only changes). You describe
the change in a patch file, ``eco/<name>.eco``, with one statement a line. A
``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``use SPARE``
     - takes SPARE into use and clears its dont_touch before it is rewired
   * - ``net NAME``
     - creates the net NAME
   * - ``connect INST PIN NET``
     - moves the pin off its present net, if it has one, onto NET
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``chain CHAIN after FLOP SPARE``
     - puts SPARE into scan chain CHAIN right after FLOP in the chain file

A statement that names an instance, pin or net that neither the layout nor a
``net`` line of the file holds is an error. A used spare keeps its ties on
each pin that no ``connect`` or ``disconnect`` line names. Each spare that a
change rewires needs a ``use`` line, because the spare check takes a spare
without one as unused.

The changed nets are those that a ``connect`` line names, those that a
``connect`` or ``disconnect`` line takes a pin off, and those that a ``net``
line creates. The router routes the changed nets alone and holds every other
wire as it is.

A spare flip-flop that a change uses is wired like the registers it joins:

* Its clock pin goes on the nearest leaf net of its domain behind the same
  clock gate as those registers, so that it is clocked and gated as they are.
* It is stitched by metal into a chain of its domain (chains 0 to 26 for
  clk_adc, clk_h and clk_q, chains 27 to 29 for clk_bb), since the block
  keeps full scan. ``connect`` lines wire its SI, SE and QN into the chain,
  and a ``chain`` line gives its place.
* The chain file is written again with the new stage, and the scan trace and
  pattern generation read that one.

The equivalence proof of a change compares the changed netlist with its
reference. For a change with new RTL that is the resynthesized netlist. A
change that adds only registers with tied data, such as the rehearsal's
trial flip-flop, takes the synthesized netlist with those registers added
on the clock of a register that shares their leaf, which ``make metal-eco``
writes.

A change is signed off with an ECO sign-off configuration at both grades.
It includes the same locked limits, and its frozen table holds the base
layers, pins, pin order, outline and clock tree, with the new clock sink of
each used spare flip-flop listed as an exception with its reason. The
project's own checks run on the changed layout too.

Spare check
~~~~~~~~~~~

The spare check reads the final DEF and netlist and fails on any of these:

* a cluster of the plan that is missing, or a cluster whose count of a kind
  differs from the table
* an unused spare with an input off its cluster's tie nets or a load on its
  output
* an unused spare flip-flop whose clock pin is not tied or is on a tree
* a standard-cell row site more than 15 um from its nearest cluster

When a change has a patch file, the check reads it and judges the spares that
it names by their new connections instead. A use of a spare that the patch
file does not list and a missing cluster are the check's planted faults. In
release 1.4's final layout the largest distance from a row site to its
nearest cluster is 14.25 um, at the south edge of the core (x = 41.9 um, R24).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit, both paths
     - Planned cells
     - Synthesized cells
     - Registers
   * - NCO, mixer, halfbands 1 and 2, CIC
     - 28,500
     - 19,938
     - 4,100
   * - Farrow, FIR and gain
     - 14,000
     - 25,688
     - 5,420
   * - Capture and readback
     - 3,500
     - 6,944
     - 1,678
   * - Control, window table, timebase
     - 3,500
     - 11,481 (9,086 in the window table)
     - 4,230
   * - Stream I/O, clock generation, input register
     - 2,500
     - 6,545 (6,404 in the stream I/O)
     - 2,770
   * - Logic at the ports
     - \-
     - 1,181
     - \-
   * - Total
     - about 52,000
     - 71,777
     - 18,198

The figures are those of the synthesis of release 1.1 (commit 8f3d582) at
grade 1. Releases 1.3 and 1.4 synthesize at grade 2's period and give 72,650 cells
with the same 18,198 registers (runs R22 and R25), and release 1.5's mended RTL
gives 71,970 cells and 18,220 registers (R28). The table's figures are split by
unit with ``make breakdown``, which gives each cell without a
hierarchical name the unit that most of its loads have. Release 1.0 (commit
21bae5e) had 81,291 cells and 18,598 registers. The planned size is 50,000
cells, and the sign-off limits set a ceiling of 100,000.

The units that hold most state are the furthest above their planned size.
On ASAP7, every register with an enable costs a scan flip-flop with only a QN
output, an inverter and a hold multiplexer. Synthesis therefore gates the clock of every
enabled register set of 32 bits or more, and the RTL gates the storage rows
(section Clocks). The first synthesis, without any gating, gave 93,838 cells
and 18,800 registers, and the inferred gates brought release 1.0 to 81,291.
Lowering the inference threshold to 8 bits built 1,074 gates for only 305
more bits and a larger area, so it stays at 32. Release 1.1's storage gates,
the narrower registers and the window table's rows bring it to 71,777.

``FIR_MULTIPLIERS`` (multipliers per rail, 1 or 2) is the size parameter, and
it is set to 1. The block is already above the planned size at 1, and 2
gives 85,673 cells (runs R1 and R2). At 1, the testbench's workload run measures one
output per 16 clk_h cycles on a path with no ADC sample lost, which is the
rate given in section Datapath.
