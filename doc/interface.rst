ISB chip interface
==================

The ISB chip takes camera frames from the fiber link, keeps them in one ring
per isochronous endpoint, and hands them to the SuperSpeed device controller
in bursts when the host asks for them. This document gives everything that can
be seen at the pins and through the SPI registers. It is written so that a
testbench can be built from it without reading the RTL.

``NUM_EP`` is the number of endpoint contexts, set to 8 in this design. Endpoint
numbers are 4 bits wide at every interface. All multi-byte values are little
endian unless stated otherwise.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - clock
     - function
   * - core_clk
     - in
     - north
     - (clock)
     - core clock, 87.5 MHz (11.428 ns)
   * - rst_n
     - in
     - north
     - async
     - chip reset, active low
   * - lrx_clk
     - in
     - west
     - (clock)
     - link receive clock from the fiber deserializer, 50 MHz
   * - lrx_data[15:0]
     - in
     - west
     - lrx_clk, DDR
     - link data, 32 bits per lrx_clk cycle
   * - lrx_ctl[1:0]
     - in
     - west
     - lrx_clk, DDR
     - link word code, one per half cycle
   * - hclk
     - in
     - east
     - (clock)
     - host clock from the device controller, 50 MHz
   * - htx_clk
     - out
     - east
     - hclk, forwarded
     - forwarded transmit clock
   * - htx_data[15:0]
     - out
     - east
     - htx_clk, DDR
     - host transmit data, 32 bits per hclk cycle
   * - htx_mark[3:0]
     - out
     - north (NE corner)
     - htx_clk, DDR
     - frame markers
   * - hevt[8:0]
     - in
     - south
     - hclk, SDR
     - event bus from the controller (requests, ITPs)
   * - bc_clk
     - out
     - north
     - core_clk / 2
     - back-channel clock
   * - bc_data[3:0]
     - out
     - north
     - bc_clk
     - back-channel data
   * - bc_ctl
     - out
     - north
     - bc_clk
     - marks the first nibble of a back-channel word
   * - spi_sclk
     - in
     - north
     - (clock)
     - SPI clock, mode 0, up to 20 MHz
   * - spi_cs_n
     - in
     - north
     - spi_sclk
     - SPI chip select, active low
   * - spi_mosi
     - in
     - north
     - spi_sclk
     - SPI data in, sampled on rising sclk
   * - spi_miso
     - out
     - north
     - spi_sclk
     - SPI data out, changes on falling sclk
   * - test_mode
     - in
     - south
     - static
     - 1 selects the test clocks and bypasses the reset synchronizers
   * - scan_en
     - in
     - south
     - static in func
     - 1 shifts the scan chains
   * - scan_in[3:0]
     - in
     - south
     - core_clk
     - scan chain inputs
   * - scan_out[3:0]
     - out
     - south
     - core_clk
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_out`` is
then driven low.

While the chains shift (``test_mode`` and ``scan_en`` at 1), every register is
clocked from ``core_clk`` and the tester holds ``rst_n`` high, ``spi_cs_n`` low
and ``lrx_data``, ``lrx_ctl``, ``hevt`` and ``spi_mosi`` low. Only ``scan_in``
carries data, timed against ``core_clk``.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - interface
     - timing at the pins
   * - lrx_data, lrx_ctl
     - DDR, edge aligned with lrx_clk within +/-1.0 ns on both edges. The half
       launched at a rising edge is captured by the following falling edge,
       and the half launched at a falling edge by the following rising edge.
   * - htx_data, htx_mark
     - DDR, launched within +/-0.8 ns of each htx_clk edge. The receiver
       centers its own capture.
   * - hevt
     - system synchronous on the rising edge of hclk, with the controller's
       clock-to-out between 2 and 12 ns
   * - bc_data, bc_ctl
     - change on the falling edge of bc_clk and are captured on its rising
       edge
   * - spi
     - mode 0 (CPOL 0, CPHA 0), sclk at most 20 MHz. spi_mosi is driven 0
       to 10 ns after the falling sclk edge and captured on the rising one.
       spi_cs_n falls at least 25 ns before the first rising sclk edge, may
       rise 25 ns after the last rising sclk edge, and stays high at least
       50 ns between transfers.
   * - outputs
     - 8 pF load

Link receive
------------

Each lrx_clk cycle carries one 32-bit link word. The half launched on the
rising edge is bits [15:0], the half launched on the falling edge is bits
[31:16]. ``lrx_ctl`` gives the word code in each half, and both halves of a word
carry the same code.

.. list-table::
   :header-rows: 1

   * - lrx_ctl
     - word
   * - 00
     - idle
   * - 01
     - payload
   * - 10
     - start (frame header)
   * - 11
     - end (CRC-32)

A frame is a start word, ``ceil(length / 4)`` payload words and an end word.
Idle words carry nothing and are ignored wherever they stand, also inside a
frame.

.. list-table:: Frame header
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - payload length in bytes, 1 to 1,024
   * - [11]
     - reserved, 0
   * - [15:12]
     - endpoint
   * - [27:16]
     - sequence number
   * - [31:28]
     - reserved, 0

Payload bytes are packed little endian, byte 0 in bits [7:0] of the first
payload word. Unused bytes of the last payload word are 0. The end word holds
the CRC-32 of IEEE 802.3 (reflected, initial value FFFFFFFFh, final
complement) over the header and payload words, each word taken least
significant byte first. The CRC is stored as the result of that computation,
so its bit 0 is the coefficient of x^31.

A 1,024-byte frame takes 258 words, so back-to-back frames carry 198.4 MB/s of
payload.

Frame checks
~~~~~~~~~~~~

A frame is stored only when all of the checks below pass. Otherwise it is
dropped, its words are released, and one counter is incremented, the first that
applies in the order of the table.

.. list-table::
   :header-rows: 1

   * - fault
     - counter
   * - a word whose halves carry different codes, a payload or end word
       outside a frame, or a start word inside a frame (which drops the open
       frame and opens a new one)
     - FRAME_ERRORS
   * - length 0 or above 1,024, or a payload word count other than
       ``ceil(length / 4)``
     - FRAME_ERRORS
   * - endpoint at or above ``NUM_EP``, or a context of size 0
     - FRAME_ERRORS
   * - CRC mismatch
     - CRC_ERRORS
   * - too little free space in the ring (checked at the first payload word)
     - OVERFLOW_DROPS

A stray payload or end word, or a word with mixed codes, outside a frame is
counted once per frame gap, not once per word. A word with mixed codes inside
a frame fails that frame without ending it.

Each context remembers the sequence number it expects next. A stored frame
whose number differs increments SEQ_GAPS, and the next expected number is its
own plus 1 (modulo 4,096). The first frame after a context reset or a link reset
sets the expected number without counting a gap. A gap does not drop the frame.

Rings
-----

Each context has a ring in the buffer, given by a base word address and a size
in words. The buffer holds 16,384 words of 64 bits. A frame is stored as one
descriptor word followed by ``ceil(length / 8)`` payload words, so a full
frame takes 129 words.

.. list-table:: Descriptor word
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - payload length in bytes
   * - [15:11]
     - 0
   * - [19:16]
     - endpoint
   * - [31:20]
     - sequence number
   * - [63:32]
     - CRC-32 from the end word

Payload byte ``k`` is stored in payload word ``k / 8`` at bits
``[8 * (k % 8) + 7 : 8 * (k % 8)]``. Unused bytes are stored as 0, even if
the link sent other values in them.

Rings must not overlap. A ring wraps word by word, so a frame may straddle
the end of its ring. The free space for the link is ``size - (C - R)`` words,
where C is the commit pointer and R the read pointer (both modulo size), and a
frame is admitted only if its whole length fits. The fill level of a ring is
``C - R`` words.

Per context the chip keeps the count of committed frames that are not yet
released (READY) and of released frames that are not yet sent (RELEASED).

Host events
-----------

``hevt`` is sampled on each rising edge of hclk. Bit 8 marks the first byte of
an event and bits [7:0] carry the byte. A byte with bit 8 low that does not
continue an event is ignored, as is an event of an unknown kind.

.. list-table::
   :header-rows: 1

   * - event
     - bytes
     - content
   * - request
     - 1
     - byte 0 = ``0001 eeee``, endpoint ``eeee``
   * - ITP
     - 4
     - byte 0 = ``0010 0ttt`` (timestamp [26:24]), then timestamp [23:16],
       [15:8] and [7:0] in the three following hclk cycles

The 27-bit ITP timestamp is the one of USB 3: bits [13:0] are the bus-interval
count of the interval that the ITP belongs to, and bits [26:14] are the delta
from that interval's start to the start of the ITP, in units of 8 high-speed
bit times (1/60 MHz, 16.67 ns). A new first byte inside an ITP abandons the
ITP.

The host may have at most ``2 x NUM_EP`` requests waiting, counted from the
request's byte on hevt until the first word of its response on htx_data (a
zero-length response included). The chip holds at least 8 more than that: a
request FIFO of ``2^ceil(log2(2 x NUM_EP + 8))`` entries, 32 at NUM_EP 8 (16 at
NUM_EP 4 and 32 from 5 to 12), and 8 decided grants behind it. No request is
dropped while at most ``2 x NUM_EP`` are waiting. More than that is a host
error: a request that arrives while the request FIFO is full is dropped
without a response and counted in REQUEST_DROPS. Outside a host reset, the
responses and REQUEST_DROPS together equal the requests sent. A host reset
discards waiting requests without a count, and keeps REQUEST_DROPS.

ITPs do not wait behind requests. An ITP is taken by the timer with the fixed
latency of Bus-interval timer whatever the requests are doing. An ITP whose
fourth byte is sampled fewer than 16 hclk cycles after the fourth byte of the
last ITP taken is ignored, and every other ITP is taken.

Host transmit
-------------

Each request is answered on the host bus, in the order of the requests. A
request is granted when the endpoint's context is enabled and READY holds at
least its burst size. A granted request moves a burst of frames from READY to
RELEASED and sends those frames, each as one frame on the bus. Any other
request gets one zero-length response.

Each hclk cycle carries 32 bits, bits [15:0] on the rising-edge half and bits
[31:16] on the falling-edge half. ``htx_mark`` carries a nibble in each half.

.. list-table::
   :header-rows: 1

   * - half
     - htx_mark
   * - rising
     - the endpoint; in the last cycle of a frame, the number of valid bytes
       in that cycle (1 to 4)
   * - falling
     - bit 0 valid, bit 1 first, bit 2 last, bit 3 zero-length

A frame of L bytes takes ``ceil(L / 4)`` cycles with valid set, and they
follow each other without idle cycles. Its first cycle has first set, its last
cycle has last set, and a frame of up to 4 bytes has both in its one cycle. The
endpoint of such a one-cycle frame is not shown, and is known from the order of
the requests. Bytes are sent little endian, byte 0 in ``htx_data`` bits [7:0]
of the rising half. Bytes beyond the valid count in a frame's last cycle are
sent as stored (0). A zero-length response is one cycle with valid 0, first 1,
last 1, zero-length 1 and the endpoint in the rising half, and it carries
data 0. Idle cycles have both nibbles 0 and data 0.

A frame of 64 bytes or more is followed by the next frame of its burst without
idle cycles, so the bus carries 1,024 bytes in 256 cycles. After a shorter
frame, idle cycles may stand before the next one. The chip reads each frame's
descriptor only after the last payload read of the frame before, and these
reads can wait behind the link's writes to the buffer. For example, while the
link writes another ring at full rate, one idle cycle can follow a 32-byte
frame inside a burst.

Back channel
------------

At every bus-interval boundary the chip sends the 16-bit bus-interval count
on ``bc_data``, 4 bits per bc_clk cycle, low nibble first. ``bc_ctl`` is high
with the first nibble only. bc_clk runs continuously at core_clk / 2 while the
chip is out of reset.

Bus-interval timer
------------------

The timer counts core_clk cycles in intervals of 10,937 and 10,938 cycles in
turn (125 us on average). Its 16-bit bus-interval count increments at every
boundary.

On each ITP the timer takes the ITP's phase: the delta converted to core
cycles (delta x 35 / 24, rounded down) plus ``ITP_LATENCY``, 12 core cycles,
the fixed latency from the rising hclk edge that samples the ITP's first byte
to the cycle in which the timer takes the phase. The timer's phase is set to
that value, so the local boundary follows the host's boundary within the
latency's uncertainty of +/-2 core cycles. The bus-interval count is corrected by the
signed difference, modulo 2^14, between the ITP's count and the low 14 bits of
the local count, so that the count follows the host while keeping its two upper
bits. When the correction moves the count forward, the boundary events of the
skipped boundary (jitter check, back-channel word) are generated once.

The timer is locked when two ITPs in a row arrive with a phase error of at most
16 cycles and without a count correction. Any other ITP restarts that run of
two but does not end a lock that is already held. It loses lock, and
ITP_MISSED increments, at the 8th natural boundary (one reached by counting,
not generated by a correction) after the last ITP taken. The timer runs free
while unlocked.

Each endpoint has an interval of 2^(n-1) bus intervals, with n from 1 to 16.
Its boundary is a bus-interval boundary at which the low n-1 bits of the
16-bit count are 0. At each of its boundaries the fill level of an enabled
endpoint whose CTX_BASE write is not waiting is compared with its window, and
a level below LOW or above HIGH sets the endpoint's sticky flag in
JITTER_FLAGS.

SPI register port
-----------------

SPI is mode 0, most significant bit first. Every transfer starts with
``spi_cs_n`` falling and a command byte: bit 7 is 1 for a read, bits [6:0] are
the register address. A write follows with 4 data bytes. A read follows with
one dummy byte, during which the chip fetches the value, and then 4 data bytes
on ``spi_miso``, 48 clocks in all. A write is taken at its last rising sclk edge
(bit 40), and ``spi_cs_n`` may rise 25 ns later. A read is taken at the last
rising edge of its command byte (bit 8), so a read cut off later still has its
side effects (the fetch of BUF_DATA_LO, the increment after BUF_DATA_HI).
Raising ``spi_cs_n`` at any time resets the bit counter, and a write or command
byte cut off before its last bit is ignored. ``spi_miso`` is 0 outside the data
bytes of a read, and clocks beyond bit 48 shift out 0.

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. The table
gives the map at NUM_EP 8 as built, where ``e`` is the context number, 0 to 7.
Every register takes its reset value when ``rst_n`` is low. The link and host
resets clear no register, though STATUS, CTX_STATUS and CUT_FRAMES show what
they do.

.. list-table::
   :header-rows: 1
   :widths: 9 14 10 11 28 28

   * - address
     - name
     - access
     - reset
     - fields
     - effect of an access
   * - 00h
     - ID
     - R
     - 15B00008h
     - [31:16] 15B0h, [7:0] NUM_EP
     - none
   * - 01h
     - CONTROL
     - RW
     - 0
     - [0] link reset, [1] host reset
     - A 1 puts the domain in reset at once and holds it there, and a 0
       releases it (see Resets). Entering a link reset drops the open frame
       and counts it in CUT_FRAMES if its ring had admitted it.
   * - 02h
     - STATUS
     - R
     - 0
     - [0] timer locked, [1] link domain in reset, [2] host domain in reset.
       Bits 1 and 2 are set from the CONTROL write that starts the reset
       until 2 core cycles after the write that ends it.
     - none
   * - 03h
     - CTX_BUSY
     - R
     - 0
     - [7:0] one bit per context, set by a write of its CTX_BASE until the
       new setting has been applied
     - none
   * - 04h
     - TIMER
     - R
     - 0, counting from the end of rst_n
     - [15:0] bus-interval count, [29:16] phase in core cycles
     - none
   * - 05h
     - ITP_MISSED
     - R, write clears
     - 0
     - [15:0] times the timer lost lock
     - A write of any value clears the count.
   * - 08h
     - CRC_ERRORS
     - R, write clears
     - 0
     - [15:0] frames dropped for a CRC mismatch, see Frame checks
     - A write of any value clears the count.
   * - 09h
     - FRAME_ERRORS
     - R, write clears
     - 0
     - [15:0] frames dropped for a framing, length, endpoint or context fault,
       see Frame checks
     - A write of any value clears the count.
   * - 0Ah
     - SEQ_GAPS
     - R, write clears
     - 0
     - [15:0] stored frames with an unexpected sequence number
     - A write of any value clears the count.
   * - 0Bh
     - OVERFLOW_DROPS
     - R, write clears
     - 0
     - [15:0] frames dropped for lack of room in their ring
     - A write of any value clears the count.
   * - 0Ch
     - CUT_FRAMES
     - R, write clears
     - 0
     - [15:0] frames cut by a link reset, and frames skipped after a host
       reset
     - A write of any value clears the count.
   * - 0Dh
     - ZERO_RESPONSES
     - R, write clears
     - 0
     - [15:0] requests answered with a zero-length response, counted when
       the response is decided. A host reset can discard any of them that
       have not been sent, at most the 2 x NUM_EP requests that may be
       waiting.
     - A write of any value clears the count.
   * - 0Eh
     - REQUEST_DROPS
     - R, write clears
     - 0
     - [15:0] requests dropped because the request FIFO (32 entries) was
       full. A drop is counted within 100 ns of the rising hclk edge that
       samples the request, and one made less than 100 ns before a host
       reset begins can be lost.
     - A write of any value clears the count. A host reset keeps it.
   * - 10h
     - BUF_ADDR
     - RW
     - 0
     - [13:0] buffer word address
     - Every read or write of BUF_DATA_HI increments it, and 3FFFh wraps
       to 0.
   * - 11h
     - BUF_DATA_LO
     - RW
     - 0 (holding register)
     - [31:0] low half of a buffer word
     - A read fetches the word at BUF_ADDR, returns bits [31:0] and keeps
       bits [63:32] for BUF_DATA_HI. A write is not read back. It holds
       bits [31:0] for every later write of BUF_DATA_HI until the next
       write of BUF_DATA_LO, and a read does not change them.
   * - 12h
     - BUF_DATA_HI
     - RW
     - 0
     - [31:0] high half of a buffer word
     - A read returns the kept bits [63:32] and increments BUF_ADDR. A write
       stores its value as bits [63:32] and the held BUF_DATA_LO as bits
       [31:0] at BUF_ADDR, then increments BUF_ADDR.
   * - 20h
     - JITTER_FLAGS
     - R, write 1 clears
     - 0
     - [7:0] one sticky bit per context
     - A 1 clears the flag and a 0 leaves it. A flag that is set in the cycle
       of its clear stays set.
   * - 40h + 4e
     - CTX_BASE
     - RW
     - 0
     - [13:0] base word address, [29:16] size in words (0 disables the
       context)
     - A write resets context ``e`` once the setting is applied, and CTX_BUSY
       bit ``e`` is set until then. The written value reads back at once.
   * - 41h + 4e
     - CTX_SCHED
     - RW
     - 0
     - [3:0] n - 1 (interval 2^(n-1) bus intervals), [11:8] burst in frames
       (1 to 15, a 0 is taken as 1 and reads back as 0)
     - A write takes effect at once.
   * - 42h + 4e
     - CTX_WINDOW
     - RW
     - 0
     - [13:0] LOW, [29:16] HIGH, fill level in words
     - A write takes effect at once.
   * - 43h + 4e
     - CTX_STATUS
     - R
     - 0
     - [13:0] fill level, [29:16] READY
     - none

Only BUF_DATA_LO and BUF_DATA_HI have side effects on a read, so a counter
keeps its value when it is read. Counters are 16 bits and stop at FFFFh.
Addresses of contexts at or above ``NUM_EP`` and the unlisted addresses (06h,
07h, 0Fh, 13h to 1Fh and 21h to 3Fh) read 0 and ignore writes.

Note that HIGH resets to 0. A context that is enabled without a write of its
CTX_WINDOW therefore sets its jitter flag at every one of its boundaries at
which its ring holds data.

The map grows with ``NUM_EP``. Each context adds a block of four registers
from 40h, a bit in CTX_BUSY and in JITTER_FLAGS, and ID[7:0] shows the count.
At NUM_EP 8 the contexts take 40h to 5Fh, and 60h to 7Fh read 0. The 4-bit
endpoint number allows 16 contexts at most, which fill 40h to 7Fh. The request
FIFO behind REQUEST_DROPS grows as well (see Host events).

A write of CTX_BASE holds the new setting until neither the link nor the host
side is in the middle of a frame of that context (on the link side, from its
first payload word to its end), then applies it and resets
the context: C, R, READY and RELEASED become 0, and the next frame sets the
expected sequence number. CTX_BUSY shows the wait. Frames that arrive for a
busy context are dropped as FRAME_ERRORS, and requests for it get zero-length
responses.

Order where requests meet
-------------------------

The buffer serves its three ports, link write (W), host read (R) and register
access (S), with one access per bank per cycle. Each bank decides between
requests by fixed priority, W, then R, then S. A read that meets a write of
the same word in one cycle returns the new data if it loses, and the old data
if it wins. So a read meeting a link write returns the new data, and a host
read meeting an SPI write of the same word returns the old data. An
SPI buffer write into a ring that is in use is not ordered against the link,
and the later access to a word wins. The result of such a write is undefined
for the frames in that ring.

Two SPI transfers cannot overlap. A request and an ITP that arrive in one
hclk cycle cannot happen, since both are events on one bus. Register writes
from SPI and counter increments in one cycle: the increment is lost if the
write clears the counter. A CTX_BASE write and a frame's first payload word
for that context in the same cycle: the frame wins and the write waits.

Resets
------

``rst_n`` is asynchronous and resets the whole chip. After ``rst_n`` rises,
every port takes transfers from 100 ns on. After a CONTROL write that clears
a domain reset, that domain's port takes transfers from 200 ns after the last
rising sclk edge of the SPI transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - kept
   * - rst_n
     - everything
     - nothing
   * - link (CONTROL[0])
     - link capture, link FIFO (both sides), frame receiver with its
       expected sequence numbers; the open frame is dropped and counted in
       CUT_FRAMES if its ring had admitted it
     - rings, contexts, counters, registers
   * - host (CONTROL[1])
     - event receiver and its FIFO, host transmit FIFO (both sides), DDR
       outputs, host read unit; RELEASED frames return to READY in every
       context, a frame that was being sent is skipped and counted in
       CUT_FRAMES, frames already whole in the transmit FIFO are lost without
       being counted, and read data still in the buffer pipeline is
       discarded
     - rings, contexts, counters, registers, the timer
   * - context (write of CTX_BASE)
     - that context's pointers and counts
     - other contexts
   * - spi_cs_n high
     - the SPI bit counter
     - the SPI holding register

A frame that its ring has not admitted (one for a disabled or busy context, for
an endpoint without a context, or without room in its ring) holds no ring
space, and a link reset counts no cut for it. While a domain is in reset its
port accepts nothing. A domain reset enters
both sides of its FIFOs at once. Both sides leave it only once both have been
in reset, the core side first. The link port ignores every word until it has
left reset, so the first frame it takes starts with a start word after the
reset ends. While the host domain is in reset, ``htx_clk``, ``htx_data`` and
``htx_mark`` are low, and events on ``hevt`` are ignored until the host side
has left reset. While rst_n is low ``htx_clk`` and ``bc_clk`` are low.

SPI registers stay reachable while the link or host domain is in reset.
