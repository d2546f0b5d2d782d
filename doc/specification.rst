Lyndhurst-DFE specification
===========================

Lyndhurst-DFE is the receive digital front end of a dual-SIM, dual-active 5G
handset modem. It registers one 12-bit real IF sample from the ADC on every
clk_adc cycle, mixes each of the two carriers in the ADC's window down to
baseband, decimates and filters each to its network's sample rate, and sends
timestamped sample packets to the modem fabric. The block is built flat on
ASAP7 and closed at 1.0625 GHz at SS (0.63 V, 100 C). Ports, registers and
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
     - 1 per 8 cycles at most
     - writes packets into the ping-pong banks
   * - Readback
     - clk_q to clk_bb
     -
     - copies finished packets through the two-clock FIFO

The total decimation is 4 x R x r x D. The FIR computes 16 multiply-accumulates
per rail for every output, so it makes one output per 16 clk_h cycles with one
multiplier per rail (8 with two). A path can therefore run only with
R x r x D >= 8 (>= 4 with two multipliers). The fastest output rate is
1062.5 / 32 = 33.2 MS/s per path and the slowest 1062.5 / 512 = 2.1 MS/s.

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
mu is the distance before step 3, so its timestamp in units of 2^-16 samples
is ``T(k) x 2^16 + ((mu x ratio) >> 16) x 4R``. The timestamp of FIR output q
is that of Farrow output qD. Filter group delays are not subtracted: they are
fixed for a configuration and you can correct for them.

Packets
~~~~~~~

A path produces packets of up to 64 samples. A new packet starts with the
first sample after 64, with the first sample at or after a retune's start, and
with the first sample after a FLUSH write. A FARROW_RATIO write waits for the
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
the packet it is filling, and the capture and readback clock stays on until
every finished packet has been sent. The next enable starts afresh with the
settings then written.

Capture and readback
~~~~~~~~~~~~~~~~~~~~

Each path has two banks, A (capture RAMs 0 and 1) and B (RAMs 2 and 3), of
512 words. A bank holds 15 packet slots of 34 words: the header, the
timestamp and 32 data words, laid out as the packet is sent. The writer fills
a slot's data words as samples arrive and writes the header and timestamp when
the packet closes. After each packet, the writer hands its bank to the reader
if the reader is idle and goes on in the other bank. Otherwise it goes on in
the same bank and hands it over when the bank is full. A retune or flush
therefore only closes a packet and never waits for a bank. When both banks are
held, the packets that start are dropped whole, counted, and still take a
sequence number.

The reader copies each packet of its bank into the path's readback FIFO, one
word per clk_q cycle, and counts the packet as published after its last word.
The FIFO is one 64 x 64 two-clock register file with a Gray-coded word
pointer and a separate Gray-coded count of published packets, so the clk_bb
side only starts a packet that is whole. The transmitter removes a packet's
words from the FIFO only as they are accepted on ``out``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ps)
     - Units
   * - clk_adc
     - port ``clk_adc``, west
     - 0.941176
     - 30
     - input register, NCO, mixer, halfband 1 input pack, divider counter
   * - clk_h
     - clock gate on clk_adc, open 1 cycle in 2
     - 1.882352
     - 55
     - halfband 1, FIR, coefficient RAM, gain
   * - clk_q
     - clock gate on clk_adc, open 1 cycle in 4
     - 3.764704
     - 110
     - halfband 2, CIC, Farrow, capture, readback writer, control, timebase, windows
   * - clk_bb
     - port ``clk_bb``, east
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

clk_bb is asynchronous to the other three. Only the five FIFOs
(configuration, status, RF request and the two readback FIFOs) and the reset
synchronizers cross it.

Each path has five clock gates: one on clk_adc (NCO and mixer), one on clk_h
(halfband 1, FIR, gain), one on clk_q (halfband 2, CIC, Farrow), one on clk_q
for capture and readback, and one on clk_h for the coefficient RAM. A gate is
open while its path runs, while its domain is in reset, and for the capture
gate also while packets remain to be sent or a clk_bb reset is being taken by
the FIFO. The coefficient gate also opens while a load is pending for its path.

In the shift mode, ``test_mode`` is 1 and drives the test enable of both
divider gates, so clk_h and clk_q equal clk_adc. ``scan_en`` drives the test
enable of the path gates.

Resets
------

``adc_rst_n`` and ``bb_rst_n`` are active low and asynchronous at the pin.
Each passes a two-flop synchronizer in its own domain, and every flip-flop
uses its domain's reset synchronously. Both clocks keep running during reset.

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

Each reset is also carried to the other side by a reset synchronizer.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Other side
   * - ``adc_rst_n``
     - The transmitter is not reset. It finishes the packet it is sending, whose words are all in the readback FIFO. The clk_bb side of each readback FIFO is cleared only after that packet's last beat, and the clk_q side stays in reset until the clk_bb side has cleared. A clk_bb counter, cleared only by ``bb_rst_n``, counts the published packets that were lost, and the RESET_DONE status packet reports it. The receiver keeps its framing, holds ``cfg_tready`` low and discards the rest of a packet that the reset cut. The configuration, status and RF request FIFOs are cleared on both sides.
   * - ``bb_rst_n``
     - The clk_q side keeps sampling, and packets that cannot be published are dropped and counted. The capture gates open while the clk_bb reset is taken, so that an idle path's FIFO is cleared too. The window table keeps its windows, and every RF request that was not accepted is sent again or reported.

Latency
-------

Samples move from the ``adc_data`` pin to the Farrow input with a fixed
latency, which the design keeps under 12 clk_q cycles (48 clk_adc cycles).
Timestamps do not depend on it, because the Farrow counts its inputs from the
path start.

Size
----

``FIR_MULTIPLIERS`` (multipliers per rail, 1 or 2) is the size parameter. It
is set at the first synthesis to come nearest the planned 50,000 instances.
