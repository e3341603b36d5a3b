Design review
=============

The plan's first review found ten faults, eight serious and two minor, and a
review of the revised plan found five more, all serious. Every one is fixed in
the design as now specified in the plan and in *ISB chip interface*. The last
column of each row names the test or run that covers it. Rows whose run has
not been made yet say so, and those findings stay open until it passes.
The first review also recomputed the SRAM read stage, SRAM input hold, the west
DDR capture, the event bus, SPI and scan shift timing, channel routing, the pad
ring and the throughput arithmetic, and found them sound.

The last column names runs of the chip testbench (``+test=NAME``), unit
testbenches and sign-off checks, and is kept in step when one of them is
renamed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - In a time-sliced crossbar each port owned one bank per cycle in turn. An
       S read of bank 2, registered while S owned bank 3, waited 7 cycles for
       its slot and returned after 13 cycles with no other traffic. W at one
       word per 3.5 cycles missed slots too, and lrx_fifo grew by about 11
       entries a frame.
     - serious
     - Each bank arbitrates registered requests by fixed priority, W, R, S. A
       losing request holds and its port stops issuing until it wins, and a
       2-bit port tag steers the return. Uncontended reads return in 6 cycles
       at every bank, and W has a queue of 4 words.
     - buffer unit testbench (every port at every bank, alone and in
       collision), latency assertions in buffer, chip run workload
   * - 2
     - With one clock gate per bank, enabled only in the access cycle, an
       isolated read of bank 5 clocked the SRAM but not the data registers a
       cycle later, and R received an older word written by S.
     - serious
     - Three gates per bank: the bank request registers on a won request, the
       SRAM one cycle later, and the bank data registers one cycle after a
       read reaches the SRAM.
     - buffer unit testbench (isolated accesses), chip testbench
   * - 3
     - Ring of 12 KB, burst of 8 KB, no link traffic. A second request 10 us
       after the first saw 10 KB and was granted, though only 4 KB had not
       been promised, so host_rd stalled in mid-burst. R's lag of up to 7
       reads in flight did the same.
     - serious
     - A burst leaves READY when it is released, and a request is granted only
       when READY holds the whole burst. The first fix, a release pointer G,
       was replaced by frame counts (row 11).
     - chip run rings (two requests for one endpoint in one interval, ring
       just short of two bursts), model/ring.m
   * - 4
     - A host reset cleared htx_fifo with 6 words of a 129-word frame unsent.
       R stayed inside the frame at 228h, so every later frame of that ring
       was read misaligned.
     - serious
     - R moves only at frame ends. The frame that host_rd holds at a host
       reset is skipped to its end and counted in CUT_FRAMES.
     - chip runs resets and host_resets, ring unit testbench
   * - 5
     - A link reset at payload word 60 left W 61 words past C, and the next
       commit covered a descriptor claiming 128 words with 60 behind it. A
       context reset during a frame let the old frame commit 641 stale words.
     - serious
     - C moves only on commit, and frame_rx writes each frame from C, so an
       abort or a link reset leaves nothing behind. A context reset or a new
       base or size waits until neither frame_rx nor host_rd holds the
       context, and CTX_BUSY shows the wait.
     - chip runs resets and reconfig, ring unit testbench (reconfiguration
       with frames held)
   * - 6
     - htx_fifo's write pointer changes every 11.43 ns. A 20 ns crossing bound
       allowed 19 ns on one Gray bit and 0.5 ns on the next, so hclk sampled a
       pointer ahead of the data and read an entry not yet written.
     - serious
     - Every crossing bit is bounded by 11.428 ns, the shortest period of any
       pair, with set_max_delay -ignore_clock_latency and a false path on
       hold. max_delay_ns in the sign-off limits holds it.
     - signoff checks sdc and constrained (early run in CI), chip run
       workload; crossings not yet run
   * - 7
     - The core takes an SPI request 11 to 34 ns after the last sclk edge, but
       spi_cs_n may rise 25 ns after that edge and cleared the write first. A
       buffer read needs about 300 ns before its first data bit, and reads had
       no turnaround.
     - serious
     - The last sclk edge loads address, data and a request toggle into a
       holding register that only rst_n resets, and spi_cs_n resets only the
       bit counter. A read has one dummy byte before its data.
     - chip run spi (spi_cs_n raised 25 ns after the last edge, back-to-back
       buffer reads at 20 MHz), spi_slave and regs unit testbench
   * - 8
     - At 8 pF the output pad rises in 3.90 ns and falls in 3.73 ns at the slow
       corner, a spread of 0.55 ns with 5% OCV. The 0.35 ns uncertainty left
       0.45 ns of the +/-0.8 ns, and an output mux driven by hclk as data
       earned no common-path credit, about 0.15 ns more, so the htx window
       did not close.
     - serious
     - Every DDR output, htx_clk too, is the XOR of a rising-edge and a
       falling-edge register at its pad. htx_clk has 0.05 ns uncertainty
       because its jitter is common with its data, and the host group sits
       on the east side next to the markers. About 0.2 ns is left for the
       tree and placement.
     - signoff timing of isb_chip at both corners, flat timing script;
       neither run yet
   * - 9
     - Rows 4/5 and 2/3 abutted, but the SRAMs' Metal2 obstructions reach
       within 0.025 um of that edge against a 0.21 um spacing rule.
     - minor
     - At least 5 um between back-to-back rows.
     - floorplan check in CI (5 um gap); DRC of isb_core not yet run
   * - 10
     - An endpoint with n = 16 needs 2^15 bus intervals, more than the host's
       14-bit count can hold.
     - minor
     - The bus-interval count is 16 bits, and an endpoint's boundary is where
       its low n - 1 bits are 0. The upper two bits follow the host's count
       through the correction of row 15.
     - scheduler unit testbench (n = 16 with shortened intervals), chip run
       itp

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Burst of 2 over frames of 1,024 and 200 bytes. The scheduler held only
       word pointers and could not tell where the second frame ends without
       its descriptor, so it could not move G past the burst.
     - serious
     - Each context counts frames in READY and RELEASED instead of a pointer
       G. A grant moves a burst from READY to RELEASED, and host_rd reads the
       descriptor of each released frame and moves R by its length.
     - chip run rings (frames of 1,024, 200 and 1,024 bytes, burst 2), ring
       unit testbench
   * - 12
     - An ITP 100 us into an interval carries a delta of 6,000. Read in 8 ns
       units that is 48 us, so the local boundary landed 52 us (4,550 core
       cycles) away from the host's.
     - serious
     - The delta is in units of 1/60 MHz (16.67 ns) and is converted to core
       cycles by 35/24.
     - chip run itp (deltas computed from real time), scheduler unit
       testbench
   * - 13
     - A 1,021-byte frame has one valid byte in its last bus cycle, but the
       markers carried only valid, first, last and zero-length, so the
       controller could not tell the frame's length.
     - serious
     - In the last cycle of a frame the rising-half marker nibble carries the
       number of valid bytes, 1 to 4.
     - chip run rings (1,021-byte frame), htx unit testbench
   * - 14
     - A host reset in mid-burst cleared host_rd's grant, but the frames left
       in the burst stayed released. No request could be granted from them,
       so the host got zero-length responses while the ring held data, and
       those frames were never sent.
     - serious
     - On a host reset RELEASED returns to READY in every context, and the
       frame being sent is skipped and counted in CUT_FRAMES.
     - chip run host_resets (five resets in mid-burst), ring unit testbench
   * - 15
     - Local count 7FFFh, ITP count 0000h. Loading the host's 14 bits gave
       4000h instead of 8000h, so an n = 16 endpoint missed its boundary, and a
       count moved forward skipped that boundary's jitter checks and
       back-channel word.
     - serious
     - The 16-bit count moves by the signed difference, modulo 2^14, between
       the ITP's count and its own low 14 bits. A forward correction
       generates the boundary events once.
     - chip run itp, scheduler unit testbench

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Bursts of ten 1-byte frames already in the ring showed 43 idle bus
       cycles, because each frame's descriptor is read from the ring before
       its payload. The interface promised no idle cycles between the frames
       of a burst for any length.
     - minor
     - The interface now promises no idle cycles only after frames of 32
       bytes or more, which the design meets (no idle cycle from 29 bytes
       up). Isochronous camera frames are far longer.
     - chip run short_bursts
   * - 17
     - ITPs that each corrected the count by +1, +3 and -2 arrived with small
       phase errors. The interface said the timer locks on two ITPs with a
       phase error of at most 16 cycles, while a count correction means the
       local count was wrong.
     - minor
     - An ITP that corrects the count never counts toward lock, and any other
       ITP restarts the run of two without ending a lock already held.
     - chip run itp, scheduler unit testbench
   * - 18
     - The expected sequence numbers live in frame_rx, which a link reset
       clears, while the interface kept contexts across a link reset. The first
       frame after a link reset then counted no gap, against the text.
     - minor
     - A link reset restarts the expected sequence numbers, as a context reset
       does, and the interface says so.
     - link unit testbench, chip run resets
   * - 19
     - An uncontended host read that meets an SPI write of the same word wins
       arbitration and returns the old data. The interface said every R or S
       read returns the new data.
     - minor
     - The interface states the outcome per port pair.
     - buffer unit testbench (collide_R_S_write)
   * - 33
     - The register table gave no reset values and did not say which reads
       have side effects. The bench model kept each context's expected
       sequence number across a link reset, against row 18, and no check
       read the counters between a link reset and the next rst_n, so the
       model's error went unseen.
     - minor
     - The table gives every register's reset value, fields and the effect
       of a read or write. The model restarts the expected numbers at a link
       reset, and the bench compares every address with the table.
     - chip run spi (every address after reset, after writes of its own
       value, of all ones and of 0), chip runs resets and host_resets
       (counters, TIMER and STATUS in and right after each reset, every
       address after rst_n)

Revision after the second pass
------------------------------

The second full pass left the register read path, ITP timing, the request
queue, the htx window and the clock trees open, and the plan was revised. A
review of that revision found three serious faults, fixed before the revision
was carried out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - A cluster of the htx DDR cells at the northeast corner gives southern
       htx_data nets of about 2 mm and marker nets of 0.1 to 0.5 mm, 0.45 ns of
       skew against the 0.2 ns that the pads leave. OCV counted only the leaf,
       while the unshared path is about 1.3 ns, and the XOR's rise and fall
       differ by up to 0.17 ns at 39 fF.
     - serious
     - Each DDR pair at its pin, fed from a common point at the middle of the
       group through a scripted, fixed spine, the XOR lightly loaded and
       followed by a strong buffer, 5% OCV over the whole unshared path, and
       a routed trial first.
     - sign-off output checks of isb_core at three corners
       (isb_core-signoff-9, against the per-edge budget of
       flow/isb_core/htx_window.sdc), the chip's own at the chip pins
       (isb_chip-signoff-9) and flat timing in both modes, all passed, and
       passed again on the tenth pass (isb_core-signoff-10 +0.062 / +0.046 ns
       per edge at slow, isb_chip-signoff-10 +0.007 / +0.019 ns at the chip
       pins, flat timing in both modes); the symmetric +/-0.25 ns at the
       partition is not met by design (runs/isb_core-htx-structures.rst)
   * - 21
     - With ``regs`` at the north edge, a request that loses at bank 6 must
       reach the S channel register and the port register in one cycle over
       about 4.6 mm.
     - serious
     - ``regs`` and the S port's crossbar registers stay in the east column
       at mid-height between the east mouths, and only ``spi_slave`` moves
       north.
     - placed and signed-off setup of the S port's paths, buffer unit
       testbench (6-cycle bound at banks 4 to 7)
   * - 22
     - Each bank's data gate clocks 64 registers (about 0.34 pF), and
       sg13g2_slgcp_1 reaches 150 ps of rise at about 35 fF.
     - serious
     - Every bank and context gate drives one buffer beside it, and that
       buffer a tree of fanout 8 at most.
     - sign-off clocks and electrical checks (passed since
       isb_core-signoff-8)

Review of the revised specification
-----------------------------------

The revised plan and interface were reviewed from the requirements and the
plan alone before the RTL changes were written. The review found four serious
and six minor faults. It also checked the request FIFO's size against the
bound at NUM_EP 4, 6 and 12, the drop count's crossing, the ITP's latency on
its own crossing, the htx budget's arithmetic and the S port's distances, and
found them sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The drop count lived on the host reset while its core-side reference
       did not. Three drops and a host reset would have added 13 drops that
       never happened.
     - serious
     - The count, its synchronized copy and the reference are reset together
       by the host reset, and no pulse is made during it.
     - chip run host_cases (overflow, host reset, count read)
   * - 24
     - Crossing bounds written from clock to clock between the generated
       test-mux clocks would also cover the scan paths between those trees,
       and their hold would go unchecked.
     - serious
     - In shift the bounds go to the D pins of the receiving first stages,
       never clock to clock.
     - sign-off hold in shift (a timed scan path between trees)
   * - 25
     - A 100 ps tree slew target at the typical corner can exceed 150 ps at
       the slow corner.
     - serious
     - The target is set at the slow corner.
     - tree record (slew at slow), sign-off clocks check
   * - 26
     - The ITP ignore window was not derived. The acknowledge can return
       exactly 4 hclk cycles after the fourth byte, racing a back-to-back ITP,
       and the outcome from 5 to 15 cycles was not stated.
     - serious
     - The holding register stays busy for a fixed 16 hclk cycles after each
       ITP taken, or until the acknowledge if later. An ITP under 16 cycles
       after the last one taken is ignored, every other one is taken.
     - chip run itp (spacings of 4, 8, 15 and 16 hclk cycles)
   * - 27
     - The crossing table still showed the old event FIFO and gave the new
       holding register, toggles and drop count no bound.
     - minor
     - The table lists them, each bounded like the FIFO pointers.
     - sign-off crossing check
   * - 28
     - The read timing against the SPI dummy byte disagreed between sections
       and left out the BUF_DATA_LO case.
     - minor
     - One derivation: 8 cycles for a plain register, 15 for BUF_DATA_LO,
       against 425 ns.
     - chip run spi (every register at 20 MHz, back-to-back reads)
   * - 29
     - ``ring_mgr`` was in the east column in one table and left to the
       placer in the floorplan, while the scheduler's query and release take
       one cycle.
     - minor
     - ``ring_mgr`` is held in the east column beside the scheduler.
     - floorplan regions, placed and signed-off setup
   * - 30
     - The request bound was counted to different ends in the two documents,
       and the rule that every request is answered or counted fails across a
       host reset.
     - minor
     - One definition at the pins, no drop within the bound, and responses
       plus drops equal requests outside a host reset.
     - chip run host_cases (overflow with a count check), hevt unit
       testbench at NUM_EP 4, 6 and 12
   * - 31
     - The spine text did not say that htx_clk's own short branch is matched,
       and the 0.07 ns left did not name the registers' CK to Q difference
       and the XOR's input difference.
     - minor
     - Both are stated in the budget.
     - routed trial of the spine, sign-off output checks
   * - 32
     - The clock tree text counted 66 registers a bank and clusters of 8,
       while a 60 um cluster holds about 5 registers along the pin edge.
     - minor
     - 64 data registers (the count the tree builder reports), about 14
       leaves and a second level under the gate's buffer.
     - tree record (fanout and slew after the tree)
