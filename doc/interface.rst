Lyndhurst-DFE interface
=======================

Lyndhurst-DFE takes one 12-bit real IF sample from the ADC on every clk_adc
cycle and sends timestamped complex sample packets for two carriers, one for
each SIM, to the modem fabric. You configure it with packets on a 32-bit
AXI4-Stream and read samples, status and RF retune requests from a 64-bit
AXI4-Stream. This document gives everything that is visible at the ports and
registers. The functional detail of the filters is in the specification
(Lyndhurst-DFE specification, section Datapath).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_adc``
     - in
     - 1
     -
     - ADC sample clock, 1062.5 MHz at grade 1 and 1228.8 MHz at grade 2
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the clk_adc, clk_h and clk_q domains, active low
   * - ``adc_data``
     - in
     - 12
     - clk_adc
     - IF sample, two's complement
   * - ``clk_bb``
     - in
     - 1
     -
     - Modem fabric clock, 500 MHz, asynchronous to clk_adc
   * - ``bb_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the clk_bb domain, active low
   * - ``cfg_tdata``
     - in
     - 32
     - clk_bb
     - Configuration stream data
   * - ``cfg_tvalid``
     - in
     - 1
     - clk_bb
     - Configuration stream valid
   * - ``cfg_tlast``
     - in
     - 1
     - clk_bb
     - Last beat of a configuration packet
   * - ``cfg_tready``
     - out
     - 1
     - clk_bb
     - Configuration stream ready
   * - ``out_tdata``
     - out
     - 64
     - clk_bb
     - Output stream data
   * - ``out_tvalid``
     - out
     - 1
     - clk_bb
     - Output stream valid
   * - ``out_tlast``
     - out
     - 1
     - clk_bb
     - Last beat of an output packet
   * - ``out_tready``
     - in
     - 1
     - clk_bb
     - Output stream ready
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. Bypasses the clock dividers
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - Scan shift enable
   * - ``scan_in``
     - in
     - 30
     - clk_adc (chains 0 to 26), clk_bb (27 to 29)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 30
     - as ``scan_in``
     - Scan chain outputs, held low while ``test_mode`` is 0

Both streams follow AXI4-Stream. A beat transfers on a rising clk_bb edge
with valid and ready both high. Once ``out_tvalid`` is high it stays high,
with ``out_tdata`` and ``out_tlast`` stable, until the beat is accepted. The
block never drops a beat that it has offered.

Time and sample index
---------------------

Every time in a packet is an ADC sample index. Sample index 0 is the
``adc_data`` value sampled on the sixth rising edge of ``clk_adc`` after the
edge at which ``adc_rst_n`` is first sampled high (that edge counts as 0), and
each later edge adds one. Each release of ``adc_rst_n`` sets sample index 0
again. The index is 64 bits wide and does not wrap in the
life of the product. Timestamps carry 16 more fraction bits.

Configuration packets
---------------------

A configuration packet is a header beat followed by data beats, and
``cfg_tlast`` marks its last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Type: 1 register write, 2 coefficient load, 3 timed retune, 4 gap
   * - 27
     - Path (0 for SIM 0, 1 for SIM 1)
   * - 26:24
     - Priority (retune and gap), 7 is highest
   * - 23:16
     - Register address (register write)
   * - 15:8
     - Tag, returned in status and RF request packets
   * - 4:0
     - Coefficient set (coefficient load and timed retune)

Other header bits must be 0 and are ignored. Fields that a packet's type does not use are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Beats
     - Data beats after the header
   * - 1 register write
     - 2
     - value
   * - 2 coefficient load
     - 9
     - eight beats, beat k (k = 0 to 7) holds coefficient 2k in bits 15:0 and coefficient 2k+1 in bits 31:16
   * - 3 timed retune
     - 7
     - start (low word), start (high word), frequency word, RF settling time in samples, deadline (low word), deadline (high word)
   * - 4 gap
     - 6
     - start (low word), start (high word), duration in samples, deadline (low word), deadline (high word)

A packet whose type is not listed, or whose ``cfg_tlast`` comes earlier or
later than its type's length, is malformed. It has no effect except a
MALFORMED status packet, and the beats up to its ``cfg_tlast`` are accepted and
discarded. MALFORMED can come before the packet's last beat is taken.

Packets are executed in the order they arrive. A packet takes effect after it
has been accepted whole.

Registers
---------

Registers are written with type 1 packets. MIN_LEAD and RF_LEAD are global,
and every other register has a copy for each path, which the path bit
selects. The path bit is ignored for a global register. A write that the
table does not allow, or whose value is out of range, changes nothing and
returns WRITE_REFUSED. A value that needs bits above the register's Bits
column, or lies outside the range that its description gives, is out of
range. The value written to FLUSH or STATUS_REQUEST is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Written
     - Description
   * - 0x00
     - PATH_ENABLE
     - 0
     - 0
     - any time
     - 1 starts the path, 0 stops it
   * - 0x01
     - NCO_FREQ
     - 31:0
     - 0
     - path disabled
     - NCO frequency word, f = word / 2^32 x f_adc, the clk_adc frequency of the grade
   * - 0x02
     - CIC_FACTOR
     - 3:0
     - 4
     - path disabled
     - CIC decimation R, 1 to 8
   * - 0x03
     - FIR_DECIMATION
     - 1:0
     - 1
     - path disabled
     - FIR decimation D: 1 for 2, 2 for 4, 3 for 8
   * - 0x04
     - FIR_TAPS
     - 5:0
     - 32
     - path disabled
     - Number of FIR taps, even, 2 to 32
   * - 0x05
     - COEF_SET
     - 4:0
     - 0
     - path disabled
     - Coefficient set used from the next start
   * - 0x06
     - FARROW_RATIO
     - 16:0
     - 65536
     - any time
     - Fractional decimation r = value / 2^16, 65536 to 131071
   * - 0x07
     - GAIN
     - 15:0
     - 4096
     - any time
     - Linear gain, value / 2^12
   * - 0x08
     - ERASE_GUARD
     - 23:0
     - 256
     - any time
     - Samples added on both sides of the other path's RF windows
   * - 0x09
     - FLUSH
     - none
     -
     - any time
     - Closes the current sample packet
   * - 0x10
     - MIN_LEAD
     - 31:0
     - 16384
     - any time
     - Least distance in samples from now to a retune or gap start
   * - 0x11
     - RF_LEAD
     - 31:0
     - 8192
     - any time
     - Samples before a window's start at which its RF request is sent
   * - 0x12
     - STATUS_REQUEST
     - none
     -
     - any time
     - Sends a STATUS_REPORT packet for the path

Writes to PATH_ENABLE that do not change it are ignored. Enabling is refused
when R x D x FARROW_RATIO is less than 8 x 2^16 (4 x 2^16 when the block is
built with two FIR multipliers per rail). A FARROW_RATIO write that would
break the same rule on a running path is refused. MIN_LEAD must be greater than
RF_LEAD + 256, so that a new window's RF request falls due only after the
window is placed, and RF_LEAD must be at least 512, so that a retune, which
is staged in the 160 samples before its start, can no longer move then. A
write that breaks either rule is refused. Retunes of one path must start at
least 128 samples apart, because the NCO has one staging register. NCO_FREQ
is the word a path starts with, and a retune does not change the register.

A running path applies a FARROW_RATIO write at its next packet start, from
the Farrow input that follows the packet's first Farrow output. The packet's
timestamp still comes from the old ratio, so the first spacing of that packet
can differ from the new one by up to one ADC sample. A write made before the
path's first Farrow input applies from the path's first sample. A GAIN write
applies at the next gain output. An ERASE_GUARD write applies to the samples
that the capture unit checks after it.

Output packets
--------------

Three kinds of packet leave on ``out``. When more than one is ready, the block
sends RF requests first, then status packets, then sample packets of the two
paths in turn. A status packet or RF request is ready once it is in the
block's output FIFO of its kind, which holds four of each, and a sample
packet once it is whole in its path's readback FIFO. Later status packets and
RF requests wait in the control logic. The block chooses the next packet
among those ready once the last beat of the previous one has been accepted,
and offers its first beat two ``clk_bb`` cycles later, so packets are
separated by at least three cycles with ``out_tvalid`` low. A packet, once
started, is sent whole.

.. list-table:: Sample packet header (beat 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 1
   * - 59
     - Path
   * - 58:48
     - Sequence number, one more for each packet of the path, dropped ones included
   * - 47:41
     - Sample count, 1 to 64
   * - 40
     - Erasure run present
   * - 39:34
     - First erased sample in the packet
   * - 33:28
     - Last erased sample in the packet
   * - 15:0
     - Timestamp fraction

Beat 1 holds the timestamp's 64 integer bits. Beats 2 onwards hold two
samples each, the earlier in bits 31:0 and the later in bits 63:32, each with
I in its low 16 bits and Q in its high 16 bits. An odd count leaves the upper
half of the last beat at 0. The packet has 2 + ceil(count / 2) beats.

The timestamp is that of the packet's first sample. A sample's timestamp is the
timestamp of the packet plus its position in the packet times the spacing
4 x R x D x FARROW_RATIO / 2^16 samples, with the values in force for that
packet. This is the only timestamp a sample has. The Farrow's own instant of
a later sample in the packet (specification, section Timestamps) can differ
from it by less than 4 x R x 2^-16 samples, and only a retune's packet split
uses that instant, as section Retunes, gaps and RF windows says. The erasure run names the first and the last erased sample of the
packet. When a packet meets more than one window, the run covers all of them,
so a clean sample between two windows can be flagged, but an erased sample is
never missed.

Sequence numbers start at 0 when the path is enabled.

.. list-table:: Status packet (2 beats)
   :header-rows: 1

   * - Beat, bits
     - Field
   * - 0, 63:60
     - 2
   * - 0, 59
     - Path
   * - 0, 55:48
     - Code
   * - 0, 47:40
     - Tag of the packet concerned
   * - 0, 39:0
     - Detail
   * - 1, 63:0
     - Value

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Detail
     - Value
   * - 0x01
     - WRITE_REFUSED
     - register address
     - written value
   * - 0x02
     - MALFORMED
     - 0
     - header beat
   * - 0x03
     - LATE
     - 0
     - requested start
   * - 0x04
     - REFUSED
     - 0
     - requested start
   * - 0x05
     - MOVED
     - 0
     - granted start
   * - 0x06
     - COEF_REFUSED
     - coefficient set
     - 0
   * - 0x07
     - OVERFLOW
     - 0
     - packets dropped since the path's last enable
   * - 0x08
     - RESET_DONE
     - 0
     - sample packets lost by clk_adc resets since ``bb_rst_n``
   * - 0x09
     - TABLE_FULL
     - 0
     - requested start
   * - 0x0A
     - RF_RESENT
     - 0
     - window start
   * - 0x0B
     - RF_LOST
     - 0
     - window start
   * - 0x0C
     - STATUS_REPORT
     - path enabled in bit 0
     - packets dropped since the path's last enable

Status packets come in the order in which the packets that caused them were
executed. Those of one window request come in the order in which its windows
were first checked.

.. list-table:: RF retune request (3 beats)
   :header-rows: 1

   * - Beat, bits
     - Field
   * - 0, 63:60
     - 3
   * - 0, 59
     - Path
   * - 0, 58
     - Kind: 0 retune, 1 gap
   * - 0, 57:55
     - Priority
   * - 0, 47:40
     - Tag
   * - 0, 31:0
     - Duration in samples
   * - 1, 63:0
     - Window start
   * - 2, 31:0
     - Frequency word of a retune, 0 for a gap

Retunes, gaps and RF windows
----------------------------

A timed retune or a gap asks for a window of the single RF retune,
[start, start + duration), where a retune's duration is its settling time.
The block holds up to 4 windows for each path. A request is refused as LATE
when its start is less than MIN_LEAD after the current time, and as
TABLE_FULL when its path already holds 4 windows. The block decides one
request at a time, and judges LATE when it takes the request: 40 samples
after the request's last beat when no earlier request is being decided. A
request whose window makes held windows lose and move takes longer to
decide, at most 38,400 samples with ``out_tready`` high (specification,
section Latency), so a request sent right behind it is safe from LATE only
with a start at least MIN_LEAD plus that time after its own last beat.

A new window is checked against the held windows in slot order. Two windows
overlap when each starts before the other ends, so a window of duration 0
overlaps a held window only when it starts after that window's start and
before its end, and two windows of duration 0 never overlap. When the new
window overlaps a held one, one of the two wins:

1. A window whose RF request has been sent always wins.
2. Otherwise the higher priority wins, then the earlier deadline, then path 0.
   A new window that ties with a held one on all three loses.

The slots are checked in order, path 0's four slots first, and a placed window
takes the lowest free slot of its path. The loser moves to the end of the
winner's window and the check starts again from the first slot. The deadline is
the latest allowed start, so a window whose start would pass its deadline is
refused (REFUSED, with the requested start). The deadline is checked only when
a window moves. A moved window is reported
(MOVED) with its final start, and a window granted unchanged is not reported.
A held window that loses leaves its slot, keeps its start, and is checked
again after the new one is placed, in the order in which held windows lost. A
full tie with a window being checked again goes to the held one. Windows never
overlap once placed. LATE is checked before TABLE_FULL. A window leaves the
table once its RF request has been accepted and the current time has passed its
end by the other path's ERASE_GUARD plus 65536 samples. A window reported
RF_LOST leaves it as if its RF request had been accepted.

The RF request for a window is sent RF_LEAD samples before its start. It then
can no longer move. An RF request that has not entered the block's RF request
FIFO when its window ends, because ``out_tready`` or a reset holds it back, is
reported as RF_LOST instead. The up to four requests already in that FIFO are
sent once ``out`` takes them. The granted start is the retune's start for everything:
the RF request, the NCO frequency, the coefficient set and the packet split. A
refused retune changes nothing.

A retune changes the NCO frequency word exactly at its start sample. The
phase stays continuous. The first output sample whose instant is at or after
the start begins a new packet and is the first one filtered with the new
coefficient set. A sample's instant is the one that the Farrow gives it
(specification, section Timestamps). It equals the sample's timestamp when the
sample begins a packet, so the new packet's timestamp is at or after the
start.

Every output sample of the window's path whose timestamp lies in the window is
erased. Every output sample of the other path whose timestamp lies in the
window widened on both sides by that path's ERASE_GUARD is erased too. A
sample's timestamp counts here by its integer part.

Coefficients
------------

Each path has 32 coefficient sets of 16 coefficients. The FIR is symmetric
with 32 taps, and coefficient i (0 to 15) weights taps i and 31 - i, so
coefficient 0 takes the oldest and the newest sample. With FIR_TAPS = T, the
coefficients below 16 - T/2 count as 0.

A coefficient load into a set that the path may still read is refused
(COEF_REFUSED). A stopped path has no set in use. The protected sets are the
set in use, the sets of the path's
held retunes, and, after a retune has started, the old set until the first
sample filtered with the new set has left the FIR. Loads into other sets can
be made at any time, also while the path runs, and take effect at once.

Resources that requests share
-----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Coefficient write against an FIR read of the same RAM
     - The FIR reads in its own cycles and the write waits for a free one. Both complete, the read returns the old or new word only for a set that is not protected, which a load into a protected set cannot reach
   * - Load into a protected set
     - Refused, COEF_REFUSED
   * - Two windows overlapping
     - Resolved as in Retunes, gaps and RF windows, in arrival order of the packets
   * - Register write to a running path
     - Only PATH_ENABLE, FARROW_RATIO, GAIN, ERASE_GUARD and FLUSH are accepted. The others return WRITE_REFUSED
   * - FARROW_RATIO and a retune at the same packet start
     - Both apply to the new packet
   * - Status and sample packets ready together
     - Status first, sample packets of the two paths in turn
   * - Both capture banks full
     - Whole packets are dropped and counted, OVERFLOW reports the count when the path keeps a packet again

Resets
------

While ``adc_rst_n`` is low, ``cfg_tready`` is low. While ``bb_rst_n`` is low,
``cfg_tready`` and ``out_tvalid`` are low. The pins close both ports at once,
through gates, and this is the only case in which ``out_tvalid`` falls before
its beat is accepted. A transfer at the ``clk_bb`` edge at which a pin falls
may be taken or not, by the block and the fabric alike. After either reset,
``cfg_tready`` rises only once the control logic is out of reset, and
``out_tvalid`` rises only with a complete packet.

``adc_rst_n`` must stay low for at least 14 clk_adc cycles, so that the
divider phase is set again (2 cycles of synchronizer and 12 of dividing, see
the specification, section Resets).

``adc_rst_n`` alone
   Every register returns to its reset value and both paths stop. The
   coefficient sets keep their contents. A packet that is being sent on
   ``out`` is finished, and so is one that the block chose in the three
   ``clk_bb`` cycles in which the reset reaches the output side. Status
   packets and RF requests that were waiting are discarded. Sample packets
   that were waiting are lost, counted, and reported in the RESET_DONE status
   packet that follows the reset. RESET_DONE
   follows every release of ``adc_rst_n``, also at power-up, where its value
   is 0. A configuration packet that the reset cut is discarded to its
   ``cfg_tlast``, also the beats that arrive after the reset.

``bb_rst_n`` alone
   The paths keep sampling. Sample packets that are published but not yet
   sent are lost. Packets that cannot be published while the output side is in
   reset are dropped and counted as an overflow. An RF request that had fallen
   due and was not accepted on ``out`` before the reset is sent again
   (RF_RESENT) when its window has not ended, otherwise it is reported as
   RF_LOST. A request that falls due in the 32 samples after the reset's
   flush of the RF request FIFO can carry RF_RESENT too. Held retunes and gaps
   keep their windows. Of the configuration
   packets taken whole but not yet executed, the one that the control logic
   has begun is executed, and the rest are discarded without status.

An access in the first cycle after a reset ends is served like any other,
with ``cfg_tready`` still low as above.
