ISB chip plan
=============

The ISB chip is the host end of a fiber USB 3 camera extender. It sits beside
a SuperSpeed device controller and makes the camera's isochronous endpoints
look local to the host. Frames from the fiber deserializer arrive on a 16-bit
DDR link, are checked and written into one of ``NUM_EP`` endpoint rings in a
128 KB buffer, and leave for the controller in bursts when the host asks for
them. A scheduler keeps a bus-interval timer locked to the host's Isochronous
Timestamp Packets (ITPs), releases a burst only when its ring holds it, flags
rings whose fill level leaves a window, and sends the bus-interval count back
to the camera end.

The chip is built in IHP SG13G2 for core_clk at 87.5 MHz (11.428 ns), with
eight RM_IHPSG13_1P_2048x64_c2_bm_bist SRAMs and logic estimated at about
31,000 cells, in a QFN-88 package. ``NUM_EP`` is 8, the eight endpoint
contexts that the requirements plan. They accept 4 to 12, and so does the RTL.
This document is the specification of the design with its floorplan and
clocking. Pins, word formats, registers and reset behavior as seen from
outside are specified in *ISB chip interface* and are not repeated here.
Figures marked as estimates come from arithmetic on the plan and are replaced
by measured ones as the flow produces them.

Levels
------

The names below are used as written in RTL, SDC, scripts and sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - sign-off configuration
   * - hardened partition
     - ``isb_core``
     - all logic and the eight SRAMs
     - ``signoff/isb_core.toml``
   * - chip top
     - ``isb_chip``
     - 88 pads with bond pads, ``isb_core`` as a macro, core ring, seal ring
       and fill
     - ``signoff/isb_chip.toml``

``isb_core`` fills the chip's core area, and its outline is the chip's core
outline. The top holds no logic beyond pads, ties and antenna diodes. Because
sign-off of the top reads ``isb_core`` through its Liberty view, timing across
both levels at once is run by a script of the project on the flat netlist with
both levels' parasitics.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - reset
     - placed in
     - role
   * - ``lrx_capture``
     - lrx_clk
     - link_lrx_rst_n
     - west column, at the pads
     - DDR capture of lrx_data and lrx_ctl, one 36-bit word per non-idle
       lrx_clk cycle
   * - ``lrx_fifo``
     - lrx_clk to core_clk
     - link_lrx_rst_n, link_core_rst_n
     - west column
     - asynchronous FIFO, 8 entries of 36 bits
   * - ``frame_rx``
     - core_clk
     - link_core_rst_n
     - west column
     - frame parse, CRC-32, sequence check, 64-bit packing, W port with its
       queue of four words
   * - ``ring_mgr``
     - core_clk
     - core_rst_n
     - east column
     - ``NUM_EP`` contexts (base, size, C, R, READY, RELEASED)
   * - ``buffer``
     - core_clk
     - core_rst_n
     - array, channels and mouths
     - 3x8 crossbar and eight bank slices, each an SRAM with its pin-edge
       registers and clock gates
   * - ``scheduler``
     - core_clk
     - core_rst_n
     - east column
     - bus-interval timer, ITP lock, requests, jitter-window checks
   * - ``host_rd``
     - core_clk
     - host_core_rst_n
     - east column
     - R port, reads released frames into ``htx_fifo``
   * - ``htx_fifo``
     - core_clk to hclk
     - host_core_rst_n, host_hclk_rst_n
     - east column
     - asynchronous FIFO, 16 entries of 64 data and 11 marker bits, 32 bits
       out per hclk cycle
   * - ``htx_ddr``
     - hclk
     - host_hclk_rst_n
     - east column, at the pads
     - DDR outputs of htx_data, htx_mark and htx_clk
   * - ``hevt_rx``
     - hclk to core_clk
     - host_hclk_rst_n, host_core_rst_n
     - east column
     - samples hevt, assembles requests and ITPs; request FIFO, and an ITP
       holding register with a toggle handshake
   * - ``bc_tx``
     - core_clk
     - core_rst_n
     - east column, north end
     - back channel, the bus-interval count on bc_data
   * - ``spi_slave``
     - spi_sclk to core_clk
     - spi_rst_n, core_rst_n
     - east column, north end
     - SPI mode 0 shift register, holding register and request toggle
   * - ``regs``
     - core_clk
     - core_rst_n
     - east column
     - register map, soft resets, counters, S port
   * - ``clk_rst``
     - all
     - rst_n
     - with each domain
     - test clock muxes, reset synchronizers, bc_clk register

SRAMs, clock gates, clock muxes, synchronizers and DDR cells sit behind the
wrappers ``isb_sram``, ``isb_clock_gate``, ``isb_clock_mux``, ``isb_sync``,
``isb_reset_sync``, ``isb_async_fifo``, ``isb_ddr_in`` and ``isb_ddr_out``.
Endpoint numbers are 4 bits wide at all interfaces so that ``NUM_EP`` can
reach 12.

The data path runs west to east. ``lrx_capture`` takes both halves of each link
word at the west pads and ``lrx_fifo`` brings the words into core_clk.
``frame_rx`` checks each frame, asks ``ring_mgr`` for room at its first
payload word, and writes the frame into its ring as a descriptor word followed
by the payload words through the W port. A frame that passes its CRC is
committed, and only then can the scheduler release it. A request from the controller names an
endpoint. The scheduler grants it when the ring holds a whole burst of frames,
and ``host_rd`` then reads the burst through the R port and pushes the words
into ``htx_fifo``, which ``htx_ddr`` sends on the host bus. Any other request
gets a zero-length response. The S port serves SPI access to the buffer.

Buffer and crossbar
-------------------

The buffer is eight banks of 2048x64 (16 KB each, 128 KB in all), interleaved
by word: bank = word address bits [2:0], row = bits [13:3]. Its three ports are
link write (W), host read (R) and register access (S). Each port issues at most
one request per cycle and each bank serves one request per cycle. The north
channel serves banks 0 to 3 and the south channel banks 4 to 7.

Each bank arbitrates at its pin edge by fixed priority, W first, then R, then
S. A request that loses holds in its channel register, and its port stops
issuing until it wins, so each port's requests reach the banks in order and its
read data returns in order. The loss travels from the bank back to the port's
channel and port request registers within the same cycle. A 2-bit port tag
travels down the pipeline with each request and steers the return. Requests
that meet on one bank in one cycle are served in priority order, and a read
that loses to a write of the same word returns the new data. W and R stream
consecutive words across all eight banks at about one word per 3.5 cycles, and
S then waits at most two cycles.

Without contention a read returns 6 cycles after its registered request, at
every bank, and a write commits at edge 3.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed at
     - work in the cycle before
   * - 0
     - port request
     - port unit
     - request formed
   * - 1
     - channel request, one per port and channel
     - channel mouth
     - wire from port to channel
   * - 2
     - bank request
     - bank pin edge
     - wire along the channel, priority select, loss back to the port
   * - 3
     - SRAM capture (a write commits here)
     - SRAM
     - short wire, hold repair
   * - 4
     - bank data
     - bank pin edge, under the A_DOUT pins
     - SRAM access, no logic
   * - 5
     - channel data, one per port and channel
     - channel mouth
     - tag-steered select along the channel
   * - 6
     - port data
     - port unit
     - channel select, wire to the port

A_DOUT may drive only 64 fF, so the bank data registers sit directly under the
A_DOUT pins and the edge 3 to 4 stage holds no logic. If that stage misses, the
bank data registers get a later clock from a leaf buffer, which the edge 4 to 5
stage can afford. A_BM is tied high, the BIST pins low and A_DLY high.

Each bank slice has three clock gates (``isb_clock_gate``, which is
sg13g2_slgcp_1). The bank request registers are enabled by a won request, the
SRAM clock one cycle later, and the bank data registers one cycle after a read
reaches the SRAM. Their scan enable is scan_en.

Ring protocol
-------------

Each context keeps two word pointers and two frame counts. C (commit) is the
offset after the last committed frame and R (read) the offset of the oldest
frame not yet sent, both modulo the ring's size. READY counts committed frames
not yet released and RELEASED counts released frames not yet sent. The words
from R to C hold exactly READY + RELEASED frames, released ones first.

Frames are released by count rather than by a word pointer, because a burst
must be released as whole frames and only the descriptors in the ring know the
frames' lengths. The scheduler therefore needs no descriptor. ``host_rd`` reads
each released frame's descriptor, and moves R by the length it finds there.

The address of offset ``k`` is ``base + k``, in 14-bit arithmetic. Rings must
not overlap. The fill level is the number of words from R to C. A ring can be
filled to its last word, and then C = R with a level equal to the size, so the
level cannot be taken from the two pointers alone.

.. list-table:: Messages between the ring units (all on core_clk)
   :header-rows: 1

   * - message
     - from, to
     - effect
   * - ``open_valid`` with ``open_ep``, ``open_words`` (descriptor and payload
       words)
     - ``frame_rx`` to ``ring_mgr``
     - one or two cycles later, one ``open_ack`` with ``open_ok``,
       ``open_base``, ``open_size`` and ``open_offset`` (= C)
   * - ``open_ok`` = 1
     - ``ring_mgr`` to ``frame_rx``
     - only if the endpoint is below ``NUM_EP``, its context is enabled and
       not pending, and ``size - level >= open_words``. The context now has a
       link hold. ``open_ok`` = 0 with ``open_size`` = 0 means a disabled,
       pending or unknown context (a frame error), and with ``open_size`` > 0
       no room (an overflow)
   * - ``commit``
     - ``frame_rx`` to ``ring_mgr``
     - C += words, READY += 1, link hold cleared. Sent only after all writes of
       the frame have entered the W port's request register
   * - ``abort``
     - ``frame_rx`` to ``ring_mgr``
     - link hold cleared, nothing else moves
   * - ``open_failed``
     - ``frame_rx`` to ``ring_mgr``
     - the frame of the unanswered open has failed and is counted as a frame
       error. It comes with the open's evaluation or its answer, and a grant
       is then aborted at once. A link reset before that abort counts no cut
       frame
   * - query, ``release_valid`` with ``release_ep``, ``release_frames``
     - ``scheduler`` to ``ring_mgr``
     - READY -= frames, RELEASED += frames. The scheduler releases only what
       READY holds
   * - ``hr_frame_start`` with ``hr_frame_ep``, ``hr_frame_words``
     - ``host_rd`` to ``ring_mgr``
     - the context has a host hold of that many words
   * - ``hr_frame_done``
     - ``host_rd`` to ``ring_mgr``
     - R += held words, RELEASED -= 1, host hold cleared
   * - ``ctx_clear[e]``
     - ``ring_mgr`` to ``frame_rx``
     - context ``e`` was reset, its sequence tracking restarts
   * - ``cnt_cut_frame``
     - ``ring_mgr`` to ``regs``
     - one frame cut by a link reset or skipped after a host reset

``frame_rx`` writes the words of an open frame from ``open_offset`` on. After
an abort or a link reset the next frame simply overwrites them. The link writes
only words outside R to C and ``host_rd`` reads only released words inside it,
so the two ports do not touch the same word. A commit follows the frame's last
write request into the buffer's in-order pipeline, and a read of that frame can
start only after a release, some cycles later. It therefore returns the written
data. The commit pipeline is model-checked for this (see Verification).

Here is a burst of 2 over frames of 1,024, 200 and 1,024 bytes, taking 129, 26
and 129 words. After three commits C = 284 and READY = 3. A request releases
two frames (READY = 1, RELEASED = 2). ``host_rd`` reads the descriptor at
offset 0, finds 1,024 bytes, reads 128 payload words and signals done (R = 129,
RELEASED = 1). It then reads the descriptor at offset 129, finds 200 bytes and
sends 25 payload words (R = 155, RELEASED = 0). The third frame waits in READY
for the next request, and the level is 129 words.

Resets of a domain reach ``ring_mgr`` as the plain inputs link_rst_n and
host_rst_n. A link reset drops the link hold, also one granted while the reset
is already low, and counts one cut frame unless the held frame has already
failed. A host reset acts within a few cycles
of host_rst_n falling, before the host domain can take requests again. A held
frame is skipped (R += its words, RELEASED -= 1, one cut frame counted), and
then in every context the released frames return to READY (READY += RELEASED
and RELEASED = 0). If a link cut and a host cut fall in one cycle, the second
count follows a cycle later. A host reset also discards ``htx_fifo``. A frame
whose words had all been pushed there is already done, so what is left of it is
lost with the FIFO and not counted. A host reset therefore loses the held
frame, which is counted, and at most the 16 words of earlier frames still in
``htx_fifo``, which are not.

A write of CTX_BASE sets ``cfg_pending[e]``, and ``regs`` shows it in CTX_BUSY.
While it is set the context reports itself disabled, so the scheduler releases
nothing more and RELEASED drains through ``host_rd``. The new base and size are
applied in the first cycle with no link hold, no host hold, RELEASED = 0 and no
``open_valid`` for that context. C, R, READY and RELEASED become 0, and
``cfg_done[e]`` and ``ctx_clear[e]`` pulse. Each context's registers sit behind
their own clock gate, enabled only in cycles that change that context.

Host read
---------

``host_rd`` keeps a queue of a few grants from the scheduler and holds
``gr_ready`` low while it is in reset. For a grant of ``f`` frames it reads
each frame's descriptor at ``base + R``, takes the length ``L``, pulses
``hr_frame_start`` with ``1 + ceil(L / 8)`` words, reads the payload words and
pushes each into ``htx_fifo``. It pulses ``hr_frame_done`` when the frame's
last payload word has been pushed, and tracks R itself across the frames of a
burst. A zero-length grant becomes one ``htx_fifo`` entry with zero-length,
first and last set. Read data that arrives while no read is outstanding, which
happens after a host reset, is dropped.

.. list-table:: ``tx_meta``, written by ``host_rd`` with each ``htx_fifo`` entry
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - endpoint
   * - [4]
     - first word of the frame
   * - [5]
     - last word of the frame
   * - [6]
     - zero-length response
   * - [10:7]
     - valid bytes in this word, 1 to 8 (0 for a zero-length response)

``htx_fifo`` shows its writer the free entries as ``tx_space`` (0 to 16).
``host_rd`` never has more reads outstanding plus words waiting than
``tx_space`` allows, and keeps up to 7 reads in flight whenever space allows.
The host bus takes one word per 3.47 core cycles. Two or three reads in flight
cover the 6-cycle latency, and the rest cover the descriptor read at each frame
start and a lost arbitration against W.

Between two frames of a burst the reads are serial. ``host_rd`` issues the next
descriptor read only after the last payload read of the frame before, and the
first payload read only after the descriptor has returned. Without contention
the next frame's first word therefore reaches ``htx_fifo`` 9 core cycles after
the last word of the frame before. A frame of n full payload words (8n bytes)
takes 3.5 n core cycles on the bus, and its own words reach the FIFO over
n - 1 cycles at best. That leaves about 2.5 n - 8 core cycles, 2 at 32 bytes
and 12 at 64, to cover lost arbitrations and the hclk synchronizer, whose
latency can differ by one hclk cycle (1.75 core cycles) between two words.

Either of the two reads, and any payload read of the frame, can lose
arbitration to a link write and wait a cycle. While the link writes another
ring at full rate, W issues one write per 3.5 cycles, so the n + 8 cycles from
a frame's first word to the next frame's first word see about (n + 8) / 3.5
writes, 3.4 at 32 bytes and 4.6 at 64, and each can cost one cycle. At
32 bytes these losses and the synchronizer exceed the 2 cycles, so one idle
bus cycle can stand after a frame of 32 to 40 bytes inside a burst. At
64 bytes the losses and the synchronizer take about 4.6 + 1.75 = 6.4 of the
12 cycles, so a frame of 64 bytes or more is followed by the next frame of its
burst without idle cycles. Frames under 32 bytes can leave idle cycles even
without the link (43 cycles in a burst of ten 1-byte frames, measured by the
chip run short_bursts).

Scheduler and bus-interval timer
--------------------------------

The timer counts core cycles in intervals of 10,937 and 10,938 cycles in turn
(parameters ``INTERVAL_EVEN`` and ``INTERVAL_ODD``), which average 10,937.5
cycles or 125 us. ``timer_phase`` (14 bits) counts cycles since the last
boundary and ``timer_count`` (16 bits) counts intervals. In the cycle of a
boundary ``timer_count`` already holds the new count and ``boundary`` pulses.

An ITP carries the host's 14-bit interval count in bits [13:0] and, in bits
[26:14], the delta from the interval's start to the ITP in units of 1/60 MHz
(16.67 ns). We convert the delta to core cycles by 87.5 / 60 = 35 / 24, and the
new phase is ``floor(delta * 35 / 24) + ITP_LATENCY``. ``ITP_LATENCY`` is 12
core cycles, from the hclk edge that samples the ITP's first byte to the cycle
in which the timer takes the phase. It covers the three further bytes on hclk,
the load of ``hevt_rx``'s ITP holding register, the 2-flop synchronizer of its
toggle and the scheduler's own processing, which takes a fixed number of cycles so that the division by 24
need not fit in one. The synchronizer and the phase between hclk and core_clk
make the latency vary by up to about 2 cycles.

For example, an ITP with delta 300 (5.0 us) gives ``floor(10,500 / 24) + 12 =
449``. If the timer's own phase at that moment is 447, the phase error is 2
cycles. Hosts send ITPs near the start of an interval, but a late one can give
a phase at or above the length of the interval that its count names (10,937
cycles for an even count, 10,938 for an odd one). That ITP is taken as
belonging to the next interval: its phase is reduced by that length and its
count increased by one before the count correction.

The count is corrected by ``diff``, the difference between the ITP's count and
the low 14 bits of ``timer_count``, taken modulo 2^14 as a signed number
(-8,192 to 8,191). ``timer_count`` moves by ``diff`` sign-extended, so it
follows the host while keeping its two upper bits. For example, a local count
of 7FFFh and an ITP count of 0000h give ``diff`` = +1 and a count of 8000h.
When ``diff`` is positive the boundary events for the new count (``boundary``,
the back-channel word and the jitter checks) are generated once, however many
intervals the correction skips. A negative ``diff`` generates nothing, so the
next boundary repeats a count that has already been sent.

The timer is locked after two ITPs in a row with ``diff`` = 0 and a phase error
of at most 16 cycles (183 ns) in magnitude. An ITP with ``diff`` not 0 counts
as out of tolerance. At the 8th natural boundary after the last ITP taken
(generated boundaries do not count), ``timer_locked`` falls and, if it was
set, ``cnt_itp_missed`` pulses once. The timer runs free while unlocked,
and ITPs still correct it.

Each endpoint's interval is 2^(n-1) bus intervals, with ``n - 1`` in
``cfg_interval``. Because the host's 14-bit count would wrap before 2^15
intervals, the count is 16 bits wide and an endpoint's boundary is a
bus-interval boundary at which the low ``n - 1`` bits of ``timer_count`` are 0.
At each of its boundaries, natural or generated, each enabled endpoint's level
is compared with its window, and a level below LOW or above HIGH pulses
``jitter_set[e]``. The checks run one endpoint per cycle after the boundary and
share ``ring_mgr``'s query port with requests, so a sweep of all endpoints
takes ``NUM_EP`` cycles and one more for each request in it. At each boundary
the scheduler notes which endpoints are due, and up to two such sets wait
behind a running sweep. That covers the worst case of one ITP, which can add
two boundaries within a sweep (for example, a natural boundary of 0017h, a
forward correction to 0018h 3 cycles later with a phase in the interval's last
cycle, and the natural boundary of 0019h a cycle after that). ITPs are taken at
least 27 core cycles apart, so a third can only wait when ITPs come that fast
while requests slow the sweeps. Its due endpoints are then merged into the last
waiting set, and each of them is still compared after the boundary.

Requests come from ``hevt_rx``'s request FIFO one at a time (``ev_valid``,
with the endpoint in ``ev_ep``). A request for endpoint ``e`` asks
for a burst of ``b`` = ``cfg_burst`` frames (0 taken as 1). It is granted if
``e`` is below ``NUM_EP``, the context is enabled and READY >= ``b``. The
scheduler then releases ``b`` frames and hands ``host_rd`` a grant of ``b``
frames. Otherwise it hands over a zero-length grant and pulses
``cnt_zero_response``. The request is taken from ``hevt_rx``, decided, released
and handed over in one cycle, which needs ``gr_ready``. No decided request
therefore waits inside the scheduler, and a host reset, which empties
``hevt_rx`` and ``host_rd``, leaves no release behind without its grant.

ITPs never share the request FIFO, because an ITP that waits behind requests
reaches the timer late by the whole wait (14 to 419 core cycles in the chip
test itp_queue on the first design). On the ITP's fourth byte ``hevt_rx`` loads
a holding register with the 27-bit timestamp and flips a request toggle. The
toggle crosses to core_clk through a 2-flop synchronizer, and in the cycle it
is seen ``itp_valid`` pulses with the holding register as ``itp_data``. The
scheduler takes it at once, whatever the request path is doing, so the latency
is fixed apart from the synchronizer. An acknowledge toggle returns to hclk.
The holding register stays busy for 16 hclk cycles after each ITP that it
takes, or until the acknowledge arrives if that is later (it arrives after
about 7 hclk cycles), and an ITP that ends while it is busy is ignored. The
fixed 16 cycles make the outcome at the pins exact, and ITPs come every
125 us.

The host may have up to ``2 x NUM_EP`` requests waiting, from the request's
byte on hevt until the first word of its response on htx_data. The request FIFO has
``2^ceil(log2(2 x NUM_EP + 8))`` entries of 4 bits (32 at NUM_EP 8, 16 at 4 and
32 from 5 to 12), and the 8 grants that ``host_rd`` queues come on top, so the
capacity is at least 8 requests above the bound at every NUM_EP. A request that
finds the FIFO full is dropped and counted. The hclk side keeps a 4-bit Gray
count of drops, which crosses through a 2-flop synchronizer, and the core side
turns each step into a pulse of ``cnt_request_drop``, which ``regs`` counts in
REQUEST_DROPS. The count changes at most once per hclk cycle and is sampled on
the faster core_clk, so no drop is missed. The count and the core side's
synchronized copy and reference are reset together by the host reset (the
hclk and core sides of host_rst), and no pulse is made while the host domain
is in reset, so a host reset neither adds nor removes a count. Requests in the
FIFO when a host reset comes are discarded without a count, as Ring protocol
requires.

Register reads
--------------

A register read is a pipeline of four core cycles, so that no path crosses the
bank array in one cycle. ``regs`` and the ring contexts both sit in the east column,
but the column is 2.9 mm tall and ``regs`` is held at mid-height. In the first cycle ``regs`` registers
the address. In the second ``ring_mgr`` registers the context select, and in
the third it registers the selected context's level and READY. In the fourth
``regs`` registers the word and pulses ``rsp_valid``. The other registers are
read from ``regs``' own flops with the same latency, and a read of BUF_DATA_LO
still answers when the S port's data returns. Their word passes the local read
mux, whose address decode reaches registers all over the block (setup -3.046 ns
from ``read_addr`` to the local word in run isb_core-signoff-3, where the word
was taken in the second cycle). The word is taken in the third cycle instead,
and the constraints give the mux two cycles from ``read_addr``. That holds
because ``read_addr`` changes only on a read strobe and no strobe comes in the
cycle after another (an SPI transfer takes 40 SCLK cycles); the assertion
``a_read_spacing`` in ``regs`` checks it in every simulation. The derivation against the SPI
dummy byte is in Clock domain crossings: a plain register answers within 8
core cycles and BUF_DATA_LO within 15, against 425 ns (37 cycles), so the
timing at the SPI pins is unchanged.

Back channel
------------

``bc_clk`` is a register in ``clk_rst`` that toggles on each core cycle while
core_rst_n is high, and ``bc_clk_phase`` is its value. ``bc_data`` and
``bc_ctl`` change only on core edges at which bc_clk falls, so the receiver has
a whole bc_clk period around its rising edge. At each boundary ``bc_tx`` takes
``timer_count`` and sends 4 nibbles, low first, one per bc_clk cycle, with
``bc_ctl`` high on the first. A word takes 8 core cycles. One ITP can put a
generated boundary and the natural one after it within the word of a natural
boundary, so two words can wait behind the one being sent. All three are sent
within 27 core cycles, before the next ITP can be taken. The outputs are 0
when idle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - clocks
   * - core_clk
     - pad, north
     - 11.428 in func, 40.0 in shift
     - everything on core_clk, and all registers in shift
   * - lrx_clk
     - pad, west
     - 20.0
     - ``lrx_capture``, ``lrx_fifo`` write side
   * - hclk
     - pad, east
     - 20.0
     - ``htx_ddr``, ``htx_fifo`` read side, ``hevt_rx`` sampling
   * - spi_sclk
     - pad, north
     - 50.0
     - ``spi_slave`` shift and holding registers, only during a transfer
   * - bc_clk
     - generated on the bc_clk output, core_clk / 2
     - 22.856
     - no register
   * - htx_clk
     - generated on the htx_clk output from hclk
     - 20.0
     - no register, forwarded through the same DDR output cell as its data

lrx_clk, hclk and spi_sclk are asynchronous to core_clk and to each other.
All clocks are timed with 0.35 ns setup and 0.05 ns hold uncertainty, except
htx_clk with 0.05 ns for both, because it and its data are launched from the
same hclk edges and share their source jitter. Timing uses 5% OCV at
slow_1p08V_125C with maximum RC, and hold also at fast_1p32V_m40C with minimum
RC.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - ``lrx_fifo``
     - lrx_clk, core_clk
     - ``isb_async_fifo``, Gray pointers through 2-flop synchronizers
   * - ``htx_fifo``
     - core_clk, hclk
     - ``isb_async_fifo``, Gray pointers, ``tx_space`` from the write side's
       pointers
   * - ``hevt_rx`` requests
     - hclk, core_clk
     - ``isb_async_fifo`` of 4-bit requests
   * - ``hevt_rx`` ITP
     - hclk, core_clk
     - 27-bit holding register, request toggle through ``isb_sync`` and
       acknowledge toggle back through ``isb_sync``
   * - ``hevt_rx`` request drops
     - hclk, core_clk
     - 4-bit Gray count through ``isb_sync``
   * - ``spi_slave`` request
     - spi_sclk, core_clk
     - holding register loaded at the command's last sclk edge, request toggle
       through ``isb_sync``
   * - ``spi_slave`` read data
     - core_clk, spi_sclk
     - core register loaded by sclk at the falling edge after rising edge 16
   * - domain resets
     - core_clk, lrx_clk and hclk
     - ``isb_reset_sync``, asserted at once, released on the destination clock

Each crossing bit of the three FIFOs, of the SPI request and of ``hevt_rx``'s
ITP holding register, toggles and drop count is bounded by
set_max_delay -ignore_clock_latency of 11.428 ns, the shortest period of any
pair, with a false path on hold. A bound of one destination period would let
two bits of a Gray pointer that can change on each core_clk cycle arrive in the
wrong order. The SPI read data relies on time instead. At 20 MHz there are
425 ns from rising edge 8, where the read request is taken, to the falling
edge after rising edge 16, which loads the data. The request toggle's
synchronizer takes up to 4 core cycles and the read pipeline 4 more, so a
plain register answers within 8 cycles (91 ns). A read of BUF_DATA_LO waits
for the S port instead: 4 cycles of synchronizer, 1 for the address, 1 for the
port request, up to 2 behind W and R, 6 for the read and 1 for the word, 15
cycles (171 ns) in all. Both fit in the 425 ns.

Two exceptions act inside one clock family, and both are exact rather than
relaxed. The multicycle paths from hclk to htx_clk (setup 0, hold -1, for the
rising and for the falling half) compare each DDR half with the htx_clk edge
that the same hclk edge launches. htx_clk is the output of its own DDR cell,
so every data bit and the clock leave the chip on the same hclk edge, and the
receiver's window is defined around that edge (within +/-0.8 ns at the pins).
Without the multicycle the timer would compare the data with the next edge, a
check that the interface does not ask for and that would pass a skew of a full
half period. The setup check at 0 and the hold check at -1 together hold the
skew between each output and htx_clk to the window on both sides, which is
the whole of the interface's rule. The false paths on hold start only at
asynchronous inputs and crossing launch clocks, whose hold is not defined
because their destinations synchronize them.

.. list-table:: Reset nets
   :header-rows: 1

   * - net
     - from
     - released on
     - resets
   * - core_rst_n
     - rst_n
     - core_clk
     - ``ring_mgr``, ``buffer``, ``scheduler``, ``bc_tx``, ``regs``, the core
       side of ``spi_slave``, the bc_clk register
   * - link_core_rst_n
     - rst_n, CONTROL[0]
     - core_clk
     - ``frame_rx``, read side of ``lrx_fifo``
   * - link_lrx_rst_n
     - rst_n, CONTROL[0], link_core_rst_n
     - lrx_clk
     - ``lrx_capture``, write side of ``lrx_fifo``
   * - host_core_rst_n
     - rst_n, CONTROL[1]
     - core_clk
     - ``host_rd``, write side of ``htx_fifo``, core side of ``hevt_rx``
   * - host_hclk_rst_n
     - rst_n, CONTROL[1], host_core_rst_n
     - hclk
     - ``htx_ddr``, read side of ``htx_fifo``, hclk side of ``hevt_rx``
   * - spi_rst_n
     - rst_n, without a synchronizer
     - (none)
     - the sclk side of ``spi_slave``. sclk does not run while rst_n is low

A domain reset enters both sides of its FIFOs at once, and the far side leaves
it only after the core side, because its synchronizer waits for the core side's
net. The port behind a domain takes no transfer while that domain is in reset.
``ring_mgr`` sees the link and host resets as inputs and acts on them as in
Ring protocol. spi_cs_n high resets only the SPI bit counter and shift register,
and the holding register is reset only by rst_n, because sclk may stop and spi_cs_n rise 25 ns
after the last rising sclk edge, before core_clk has taken the request. A read
has one dummy byte (400 ns) between command and data.

The modes are ``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode =
1, scan_en = 1). In test mode a clock mux per domain replaces lrx_clk, hclk and
spi_sclk with core_clk, and all resets come straight from rst_n, with the soft
resets ignored because ``regs`` carries scan data while shifting. The one
exception is the SPI transfer reset from spi_cs_n, which stays active, so the
tester holds spi_cs_n low while shifting. Shift runs on
one clock at 25 MHz through four balanced chains (scan_in[3:0] to
scan_out[3:0]) of about 1,800 flops each (estimate). No chain ends on the first
stage of a synchronizer, and lockup latches join segments on different trees or
edges. Each bank and each endpoint context is clock gated, with 24 gates in the
buffer and ``NUM_EP`` in ``ring_mgr``, and the gates' scan enable is scan_en.

In shift every clock comes from core_clk through its test mux, so registers of
functionally asynchronous domains share one clock at the tester. The paths
between them (a Gray pointer into its synchronizer, a handshake toggle into
its first stage) are still crossings in shift, where scan_en = 1 selects SCD and
their D pins are not used, so they keep the crossing bounds of func. In shift
these bounds are written to the D pins of the receiving first stages (the
synchronizer inputs listed in Clock domain crossings), never from clock to
clock, because a clock-to-clock exception between the generated clocks on the
test-mux outputs would also cover the scan paths between those trees. Every
scan path between two trees stays timed, has its lockup latch and meets hold
in shift.

Clock trees
~~~~~~~~~~~

Every bank and context clock gate (sg13g2_slgcp_1) drives one sg13g2_buf_8
placed beside it, and that buffer drives a tree of its own. The gate's output
reaches the 150 ps slew limit at about 35 fF (slow corner), while a bank's
data gate clocks 64 data registers (about 0.19 pF of pins and 0.15 pF of
wire), so the gate can't drive its group. The
kit's Liberty allows a fanout of 8 on every output, clock buffers too, so the
tree builder clusters sinks in groups of 8 at most, with a cluster diameter
of 60 um. Along an SRAM's pin edge the registers stand about 12 um apart, so a
cluster holds about 5 of them, a bank's group needs about 14 leaves, and the
gate's buffer drives a second level. The slew target is 100 ps at the slow
corner, which leaves room for the routed wire against the 150 ps limit.

The builder puts no buffer on a branch shorter than its buffer distance, so
the top buffer of a tree can drive 16 branches. Such a buffer gets a twin on
the same input net, which takes the loads of one half. Where a tree's
registers lie on both sides of a bank, the builder moves the branch points off
the SRAM into the central gap, and the last buffers end up to 1.5 mm from
their registers. These buffers are moved back to their registers, and the wire
left above them gets a repeater at least every 350 um. Fanout and clock slew
are read in the run record after the tree and again at sign-off.

core_clk's ungated registers stand in four places that the banks separate:
the west and east logic columns and the north and south channels. Each
region's registers hang behind an sg13g2_buf_8 of their own, so the builder
builds one tree per region inside it and balances the four from core_clk;
built as one tree, a branch could end on the far side of the array
(runs/isb_core-cts-regions.rst). core_clk enters at the north edge and comes
down the central gap into the north channel; the south channel's buffer is
fed from there by a trunk straight down the gap between the middle rows, an
sg13g2_buf_16 driving one 1.27 mm net that tree building and clock-net repair
leave alone. Left to the builder, that branch went round the east column's
edge, about 2.9 mm, and clocked the south channel 0.4 to 0.5 ns late by
global-route estimate and up to 1.1 ns late routed
(runs/isb_core-south-trunk.rst). ``scripts/region_latency.tcl`` reports the
latency of each region.

Pads
----

The package is a QFN-88 with 22 pads a side. Inputs use sg13g2_IOPadIn. The
DDR outputs and bc_clk use sg13g2_IOPadOut30mA, and bc_data, bc_ctl, spi_miso
and scan_out use sg13g2_IOPadOut16mA. The supplies are 4 core
(sg13g2_IOPadVdd, sg13g2_IOPadVss) and 4 IO (sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss) pairs. Each pad has a bondpad_70x70, and each chip port is
drawn on Metal5 inside its bond pad.

Pads stand in runs at a 90 um pitch (an 80 um pad and a 10 um filler), and each
run is placed at the start or the end of its side or centered on a given
fraction of it. A run keeps a group's pads, and the registers behind them,
close together. The order follows the data flow:

* West: one run centered on the side, with lrx_clk in the middle of its group
  between a core VDD and VSS pair.
* East: one run at the north end, clear of the keep-out, with htx_clk in the
  middle of its data and an IO supply after every four or five outputs,
  because the 17 outputs switch together at 100 Mb/s into 8 pF.
* North: core_clk in the middle of the side, over the central gap where its
  trunk starts, between rst_n and a core VSS. SPI, back channel and markers
  form one run at the east end, because their units sit in the east column,
  with the markers at the northeast corner next to the host group.
* South: the scan pads at the west end, test_mode and scan_en in the middle,
  and hevt centered at 78% of the side, near the part of the east column that
  lies west of the keep-out.

Supply pads are named by their instance in ``isb_chip`` without the
``u_pad_SIDE_`` prefix.

.. list-table:: Pad order, west and east sides counted south to north, north
   and south sides counted west to east
   :header-rows: 1

   * - side
     - run
     - pads in order
   * - west
     - centered
     - lrx_data[0] to lrx_data[7], lrx_ctl[0], VDD vdd_0, lrx_clk, VSS vss_0,
       IOVDD iovdd_0, lrx_ctl[1], lrx_data[8] to lrx_data[15]
   * - east
     - north end
     - hclk, IOVDD iovdd_0, htx_data[0] to htx_data[3], IOVSS iovss_0,
       htx_data[4] to htx_data[7], htx_clk, htx_data[8] to htx_data[11], IOVDD
       iovdd_1, htx_data[12] to htx_data[15], IOVSS iovss_1
   * - north
     - west end
     - VDD vdd_0, VSS vss_0, IOVDD iovdd_0, IOVSS iovss_0
   * - north
     - centered
     - VDD vdd_1, rst_n, core_clk, VSS vss_1
   * - north
     - east end
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, bc_clk, bc_ctl, bc_data[0] to
       bc_data[3], htx_mark[0] to htx_mark[3]
   * - south
     - west end
     - VDD vdd_0, scan_in[0] to scan_in[3], scan_out[0] to scan_out[3]
   * - south
     - centered
     - VSS vss_0, test_mode, scan_en, IOVSS iovss_0
   * - south
     - centered at 78%
     - hevt[0] to hevt[8]

The host group spans 22 x 90 = 1,980 um of the east side, and the 21 DDR
outputs, markers included, lie within about 2.4 mm of pad ring around the
northeast corner.

Floorplan
---------

The core rows follow from 53% utilization of the area outside the keep-out,
counting the SRAMs and the standard cells of the synthesized netlist. The logic
figure is the plan's estimate and is recomputed from the first synthesis. The
outline is fixed at RTL freeze.

.. list-table:: Core outline
   :header-rows: 1

   * - item
     - value
   * - SRAMs, 8 x 784.48 x 626.70 um
     - 3.93 mm2
   * - logic before scan (estimate)
     - 0.62 mm2
   * - area outside the keep-out, (3.93 + 0.62) / 0.53
     - 8.59 mm2
   * - keep-out, 300 x 300 um
     - 0.09 mm2
   * - core rows, 8.68 mm2 square, on the 0.48 um site and 3.78 um row grid
     - 2,946.72 x 2,948.40 um, 52.95% utilization
   * - margin for the edge of the grid, 10.08 um across and 11.34 um up on each
       side
     - ``isb_core`` outline 2,966.88 x 2,971.08 um

The logic estimate is 6,700 flops at 52.6 um2 (sg13g2_dfrbp_1) and 24,300
other cells at about 11 um2. Scan turns each flop into sg13g2_sdfrbp_1
(68.9 um2), which adds about 0.11 mm2, and hold repair adds 600 to 1,300 small
cells. Both go into the same rows, which brings utilization to about 54%.

That estimate counts six contexts. Eight add about 0.04 mm2 of logic (run
synth-size, 4.6088 against 4.5658 mm2 of chip area at 8 and 6). On the frozen
outline the layout built with eight reads 53.46% with its 34,795 synthesized
logic cells, and 57.96% with every placed cell but fill and decap (``make
utilization`` on isb_core-signoff-10).

.. list-table:: Die, from the die edge inward on each side
   :header-rows: 1

   * - item
     - width (um)
   * - seal ring
     - 70
   * - bond pad
     - 70
   * - pad cell
     - 180
   * - core ring (VDD and VSS on TopMetal1 and TopMetal2, estimate)
     - 45
   * - per side
     - 365

The die is square at 2,971 + 2 x 365 = about 3,700 um (13.7 mm2), and the
core ring's gap is about 2 um wider on the east and west sides. The pad row
between the 180 um corner cells is about 3,060 um long. The longest run, 22
pads at 90 um, takes 1,980 um of it, so the die is set by its core and not by
its pads.

Each SRAM has all its signal pins on Metal2 along its 784 um bottom edge,
obstructs Metal1 to Metal4 over its whole area, and leaves only Metal5
(horizontal) free above it. Turned by 90 degrees its pins could be left only by
wrong-way Metal2, so the banks are placed R0 or MX. The banks form two columns
of four rows, with the rows paired so that their pin edges face two horizontal
channels. The array is centered across the rows with 120 um between its
columns. Rows 6/7 and 0/1 lie on the lower and upper edges of the core rows.
Rows 4/5 and 2/3 meet back to back near the middle and keep 5 um apart,
because the SRAMs' Metal2 obstructions reach within 0.025 um of that edge
against a 0.21 um spacing rule. The two channels share the rest of the height,
(2,948.40 - 4 x 626.70 - 5) / 2 = 218.3 um on average, and the south channel
takes 40 um more than the north one. At eight contexts the contexts'
configuration and the S port cross the array through the south channel, whose
mouth at the central gap overflowed in global routing with equal channels and
left an ECO's detailed routing short of tracks there (isb_core-grt-11 and
isb_core-eco-11). Positions are snapped to the 0.48 um site pitch across and
the 0.42 um track pitch up.

Only Metal5 crosses a bank, and only horizontally, so the central gap is the
one vertical passage through the array, and the middle rows (banks 2 to 5)
form a block 1,255 um tall. With a 60 um gap and logic free to spread over the
channels, global routing overflowed by about 29,000 over that block (run
isb_core-grt-1). The gap is therefore 120 um, and soft placement blockages
keep the global placer out of the gap and out of the middle of each channel,
leaving each bank a 60 um band along its pin edge for its own registers. Tree
and repair buffers may still be legalized there. With these, global routing
ends with no overflow at 16% of the routing resources (run isb_core-grt-2).

.. list-table:: Banks at the estimated outline (lower left corner of each SRAM,
   in ``isb_core`` coordinates)
   :header-rows: 1

   * - banks (west, east)
     - orientation
     - x (um)
     - y (um)
     - pin edge faces
   * - 0, 1
     - R0
     - 668.64, 1,513.44
     - 2,332.68
     - north channel (197.8 um)
   * - 2, 3
     - MX
     - 668.64, 1,513.44
     - 1,508.22
     - north channel
   * - 4, 5
     - R0
     - 668.64, 1,513.44
     - 876.12
     - south channel (238.1 um)
   * - 6, 7
     - MX
     - 668.64, 1,513.44
     - 11.34
     - south channel

The floorplan script computes these places from the outline by the rules
above, so they move with it. The array is 1,628.96 um wide, which leaves a
logic column of about 659 um on each side.

The west column holds ``lrx_capture`` against the west edge, then
``lrx_fifo``, ``frame_rx`` and the W port's channel registers at the west
mouths. The east column holds ``htx_ddr`` against the east edge, ``htx_fifo``,
``hevt_rx``, ``host_rd``, ``scheduler``, ``ring_mgr``, ``regs``, ``spi_slave``
and ``bc_tx``, and the R and S ports' channel registers at the east mouths. The
port units sit between the two channels in their column. The core_clk trunk
comes down the central gap from the north edge and branches into both channels
and from them into both columns.

We tried to hold the global placer to this order by placement regions, with
``regs`` and the S port's crossbar registers at mid-height between the two east
channel mouths, because a request that loses arbitration at bank 6 must reach
the S channel register and the port register in one cycle (about 3.2 mm from
mid-height against about 4.6 mm from the north edge). This placer charges
every blockage of the core against each region and spreads a group over its
whole region, so regions small enough for one unit get a negative density
and large ones scatter their units. Three region sets (both columns, the east
column alone, and the east column with ``ring_mgr`` and the scheduler) all
timed far worse at placement than the timing-driven placement without regions
(-5.7 to -11.5 ns against +0.71 ns, run isb_core-place-units), so the flow
places without regions. The register read no longer needs ``regs`` beside the
contexts, because it is pipelined (Register reads).

The keep-out for the process monitor is the 300 x 300 um at the southeast
corner of the core rows, in the east column, with placement and routing
blockages on all layers and no grid or fill. At its south end the east column
keeps about 359 um of logic width beside it.

Pins of ``isb_core`` lie on Metal3 on the east and west edges and on Metal4 on
the north and south edges, above the cells' Metal2 pins. East and west pins
stand level with their pads. On the north and south edges the SRAM rows reach
the core edge, so each run of pins is spread over the logic column or the
central gap that lies under its pads, clear of the keep-out, and the top routes
the pads to them along the 45 um between pad ring and core.

Power grid
----------

The core grid uses Metal1 rails, Metal5 straps across the logic and across the
SRAMs' Metal4 supply pins, and TopMetal1 stripes, which are the partition's
supply pins. The top adds TopMetal2 straps and the TopMetal1/TopMetal2 core
ring fed from the supply pads. The keep-out has no grid.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. ``isb_core`` gets 2% from its supply pins to its cells, and
``isb_chip`` gets 1% from the pads to those pins. The east side has no core
supply pads, so the east column is fed through the ring from the core pads on
the north and south sides.

Budgets
-------

Timing in the core
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget and derivation
   * - SRAM read stage (edge 3 to 4)
     - The slow Liberty gives 9.08 ns from A_CLK to A_DOUT at a clock slew of
       0.2 ns and 10 fF. With 5% OCV that is 9.53 ns, and 0.35 ns of
       uncertainty and 0.35 ns of scan-flop setup leave 1.19 ns of the
       11.428 ns for the wire under A_DOUT and the clock skew.
   * - long-wire stages (edges 0 to 2 and 4 to 6)
     - From a mouth to the far end of the far bank's pin edge is the array's
       1.63 mm plus the way into the mouth, about 2 mm. From a mouth to its
       port unit is up to about 1 mm. Repeated on Metal3 or Metal5 a wire costs
       about 0.25 to 0.5 ns per mm at the slow corner (estimate, from the
       platform's layer RC and sg13g2_buf_8 every 0.5 to 1 mm), and 2 mm takes
       about 1 ns of the 10.35 ns left after clock-to-output, setup and
       uncertainty.
   * - arbitration loss
     - From the bank's priority select back to the mouth (about 2 mm), to the
       port unit (about 1 mm) and over the hold enables of the port's
       registers, at most about 4 mm and 2 ns of wire in one cycle
       (estimate).
   * - SRAM input hold
     - about 1.1 ns at the slow corner and 0.4 ns at the fast corner (A_DIN
       hold in the slow Liberty is 1.05 ns), one or two delay cells on each of
       about 78 inputs per bank, 600 to 1,300 cells (estimate)

Each channel carries at its densest about 420 horizontal wires (the three
request buses to four banks, and four banks' return data to the east mouth)
against about 900 tracks on Metal3 and Metal5 in 218 um (estimate).

DDR windows
~~~~~~~~~~~

On the link, data is edge aligned with lrx_clk within +/-1.0 ns at the pins on
both edges, with a half period of 10 ns. Each half is captured by the edge
opposite its launch edge, which falls at the same time as the next half's
launch, so the capture needs its data delayed against its clock. The pads widen
the +/-1.0 ns to +/-1.63 ns at the core pins at the slow corner and +/-1.27 ns
at the fast corner (see Port budgets of isb_core). With ``D`` the data delay
minus the clock insertion from the core pins to the capture register, setup
needs ``1.63 + D <= 10 - 0.35 - 0.35`` (uncertainty and scan-flop setup) and
hold needs ``D >= 1.63 + 0.05`` (hold uncertainty, taking the flop's negative
hold as 0). ``D`` must therefore lie between about 1.7 and 7.7 ns at the slow
corner and between 1.3 and 8.2 ns at the fast corner. Because sign-off holds
port registers near the tree's mean arrival, ``D`` comes from delay cells on
the data, which hold repair places. A data delay of about 4 to 5 ns at the slow
corner, about 2 ns at the fast, sits inside both windows.

On the host bus, every output is launched within +/-0.8 ns of htx_clk's edges
at the pins. At 8 pF the 30 mA output pad rises in 3.88 ns and falls in 3.73 ns
at the slow corner (the kit's pad Liberty), with 5% OCV. htx_clk passes its pad
in one direction at each edge, rising at its rising edge and falling at its
falling edge, while a data bit may do either. At the rising edge the pads can
therefore make data late by at most 1.05 x 3.88 - 0.95 x 3.88 = 0.39 ns and
early by at most 1.05 x 3.88 - 0.95 x 3.73 = 0.53 ns, and at the falling edge
late by 0.53 ns and early by 0.37 ns. The first budget took 0.55 ns on both
sides of both edges, which left a symmetric +/-0.248 ns at the core pins.
Taken edge by edge, with 0.02 ns for the chip's nets, the 0.75 ns left after
htx_clk's uncertainty leaves the partition 0.20 ns on the long side of each
edge and 0.34 ns on the short one: data may follow the rising edge by 0.34 ns
and lead it by 0.20 ns, and follow the falling edge by 0.20 ns and lead it by
0.34 ns. The long sides are 0.535 ns at typical and 0.50 ns at fast, within the
same allowance. Sign-off and the hand-off SDC read this budget
(``flow/isb_core/htx_window.sdc``) after ``func.sdc``; the flow keeps
``func.sdc``'s symmetric +/-0.25 ns, which is tighter on every side. This is
the tightest interface of the chip. Every DDR output, htx_clk too, is the XOR
of a rising-edge and a falling-edge register placed at its pad, so no clock is
used as data.

With the symmetric budget the partition's check and the chip's disagree: a
window centred at the core pins lies early at the chip pins against the rising
edge and late against the falling one, by about 0.1 ns each at slow. The DDR
cells therefore set htx_clk's own edges apart and size each output's pair for
the chip pins, in two last ECO rounds on the routed partition: structure 4
(``flow/isb_core/htx_structure4.tcl``) clocks htx_clk's fall register behind
two more inverters (0.07 ns later) and its rise register from the branch's
repeater net through two inverters, and the sizes of
``flow/isb_core/htx_trim.tcl`` make that rise register an sdfrbpq_1, slow the
rising output of fourteen data leaf buffers (buf_4) and the fall inverters
(inv_1), and slow the markers' branches. The record of the four structures
and the sizes is runs/isb_core-htx-structures.rst.

The pins of htx_data and htx_clk span about 1.9 mm of the east edge and those
of htx_mark 0.4 mm of the north edge, so neither a cluster of the DDR cells at
one end nor a plain tree can hold the window. Each DDR pair stands beside its
partition pin, and the pairs take hclk from one common point at the middle of
the group, near htx_clk's pin, through a matched spine that the flow builds
and routes by script before the tree, with a fanout of 8 at most at every
stage, and then marks as fixed against tree building and repair. The longest
branch is about 1.2 mm, and the short branch to htx_clk's own cell is delayed
to match it. The budget counts 5% OCV over the whole path after the common
point.

.. list-table:: Host transmit window after the common point (slow corner, estimate)
   :header-rows: 1

   * - part
     - delay (ns)
     - 5% OCV (ns)
   * - spine branch, repeated
     - 0.55
     - 0.03
   * - leaf buffer
     - 0.15
     - 0.01
   * - DDR register, CK to Q
     - 0.35
     - 0.02
   * - XOR and its output buffer
     - 0.20
     - 0.01
   * - net to the pin
     - 0.05
     - 0.00
   * - total
     - 1.30
     - 0.07 each way, 0.13 in all

That leaves about 0.07 ns of the 0.2 ns for branch mismatch, the difference
between the rising-edge and falling-edge registers' CK to Q, the XOR's A and B
inputs, and its rise and fall, which a light load on the XOR (one buffer
input) and a strong buffer (sg13g2_buf_8) after it keep small. The window is checked
on a routed trial of this structure before the full run.

Port budgets of isb_core
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's budgets at its pins are given in *ISB chip interface* and in the
chip's sign-off limits. ``isb_core`` gets its own budgets, counted from its
clock pins (``against = "pin"``), by carrying each pin budget through the pads.
Let ``k`` be the time from a clock edge at the chip pin to the same edge at the
core pin. It is the pad delay for an input clock (lrx_clk, hclk, spi_sclk,
core_clk) and minus the pad delay for a forwarded clock (htx_clk, bc_clk).
Then:

* input delay at the core = input delay at the pin + data pad delay - ``k``
* output delay at the core = output delay at the pin + data pad delay + ``k``

Each bound takes the worst combination of rise and fall on data and clock,
with the pad delays scaled by 0.95 and 1.05 for OCV, at both corners. The
top-level wire between pad and core pin is added where it is long. The pads
opposite their pins add under 20 ps, and for the pads routed along the side we
allow 0.5 ns on the late side.

.. list-table:: Pad delays in ns, read from the cell_rise and cell_fall tables
   of $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib and
   sg13g2_io_fast_1p32V_3p6V_m40C.lib by bilinear interpolation with a short
   script
   :header-rows: 1

   * - cell, arc
     - condition
     - slow rise
     - slow fall
     - fast rise
     - fast fall
   * - sg13g2_IOPadIn, pad to p2c
     - pad transition 0.2 ns slow, 0.12 ns fast, p2c load 0.048 pF
     - 0.159
     - 0.740
     - 0.065
     - 0.317
   * - sg13g2_IOPadOut30mA, c2p to pad
     - c2p transition 0.1 ns, pad load 8 pF
     - 3.898
     - 3.728
     - 1.729
     - 1.372
   * - sg13g2_IOPadOut16mA, c2p to pad
     - c2p transition 0.1 ns, pad load 8 pF
     - 3.931
     - 3.729
     - 1.687
     - 1.352

The input pad transition is the edge of the sign-off driver (sg13g2_buf_8) into
the pad's 0.22 pF, which at the fast corner lies below the table's first point.
Note that the input pad's fall delay grows with a slower board edge, to
1.22 ns for a 1.2 ns edge at the slow corner, which would widen the input
budgets by the difference. The rise-to-fall difference of the input pad, not
its delay, is what costs the link and event budgets their 0.6 ns.

.. list-table:: Port budgets of isb_core in ns, rounded to the stricter side,
   slow corner binding unless noted
   :header-rows: 1

   * - ports
     - against
     - at the chip pins
     - at the core pins
   * - lrx_data, lrx_ctl, input, both edges
     - lrx_clk
     - -1.0, 1.0
     - -1.65, 1.65
   * - hevt, input
     - hclk, rising
     - 2.0, 12.0
     - 1.95, 13.15 (with 0.5 of wire)
   * - htx_data, htx_mark, output window, both edges
     - htx_clk
     - 0.8, -0.8
     - 0.24, -0.24
   * - bc_data, bc_ctl, output
     - bc_clk, rising
     - 0, 4.57
     - -1.10, 5.50 (with 0.5 of wire)
   * - spi_mosi, input
     - spi_sclk, falling
     - 0, 10.0
     - -0.65, 10.10
   * - spi_miso, output
     - spi_sclk, rising
     - 0, 10.0
     - 1.30 (fast), 14.30
   * - scan_in, scan_en, input, shift
     - core_clk
     - 0, 8.0
     - -0.05, 9.15 (with 0.5 of wire)
   * - scan_out, output, shift
     - core_clk
     - 0, 8.0
     - 0.80 (fast), 12.80 (with 0.5 of wire)

Each pair is the SDC's -min and -max in the order of the sign-off limits.
spi_mosi changes after the falling sclk edge (SPI mode 0), so its budget counts
from that edge (``-clock_fall``), and its ``k`` is the clock pad's fall delay,
which is longer than its rise delay. spi_cs_n, like rst_n, only clears
registers and is timed as an asynchronous input, bounded like a crossing
without a hold check. The htx window is [skew, -skew] against htx_clk on one
edge, and the pads leave 0.248 ns of its 0.8 ns at the slow corner and
0.287 ns at the fast corner.

Cells and flops
~~~~~~~~~~~~~~~

``isb_core`` was planned at about 31,000 cells and 6,700 flops with six
endpoint contexts (estimates), and the floorplan is sized from those figures.
The number of contexts is set by the product, though, not by the cell count,
and the chip is built with eight. The first synthesis (run synth-size, commit
9c00279, buffers, ties and SRAMs not counted) gave these figures:

.. list-table::
   :header-rows: 1

   * - ``NUM_EP``
     - logic cells
     - flops
   * - 5
     - 30,440
     - 6,553
   * - 6
     - 31,424
     - 6,732
   * - 8
     - 34,118
     - 7,090

One context costs about 990 cells and 180 flops. At ``NUM_EP`` 8, as built,
the logic is 10% above the estimate. With buffers and ties the synthesis
counted 44,896 cells, well inside the ceiling of 62,000 cells in
``isb_core``'s sign-off limits, and the frozen outline holds the logic (see
Floorplan). Counted by group below, the design with eight contexts holds
about 7,050 flops (estimate).

The crossbar pipeline, counted by edge from the table in Buffer and crossbar,
holds about 2,100 flops, and the W queue in ``frame_rx`` another 300. About 2,400
flops in all carry buffer traffic.

.. list-table:: Crossbar pipeline registers (estimate)
   :header-rows: 1

   * - edge
     - registers
     - bits
   * - 0
     - W 79 (valid, address, data), R 15, S 80
     - 174
   * - 1
     - per channel W 78, R 14, S 79, two channels
     - 342
   * - 2
     - per bank valid, write, row 11, data 64, tag 2, eight banks
     - 632
   * - 3
     - per bank read flag and tag
     - 24
   * - 4
     - per bank data 64, valid and tag
     - 536
   * - 5
     - R and S in two channels, 65 each
     - 260
   * - 6
     - R and S, 65 each
     - 130
   * - all
     -
     - 2,098

.. list-table:: Flops by group at ``NUM_EP`` 8 (estimate)
   :header-rows: 1

   * - group
     - flops
   * - crossbar pipeline, edges 0 to 6
     - 2,100
   * - W queue, 4 words of address and data
     - 300
   * - FIFOs: ``htx_fifo`` 16 x 75, ``lrx_fifo`` 8 x 36, ``hevt_rx`` 32 x 4,
       with pointers and output registers
     - 1,850
   * - contexts in ``ring_mgr``, 8 x about 98
     - 780
   * - configuration (66 per context), counters and buffer access in ``regs``
     - 880
   * - ``frame_rx`` without its queue, ``scheduler``, ``host_rd``,
       ``spi_slave``, ``bc_tx``, captures, DDR outputs, ``clk_rst``
     - 1,000
   * - all
     - 7,050

Hold repair cells come on top of the synthesized count.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - figure
   * - link pins
     - 32 bits per lrx_clk cycle, 200 MB/s
   * - link payload
     - a 1,024-byte frame takes 258 link words (start, 256 payload, end).
       Back-to-back frames therefore carry 1,024 / (258 x 20 ns) = 198.4 MB/s,
       against at least 195 MB/s
   * - W port
     - 129 buffer words per frame in 5.16 us (451.5 core cycles), one word per
       3.5 cycles
   * - host bus
     - 32 bits per hclk cycle, 200 MB/s, a 1,024-byte frame in 256 cycles
       (5.12 us)
   * - R port
     - 129 reads per frame in 448 core cycles, one word per 3.47 cycles
   * - per 125 us interval
     - 6,250 hclk cycles, of which 24 frames of 1,024 bytes take 6,144. That is
       196.6 MB/s and leaves 106 cycles for zero-length responses and gaps
   * - banks
     - W and R together load each bank with 2 accesses per 28 cycles

Verification
------------

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
   * - ``buffer`` unit testbench
     - latency and write commit of every port at every bank, alone, isolated
       and in collision, the order of held requests, and streaming throughput.
       Assertions in ``buffer`` check the 6-cycle latency in all simulations.
   * - unit testbenches of the link, ring and host units
     - frame checks and CRC, the ring protocol with bursts by frame count,
       wrap, host resets and reconfiguration, the timer with n = 1 and
       n = 16, ITP corrections and lock, the host bus markers, event decoding,
       SPI and registers, reset sequencing
   * - chip testbench ``isb_tb`` with its reference model
     - runs workload (throughput, printed as ``FIGURE link_payload_mbps`` and
       ``FIGURE host_read_mbps``, and the activity for power), resets,
       host_resets, link_errors, rings, short_bursts, reconfig, spi, itp,
       itp_intervals, ring_cases and host_cases. ``isb_core`` uses the same bench at instance
       ``dut.u_core``.
   * - Murphi models, ``make model``
     - ``model/ring.m``, the ring protocol at message level, and
       ``model/commit.m``, the commit pipeline cycle by cycle. Both check
       ownership, data, order and deadlock, and each counterexample becomes a
       case of the chip testbench.
   * - ``signoff`` at both levels
     - function, logic, layout, decks and timing, including the throughput
       goals (``bench_link_payload_mbps`` at least 195,
       ``bench_host_read_mbps`` at least 196.6)
   * - scripts of the project
     - scan shift through every chain, a four-state Icarus simulation in
       which no control output is unknown after reset, flat timing across both
       levels at both corners, the per-bank report (routed length and worst
       slack of each bank's request and return paths) and, in CI, a check of
       the placed design against the floorplan and scan targets

The 6-cycle bound is met when the testbench shows it at every bank.

Per-bank timing of isb_core-signoff-10 (the tenth pass, NUM_EP 8, with
seven ECO rounds, the last of commit 3bd06eb) with isb_chip-signoff-10, flat
across both levels:
routed length of each bank's request nets (address, data, controls from the
channel registers to the SRAM) and return nets (SRAM data out to the channel),
worst setup slack at the slow corner and worst hold slack at the fast corner
(``make bank-report``, runs/isb_core-banks.csv). The 6-cycle read bound and
the write commit bound are shown by the buffer unit testbench (``make
unit-buffer``) at every bank.

.. list-table::
   :header-rows: 1

   * - bank
     - request nets
     - request length (um)
     - request setup (ns)
     - request hold (ns)
     - return nets
     - return length (um)
     - return setup (ns)
     - return hold (ns)
   * - 0
     - 157
     - 10301
     - 8.908
     - 0.123
     - 64
     - 1273
     - 1.741
     - 2.907
   * - 1
     - 152
     - 14738
     - 8.946
     - 0.110
     - 64
     - 1218
     - 1.933
     - 2.830
   * - 2
     - 158
     - 10520
     - 8.914
     - 0.117
     - 64
     - 944
     - 1.758
     - 2.880
   * - 3
     - 205
     - 15246
     - 8.907
     - 0.105
     - 66
     - 1621
     - 1.355
     - 2.964
   * - 4
     - 157
     - 13113
     - 8.754
     - 0.129
     - 64
     - 1509
     - 1.751
     - 2.908
   * - 5
     - 257
     - 16695
     - 8.751
     - 0.106
     - 68
     - 3144
     - 1.204
     - 2.908
   * - 6
     - 215
     - 8520
     - 8.523
     - 0.110
     - 64
     - 1082
     - 2.062
     - 2.606
   * - 7
     - 297
     - 9589
     - 8.276
     - 0.133
     - 70
     - 2988
     - 1.365
     - 2.909

Model checking of the ring protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/ring.m`` runs frame_rx, ring_mgr, the scheduler, host_rd, the transmit
FIFO and the host bus at message level, with link and host resets and one
CTX_BASE write, on one context with a 6-word ring and frames of 2 or 3 words,
and on two contexts with 4-word rings. A frame opens at its first payload
word, and every frame is counted at most once across storage, the error
counters and CUT_FRAMES, and exactly once unless its count is still in
frame_rx's register when a link reset enters and ring_mgr does not hold it.
``model/commit.m`` runs the buffer pipeline cycle by cycle on 4 words in 2
banks with ports W, R and S (S reads only) and frame_rx's queue and commit.
All three pass (rumur: 13,450,559, 4,525,270 and 2,154,477 states, 150 to
471 s each), and a copy of the ring model without the failed-open mark must
fail the counting invariant. They leave out rst_n, the timer,
sequence numbers, SPI buffer writes, full-size frames, S writes and the
latency figure.

Writing the ring model found seven holes in the first form of the protocol.
The design settles them as follows, and each reverted fix fails the model
again.

.. list-table::
   :header-rows: 1

   * - counterexample
     - rule
   * - an open answered while the link reset is asserting leaves a hold
       that no one releases
     - while link_rst_n is low, ring_mgr refuses every open and drops any
       link hold in every cycle, not once at the edge
   * - a grant decided before a host reset is taken by host_rd after it
     - the scheduler releases in the cycle host_rd takes the grant, and a
       request not yet taken is dropped with the event FIFO
   * - a release after the one-time return of RELEASED strands frames
     - ring_mgr returns RELEASED to READY while the host reset lasts, and the
       reset lasts far longer than any event in flight
   * - a release meets a configuration apply and READY underflows
     - a pending configuration disables the context for the scheduler from
       the cycle it is set, and apply waits for RELEASED = 0
   * - a ring filled exactly reads as empty because C = R
     - each context keeps its level in a register of its own
   * - host_rd reads the descriptor at an R that its last frame end has not
       yet moved
     - host_rd starts a grant only after the previous one is retired
   * - a host reset also loses frames already whole in the transmit FIFO
     - allowed, and not counted in CUT_FRAMES (at most 16 words)

The commit model confirms the plan's rules by four failing variants: commit
before the descriptor write is queued, a loss that holds only the channel it
came from, a valid bit in a gated register, and R before W. It also shows one
cycle of margin in the commit rule. Its counterexamples and eleven cases
derived from both models are the directed cases below. Where a case asks
for an exact cycle that the pins cannot set (a reset's entry is only
bounded), the chip testbench sweeps the stimulus across the change point in
steps of about one core cycle and checks the interface's outcome in every
repetition.

When a link reset falls next to a frame's first payload word, the frame may be
cut and counted or ignored. A request that meets a CTX_BASE write of its endpoint within a few
cycles may be granted or answered with zero length. A frame that host_rd holds
when a host reset comes is skipped and counted even if none of it reached the
bus.

.. list-table:: Testbench cases from the models
   :header-rows: 1

   * - case
     - stimulus and check
     - covered by
   * - 1
     - link reset swept in steps of about 15 ns across the open of a frame;
       the next frame to that endpoint is stored and a CTX_BASE write applies
     - chip run ring_cases
   * - 2
     - host reset within 1 to 3 cycles of a request; the first response
       after it answers a later request, READY equals the frames committed
     - chip run host_cases
   * - 3
     - case 2 at every offset from 0 to 8 cycles; CTX_BASE then applies and
       every frame is sent after new requests
     - chip run host_cases
   * - 4
     - a request and a CTX_BASE write of one endpoint in one cycle and at
       +/-1; READY never wraps
     - chip run ring_cases
   * - 5
     - a ring filled exactly, then one more frame, which is dropped as
       OVERFLOW_DROPS with CTX_STATUS showing the size
     - chip run rings
   * - 6
     - two grants of one endpoint back to back; the second burst starts at
       the word after the first burst's last frame
     - chip run ring_cases
   * - 7
     - host reset just after a frame has left host_rd for the transmit FIFO;
       only the held frame is counted
     - chip run host_cases
   * - 8
     - a descriptor read one cycle after C moves returns the new length
     - chip run ring_cases
   * - 9
     - an R read held behind W on one bank while R's next read goes to the
       other channel; returns stay in order
     - buffer unit testbench (stall_r_across)
   * - 10
     - an isolated read and write on every bank, one response or SRAM write
       each
     - buffer unit testbench (alone)
   * - 11
     - R meets W on one word in one cycle; R returns the new data
     - buffer unit testbench (collide)
