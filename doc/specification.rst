=========================
scdma_demod specification
=========================

scdma_demod is an eight-channel S-CDMA upstream burst demodulator for a cable headend receiver, built in IHP
SG13G2 at a core clock of 133.12 MHz. It takes interleaved samples of eight channels from the tuner on its west
edge, despreads every 128-chip spreading interval with a fast Walsh-Hadamard transform, corrects, slices and
tracks each decision for the modem that owns its code, and sends one 16-bit word per decision to the MAC on its
east edge. The chip is one flat block of about 32,000 cells and 14 SRAM macros inside a ring of 70 pads. It has
full scan in four staggered shift groups and memory BIST, and it keeps the board pinout of the part it replaces.

The ports and registers seen by the board and the host are specified in *scdma_demod interface*. Release 1.1 adds
a capture overflow flag, STATUS[6], as given in section Release 1.1 capture overflow flag.


Data flow and rates
===================

Eight channels at 5.12 Mchip/s arrive on a 20-bit source-synchronous bus at 81.92 MHz, two samples per chip.
One spreading interval is 128 chips of each channel, which is 2,048 samples, 25 us or exactly 3,328 cycles of
the 133.12 MHz core clock (26 core cycles per chip). Every decision leaves as a 16-bit word at up to one word per
``out_clk`` cycle (66.56 MHz). A fully allocated interval carries 1,024 decisions, so the output needs 2,048 of
the 3,328 core cycles.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - clock
     - function
   * - adc_capture
     - adc_clk, core_clk
     - Input registers at the pads, asynchronous FIFO into the core clock, chip formation, interval and frame
       counting from ``adc_sync`` and ``adc_frame``.
   * - frame_buffer
     - core_clk
     - Eight 256x48 SRAMs, one per channel, each holding two intervals. Writes have priority over reads.
   * - despread_pipe
     - core_clk
     - Streaming 128-point fast Walsh-Hadamard transform, one or two instances (DESPREAD_PIPES), one in the chip.
   * - despread_ctrl
     - core_clk
     - Interval schedule, pacing under output credit, flush, hop removal to logical codes, frame bookkeeping.
   * - alloc_map
     - core_clk
     - Four 256x16 SRAMs holding the current and next bank of owner and modulation per mini-slot.
   * - correction
     - core_clk
     - Map lookup and one-tap complex gain and phase correction of the owning modem.
   * - slicer
     - core_clk
     - QPSK to 64-QAM decisions and the output word.
   * - tracking
     - core_clk
     - Phase and timing error accumulation per modem, frame-end update, accumulator clear.
   * - modem_state
     - core_clk
     - Two 256x64 SRAMs holding coefficients, carrier state and accumulators of 256 modems.
   * - out_port
     - core_clk, core_clk_div2
     - Output FIFO of 16 words, output registers on the divided clock, BIST result.
   * - spi_slave
     - spi_sclk, core_clk
     - SPI mode 0 slave, register file, map and state access.
   * - mbist_ctrl
     - core_clk
     - March C- test of all 14 macros through their BIST ports.
   * - clk_rst_ctrl
     - all
     - Reset synchronizers, divide-by-two, test clock muxes, group clock gates and their phase counter.

SRAMs, clock gates, clock muxes and synchronizers are only used through the wrappers ``sram_256x48``,
``sram_256x16``, ``sram_256x64``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``. Each SRAM wrapper ties the
macro's delay select high and registers the read data in a register with no logic in front of it.


Samples and chips
=================

``adc_data[19:10]`` is I and ``adc_data[9:0]`` is Q, both two's complement, one sample per rising edge of
``adc_clk``. Within an interval, sample index n (0 to 2,047) carries chip ``n[10:4]`` of channel ``n[3:1]`` in
phase ``n[0]``. Phase 0 is the on-time sample and phase 1 lies half a chip later, on the boundary to the next
chip. ``adc_sync`` is high with sample 0 of an interval, and ``adc_frame`` is high with sample 0 of the first
interval of a frame. ``adc_frame`` without ``adc_sync`` is ignored.

For chip c of channel ch, the on-time value is the phase-0 sample and the difference value is
``late_previous[ch] - late``, where ``late`` is the phase-1 sample of the chip and ``late_previous[ch]`` is the
phase-1 sample of the previous chip that capture formed on that channel. This is the early-minus-late
difference, 11 bits signed per axis, which is exact. ``late_previous`` is cleared to zero by the capture reset
and otherwise carries across intervals, including chips of an abandoned interval.

Capture keeps the sample index and applies these rules:

* After any reset that reaches capture, samples are discarded until one arrives with ``adc_sync`` and
  ``adc_frame`` both high.
* A sample with ``adc_sync`` high starts a new interval at n = 0. If the current interval has not reached
  sample 2,047, it is abandoned. Nothing of it is handed over and the new interval reuses its frame-buffer half.
* After sample 2,047 the index wraps, so the next sample starts an interval even without ``adc_sync``. Such an
  interval never starts a frame.
* An interval's number within its frame is 0 when it starts with ``adc_frame``, and otherwise one more than the
  number of the last interval handed over (eight bits, wrapping), or 0 when none has been handed over since the
  last reset of capture. An abandoned interval uses up no number.

The FIFO from ``adc_clk`` to ``core_clk`` holds eight entries of 22 bits (sample, sync, frame) with Gray-coded
pointers, each synchronized by ``sync_2ff``. Capture writes one 42-bit frame-buffer word per chip once the
chip's phase-1 sample has left the FIFO. The word is ``{ontime_i[9:0], ontime_q[9:0], diff_i[10:0],
diff_q[10:0]}`` (bits 41 to 0) at address ``{half, chip}`` in natural chip order, and the six upper bits of the
macro are unused. The half toggles with every interval handed over and starts at 0 after a reset. After the write
of chip 127 of channel 7, capture hands the interval over with its half, its number and its frame-start flag.

From release 1.1 the write side also compares the pointers and drops a sample that finds the FIFO full (section
Release 1.1 capture overflow flag).


Codes and despreading
=====================

The codes and the hop sequence use one 7-bit linear feedback shift register with the polynomial x^7 + x^6 + 1,
stepped as ``s' = {s[5:0], s[6] ^ s[5]}``. From ``s_0 = 7'h01`` it has period 127. The m-sequence is
``a[n] = s_n[6]``.

Code 0 is all +1. Code k (1 to 127) has chip n (0 to 126) equal to ``1 - 2 a[(n + k - 1) mod 127]`` and chip 127
equal to +1. The 128 codes are mutually orthogonal. The correlation of the received chips r with code k is
``y[k] = sum_n c_k[n] r[n]``.

The transform computes these correlations as a Walsh-Hadamard transform between two permutations. Hadamard
index s of chip n is ``s_n`` for n below 127, and chip 127 takes index 0. CHIP_OF_HADAMARD[s] gives the chip of
index s. The transform input is ``x[s]``, the chip value of chip CHIP_OF_HADAMARD[s] for s = 0 to 127, and its
output is ``X[w] = sum_s x[s] (-1)^popcount(w & s)``, exact and unscaled. CODE_OF_HADAMARD[w] is the code whose
correlation appears at output w. Output 0 carries code 0. Starting from ``w = 7'h40`` for code 1, each further
code k + 1 sits at ``{w[0], w[6] ^ w[0], w[5:1]}``, which is the transposed LFSR step. Both tables are built in
``scdma_pkg`` from these recurrences.

Each transform adds seven bits, so on-time inputs of 10 bits give 17-bit outputs and difference inputs of 11 bits
give 18-bit outputs. I and Q are transformed separately.

``despread_pipe`` is a single-path delay-feedback transform of seven radix-2 stages with delays 64 down to 1,
an input register and an output register per stage. Its clock is gated by the advance enable, so every clock
edge is an advance. With two pipes (DESPREAD_PIPES = 2) pipe 0 transforms the on-time values and pipe 1 the
difference values of the same chip on the same advance. With one pipe, as in the chip, the two transforms are
interleaved sample by sample with doubled delay lines, the on-time value sign-extended to 11 bits on even slots
and the difference value on odd slots. The pipe latency is ``INTERLEAVE * 127 + 7`` advances. If input slot j of a
block (``j = INTERLEAVE * s + t``, t = 0 for on-time and 1 for difference) enters on advance ``a0 + j``, the
output register holds ``X_t[w]`` after advance ``a0 + latency + INTERLEAVE * w + t``. Outputs therefore leave in
the order w = 0 to 127.


Hop and logical codes
=====================

Every interval has a 7-bit hop offset h. An interval that starts a frame takes the hop seed in use, and every
other interval takes ``lfsr_step`` of the previous interval's offset. Seed 0 gives h = 0 in every interval, so
hopping is off. The decision at output w carries logical code ``l = (CODE_OF_HADAMARD[w] - h) mod 128``.

The hop seed in use is replaced by the HOP_SEED register at a frame start that performs a bank swap (see
Allocation maps), so a new seed and new maps always take effect together. A datapath reset sets the seed in use
to 0 and leaves the map banks as they are, so hopping stays off after a datapath reset until the next commit.


Allocation maps
===============

The maps assign owner and modulation per mini-slot. Logical codes 2m and 2m + 1 form mini-slot m (0 to 63) and
the assignment holds in every interval of the frame. Each of the two banks is split over two 256x16 macros by
channel, so macro ``{bank, channel[2]}`` holds the entry of channel ch and slot m at address ``{ch[1:0], m}``.
The host addresses an entry as ``{channel, slot}`` (nine bits).

.. list-table:: Map entry
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [15:11]
     - reserved, written as 0 and read back as written
   * - [10:8]
     - modulation: 0 none, 1 QPSK, 2 8-QAM, 3 16-QAM, 4 32-QAM, 5 64-QAM, 6 and 7 treated as none
   * - [7:0]
     - owner modem

Decisions look up the current bank. The host writes only the next bank. A write of the COMMIT register sets
commit pending. The next interval that starts a frame while commit is pending swaps the banks, takes the HOP_SEED
register as the hop seed in use and clears commit pending, all in the cycle in which its decode starts. A commit
that arrives in that same cycle stays pending for the following frame start. While commit is pending, map writes
and fills are refused. The bank select and commit pending are cleared by the configuration reset, which makes
bank 0 current.


Correction
==========

For each decision, correction looks up the entry of its channel and mini-slot. A decision whose modulation is
none produces no word and no tracking update, and it returns its output credit at once. Otherwise the owner's
coefficient ``c_i``, ``c_q`` is read from state word 0 and applied to the on-time transform X::

    y_i = sat16((X_i * c_i - X_q * c_q) >>> 14)
    y_q = sat16((X_i * c_q + X_q * c_i) >>> 14)

Coefficients are Q2.14 (16384 is 1.0). Here and below ``>>>`` is an arithmetic shift that rounds towards minus
infinity, and ``sat16`` clamps to -32,768 and 32,767. The difference transform passes unchanged to tracking.


Slicer
======

The slicer decides each axis independently with L levels spaced 512 apart::

    index = clamp((y >>> 9) + L/2, 0, L - 1)
    level = 2 * index - (L - 1)

.. list-table:: Decisions
   :header-rows: 1
   :widths: 20 15 15 50

   * - modulation
     - L_I
     - L_Q
     - decision[5:0]
   * - QPSK
     - 2
     - 2
     - ``{4'b0, index_i[0], index_q[0]}``
   * - 8-QAM
     - 4
     - 2
     - ``{3'b0, index_i[1:0], index_q[0]}``
   * - 16-QAM
     - 4
     - 4
     - ``{2'b0, index_i[1:0], index_q[1:0]}``
   * - 32-QAM
     - 8
     - 4
     - ``{1'b0, index_i[2:0], index_q[1:0]}``
   * - 64-QAM
     - 8
     - 8
     - ``{index_i[2:0], index_q[2:0]}``

The constellation points are therefore at ``y = 256 * level``. The output word is
``{channel[2:0], logical_code[6:0], decision[5:0]}``. The levels (odd values from -7 to +7) go to tracking.


Tracking
========

Each decision of owner m adds its phase and timing errors to the modem's accumulators in state word 1::

    e_phase  = y_q * level_i - y_i * level_q
    e_timing = diff_i * level_i + diff_q * level_q

Both are computed at full precision and added modulo 2^24. The count adds one modulo 2^16. The result must
equal strictly sequential accumulation in decision order, whatever the pattern of owners.

After the decision that ends a frame and all accumulator writes before it, the frame-end update visits modems 0
to 255. It reads ``{c_i, c_q, freq, timing}`` from word 0 and ``{acc_phase, acc_timing, count}`` from word 1
and writes::

    freq'   = freq + ((acc_phase >>> 12) truncated to 16 bits)      modulo 2^16
    theta   = sat16((acc_phase >>> 8) + freq')                       17-bit sum
    c_i'    = sat16(c_i + ((theta * c_q) >>> 15))
    c_q'    = sat16(c_q - ((theta * c_i) >>> 15))
    timing' = sat16(acc_timing >>> 8)

Word 0 becomes ``{c_i', c_q', freq', timing'}`` and word 1 becomes zero. The timing field keeps the frame's
scaled timing sum until the next frame end, so the host can read it. As a worked case, a modem with
``c = (16384, 0)``, freq 0 and accumulators ``(40960, -2560, 5)`` gets freq' 10, theta 170, ``c_q' = -85``,
timing' -10, so word 0 becomes ``64'h4000_FFAB_000A_FFF6``.

An accumulator clear writes zero to word 1 of all 256 modems. It runs right after a datapath reset is released,
while capture still waits for a frame start, and before the first decision of an interval that starts a frame
while the previous frame is still open.

.. list-table:: Modem state words
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - 0
     - [63:48]
     - c_i, Q2.14
   * - 0
     - [47:32]
     - c_q, Q2.14
   * - 0
     - [31:16]
     - freq, frequency estimate
   * - 0
     - [15:0]
     - timing, scaled timing sum of the last frame
   * - 1
     - [63:40]
     - acc_phase, 24 bits
   * - 1
     - [39:16]
     - acc_timing, 24 bits
   * - 1
     - [15:0]
     - count, 16 bits

SRAM content is undefined after power-up. Word 1 is defined once the clear after reset is done, and word 0 only
after the host has written it. The host must write the coefficients of every modem that it allocates.


Schedule and pacing
===================

``despread_ctrl`` keeps a queue of two handed-over intervals (half, number and frame-start flag). It starts an
interval when the queue is not empty, the previous interval's flush is complete, no frame-end update or
accumulator clear is pending and no host state access is active. At the start it takes FRAME_LENGTH for this
interval, handles a frame start (bank swap, hop seed, accumulator clear when the frame is open) and sets the
interval's hop offset.

It then reads the interval from the frame buffer, channels 0 to 7 in turn and 128 chips each in Hadamard order
(address ``{half, CHIP_OF_HADAMARD[index]}``). A read accepted in cycle t returns its data in cycle t + 4. A read
that meets a capture write on the same macro is refused and repeated, and the control reads ahead into a small
FIFO, so a refused read costs no advance.

Advances follow these rules:

* An advance that brings out no decision (the fill of the first channel) may happen in every cycle.
* An advance that brings out a decision needs an output credit. With two pipes this is every advance whose
  output is a real X[w]. With one pipe it is the advance that brings out the difference half.
* With two pipes, an advance that brings out a decision never comes in the cycle after another advance. With
  one pipe the pipe advances every cycle and two advances make one decision.

Decisions therefore reach correction, the slicer and tracking at most once every two cycles. Credits start at
16 (the depth of the output FIFO). Each decision takes one, and one returns with each word popped by the output
port and with each decision dropped because its code is unallocated.

After the last input slot of channel 7 the pipes advance exactly ``INTERLEAVE * 127 + 7`` more times on zero
input, paced like the rest, and the last of these advances brings out X[127] of channel 7. The outputs of those
zero inputs are never used. The next interval restarts the pipes with its own fill.

The last decision of an interval whose number is FRAME_LENGTH - 1 carries the frame-end mark (FRAME_LENGTH 0
stands for 256). The mark passes correction even when the decision itself is dropped. After it the control waits
for the frame-end update before it starts the next interval, and the frame is closed. Starting any interval that
does not end its frame opens it. The datapath reports busy while an interval is in process, while a frame-end
update or clear is pending, and for 32 cycles after the last decision.


Latency and throughput
======================

The requirement allows 20 us from an interval's last chip at the input register to its last decision at the east
pads, which is 2,662 core cycles. The table gives the schedule of one interval without contention, with two pipes.
The fixed steps are design targets that the RTL must not exceed.

.. list-table:: Latency of one interval
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles
   * - last chip at the input register to its frame-buffer write and the hand-over (FIFO synchronizer, chip
       formation, write)
     - 12
   * - start of the interval, first frame-buffer read and its return
     - 6
   * - transform fill of channel 0 (134 advances, one per cycle)
     - 134
   * - pacing gap before the first decision
     - 1
   * - 1,023 further decisions at one per two cycles
     - 2,046
   * - decision register, correction, slicer, output FIFO and output register
     - 15
   * - total, last chip to last decision at the output register
     - 2,214 (16.63 us)
   * - bound
     - 2,662 (20 us)

With one pipe, as in the chip, the fill is 261 advances and the total is 2,342 cycles (17.59 us). An accumulator
clear at a frame start that follows an abandoned frame adds about 290 cycles to that interval. Read slips and the
phase of the divided clock move the figure by a few cycles, so the expected figure for the chip is about 2,342
cycles, and about 2,220 cycles with two pipes. The testbench measures the figure at the output port and holds it
to 19,990 ns, which leaves 10 ns for the input and output pads.

Throughput is set by the output port at one word every two core cycles. The first and last words of a fully
allocated interval leave 2,046 cycles apart, against the 3,328 cycles of an interval. The decisions of one
interval end about 1,020 cycles before the next interval's first advance in the chip, and about 1,140 cycles with
two pipes. That gap holds the frame-end update,
which needs at least 512 cycles (one read and one write of each modem on each state SRAM), and any host state
access. If they take longer, the next interval starts later and its latency grows by the same amount.


Accumulator read-modify-write
=============================

The accumulator SRAM is single-ported and its read data returns three cycles after the request, so one update
takes a read slot, an add and a write slot several cycles later. Reads and writes alternate slots, which serves
one decision every two cycles, the most that the pacing delivers. Decisions reach tracking in output order, so a
modem that owns many codes can receive updates in consecutive decision slots.

Tracking keeps every update whose write has not yet reached the SRAM. An incoming decision's owner is compared
with all of them, and the newest match replaces the SRAM read data. The result is the same as sequential
accumulation for a modem returning at any distance, and the testbench covers distances of 1 to 6 decisions.

The state SRAMs are shared under these rules:

* Correction reads word 0 for each allocated decision. The frame-end update writes word 0 only after the frame's
  last decision, and the next interval waits for it, so the two never overlap.
* The frame-end update and the accumulator clear start only after every accumulator write before them.
* A host access to a state SRAM is granted only while no interval is in decode, no clear or frame-end update is
  pending and tracking is idle, and ``despread_ctrl`` starts no interval while it is active. An interval that is
  handed over while an access waits stays queued, because it would otherwise wait for the access that waits for
  it. An access issued during an interval therefore lands in the gap after that interval's decisions and
  frame-end update, and waits at most one interval.

Map accesses to the next bank never meet the lookups, which use the current bank, and they finish within a few
cycles. ACCESS_ADDRESS[9] chooses the bank of a map read only. A host read of the current bank is granted only
while no interval is queued or in decode and no clear or frame-end update is pending.


Output port
===========

Words enter a 16-word FIFO in the core domain. At each core edge where ``core_clk_div2`` falls, the head of the
FIFO moves into a holding register and returns a credit. The output registers take the holding register on the
rising edge of ``core_clk_div2``, so ``out_valid`` is high for exactly one ``out_clk`` cycle per word. When no
word is ready, ``out_valid`` is low and ``out_data`` keeps its last value. ``out_clk`` is ``core_clk_div2``
forwarded, so the port sees its own clock at the boundary. In BIST mode the port shows the BIST result instead
(see Memory BIST).

The holding register and the output registers are reset by the configuration reset. The datapath reset, which
asserts on any ``core_clk`` edge and so half the time in the middle of an ``out_clk`` cycle, reaches them only as
data on timed paths: it clears the holding register's valid bit synchronously and gates ``out_valid``, and
``out_data`` loads only with a valid word. A word on the port therefore always finishes its ``out_clk`` cycle.


Host interface
==============

The host reaches the chip through an SPI mode 0 slave at up to 20 MHz. The register file lives in the core domain
under the configuration reset. Writes cross to the core as a complete frame by a toggle synchronizer. Reads cross
the address after the command byte, and eight turnaround clocks give the core time to copy the register.
Map and state accesses are started by a register write, report busy, and complete with a ready bit and the data
registers. A write to COMMIT or to registers 0x06 to 0x0C while an access is busy is ignored and sets the access
error. COMMIT is included so that no bank swap can fall inside a map fill. The registers, the frame formats and
the host procedures are given in *scdma_demod interface*.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 37 15 30

   * - clock
     - source
     - period
     - modes
   * - core_clk
     - pad ``core_clk``
     - 7.512 ns
     - func and bist; 10 ns tester clock in shift, 40 ns in capture
   * - adc_clk
     - pad ``adc_clk``
     - 12.207 ns
     - func and bist
   * - spi_sclk
     - pad ``spi_sclk``, runs only while ``spi_cs_n`` is low
     - 50 ns
     - func and bist
   * - core_clk_div2
     - divide-by-two register, defined at the buffer ``u_div2_buffer`` after it
     - 15.024 ns
     - all
   * - out_clk
     - generated on port ``out_clk`` from core_clk_div2
     - 15.024 ns
     - all
   * - shift_clk0 to shift_clk3
     - generated at the four group clock gates
     - 40 ns
     - shift

``adc_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``. Every flop clock passes exactly one group clock gate,
which in functional modes passes the unit's clock (or the pipe advance enable for the despread pipes). The SRAM
clocks pass a separate gate that is off while shift is active, so no macro is clocked during shift. The
divide-by-two register and the shift phase counter run on the raw ``core_clk`` and are not scanned. In releases 1.0
and 1.1 the divider toggles on every edge in every mode, and from release 1.2 it is held at 1 in scan mode (section
Release 1.2 scan-mode hardening). From release 1.1 the spare flops are not scanned either. They are plain
``sg13g2_dfrbp_1`` cells with clock, data and reset tied low, stand in no chain and serve no function until a later
change connects them (section Spare cells). No other flop is left out of the chains.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 10 60

   * - mode
     - test_mode
     - test_se
     - behaviour
   * - func
     - 00 (11 treated as 00)
     - 0 (either level from release 1.2)
     - normal operation
   * - shift
     - 01
     - 1
     - chains shift, one group per tester cycle, SRAM clocks off
   * - capture
     - 01
     - 0
     - all groups pulse together, SRAM clocks on
   * - bist
     - 10
     - 0 (either level from release 1.2)
     - memory BIST runs once after the configuration reset, result on the output port

In releases 1.0 and 1.1 ``test_se`` drives the scan flops' select pins through buffers only, so it must be low in
func and bist mode. From release 1.2 the select pins take ``shift_active``, which is ``test_se`` gated by the scan
mode, so the chains shift in no other mode whatever ``test_se`` does. The func and bist constraints of every release
hold ``test_se`` at 0.

In shift and capture every clock root other than ``core_clk`` (``adc_clk``, ``spi_sclk`` and ``core_clk_div2``)
is switched to ``core_clk`` by a clock mux, so every scan flop runs on one test clock, and every reset output of
``clk_rst_ctrl`` is ``rst_n`` itself.


Resets
======

All resets are active low, asserted asynchronously and released synchronously to the clock of the logic they
reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 27 55

   * - reset
     - source
     - resets
   * - configuration
     - ``rst_n`` through a synchronizer on ``core_clk``
     - everything in the core domain: register file, map bank select and commit pending, memory BIST,
       the divide-by-two register, and through the resets below the datapath and capture
   * - datapath
     - configuration reset or CONTROL[0]
     - despread control and pipes, frame-buffer control, correction, slicer, tracking, the output FIFO, and capture
   * - capture, core side
     - datapath reset or CONTROL[1]
     - the core side of the capture FIFO, chip formation, counters and the frame-buffer half
   * - capture, adc side
     - ``rst_n`` and both CONTROL bits, through a synchronizer on ``adc_clk``
     - the input side of the capture FIFO
   * - SPI
     - ``rst_n`` low or ``spi_cs_n`` high, asynchronous, no synchronizer
     - the SPI shift register and bit counter

A reset of one domain alone has these effects:

* ``rst_n`` resets the whole chip. SRAM contents are kept. ``out_clk`` stops low and ``out_valid`` is low until
  the core leaves reset, within three ``core_clk`` edges after ``rst_n`` rises. ``out_clk`` first rises on the
  third or fourth rising ``core_clk`` edge after ``rst_n`` rises.
* The datapath reset abandons the interval in decode, empties the output FIFO and clears the hop seed in use.
  The word on the port finishes its ``out_clk`` cycle, ``out_valid`` falls at the next rising ``out_clk`` edge and
  stays low while the reset is held, and ``out_data`` keeps its last value. The accumulators are cleared right
  after its release, while capture waits for a frame start. It also resets capture. The register file, the maps with their banks and commit, and the state SRAM contents are kept, and host accesses to maps and
  state proceed during it because the datapath is idle and tracking reports idle while in reset.
* The capture reset clears both sides of the FIFO, abandons the partial interval and clears ``late_previous``.
  An interval already handed over is still decoded. The host issues it after the last decision of an interval in
  decode, because the next frame's first interval restarts at half 0 and could overwrite chips that the decode has
  not yet read.
* The SPI reset ends the frame in progress without effect.

After each of these resets, capture discards samples until one with ``adc_sync`` and ``adc_frame``. No port
accepts a transfer while the logic behind it is in reset. Capture takes no sample while either capture side is in
reset, the output port sends no word while the datapath is in reset, and the SPI slave shifts nothing while
``spi_cs_n`` is high or ``rst_n`` is low. The SPI reset is released by ``spi_cs_n`` falling while ``spi_sclk``
idles low, so the host must keep ``spi_cs_n`` high while ``rst_n`` rises and allow at least 50 ns from
``spi_cs_n`` falling to the first rising ``spi_sclk`` edge. The recovery and removal checks on ``spi_sclk`` time
this release.


Scan
====

Full scan has 16 chains. Chain k begins at the input register of ``adc_data[k]`` and ends at the output register
of ``out_data[k]``, so no extra scan ports are needed. In shift the tester drives ``core_clk`` at 100 MHz.

Shift is staggered to limit the peak current at wafer sort. The scan flops are split into four groups, which are
vertical strips of the core cut at the quartiles of the placed scan flops' x coordinates, group 0 in the west and
group 3 in the east. No group may hold more than 30% of the scan flops. Every flop's clock passes the gate of its
group. A two-bit phase counter on the raw ``core_clk`` enables one group per tester cycle in the order 3, 2, 1, 0,
so each group shifts at 25 MHz and the groups' edges are 10 ns apart. While ``test_se`` is low the counter is
held at 3 and all groups are enabled, so a capture pulses every group at once and every load and unload starts
with the east strip. Loads and unloads are multiples of four tester cycles.

Chains are bands of equal flop count (lengths within 5%), stitched west to east, and a chain never steps back
into a strip it has left. A chain therefore crosses only from group g to group g + 1. Group g + 1 takes the last
bit of group g one tester cycle before group g shifts, and that bit has been stable for three tester cycles. Each
crossing has 30 ns of setup and 10 ns of hold margin, so no lockup latch is needed. The shift constraints define
``shift_clk0`` to ``shift_clk3`` at the group gates, so crossings and scan ports are timed at 25 MHz.

The flow assigns flops to groups after global placement, clones a functional clock gate once for each strip its
flops occupy, and stitches the chains. In shift the SRAM clocks are gated off, so the macros hold their contents
and draw no read current from random addresses and enables.


Memory BIST
===========

In bist mode ``mbist_ctrl`` runs once after the configuration reset is released. It applies March C- (up w0;
up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over the 256 addresses of all 14 macros in parallel through
their BIST ports, with a solid data background replicated to each word width, at the core clock. The macros stay
on their BIST ports for the whole of bist mode. Read data returns in the wrapper read registers two cycles after
the address, and each macro has a sticky fail flag.

.. list-table:: BIST fail flags
   :header-rows: 1
   :widths: 20 80

   * - bits
     - macros
   * - 0 to 7
     - frame buffers of channels 0 to 7
   * - 8 to 11
     - maps: bank 0 channels 0 to 3, bank 0 channels 4 to 7, bank 1 channels 0 to 3, bank 1 channels 4 to 7
   * - 12, 13
     - modem state words 0 and 1

The result appears on the output port and in STATUS, as given in *scdma_demod interface*.


Floorplan
=========

The die is a rectangle with its long sides west and east. The outline below was first derived from the cell
estimate, and it is fixed at RTL freeze from the synthesized and placed area, as given after the table.

.. list-table:: Area
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 9,000 scan flops at 64 um2
     - 0.576 mm2
   * - 23,000 other cells at 11 um2
     - 0.253 mm2
   * - clock tree and repair, 15%
     - 0.124 mm2
   * - cells
     - 0.953 mm2
   * - 8 frame buffers, 596.48 x 118.78 um
     - 0.567 mm2
   * - 4 maps, 236.80 x 118.78 um
     - 0.113 mm2
   * - 2 modem state macros, 784.48 x 118.78 um
     - 0.186 mm2
   * - macros
     - 0.866 mm2
   * - core at 53% utilization
     - 3.43 mm2

The core is about 1,600 um wide and 2,130 um high. A pad ring 180 um deep and a 60 um gap to the core give a die
of about 2,080 by 2,610 um. The 70 pads are 80 um wide. The west side holds 27 pads, which need 2,160 um of the
2,250 um between its corner cells.

At RTL freeze the flow computes the outline in the same way from the synthesized netlist of commit bf2b39e,
with each flop at the area of its scan twin. Its 11,278 scan flops and other cells come to 1,009,543 um2, more
than the estimate. With the 15% allowance and the macros' 865,669 um2, the core at 53% utilization is 3.82 mm2,
1,694.88 um wide and 2,256.66 um high, keeping the estimate's aspect ratio. The die is 2,455.20 by 3,020.22 um,
because the bond pads (70 um) and the seal ring offset (70 um) lie outside the 180 um pad cells on every side.
The limits hold this outline as the goals core_area_um2 (3,824,500 to 3,825,000 um2) and die_area_um2
(7,415,000 to 7,415,500 um2).
Placed, the cells and macros take 1,911,324 um2, 50.0% of the core (run route-5). The clock tree, hold buffers
and repair bring this to the figure that the README gives for the routed chip, still under 53%.

.. list-table:: Pads
   :header-rows: 1
   :widths: 12 50 38

   * - side
     - signals
     - pads
   * - west
     - adc_clk, adc_data[19:0], adc_sync, adc_frame
     - 23 signal, VDD, VSS, IOVDD, IOVSS
   * - east
     - out_clk, out_data[15:0], out_valid
     - 18 signal, VDD, VSS, IOVDD, IOVSS
   * - north
     - core_clk, rst_n, test_mode[1:0], test_se
     - 5 signal, 2 VDD, 2 VSS, IOVDD, IOVSS
   * - south
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso
     - 4 signal, 2 VDD, 2 VSS, IOVDD, IOVSS

The placement follows the data flow from west to east. The frame buffers stand in a column 150 um in from the
west core edge, all eight facing their pins south across 70 um channels, so that each channel carries the data,
address and control nets of one macro. Facing pairs across 60 um channels put two macros' nets into one channel,
which overflowed at global routing (run route-1). The column is 1,440 um high. Capture fills the strip between the column and
the west pads, and the despread pipes, correction and slicer lie east of the column. The two modem state macros
sit in the north-east corner, both facing south, with the tracking loop beside them. The four maps sit as two
pairs in the south-east near the SPI pads, all facing north, and the output FIFO and registers at the middle of
the east edge. Macros are flush with the core edge or at least 60 um apart, with their pins facing the logic and
no channel holding the pins of two macros. The macro pins are 0.26 um squares on the macro's edge, so each macro
stands where a horizontal routing track (0.42 um pitch) crosses its pins' middle; off that grid the router finds
no on-grid access to the pins (DRT-0418 on every other macro of the column in run route-2).

Signals use Metal1 to Metal5 and TopMetal1 and TopMetal2 carry power. The macros block Metal1 to Metal4, so routes
cross the frame-buffer column west to east on Metal5. The SRAM clock pins get their own branch, early by about
0.8 ns at the slow corner, which pays for the read path and for the hold of the address and control pins. The
data inputs get small hold buffers.


Power grid and IR drop
======================

Core supply enters by six VDD and six VSS pads, two each north and south and one each west and east, so most of
the current comes from the short edges. A core ring on TopMetal1 and TopMetal2 joins the pads. TopMetal1 straps
run north to south and TopMetal2 straps run east to west. Metal5 straps cross the SRAMs and connect their Metal4
supply pins, and Metal1 follows the standard cell rows.

The ring's own pad connection joins only the west and east pads, because the ring runs TopMetal1 north to south
and TopMetal2 east to west. Each north and south pad therefore gets a 20 um strap of its own. In the pad cell the
vss rail lies nearest the core and has no TopMetal2, so a VDD pad is joined on TopMetal2 straight across it to the
VDD ring, and a VSS pad on TopMetal1, which passes under the VDD ring and meets the VSS ring through an array of
TopVia2 cuts. Each strap sits in the widest gap of its pad that keeps the TopMetal spacing to the core straps.

The limit is a static drop of 2% per rail at 1.25 times the power of each workload, which is 1.6% at the
measured power. The design is flat, so the whole limit applies to one level. The full-load workload (all channels
allocated, 64-QAM, random data) comes from the testbench's sustained run and is checked by the sign-off IR
analysis. The randomly filled shift workload, in which about half of the scan flops of the shifting group toggle
on each edge at 25 MHz per group, is analysed by the project's own script with a statistical activity of the
staggered groups. The plan estimated about 50 mW for full load. The own analysis of the placed chip, at the typical
corner, gives 64.2 mW for full load and 28.8 mW for shift, and at 1.25 times those powers a worst drop of 6.5 mV
(full load) and 3.9 mV (shift) on VDD against the 24 mV limit.


Interface budgets
=================

.. list-table:: Budgets at the pins
   :header-rows: 1
   :widths: 15 35 50

   * - interface
     - budget
     - design
   * - adc_*
     - input delay 5.5 ns max, 1.0 ns min on adc_clk
     - input registers at the pads, adc_clk insertion kept under the minimum delay plus the data pad
   * - out_*
     - 6.8 ns setup, 1.0 ns hold at the MAC, 10 pF
     - output registers on core_clk_div2, forwarded as out_clk; about 2.0 ns of planned delay on the data paths
       at the fast corner, judged from a falling data edge to the rising out_clk, about 4.2 ns at the slow
       corner, which leaves over 2.5 ns of setup
   * - spi_*
     - 22 ns, 10 pF
     - MOSI and CS sampled on rising sclk, MISO launched on rising sclk, eight turnaround clocks in a read frame
   * - shift, capture
     - 5.5 ns in, 6.8 ns out against the group clocks
     - scan-in at the west input registers, scan-out at the east output registers
   * - all
     - 225 ps setup and 50 ps hold uncertainty
     - every unit pipelined for 7.512 ns at the slow corner with 5% OCV and scan flops

Timing is signed off for setup at the slow corner (1.08 V, 125 C) with OCV, and for hold at the slow and fast
corners, in every mode.


Verification
============

A bit-accurate Python reference model gives the expected output words, host reads and modem state for any
stream of samples and host operations. It is event ordered. The decode of interval i - 1 and its frame-end update
come before the host operations issued during the capture of interval i, which come before the decode of
interval i. The model raises an error when an expected output would depend on an SRAM word that was never
written. Its tests check the codes, the tables, the transform against direct correlation, the slicer, the
accumulators and the frame-end update, and they pass. A schedule model in the same package gives the latency
figures above.

The self-checking testbench is written from this specification and the interface specification. Its runs are
workload (sustained full load, printing ``FIGURE interval_cycles`` and ``FIGURE latency_ns``), new_owner,
single_interval, frame_changes, spi_traffic, spi_reset, state_contention, resets and bist. Every run passes on the
RTL and on the final netlist of the routed chip, and the README gives the run and commit of each result.
*scdma_demod design review* lists which run covers each finding.

On the final netlist and database the project's own scripts simulate scan shift through every chain with no
macro clocked, run the memory BIST with an injected stuck-at cell, check that the control outputs are known after
reset in four-state simulation, and measure the shift group shares, chain lengths, hold-buffer area,
utilization, clock tree and the static IR drop of both workloads. Everything else is judged by the sign-off
command.


Release 1.1 capture overflow flag
=================================

Release 1.1 changes one function of release 1.0. The capture FIFO of release 1.0 has no full flag, because the
reader on ``core_clk`` drains it faster than the writer on ``adc_clk`` fills it. If ``core_clk`` stops or runs
slower than ``adc_clk``, the writer overwrites entries that the reader has not yet taken, and the host cannot see
that samples were lost. Release 1.1 drops a sample that finds the FIFO full, keeps the stored entries, and sets a
sticky flag that the host reads as STATUS[6] and clears by writing 1 to it. Everything else is as in release 1.0.
The change is made as a functional ECO on release 1.0's routed database, with spare cells for later changes.

Full compare and dropped samples
--------------------------------

The Gray read pointer ``read_gray`` (``core_clk``, core-side capture reset) reaches ``adc_clk`` through a 4-bit
``sync_2ff``, ``u_read_sync``, which is reset by the adc-side capture reset. The write side sees the FIFO full
when ``write_gray`` equals the synchronized read pointer with its two upper bits inverted, that is, when the
write pointer is eight entries ahead of it. The read pointer arrives at least two ``adc_clk`` edges late, so the
writer can see the FIFO fuller than it is, never emptier.

A sample that arrives while the writer is enabled and the write side sees the FIFO full is dropped. The writer
is enabled once both capture sides have left reset and the core side's ready flag has passed ``u_ready_sync``.
A dropped sample is not written, the write pointer holds, and the eight stored entries are kept and read in
order. The core therefore receives the sample stream with the dropped samples removed, and capture applies the
rules of section Samples and chips to that stream. One lost sample is enough for these effects:

* With ``adc_sync`` on every interval, the interval that lost a sample is one sample short when the next
  ``adc_sync`` arrives, so it is abandoned. It is not handed over, produces no words and uses up no number.
  Every later interval of the frame is numbered one lower than the tuner's. The hop offset steps once for each
  decoded interval, so each of them is decoded with the offset of the interval before it, and its logical codes,
  and with them the owners, modulations and tracking updates that the maps give, are wrong. No interval of the
  frame carries FRAME_LENGTH - 1, so the frame-end update is skipped and the frame stays open, and the next frame
  starts with an accumulator clear (about 290 cycles) that drops the frame's accumulators. Capture is aligned
  again from the next frame start. With 256-interval frames the damage lasts up to 6.4 ms.
* A loss in the first interval of a frame also loses the frame start. Either that interval is abandoned, or,
  when the lost sample is the one with ``adc_sync`` and ``adc_frame``, the next sample starts an interval without
  them, which is abandoned at the next ``adc_sync``. The rest of the frame is numbered on from the frame before,
  with that frame's maps and hop sequence, and its frame-end update is skipped. A pending commit waits for the
  next frame start, so the maps and hop seed written for the damaged frame take effect one frame late.
* When the tuner sends no ``adc_sync`` after the first interval, every later sample moves one position per lost
  sample. The intervals are then decoded from the shifted stream, and their decisions are wrong until a sample
  with ``adc_sync`` abandons the partial interval and realigns the count.

STATUS[6] is the host's only sign of these effects. *scdma_demod interface*, section Capture overflow, gives the
words that the host discards after a loss.

No sample is dropped at the specified clocks. An entry written on an ``adc_clk`` edge is read by the fifth
``core_clk`` edge after it at the latest, and the write side sees the read by the third ``adc_clk`` edge after
that (74.2 ns in all, counted as in section Latencies). That is by the sixth ``adc_clk`` edge after the write, so
the writer never sees more than six of the eight entries in use. The FIFO can fill only while ``core_clk`` is
stopped or runs below about 85 MHz.

One case follows from the structure and is not a bench case. If ``adc_clk`` stops while the write side sees the
FIFO full, ``u_read_sync`` holds the read pointer of that moment. When ``adc_clk`` runs again, its first two edges
still compare with that pointer, so samples on them are dropped and set the flag even if ``core_clk`` has drained
the FIFO meanwhile. The FIFO can only have been full if ``core_clk`` was stopped or slow before, so the host sees
these losses together with the ones that filled it.

Flag and clear
--------------

The flag ``overflow`` is a flop on ``adc_clk`` under the adc-side capture reset. It is set on every ``adc_clk``
edge that drops a sample and stays set until a clear or a reset. Because it is a level, a ``core_clk`` that is
stopped or slow while samples are lost still sees it once it runs, whatever the number of samples lost.
``overflow`` and the clear acknowledge ``clear_seen`` reach ``core_clk`` through a 2-bit ``sync_2ff``,
``u_overflow_sync``, which is reset by the core-side capture reset. STATUS[6] is its output ``overflow_core``, and
a STATUS read copies that one flop into the read holding register, so a read returns 0 or 1.

A clear is a four-phase handshake between the two sides:

#. A STATUS write with bit 6 at 1 gives a one-cycle pulse ``overflow_clear`` from ``spi_slave`` in the cycle of
   its write event. The other bits keep their own meaning, so bit 3 still clears the access error.
#. ``clear_request`` (``core_clk``) rises on the edge that takes the write if no handshake is under way, which
   means that ``clear_request`` and the acknowledge ``clear_ack`` (``clear_seen`` after ``u_overflow_sync``) are
   both low. Otherwise the write sets ``clear_pending``.
#. ``clear_request`` reaches ``adc_clk`` through ``u_clear_sync`` (1 bit, two flops) as ``clear_adc``. The first
   ``adc_clk`` edge on which ``clear_adc`` is high and ``clear_seen`` is still low is the clearing edge. It clears
   ``overflow``, unless a sample is dropped on that same edge, in which case the flag stays set. ``clear_seen``
   takes ``clear_adc`` on every edge, so it rises on the clearing edge.
#. ``clear_request`` falls on the ``core_clk`` edge after the one on which ``clear_ack`` rises.
#. ``clear_adc``, ``clear_seen`` and ``clear_ack`` fall in turn, and the handshake ends when ``clear_ack`` is low.
   A pending clear then raises ``clear_request`` on the next edge and ``clear_pending`` is cleared.

A clear therefore covers every sample dropped before its clearing edge, and a sample dropped on the clearing edge
or later sets the flag again. Any number of writes of 1 during one handshake make one pending clear. A write of
1 starts a clear whatever the flag reads.

A clear also erases the samples dropped after the host's write but before the clearing edge, and no read reports
them. That window runs from the write's 24th rising ``spi_sclk`` edge to its clearing edge. For a write that
finds a handshake under way it runs to the clearing edge of the pending clear, which starts only after the
handshake under way has ended. Section Latencies gives both windows.

Resets of the flag
------------------

``u_read_sync``, ``u_clear_sync``, ``overflow`` and ``clear_seen`` are under the adc-side capture reset, and
``u_overflow_sync``, ``clear_request`` and ``clear_pending`` under the core-side capture reset. ``rst_n``, the
datapath reset (CONTROL[0]) and the capture reset (CONTROL[1]) each assert both domains at once (section Resets),
so the flag, its synchronizers and the handshake clear together with the FIFO, and a pending clear is dropped.
STATUS[6] reads 0 at once when ``rst_n`` falls, and from the ``core_clk`` edge that takes the CONTROL write. While
either side is held the writer is disabled, so no sample is dropped and the flag stays 0. A write of 1 to STATUS[6]
while the core side is in reset is ignored. A write of 1 after the core side has left reset but before the adc side
has done so waits for the adc side and then completes. With ``adc_clk`` stopped the adc side stays in reset after a
reset bit is released and the flag reads 0, so a write of 1 in the first core cycle after the release keeps
``clear_request`` high until ``adc_clk`` runs, and completes on the fifth ``adc_clk`` edge after the restart. A
reset during a handshake, with ``clear_request`` and ``clear_seen`` both high, clears both, and the next write of 1
starts a new handshake.

Latencies
---------

Edges are counted at the flops, from the edge that launches a change. The crossing constraint allows 7.512 ns
from the launching edge to the first synchronizer stage, ignoring clock latency. Into ``core_clk`` that is a
whole period, so the first stage can take the change on the second ``core_clk`` edge, or on the third when it
samples in its setup window, and a synchronizer on ``core_clk`` passes a change on the second to fourth edge
after the launch. Into ``adc_clk`` the second edge comes at least 4.7 ns after the change arrives, so a
synchronizer on ``adc_clk`` passes it on the second or third edge. Times are at the specified clocks
(``core_clk`` 7.512 ns, ``adc_clk`` 12.207 ns), where the kth edge after an event comes more than k - 1 and at
most k periods after it.

.. list-table:: Latencies of the overflow flag
   :header-rows: 1
   :widths: 28 26 30 16

   * - from
     - to
     - edges
     - time
   * - ``adc_clk`` edge that drops a sample
     - STATUS[6] at 1
     - second to fourth ``core_clk`` edge
     - 7.5 to 30.0 ns
   * - restart of a stopped ``core_clk``, for a sample dropped at least 7.512 ns before
     - STATUS[6] at 1
     - second ``core_clk`` edge
     - 7.5 to 15.0 ns
   * - 24th rising ``spi_sclk`` edge of a STATUS write
     - ``core_clk`` edge that takes the write
     - third to fifth ``core_clk`` edge
     - 15.0 to 37.6 ns
   * - ``core_clk`` edge that takes a write of 1
     - clearing edge
     - third or fourth ``adc_clk`` edge
     - 24.4 to 48.8 ns
   * - clearing edge
     - STATUS[6] at 0, with no later loss
     - second to fourth ``core_clk`` edge
     - 7.5 to 30.0 ns
   * - 24th rising ``spi_sclk`` edge of a write of 1
     - STATUS[6] at 0, with no later loss
     - five to nine ``core_clk`` and three or four ``adc_clk`` edges (the three rows above)
     - 46.9 to 116.4 ns
   * - 24th rising ``spi_sclk`` edge of a write of 1
     - clearing edge, the end of the window in which later losses are erased
     - three to five ``core_clk`` edges, then three or four ``adc_clk`` edges
     - 39.4 to 86.4 ns
   * - ``core_clk`` edge that takes a write of 1
     - start of a pending clear
     - six to ten ``core_clk`` and six to eight ``adc_clk`` edges
     - 78.9 to 172.8 ns
   * - 24th rising ``spi_sclk`` edge of a write of 1 that finds a handshake under way
     - clearing edge of the pending clear, the end of its window
     - at most 14 ``core_clk`` and 12 ``adc_clk`` edges
     - at most 251.7 ns
   * - restart of a stopped ``adc_clk``, for a clear requested at least 7.512 ns before
     - clearing edge
     - third ``adc_clk`` edge, or fifth when the adc side is still in reset
     - 24.4 to 36.6 ns, or 48.8 to 61.0 ns

A register write takes effect at most eight core cycles (60.1 ns) after its 24th rising ``spi_sclk`` edge
(*scdma_demod interface*, section SPI frames). The clear of STATUS[6] is the exception. Its write is taken within
that time, but the clear crosses to ``adc_clk`` and back, so STATUS[6] can read 1 for up to 116.4 ns after that
edge. Losses happen only while ``core_clk`` is stopped or slow, or on the first two edges of an ``adc_clk``
that restarts after it stopped with the FIFO seen full (section Full compare and dropped samples), and the
windows in which a clear erases them then grow with the clock periods, as the edge counts give.

The next frame's read is copied at least 600 ns after the 24th edge of a write (200 ns with ``spi_cs_n`` high,
50 ns to the first ``spi_sclk`` edge and seven periods). With both clocks running, a STATUS read in the frame
after a write of 1 therefore finds the clear complete, and a second write of 1 can find a handshake under way
only while one of the clocks is stopped or far slower than specified. While ``adc_clk`` is stopped a clear waits
for it, and STATUS[6] keeps reading 1.

New flops
---------

.. list-table:: Flops added in release 1.1
   :header-rows: 1
   :widths: 30 10 30 30

   * - flops
     - count
     - clock
     - reset
   * - ``u_read_sync``
     - 8
     - ``adc_clk`` (``adc_gclk``)
     - adc-side capture
   * - ``u_clear_sync``
     - 2
     - ``adc_clk`` (``adc_gclk``)
     - adc-side capture
   * - ``overflow``, ``clear_seen``
     - 2
     - ``adc_clk`` (``adc_gclk``)
     - adc-side capture
   * - ``u_overflow_sync``
     - 4
     - ``core_clk`` (``core_gclk[0]``)
     - core-side capture
   * - ``clear_request``, ``clear_pending``
     - 2
     - ``core_clk`` (``core_gclk[0]``)
     - core-side capture

All 18 are scan flops of shift group 0, the west strip, which also holds the rest of capture. Each stands on a
clock leaf with room under a group 0 gate, or gets a clock buffer of its own, and the ``adc_clk`` flops stay
west of the first group boundary, so none of them shifts with another group. They are stitched into group 0
chains where they are placed. This brings the scan flops from 11,267 (final-3) to 11,285 and group 0 from 2,816
to 2,834 flops (25.1%, a plan figure). Chains stay within 5% of each other and groups at or under 30%.

The RTL changes are in ``adc_capture`` (full compare, flag and handshake), ``spi_slave`` (STATUS[6] and the clear
pulse) and ``scdma_core`` (wiring).

Implementation of the ECO
-------------------------

The frozen design stays as released. ``rtl/`` and the flow scripts are those of release 1.0, and make rebuilds
release 1.0's database from them. The RTL change is ``eco/rtl.patch`` and the testbench change ``eco/tb.patch``.
Make applies both to a copy of ``rtl/`` and ``tb/`` in ``build/eco/source``, and that copy is the design of
release 1.1 (``eco/design.json``).

Release 1.1 has its own sign-off configuration, ``signoff/scdma_demod_eco.toml``. It includes the same limits
and common settings as release 1.0, lists the crossings of ``u_read_sync``, ``u_clear_sync`` and
``u_overflow_sync``, has a [frozen] table whose start is release 1.0's final database, and has its own goals on
the cells moved and removed. Release 1.0's configuration is signed off beside it.

.. list-table:: ECO stage
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Synthesize the patched RTL with release 1.0's synthesis settings.
   * - 2
     - Copy the fan-in cones of the changed and new registers from that netlist into release 1.0's routed
       database, matched by register name, and sweep the gates left dead. The changed registers are
       ``write_pointer``, ``write_gray`` and the eight FIFO entries, whose write enable now includes the full
       compare, and bit 6 of the SPI read holding register.
   * - 3
     - Make the 18 new registers scan flops on group 0 clock leaves and stitch them into group 0 chains.
   * - 4
     - Place the spare cells in free rows (filler space), without moving a cell of release 1.0.
   * - 5
     - Legalize only new and resized cells, then route incrementally and repair antennas.
   * - 6
     - Repair slew, capacitance, setup and hold in func, bist, shift and capture. Where a resize would move a
       cell of release 1.0, a new buffer is placed instead.
   * - 7
     - Fill, add the seal ring and write the GDS.
   * - 8
     - Extract afresh and time every mode at every corner.

Spare cells
-----------

Release 1.0 has no spare cells, so any change to it needs new base layers. The spare cells of release 1.1 let a
later change be made in the metal layers alone. Each cluster holds one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
the plain flop ``sg13g2_dfrbp_1``. The cluster's 17 inputs are tied low by three ``sg13g2_tielo`` cells of its own,
because the kit's Liberty limits every output to a fanout of eight. The spare flop is therefore held in reset with
its clock low, and it is in no chain and no clock tree. Spare cells and their tie cells are held from repair
(``dont_touch``), so no repair uses or removes them.

The ECO stage puts a cluster on each point of a 250 um square grid centred on the core, except the points within
40 um of a macro, and places it in free rows (filler space), so no cell of release 1.0 moves. The plan sets the
count at 0.5 to 1% of the logic cells. Release 1.0 has 34,461 logic cells (final-3, counting flops and leaving
out buffers, delay cells, tie cells, antenna diodes and fill), so the range is 172 to 345 spare cells, or 22 to
43 clusters. The figures below were measured on a development run of the ECO stage and again on final-4, whose
ECO stage ran on a rebuild of release 1.0's database (*Runs*, final-4). Release 1.1's run of record, final-5,
built an ECO database byte-identical to final-4's, so its figures are final-4's.

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 34 40 26

   * - figure
     - development run of the ECO stage
     - final-4
   * - clusters
     - 28
     - 28
   * - spare cells
     - 224 (0.65% of the logic cells)
     - 224 (0.65% of the logic cells)
   * - tie cells
     - 84
     - 84
   * - cells with their tie cells
     - 308
     - 308
   * - area, tie cells included
     - 4,064.3 um2 (0.11 points of core utilization)
     - 4,064.3 um2 (0.11 points of core utilization)

Verification of release 1.1
---------------------------

The reference model takes the release as a parameter, and release 1.0 is the default. For release 1.1 it accepts
lost samples in its stream. A lost sample is not taken by capture and sets STATUS[6], a STATUS write with bit 6 at 1
clears it, and each reset clears it. A loss and a clear are ordered by the stream, and a loss on the clearing edge
comes after the clear. The model's tests cover a lost sample with ``adc_sync`` on every interval and without it,
the hop offsets, skipped frame-end update and accumulator clear that follow it in a frame, a loss in the first
interval of a frame (its first sample or a later one) with a commit pending, the clear, a loss after a clear,
each reset and a loss while capture is held, and they pass. The test inputs of release 1.0 regenerate unchanged.

The patched testbench must add runs for one lost sample, ``core_clk`` stopped across an odd and an even number of
lost samples, the flag read over SPI, the clear by a write of 1, a loss on the clearing edge, each reset alone after
an overflow, and a full frame at the specified clocks without a false set. It must also cover a lost sample with
``adc_sync`` on every interval and the loss of a frame's first sample, checked word by word against the model, a
loss between a write of 1 and its clearing edge, a reset while ``clear_request`` and ``clear_seen`` are both high,
a write of 1 in the first core cycle after CONTROL[1] is released with ``adc_clk`` stopped, ``adc_clk`` stopping in
mid-handshake, a read that lands on the set, and a loss on the clearing edge of a pending clear. *scdma_demod
design review* lists which run covers each finding of the release 1.1 plan reviews.


Release 1.2 scan-mode hardening
===============================

Release 1.2 changes what the chip does in scan mode and what ``test_se`` can do outside it. In releases 1.0 and 1.1
the divide-by-two register, which is not scanned, toggles in scan mode as in every other mode, so what the output
port does at a capture edge depends on the parity of the ``core_clk`` edges since ``rst_n`` rose, and a pattern
generator has to follow that count. In the same releases ``test_se`` reaches the select pin of every scan flop
through buffers alone, so a high level in func or bist mode shifts the chains and destroys the chip's state, and the
board must hold it low. Release 1.2 holds the divider at 1 in scan mode and drives every select pin from the
qualified enable ``shift_active``. Both changes are made as a metal-only ECO on release 1.1's database, with release
1.1's spare cells. The ports and registers are those of release 1.1.

Divider in scan mode
--------------------

The divide-by-two register ``divider`` (instance ``u_core.u_clk_rst_ctrl.div2_phase$_DFF_PN0_``) takes a new next
state::

    divider' = !divider || scan_mode

Its reset is unchanged. The configuration reset clears it to 0, and in scan mode that reset is ``rst_n`` itself
(section Clocks). In func and bist mode ``scan_mode`` is 0 and the register toggles as in release 1.1. In scan mode
it is 0 while ``rst_n`` is low, becomes 1 on the first ``core_clk`` edge after ``rst_n`` rises and stays 1 until
``rst_n`` falls or the mode changes. The register runs on the raw ``core_clk``, so every tester cycle of a load is
such an edge, and ``div2_phase`` is 1 at every capture edge that follows a load.

A flop outside the chains cannot be set from the inputs, so a pattern generator must know its starting state and
follow it through the test sequence (*Research on Low-Power Test Methods Based on Scan Structure*, section 1.2).
For the toggling divider of releases 1.0 and 1.1 that state is the parity of the ``core_clk`` edges since ``rst_n``
rose. The constant of release 1.2 is the same for any count, so a capture depends only on the loaded state and the
inputs.

The constant is 1 rather than 0 because of the output port. The port pops its FIFO (``pop = div2_phase &&
fifo_ready``) and loads its holding register only where ``div2_phase`` is 1 (section Output port). With 1, ``pop``
equals ``fifo_ready`` and the holding register loads on every capture edge, so the pop, read-pointer and holding
logic is plain combinational logic between scan flops, observed at each capture. With 0, ``pop`` would be stuck at
0, and neither the holding register's load path nor the read pointer's increment could ever be captured, since a
control held in one state leaves the logic behind it untestable (*Research on Low-Power Test Methods Based on Scan
Structure*, section 2.1.1). In scan mode the divider clocks nothing, because ``u_div2_mux`` gives ``out_clk`` and
the output registers ``core_clk`` there in every release, so the constant costs nothing.

Scan select tree
----------------

Each scan flop takes its scan input while its select pin (SCE) is 1. In releases 1.0 and 1.1 the select pins hang
from a buffer tree on the ``test_se`` pad net. From release 1.2 every select pin hangs from the qualified enable::

    shift_active = scan_mode & test_se

(net ``u_core.shift_active``, the NOR gate ``_60098_``), which in every release also turns the SRAM clocks off in
shift (section Clocks). The chains are stitched after synthesis, so the RTL has no select pins, and the select
tree's source is set in the ECO stage. Only the branches of the old tree that carry nothing but select pins move to
``shift_active``.

The loads of ``test_se`` in ``clk_rst_ctrl`` stay on the pad's net, ``net22985`` (pad ``u_pad_test_se``, then
``test_se_core``, ``fanout22985``, ``net22984`` and ``wire22986``). They are the inverter ``_46994_``, which feeds
the gate of ``shift_active`` and the gate ``_46995_`` of the phase counter's next state, and the four group-enable
gates of the shift phase counter (``_60089_``, ``_60088_``, ``_60087_`` and ``_46991_``). The qualified enable
therefore never reads its own output.

Outside scan mode ``shift_active`` is 0, so the chains cannot shift whatever ``test_se`` does. In func and bist mode
``test_se`` now moves only the shift phase counter and the group enables, and these select nothing there, because
the mux of every group clock gate passes its functional enable while ``scan_mode`` is 0. A scan flop's select must
be 1 only while a pattern is shifted in test mode, and 0 in normal operation and in the capture of test mode
(*Research on Low-Power Test Methods Based on Scan Structure*, section 2.1.3.1). Releases 1.0 and 1.1 rely on the
board for this, and release 1.2 ensures it by structure.

Behaviour kept from release 1.1
-------------------------------

In func and bist mode the function is unchanged, and so is the timing except for the divider's next-state path,
which now passes an OR gate. In shift and capture the chains, their order and lengths, the shift groups and the
phase counter are those of release 1.1, since no cell is added, removed, moved or resized. Shift and capture differ
from release 1.1 only in the divider's constant and in the select tree's source and insertion delay. In both modes
``shift_active`` equals ``test_se``, so every select pin sees the level it saw before, but later. The path from
the pad now passes ``fanout22985``, ``wire22986``, the inverter ``_46994_``, the NOR gate of ``shift_active`` and
one spare cell before the released branch buffers, and the north branches run back about 1.1 mm to buffers that
stand beside ``wire22986``. The latest select pin follows the pad by 8.48 ns at the slow corner with 5% derates,
against 6.93 ns in release 1.1, so the scan procedure gives ``test_se`` a lead of 10 ns before the first shift edge
(*scdma_demod integration*, section Scan). The group enables and the SRAM clock gate read the pad's signal nearer
the pad than before, so they now switch before the select pins.

Verification of release 1.2
---------------------------

The scan simulation of release 1.2 runs twice, once with an odd and once with an even number of ``core_clk`` edges
between ``rst_n`` rising and the first load, and both runs must unload the same bits. A gate-level bench case raises
``test_se`` for several cycles in func mode and again in bist mode, after which the outputs must still match the
model. It replays the case ``single_interval`` before its pulses, so release 1.2's bench runs it in place of that
case, since sign-off allows twelve runs; a failure of it therefore also stands for ``single_interval``. Both must fail on release 1.1's final netlist and pass on release 1.2's. A timing check of the select tree in scan
mode, with ``test_se`` free, judges every select pin and clock gate enable against the first shift edge at the
scan procedure's lead, at the slow, typical and fast corners, and fails on negative slack. The bench and gate-level runs of
releases 1.0 and 1.1 keep passing, and mutants and coverage on the patched copy stay at least at release 1.1's
figures.

Implementation of the metal change
----------------------------------

The change is made in the metal and via layers alone, on release 1.1's final database. Every cell keeps its place
and size, fill cells included, and every base layer stays as released. The released wires stay, and the change only
cuts segments and adds new ones. The RTL, flow and ECO stage of releases 1.0 and 1.1 stay as released, and make
rebuilds release 1.1's database from them before the metal change. The RTL change is ``eco_metal/rtl.patch``, which
make applies after release 1.1's patches to a copy of ``rtl/`` and ``tb/`` in ``build/metal/source``. That copy is
the design of release 1.2 (``eco_metal/design.json``). It is synthesized with the frozen settings, and the ECO
database must prove equivalent to it.

Release 1.2 has its own sign-off configuration, ``signoff/scdma_demod_metal.toml``. It includes the same limits and
common settings as the earlier releases. Its [frozen] table starts from release 1.1's final database and keeps the
pins, pin order, outline, placement and base layers, and every metal and via layer that the change does not touch.
Its goals allow no cell added, removed, moved or resized, and no more rerouted nets than the plan lists.

The three gates are spare cells of cluster 19, which stands beside ``clk_rst_ctrl`` at about x 1,340 to 1,360 um and
y 2,000 to 2,022 um. Only these three lose their ``dont_touch``, and the rest of the cluster stays spare.

.. list-table:: Spare cells used in release 1.2
   :header-rows: 1
   :widths: 20 44 36

   * - cell
     - inputs
     - output
   * - ``spare_19_or2`` (``sg13g2_or2_1``)
     - A from ``_00490_``, the output of the divider's existing inverter (``!divider``), and B from ``net23172``, a
       branch of ``scan_mode``
     - ``u_core.u_clk_rst_ctrl.divider_next``, the divider's D
   * - ``spare_19_and2`` (``sg13g2_and2_1``)
     - A and B from ``u_core.shift_active``
     - ``scan_select_south``, to the released branch buffers ``fanout22765``, ``fanout22188`` and ``fanout21511``
   * - ``spare_19_mux2`` (``sg13g2_mux2_1``)
     - A0 from ``u_core.shift_active``, with S and A1 left on the cluster's tie-low net, so that X follows A0
     - ``scan_select_north``, to the released branch buffers ``fanout22984`` and ``fanout22426``

The AND gate and the multiplexer act as buffers of ``shift_active``, one for the branches south of the cluster and
one for the two north of it. Section Plan of the metal change lists every net that the change cuts, joins or taps,
with its loads before and after and the layers of its new segments.

Plan of the metal change
------------------------

The change rewires twelve nets. Two released wires are split where their pins now stand on two nets, each by
removing one via (a cut): ``net22985`` at its Via3 at (1,390.08, 1,991.22) um, which leaves its south piece with the
branch buffers of ``scan_select_south``, and ``net22984`` at its Via3 at (1,399.20, 2,463.30) and its Via1 at
(1,399.20, 2,501.52) um, which leave the west piece and the stub of ``fanout22984`` to ``scan_select_north``. A net
that loses a pin loses the stub to it. Where a kept wire runs over a departing pin, so that the pin has no room for
the via of its new net, that part of the wire is removed too and the net is joined again around the pin. New wire
joins a kept piece at a tap on one of its segments, at least 0.5 um from the segment's ends.

.. list-table:: Nets of the metal change (loads counted without the driver; new wire as routed in run metal-1)
   :header-rows: 1
   :widths: 24 40 10 26

   * - net
     - change
     - loads
     - new wire
   * - ``net22985`` (``wire22986``, the pad's signal)
     - cut at Via3; joins ``_46994_/A`` and the B1 pins of ``_60089_``, ``_60088_``, ``_60087_`` and ``_46991_``
     - 3 to 5
     - 59.9 um, Metal1 to Metal4
   * - ``scan_select_south`` (new, ``spare_19_and2``)
     - takes the south piece of ``net22985`` with ``fanout22765``, ``fanout22188`` and ``fanout21511``
     - 0 to 3
     - 63.6 um, Metal1 to Metal4
   * - ``net22984`` (``fanout22985``)
     - cut at Via3 and Via1; keeps ``wire22986``
     - 3 to 1
     - none
   * - ``scan_select_north`` (new, ``spare_19_mux2``)
     - takes the west piece with ``fanout22426`` and the stub of ``fanout22984``
     - 0 to 2
     - 689.0 um, Metal1 to Metal4
   * - ``u_core.shift_active`` (``_60098_``)
     - tapped for ``spare_19_and2`` A and B and ``spare_19_mux2`` A0
     - 1 to 4
     - 64.0 um, Metal1 to Metal3
   * - ``net22590`` (``fanout22591``)
     - loses the four B1 pins; its wire over two of them goes and is joined again around them
     - 8 to 4
     - 26.2 um, Metal1 to Metal4
   * - ``net22773`` (``fanout22774``)
     - loses ``_46994_/A`` and its stub
     - 6 to 5
     - none
   * - ``_00490_`` (``_46788_``, the divider's inverter)
     - the divider's D leaves for ``spare_19_or2`` A; the short released wire goes
     - 1 to 1
     - 122.4 um, Metal1 to Metal3
   * - ``u_core.u_clk_rst_ctrl.divider_next`` (new, ``spare_19_or2``)
     - the divider's D
     - 0 to 1
     - 113.9 um, Metal1 to Metal3
   * - ``net23172`` (``fanout23173``, a ``scan_mode`` branch)
     - tapped for ``spare_19_or2`` B
     - 4 to 5
     - 55.6 um, Metal1 to Metal3
   * - ``spare_19_low0`` (tie cell of cluster 19)
     - loses ``spare_19_or2`` B and ``spare_19_and2`` A and B, with their stubs
     - 8 to 5
     - none
   * - ``spare_19_low1`` (tie cell of cluster 19)
     - loses ``spare_19_or2`` A and ``spare_19_mux2`` A0; its wire over them goes and rejoins ``spare_19_mux2`` A1
     - 8 to 6
     - 0.5 um, Metal1 to Metal3

No net that gains a load drives more than five after the change, against the fanout limit of eight, so no spare
cell is needed as a buffer beyond the two that drive the select branches. Those two carry the long wires of the select
tree (the north one about 0.7 mm of new wire and 0.4 mm of kept wire), which the NOR gate of ``shift_active``
(``sg13g2_nor2_1``) would otherwise drive alone.

The new wire uses Metal2 to Metal4 with vias down to the pins on Metal1, so the change touches Metal1 to Metal4 and
Via1 to Via3. The west piece of ``scan_select_north`` ends on Metal4 at its cut, and every cut via has a Metal4 or
Metal3 landing, so Metal4 is touched in any case; a trial with new wire on Metal2 and Metal3 alone still reached
Metal4 at that piece and left three shorts. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are kept, and
the configuration's [frozen] table holds them. The new wire leaves Metal5 free, so an antenna repair could jump a
long new wire to it rather than add a diode, but that would take Via4 and Metal5 out of the kept layers and add two
masks to the change. None was needed (0 antenna violations after the splice).

The stage runs in these steps, each a script of ``eco_metal/`` that make runs on release 1.1's final database.

.. list-table:: Metal ECO stage
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Check every planned pin against its released net, lift ``dont_touch`` on the three spare cells, move the
       pins, make the cuts, give each piece of a split wire to the net of the pins it reaches, and remove the
       stubs. List the pins and kept pieces still to be joined.
   * - 2
     - In a scratch copy, read from DEF because the router stops on a copy read from a database, hold every wire
       as fixed special shapes, put a terminal on each planned tap, and route only the new connections on Metal2
       to Metal4.
   * - 3
     - Splice the new wires into the rewired database, remove what no pin needs any more, and check that every
       changed net is one piece reaching all of its pins and no pin of another net.
   * - 4
     - Check the router's rules in the changed region and the antennas, and stop on any violation. Write the
       database, DEF and netlist, extract once and scale the capacitance to each corner as sign-off does.
   * - 5
     - Compare the result with its start and stop if a cell, a pin's net outside the plan, a net outside the
       table, a kept layer or a special net changed, if any scan select pin traces to a source other than
       ``shift_active``, or if the fan-in of ``shift_active`` holds its own output or misses the ``test_se`` pad.
   * - 6
     - Time every mode at the slow, typical and fast corners on that extraction, then stream, seal and fill the
       GDS as the frozen flow does.


Release 1.3 host access and output port repairs
===============================================

Release 1.3 mends three faults that releases 1.0 to 1.2 show under ordinary host use. The ports, registers and
test behaviour are those of release 1.2, and the three repairs are made together as one functional ECO on release
1.2's database.

.. list-table:: Faults of releases 1.0 to 1.2 and their repairs
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - cause
     - repair
   * - A map write or MAP_WRITE with ACCESS_ADDRESS[9] set writes the current bank, which lookups are using.
     - ``alloc_map`` chooses the macro of every host access that is not a fill from bit 9, writes included.
     - Bit 9 chooses the bank of a read only. Writes and fills always take the next bank.
   * - A datapath reset changes ``out_valid`` and ``out_data`` on any ``core_clk`` edge, half of them in the
       middle of an ``out_clk`` cycle, and clears ``out_data``.
     - The output registers take the datapath reset as their asynchronous reset.
     - The holding and output registers take the configuration reset. The datapath reset clears the holding
       register's valid bit synchronously and gates ``out_valid`` as data (section Output port).
   * - A state access that waits while an interval is handed over stops the access and all decoding until the
       two-bit queue count wraps, after three more intervals, and those intervals leave no word.
     - The grant waits for ``busy`` of ``despread_ctrl``, which includes a queued interval, and a queued interval
       waits for the access.
     - The grant waits for ``decode_busy``, which leaves the queue out: an interval in decode, a clear or a
       frame-end update in progress, or decisions still passing the map lookup.

The repair of the output port makes every path from CONTROL[0] to ``out_valid`` and ``out_data`` a timed data
path, which sign-off times in func mode. ``out_valid`` falls at the first rising ``out_clk`` edge after the
``core_clk`` edge at which the reset acts, so a word launched on that edge stays for its whole cycle. ``rst_n`` still
clears both registers at once.
A current-bank map read keeps its release 1.2 grant, which waits for the queue as well, because decoding never
waits for a map read.

Verification of release 1.3
---------------------------

The bench of release 1.3 adds four tests to the directed run (``+test=directed``), which also runs the fifteen
capture overflow tests, so the bench keeps twelve runs. The first three fail on release 1.2's RTL and pass on
release 1.3's. The fourth passes on both: it holds the access grant to the drain of the decode, which release 1.3
takes over from release 1.2, and it fails on the RTL with ``~drained`` left out of ``decode_busy``. The sign-off
command runs all four on the RTL and on both netlists.

.. list-table:: Tests of release 1.3
   :header-rows: 1
   :widths: 26 74

   * - test
     - checks
   * - ``map_write_next_bank``
     - After a bank swap, MAP_WRITE at 0x209 and a single map write at 0x3A5 go to the next bank. Current-bank
       reads at 0x209 and 0x3A5 return the committed entry, next-bank reads return the written ones, and the
       interval in decode leaves all its words.
   * - ``datapath_reset_port``
     - A datapath reset in output traffic, once acting on a falling and once on a rising ``out_clk`` edge. At
       every ``core_clk`` edge, ``out_valid`` and ``out_data`` change only after a rising ``out_clk`` edge and
       ``out_data`` holds while ``out_valid`` is low. ``out_valid`` is low from ten core cycles after the CONTROL
       write until the reset is released, and the words sent are a prefix of the interval's. ``rst_n`` in
       traffic then stops the port at once.
   * - ``state_access_handover``
     - State reads swept across the hand-over of an interval in steps of one core cycle, and a state fill that
       delays a frame's interval followed by a state read in its decode. Every access completes within one
       interval and every interval leaves all 1,024 words.
   * - ``state_write_after_decisions``
     - Only mini-slot 61 of channel 7 is allocated, so the interval's last decision (code 122 at hop 0) follows 31
       decisions that update no modem. A write of state word 1 of its owner, issued during the decode, is seen
       done only once both of the interval's words have left, and a read of word 1 then returns the written
       value, so the write came after the last accumulator update.

In zero-delay simulation the output registers take the new ``datapath_rst_n`` on the edge at which it changes, so
the gating term of ``out_valid`` is not seen at the ports and the tests accept a fall at that edge. The own check
``make fix-reset-path`` covers it in the layout: at the slow, typical and fast corners it requires a setup and a
hold path from CONTROL[0] to each of the 17 output registers with positive slack, and their reset pins on the
configuration reset's tree. It fails on release 1.2's database (``make fix-reset-path-broken``), where no such path
exists and the reset pins hang from the datapath reset.

Implementation of the ECO
-------------------------

The RTL change is ``eco_fix/rtl.patch`` and the testbench change ``eco_fix/tb.patch``. Make applies them after
the patches of releases 1.1 and 1.2 to a copy of ``rtl/`` and ``tb/`` in ``build/fix/source``, which is the design
of release 1.3 (``eco_fix/design.json``). Make rebuilds releases 1.0 to 1.2 from their own sources and stages
before the ECO, which uses the scripts of release 1.1's ECO on release 1.2's final database.

Release 1.3 has its own sign-off configuration, ``signoff/scdma_demod_fix.toml``, with the same limits and common
settings as the earlier releases and the crossings of release 1.1. Its [frozen] table starts from release 1.2's
final database and keeps the pins, pin order, outline and placement, except for the released gates that the patch
left without load. Its goals allow no released cell to move and no more cells to be removed than the patch swept.

.. list-table:: ECO stage of release 1.3
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Synthesize the patched RTL with release 1.0's synthesis settings.
   * - 2
     - Compare every register, macro, pad and clock gate input of that netlist with release 1.2's by random
       simulation, copy the fan-in cones of the pins that differ into release 1.2's database, and sweep the
       released gates left without load. The patch adds no register, so the chains, clock trees and spare cells
       stay as released.
   * - 3
     - Place each copied gate at the weighted centre of its nets, with its output net weighing as much as all
       its inputs, legalize the new cells around the locked rest, and route every touched net incrementally.
   * - 4
     - Repair slew, capacitance, fanout, setup and hold in func, bist, shift and capture, each in a session of its
       own on the extraction of the patched routing, with every released cell held at its size and place.
   * - 5
     - Finish the routing, repair antennas, extract once and scale to each corner as sign-off does, time every
       mode at three corners, and stream, seal and fill the GDS as the frozen flow does.

Random vectors leave the access grant's next state unchanged, since it differs from release 1.2's only while an
interval is queued with the datapath otherwise idle, so the stage names ``host_state`` of ``modem_state`` for
copying and copies its whole cone back to registers and ports, without reusing released nets. It compares the
rest with 262,144 vectors. The patch changes 94 register input pins: the 40 map macro request registers, the two
``host_state`` registers, and the holding and output registers of the output port, whose 34 reset pins move to
the configuration reset. In final-8 it copied 138 gates and swept 159 released gates, and the repairs put 36
buffers on the patch's nets.
