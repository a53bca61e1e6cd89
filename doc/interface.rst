=====================
scdma_demod interface
=====================

scdma_demod takes samples from the tuner on its west edge and sends decisions to the MAC on its east edge. The
host reaches its registers, maps and modem state by SPI on the south edge, and the core clock, reset and test
controls enter on the north edge. The behaviour behind the ports and every number of the signal processing are
given in *scdma_demod specification*.


Ports
=====

Every signal has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - dir
     - side
     - clock
     - function
   * - core_clk
     - in
     - north
     - (clock)
     - Core clock, 133.12 MHz. Tester clock in shift (100 MHz) and capture (25 MHz).
   * - rst_n
     - in
     - north
     - async
     - Chip reset, active low. Asserts at once and is released to each clock by its synchronizer.
   * - test_mode[1:0]
     - in
     - north
     - static
     - 00 functional, 01 scan, 10 memory BIST, 11 treated as functional.
   * - test_se
     - in
     - north
     - core_clk
     - Scan enable in scan mode, 1 shift and 0 capture. In releases 1.0 and 1.1 it must be held low in every other
       mode, because it reaches the scan flops without gating. From release 1.2 it is gated by the scan mode, and
       its level in func and bist mode changes no output and no register that the host can read.
   * - adc_clk
     - in
     - west
     - (clock)
     - Sample clock from the tuner, 81.92 MHz, asynchronous to core_clk.
   * - adc_data[19:0]
     - in
     - west
     - adc_clk
     - One sample per rising edge, I in [19:10] and Q in [9:0], two's complement. In scan mode bit k (0 to 15)
       is the scan input of chain k.
   * - adc_sync
     - in
     - west
     - adc_clk
     - High with the first sample of an interval.
   * - adc_frame
     - in
     - west
     - adc_clk
     - High with the first sample of the first interval of a frame, valid only together with adc_sync.
   * - out_clk
     - out
     - east
     - (clock)
     - Forwarded core_clk divided by two, 66.56 MHz. Held low while rst_n is low in func and bist mode. In scan
       mode it carries core_clk.
   * - out_data[15:0]
     - out
     - east
     - out_clk
     - Decision word, or the BIST result in bist mode. In scan mode bit k is the scan output of chain k.
   * - out_valid
     - out
     - east
     - out_clk
     - High for one out_clk cycle per word. In bist mode it is the BIST done flag.
   * - spi_sclk
     - in
     - south
     - (clock)
     - SPI clock, up to 20 MHz, idle low, running only while spi_cs_n is low.
   * - spi_cs_n
     - in
     - south
     - spi_sclk
     - SPI chip select, active low. Frames a transaction and resets the SPI shifter while high.
   * - spi_mosi
     - in
     - south
     - spi_sclk
     - SPI data from the host, sampled on rising spi_sclk.
   * - spi_miso
     - out
     - south
     - spi_sclk
     - SPI data to the host, launched on rising spi_sclk. Low outside the data bits of a read frame.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - north
     - 2
     - 2
     - 1
     - 1
   * - south
     - 2
     - 2
     - 1
     - 1
   * - west
     - 1
     - 1
     - 1
     - 1
   * - east
     - 1
     - 1
     - 1
     - 1


Sample input
============

The tuner launches each sample on the rising edge of ``adc_clk``. The sample and the flags must arrive between
1.0 ns and 5.5 ns after that edge at the pins, and the chip takes them on the next rising edge. Within an
interval, sample n (0 to 2,047) belongs to chip ``n[10:4]`` of channel ``n[3:1]`` and is the on-time sample when
``n[0]`` is 0 and the late sample, half a chip later, when ``n[0]`` is 1.

.. list-table:: Sample order of one interval
   :header-rows: 1
   :widths: 20 20 20 40

   * - n
     - chip
     - channel
     - sample
   * - 0
     - 0
     - 0
     - on-time, with adc_sync (and adc_frame at a frame start)
   * - 1
     - 0
     - 0
     - late
   * - 2
     - 0
     - 1
     - on-time
   * - 15
     - 0
     - 7
     - late
   * - 16
     - 1
     - 0
     - on-time
   * - 2,047
     - 127
     - 7
     - late, the last chip of the interval

An interval that is cut short by ``adc_sync`` is abandoned and produces nothing. After sample 2,047 the next
interval follows without ``adc_sync`` if the tuner does not send one. An interval is handed over only once
``adc_clk`` has given one more rising edge after its sample 2,047. After any reset the chip ignores samples until
one with ``adc_sync`` and ``adc_frame``.


Output words
============

Each decision leaves as one word.

.. list-table:: Output word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [15:13]
     - channel
   * - [12:6]
     - logical code, after hop removal
   * - [5:0]
     - decision, as given in the specification, section Slicer

``out_data`` and ``out_valid`` change after a rising edge of ``out_clk`` and the MAC takes them on the next
rising edge, with 6.8 ns of setup and 1.0 ns of hold at its pins and 10 pF of load. ``out_valid`` is high for
exactly one ``out_clk`` cycle per word. When no word is ready, ``out_valid`` is low and ``out_data`` keeps its last
value. Words leave at most once per ``out_clk`` cycle.

Within an interval, words leave in the order of channels 0 to 7 and, within a channel, transform outputs w = 0
to 127, which carry physical codes CODE_OF_HADAMARD[w]. An unallocated code leaves no word. The last word of a
fully allocated interval leaves about 17.6 us after that interval's last sample, and at most 20 us after it.


BIST result
===========

In bist mode the output port shows the BIST result instead of decisions.

.. list-table:: BIST result on the output port
   :header-rows: 1
   :widths: 20 80

   * - signal
     - content
   * - out_valid
     - BIST done
   * - out_data[15]
     - any fail, the OR of out_data[13:0]
   * - out_data[14]
     - BIST done
   * - out_data[13:0]
     - sticky fail flag per macro: 0 to 7 frame buffers of channels 0 to 7, 8 to 11 maps (bank 0 channels 0 to
       3, bank 0 channels 4 to 7, bank 1 channels 0 to 3, bank 1 channels 4 to 7), 12 and 13 modem state words
       0 and 1

The flags are valid once done is high, and they stay until the next configuration reset. STATUS[4] and
STATUS[5] show done and any fail over SPI. BIST runs once after ``rst_n`` is released with ``test_mode`` at 10.


Scan ports
==========

In scan mode (``test_mode`` 01) chain k, for k from 0 to 15, enters at ``adc_data[k]`` and leaves at
``out_data[k]``. The first flop of chain k is the input register of ``adc_data[k]`` and the last is the output
register of ``out_data[k]``. ``test_se`` high shifts and low captures. The tester drives ``core_clk`` at 100 MHz in
shift, and the chip pulses one of four groups per tester cycle in the order 3, 2, 1, 0, starting with group 3
after every capture. A load or unload therefore takes a multiple of four tester cycles, four per bit. Scan inputs
have 5.5 ns and scan outputs 6.8 ns against the group clocks.

The output port pops its FIFO and loads its holding register only at the edges where the divide-by-two register is
1, and that register is not in the chains. In releases 1.0 and 1.1 it toggles on every ``core_clk`` edge in scan
mode too, so a capture edge pops and loads only if an odd number of ``core_clk`` edges came between ``rst_n``
rising and that edge. From release 1.2 it is held at 1 in scan mode from the first ``core_clk`` edge after ``rst_n``
rises. Every capture edge after that one loads the holding register, and pops a word whenever the FIFO holds one,
whatever the count.


SPI frames
==========

The SPI slave works in mode 0. The host drives ``spi_sclk`` low while idle, lowers ``spi_cs_n`` to start a frame
and raises it at the end. ``spi_mosi`` is sampled on each rising ``spi_sclk`` edge, and ``spi_miso`` is launched on
a rising edge so that the host samples it on the next rising edge. Every frame begins with a command byte
``{read, address[6:0]}``, most significant bit first.

.. list-table:: Frames
   :header-rows: 1
   :widths: 15 15 70

   * - frame
     - clocks
     - content
   * - write
     - 24
     - command byte with read = 0, then 16 data bits, most significant bit first
   * - read
     - 32
     - command byte with read = 1, eight turnaround clocks, then 16 data bits. Bit ``15 - i`` is driven after
       rising edge ``16 + i`` and sampled by the host at rising edge ``17 + i`` (edges counted from 1).

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 60 40

   * - parameter
     - value
   * - spi_sclk frequency
     - at most 20 MHz
   * - spi_cs_n falling to the first rising spi_sclk edge
     - at least 50 ns
   * - spi_cs_n high between frames
     - at least 200 ns
   * - spi_cs_n high while rst_n rises
     - required
   * - input and output budget against spi_sclk at the pins
     - 22 ns, 10 pF on spi_miso

A write takes effect in the core at most eight core cycles after the 24th rising edge. The clear of STATUS[6] is
the one exception, because it crosses to ``adc_clk`` and back (section Capture overflow). A read returns the
register as the core copies it on the third to fifth rising ``core_clk`` edge after the eighth rising ``spi_sclk``
edge. A frame cut short by ``spi_cs_n`` rising before its last bit has no effect, and clocks after the last bit are
ignored.


Registers
=========

All registers are 16 bits. Reads of undefined addresses and of write-only registers return 0, and writes to
them are ignored. The register file is reset by ``rst_n`` only, except STATUS[6], which the datapath reset
(CONTROL[0]) and the capture reset (CONTROL[1]) also clear.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 12 58

   * - address
     - name
     - access
     - function
   * - 0x00
     - ID
     - R
     - 16'h5CD0
   * - 0x01
     - CONTROL
     - RW
     - [0] datapath reset, [1] capture reset. Each holds its domain in reset while 1. Reset value 0.
   * - 0x02
     - STATUS
     - R, [3] and [6] W1C
     - [0] commit pending, [1] access busy, [2] access read data ready, [3] access error, [4] BIST done,
       [5] BIST fail (any macro), [6] capture overflow (from release 1.1, reads 0 in release 1.0)
   * - 0x03
     - FRAME_LENGTH
     - RW
     - [7:0] intervals per frame, 0 stands for 256. Reset value 8. Taken at the start of each interval's decode.
   * - 0x04
     - HOP_SEED
     - RW
     - [6:0] hop seed, taken at the next bank swap. Reset value 0.
   * - 0x05
     - COMMIT
     - W
     - Any write sets commit pending.
   * - 0x06
     - ACCESS_ADDRESS
     - RW
     - [9] current bank (map reads), [8:0] map address ``{channel, slot}``, or [7:0] modem.
   * - 0x07
     - ACCESS_CONTROL
     - W
     - [1:0] target (0 map, 1 state word 0, 2 state word 1), [2] write, [3] fill. Starts an access.
   * - 0x08 to 0x0B
     - ACCESS_DATA0 to ACCESS_DATA3
     - RW
     - 64-bit access data, DATA0 holding bits [15:0] and DATA3 bits [63:48]. A map entry is DATA0.
   * - 0x0C
     - MAP_WRITE
     - W
     - Loads its data into DATA0 and writes it to the next bank at ACCESS_ADDRESS[8:0], then increments
       ACCESS_ADDRESS[8:0].

An access runs from the write that starts it until it is done, and STATUS[1] is high meanwhile. These rules apply:

* A write to ACCESS_CONTROL starts an access of the chosen target. Fill writes DATA to every entry of the
  target (512 map entries of the next bank, or 256 words of the state word) whatever bit 2 holds. Without fill,
  bit 2 chooses a write or a read of the entry at ACCESS_ADDRESS. Target 3 starts nothing and sets the access
  error.
* Map writes and fills always go to the next bank. A map read goes to the current bank when ACCESS_ADDRESS[9] is
  1 and to the next bank otherwise. A read loads DATA0 (map) or DATA0 to DATA3 (state), then sets ready.
* Starting any access clears ready.
* A map write or fill while commit is pending is refused. It clears ready, and MAP_WRITE still loads DATA0, but
  nothing is written to the map, the access error is set and MAP_WRITE does not increment the address.
  ACCESS_ADDRESS[8:0] wraps from 511 to 0 and bit 9 is kept.
* While an access is busy, writes to 0x05 to 0x0C are ignored and set the access error. Writes to 0x01 to
  0x04 are taken.
* The access error stays set until the host writes 1 to STATUS[3].


Capture overflow
================

From release 1.1 STATUS[6] reports samples lost at the capture FIFO. In release 1.0 it reads 0 and writes to it
have no effect.

A sample is lost when it arrives while the write side of the capture FIFO sees the FIFO full. This can happen
only while ``core_clk`` is stopped or runs below about 85 MHz, and never at the specified clocks. The lost sample
is dropped. The samples already stored in the FIFO are kept and taken in order, and capture goes on with the next
sample that finds room. Capture therefore sees the sample stream without the lost samples and applies the rules
of section Sample input to it. One lost sample has these effects:

* When every interval starts with ``adc_sync``, the interval that lost the sample is abandoned at the next
  ``adc_sync`` and leaves no words. Every later interval of the frame is numbered one lower and decoded with the
  hop offset of the interval before it, so its words carry wrong logical codes, are decided with the owners and
  modulations of the wrong mini-slots, and update the wrong modems. The frame-end update of that frame is
  skipped, and the next frame starts with an accumulator clear. Capture is aligned again from the next frame
  start, so with 256-interval frames the damage lasts up to 6.4 ms.
* A loss in the first interval of a frame, including the loss of the sample with ``adc_sync`` and ``adc_frame``,
  also loses the frame start. The rest of that frame is numbered on from the frame before, with its maps and hop
  sequence, and its frame-end update is skipped. A pending commit (STATUS[0] at 1) waits for the next frame
  start, so the maps and hop seed written for the damaged frame apply to the frame after it, and next-bank writes
  in the meantime are refused with the access error.
* Without ``adc_sync`` on the following intervals, every later sample moves one position per lost sample, and
  the decisions are wrong until a sample with ``adc_sync`` realigns the count. Frame-end updates in that time use
  wrong sums.

The flag follows these rules:

* Every lost sample sets STATUS[6], and it stays set until the host clears it or a reset clears it.
* A write to STATUS with bit 6 at 1 clears it. A write with bit 6 at 0 leaves it as it is. Bit 3 clears the
  access error independently, so one write can clear either flag or both.
* A clear acts on one ``adc_clk`` edge, the clearing edge, which comes after the write has crossed to
  ``adc_clk``. It clears every loss before that edge, including losses after the write that no read has
  reported, and a sample lost on the clearing edge or after it sets the flag again.
* The clear does not keep the rule that a write takes effect within eight core cycles (section SPI frames).
  STATUS[6] reads 0 only once the clear has crossed to ``adc_clk`` and back.
* ``rst_n``, the datapath reset (CONTROL[0]) and the capture reset (CONTROL[1]) each clear STATUS[6] and any clear
  under way or pending. While one of them is held no sample is lost and a write of 1 to STATUS[6] is ignored. A
  datapath or capture reset pulse therefore erases the record of losses.

*scdma_demod specification*, section Release 1.1 capture overflow flag, gives in edges and nanoseconds the delay
from a lost sample to STATUS[6] at 1, from a write of 1 to its clearing edge and to STATUS[6] at 0, the window in
which a clear erases later losses, with and without a pending clear, and the length of a clear. With both clocks
running, a STATUS read in the frame after a write of 1 finds the clear complete.

The host reacts to STATUS[6] as follows.

.. list-table:: Host reaction to STATUS[6]
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Poll STATUS at least once a frame, and read it before any datapath or capture reset pulse.
   * - 2
     - On a read of 1, discard every output word since the last poll that read 0, up to the next frame start.
   * - 3
     - Write STATUS = 0x40 right after that read. The clear also erases losses between that read and its
       clearing edge, and these fall among the discarded words unless a frame start comes between them.
   * - 4
     - A capture reset pulse, applied after the last word of any interval in decode, makes capture discard
       samples until ``adc_sync`` with ``adc_frame``, so it realigns at the next frame start whatever the tuner
       marks. It is needed when the tuner does not send ``adc_sync`` with every frame start. The pulse also
       clears STATUS[6]. Without ``adc_sync`` on every interval, treat the coefficients written by the frame-end
       updates since the last read of 0 as suspect.
   * - 5
     - If STATUS[0] is still 1 after a frame start that should have swapped the banks, that frame start was lost.
       Discard the words of the following frame as well, which is decoded with the maps and hop seed committed
       for the lost one.
   * - 6
     - Poll STATUS again. A 1 means that samples are still being lost, and the core clock must be checked.


Host procedures
===============

The host uses these procedures, with a STATUS poll until busy is clear after each access.

.. list-table:: Host procedures
   :header-rows: 1
   :widths: 25 75

   * - procedure
     - register writes and reads
   * - set frame length n
     - FRAME_LENGTH = n
   * - set hop seed s
     - HOP_SEED = s
   * - commit
     - COMMIT = any value
   * - map write of entry e at address a
     - ACCESS_ADDRESS = a, MAP_WRITE = e
   * - map fill with entry e
     - ACCESS_DATA0 = e, ACCESS_CONTROL = 0x0C
   * - state write of value v to word k of modem m
     - ACCESS_ADDRESS = m, ACCESS_DATA0 to ACCESS_DATA3 = v, ACCESS_CONTROL = (k + 1) + 0x4
   * - state fill of word k with v
     - ACCESS_DATA0 to ACCESS_DATA3 = v, ACCESS_CONTROL = (k + 1) + 0xC
   * - state read of word k of modem m
     - ACCESS_ADDRESS = m, ACCESS_CONTROL = k + 1, poll STATUS until ready, read ACCESS_DATA0 to ACCESS_DATA3
   * - map read of address a, current bank b
     - ACCESS_ADDRESS = b * 512 + a, ACCESS_CONTROL = 0, poll STATUS until ready, read ACCESS_DATA0
   * - datapath reset pulse
     - CONTROL = 1, CONTROL = 0. From release 1.1 it also clears STATUS[6], so STATUS is read first.
   * - capture reset pulse
     - CONTROL = 2, CONTROL = 0. From release 1.1 it also clears STATUS[6], so STATUS is read first.
   * - capture overflow clear (release 1.1)
     - STATUS = 0x40

Host operations that belong to interval i are issued during the capture of interval i, after the decode of
interval i - 1 has started, and they complete before the last sample of interval i. Writes of the next bank, commits
and register writes act at once. State accesses and current-bank reads wait for the gap after the decode of
interval i - 1 and its frame-end update. The result is then as if they happened between that frame-end update and
the decode of interval i. A commit for frame f is written during the capture of frame f's first interval or
earlier, and the maps of frame f are in the next bank before it.


Where requests meet
===================

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Host map write, fill or next-bank read, and decision lookups
     - No conflict. Lookups use the current bank and host writes the next. The access completes within a few core
       cycles.
   * - Host current-bank map read during a decode
     - Waits for the first cycle in which no interval is queued or in decode and no frame-end update or clear is
       pending, then reads the current bank as it is then. An interval is in decode until 32 cycles after its
       last decision.
   * - Map write or fill while commit is pending, including in the cycle in which a frame start clears it
     - Refused. Nothing is written and the access error is set.
   * - COMMIT written in the cycle of a frame start that swaps banks
     - The swap uses the earlier commit. The new commit stays pending for the next frame start.
   * - COMMIT written while a map fill or any other access is busy
     - Ignored, and the access error is set, so no bank swap can fall inside a fill.
   * - Host state access (read, write or fill) during a decode, a frame-end update or an accumulator clear
     - Waits until no interval is in decode, no frame-end update or clear is pending and tracking is idle, at
       most one interval. An interval handed over meanwhile waits in the queue, and its decode follows the
       access. The result is as if the access came after the frame-end update.
   * - Host state write to a modem whose accumulator update is in flight
     - Cannot happen, because the host access waits for tracking to be idle.
   * - Back-to-back decisions of one modem, at any distance
     - The accumulators equal sequential accumulation in decision order.
   * - Frame-end update and the coefficient reads of the next interval
     - The update finishes first. The next interval uses the updated coefficients.
   * - Frame-end update and the accumulator writes of the frame's last decisions
     - Every accumulator write finishes first.
   * - Capture write and decode read on one frame-buffer macro in the same cycle
     - The write wins and the read is repeated. Nothing is visible at the ports.
   * - Write to 0x05 to 0x0C while an access is busy
     - Ignored, and the access error is set. The busy access completes normally.
   * - Write to 0x01 to 0x04, or STATUS, while an access is busy
     - Taken.
   * - Host register read while the register changes (for example STATUS[0] at a bank swap)
     - Order is free. The read returns the value before or after the change.
   * - FRAME_LENGTH written during a decode
     - Applies from the next interval whose decode starts.
   * - HOP_SEED written while commit is pending
     - The swap takes the value held at the frame start.
   * - adc_sync before sample 2,047 of an interval
     - The partial interval is abandoned and a new one starts.
   * - A lost sample and a write of 1 to STATUS[6] (release 1.1)
     - They meet on the clearing edge. A sample lost before it, even after the write, is cleared with the flag
       and reported by no read. A sample lost on the clearing edge or later leaves STATUS[6] at 1, so the set
       wins. The same holds on the clearing edge of a pending clear.
   * - STATUS read while a lost sample sets STATUS[6]
     - Order is free. The read returns 0 or 1, and a read that returns 0 is followed by reads of 1 until a clear
       or a reset, so no loss is missed.
   * - A write of 1 to STATUS[6] while a clear is under way
     - The write is kept as one pending clear, which starts once the clear under way has ended. Further writes of
       1 in that time add nothing. Each clear covers the samples lost before its own clearing edge.
   * - A write of 1 to STATUS[6] while ``adc_clk`` is stopped
     - The clear waits for ``adc_clk``, and STATUS[6] keeps reading 1 until the clear completes after
       ``adc_clk`` restarts.
   * - ``adc_clk`` stopping during a clear
     - Before the clearing edge the clear waits as above. After it STATUS[6] reads 0, but the handshake ends only
       once ``adc_clk`` runs again, so a further write of 1 stays pending until then.
   * - A write of 1 to STATUS[6] while CONTROL[0] or CONTROL[1] holds capture in reset
     - Ignored. STATUS[6] is already 0.
   * - A write of 1 to STATUS[6] after CONTROL[0] or CONTROL[1] is released, while ``adc_clk`` is stopped
     - Capture's ``adc_clk`` side leaves reset only on ``adc_clk`` edges, so the clear waits for them and
       completes after ``adc_clk`` restarts. STATUS[6] is already 0.
   * - A reset of capture (``rst_n``, CONTROL[0] or CONTROL[1]) and a lost sample or a clear
     - The reset wins. STATUS[6] reads 0, and a clear under way or pending is dropped at any phase of its
       handshake. The next write of 1 starts a new clear.

Resets in mid-traffic
=====================

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - in mid-traffic
     - first access after it
   * - rst_n
     - Everything stops. out_clk is held low, out_valid low and spi_miso low. An SPI frame in progress is lost.
       Registers, bank select and commit return to their reset values, and STATUS[6] to 0. SRAM contents are kept,
       except that a map or state fill cut by the reset leaves some entries old and some new.
     - The core leaves reset within three rising core_clk edges after rst_n rises, and capture within three
       rising adc_clk edges. out_clk first rises on the third or fourth rising core_clk edge after rst_n rises.
       A sample with adc_sync and adc_frame on the fourth rising adc_clk edge after rst_n rises, or later,
       starts the first interval. An SPI frame that begins at least 50 ns after rst_n rises, with spi_cs_n high
       until then, is taken.
   * - datapath (CONTROL[0])
     - The interval in decode is abandoned. Words already sent are a prefix of that interval's words, and the
       rest are lost. The word on the port finishes its out_clk cycle, out_valid falls at the next rising out_clk
       edge and stays low while the reset is held, and out_data keeps its last value. Capture is reset with it. The
       maps, commit, banks, registers and state contents are kept. The hop seed in use returns to 0. An
       accumulator update in flight is lost. A frame-end update in flight stops, and the modems that it has
       written, from modem 0 upwards, keep their new word 0. The accumulators are cleared right after the reset
       is released, and a host state access that is already waiting then goes first. STATUS[6] and any clear of
       it are cleared.
     - The reset is released in the core at most eight core cycles after the last bit of the CONTROL write. A
       sample with adc_sync and adc_frame on the fourth rising adc_clk edge after that release, or later, starts
       the first interval. Host map and state accesses are granted during and right after the reset. Word 1
       read while the reset is held, or before the clear after it is done, is undefined. A write of 1 to
       STATUS[6] right after the release is taken, and with ``adc_clk`` stopped it completes once ``adc_clk``
       runs.
   * - capture (CONTROL[1])
     - The partial interval is abandoned and nothing of it is decoded. An interval already handed over is still
       decoded, provided that the reset is issued after the last word of any interval in decode. STATUS[6] and
       any clear of it are cleared.
     - As for the datapath reset.
   * - SPI (spi_cs_n high)
     - The frame in progress has no effect.
     - A frame that begins after 200 ns of spi_cs_n high, with 50 ns of lead before the first clock, is taken.
