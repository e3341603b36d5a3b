# ISB chip

The ISB chip is the host end of a fiber USB 3 camera extender. Frames from the
fiber deserializer arrive on a 16-bit DDR link, are checked (CRC-32, length,
sequence) and stored in one ring per isochronous endpoint in a 128 KB buffer of
eight IHP SRAM banks behind a 3x8 crossbar. A scheduler keeps a bus-interval
timer locked to the host's ITPs, releases a burst to the SuperSpeed device
controller only when the ring holds it, flags rings that leave their jitter
window, and sends the bus-interval count back to the camera end. It is built
in IHP SG13G2 at 87.5 MHz, with two levels: the hardened partition `isb_core`
(all logic and the SRAMs) and the chip top `isb_chip` (pads, seal ring, fill).

<img src="runs/isb_chip-signoff-4.png" width="360" alt="isb_chip layout">

*isb_chip: 88 pads round a square die of 3,681.72 um with the seal ring, the
core ring and its straps, and `isb_core` in the middle (drawn by `make
isb_chip-final-picture` for isb_chip-signoff-4; the chip's own layout is the
same in isb_chip-signoff-10, and the picture was not drawn again for
isb_chip-signoff-11). `isb_core` as routed in the eleventh pass is in
runs/isb_core-signoff-11.png: two columns of four banks with the channels
between their pin edges, logic in the west and east columns, and the keep-out
at the southeast corner.*

**Status.** Release 2.0, the tenth pass on the RTL of bd80040, is the last
release and the last layout signed off at both levels (isb_core-signoff-10 and
isb_chip-signoff-10 at 3bd06eb, SIGNOFF PASS; release runs at 5fe5a15,
runs/release-2.0.rst). Release 2.0, the tenth pass of commit 3bd06eb, is
thus the **last finished and signed-off layout**. The head of the repository
is the eleventh pass, on the RTL frozen at 31f32da, which mends three faults
of release 2.0's RTL, and its layout is **neither finished nor signed off**.
Its last finished stage is isb_core-eco6, made by the files of commit
67f834e from an empty build folder (rebuild-4, runs/rebuild.rst); the flow's
files are unchanged since. The layout of the eleventh pass without the mend
of its shift output budgets was placed, routed and taken through eight ECO
rounds to GDS with the layout flow of 97d29f9, and isb_core-signoff-11
(`--record`) ended SIGNOFF FAIL on it on two shift-mode setup items at slow,
while every other check passed (runs/isb_core-signoff-11.rst):

- the functional paths of htx_fifo's read pointer (rd_bin to rd_gray and
  rd_bin) missed by up to 1.445 ns the 11.428 ns bound that shift.sdc meant
  for paths between test trees. core_clk reaches every register through the
  test clock muxes too, so the bound, written by clock, also held paths inside
  one tree. shift.sdc sets it between each tree's registers since da41181,
  and `signoff run --only slack` on the same layout reads +4.348 ns for shift
  setup at slow (isb_core-shift-check-11);
- the shift output budgets miss by up to 1.2754 ns at spi_miso, 0.510 ns at
  htx_clk and 0.432 ns at the htx data (22 of 31 outputs), also after that
  mend. core_clk reaches the test-clock muxes' A1 inputs through its whole
  tree, whose root stands in the south channel: about 4.3 ns after the port
  at slow by placement estimate (runs/isb_core-shift-feed.rst).

These misses are rows in signoff/pending with their figures, at both levels:
the output budgets (isb_chip-signoff-11 reads -1.2618 ns at spi_miso through
isb_core's timing view), the chip's levels row, and the record items, since
runs/signoff.csv still holds release 2.0's figures (setup slack, excepted
endpoints and wire length of isb_core, setup slack of the chip). They cover
every item on which `make signoff` failed at 43a233f; `make signoff` has not
been run to its end at this commit.

The mend of the output budgets, flow/isb_core/shift_feed.tcl, feeds the three
A1 inputs from core_clk's port chain through 12 repeaters. On the routed
database before the ECO rounds, with the edits' nets estimated, it takes the
outputs from 23 misses to none at slow (spi_miso -1.513 to +1.650 ns) and
leaves func timing within 3 ps (runs/isb_core-shift-feed.rst). It is the
stage isb_core-eco8 of flow/flow.mk, the last ECO round, on isb_core-eco7's
database; it times its result in shift and fails on a miss. `make
isb_core-final` reads its database, so the head builds a layout that differs
from isb_core-signoff-11's by these edits. That layout has **not been
finished**: rebuild-4 ran the chain at 67f834e from synthesis through
isb_core-eco6, each stage with the same figures as the eleventh pass's own
run of it, and was stopped there so that the work could be handed in between
runs. isb_core-eco7 (the last edits), isb_core-eco8 and its shift check, isb_core-final, the
views, the chip's stages, sign-off of both levels with `--record` and the
project's checks have not run on it. The ECO rounds before isb_core-eco8
time func only (flow.sdc).

Flat timing of both netlists (`make flat-timing`) passes shift at slow with
spi_miso at +3.76 ns against the chip's budget, where sign-off through the
timing view reads -1.262 ns; the difference has not been traced, and
sign-off's figure stands. isb_chip-signoff-11 (run without `--record`) failed
on the same output budgets, seen through isb_core's timing view, and on
levels and record, which follow from them; its other checks passed, among
them DRC, LVS and the htx window at the chip pins (+0.009 / +0.011 ns at
slow). Every figure of the table below is release 2.0's unless a row names an
eleventh-pass run.

The three mends, each with a case in the chip testbench that fails on
bd80040 and passes at the head: frame_rx opens a frame at its first payload
word and queues payload while an earlier frame's open is answered, so failing
frames alternating with good ones at the full link rate no longer overflow
lrx_fifo. A frame that fails while ring_mgr holds its open is counted with
the abort, so a link reset in between counts it once, as a cut frame. A frame
that fails while its open is still unanswered is counted at once, and
frame_rx marks the open failed (open_failed), so that ring_mgr counts no cut
frame if it grants the open and a link reset enters before the abort. The
scheduler queues up to two boundaries' due endpoints behind a running sweep
and bc_tx two waiting words, so a boundary generated by a forward count
correction just before a natural one keeps its jitter checks and back-channel
word.

The eleventh pass's first global route overflowed the south mouth of the
central gap and cleared it only by detours (core_clk -5.25 ns), so Metal3 and
Metal5 keep 20% and 5% back for detailed routing (d346656), and the south
channel is 40 um wider than the north one (af26b1a): core_clk -0.47 ns at
global route (runs/isb_core-grt-11.rst, 11f). Its detailed route is clean
(isb_core-route-11f, -1.361 ns on sign-off's extraction). Eight ECO rounds
follow (runs/isb_core-eco-11.rst):

- two timing rounds: the first stalled in detailed routing while its slew
  and load repair used the tree's tighter margins, and finished once it kept
  to sign-off's Liberty limits (2f4975c; -0.298 ns at slow on its own
  extraction, tenth pass -4.237 ns), the second left no miss (0.000 ns);
- two last rounds (chain start, SRAM inputs, spi_miso), -0.001 ns on one
  endpoint;
- the sizing round, now without pin swaps, which had read +0.082 ns on
  swapped nets without their parasitics and routed -0.005 ns (d7de056):
  +0.087 ns;
- htx structure 4, and the htx sizes chosen again for this pass
  (flow/isb_core/htx_trim.tcl, 57 cells, runs/isb_core-htx-structures.rst);
- the last edits (97d29f9): core_clk's south trunk turned to its row's
  orientation, since it stood MX on an R0 row with its rails on the row's
  opposite rails and the final stage's power-grid check stopped on it
  (flow/isb_core/row_orient.tcl), and six htx cells of htx_data[3] and [4],
  whose falling edge read +0.000 ns at the chip pins through the previous
  round's views (flow/isb_core/htx_trim_routed.tcl).

The last round's own extraction: setup +0.087 ns at slow, hold +0.022 ns at
fast, no slew or load miss (isb_core-eco7-11f).
isb_core-final then cuts the fillers beside the keep-out back by one site
(flow/isb_core/keepout_fillers.tcl).

The htx window of the partition is budgeted edge by edge, as the chip's pads
leave it (flow/isb_core/htx_window.sdc): the 30 mA pads rise slower than they
fall and htx_clk crosses its pad one way at each edge, so the partition gets
0.20 ns on one side of each edge and 0.34 ns on the other instead of
+/-0.25 ns on both (plan, section DDR windows). In the eleventh pass
isb_core-signoff-11 meets it with +0.075 ns setup and +0.056 ns hold at slow, and the chip pins read +0.009 /
+0.011 ns at slow through the timing view (isb_chip-signoff-11); release 2.0
met it with +0.062 / +0.046 ns and +0.007 / +0.019 ns.

Release 1.0, the ninth pass with six endpoint contexts (NUM_EP 6), is
superseded (runs/release-1.0.rst).

The first pass (runs isb_core-route-3, isb_core-signoff-1 and
isb_chip-signoff-1) and the second pass's failures (isb_core-signoff-2,
isb_chip-signoff-2, commit 524369b) led to the revision of the specification
(the plan's section on the revision after the first full pass, reviewed in
doc/design_review.rst rows 20 to 32) and to the RTL, flow and test changes
since.

**RTL freeze** is declared again at commit 2e98635, after the changes that
the second pass's reports and failing tests gave reasons for: the register
read pipelined over four cycles (setup -3.56 ns across the bank array in
isb_core-signoff-2), ITPs on their own crossing with a fixed 16-cycle busy
window (test itp_queue, 11 errors on the old RTL), and a request FIFO of
2^ceil(log2(2 NUM_EP + 8)) entries with a drop count in REQUEST_DROPS (one
request lost of 36 back to back). Each came with a test that fails on the
previous RTL (itp 16 errors, host_cases 4) and passes on 2e98635. Later RTL
changes need a reason from a report, a review or a failing test. One has come
since, and **RTL freeze** now stands at commit 8a75e7f: the register read
takes its local word in the third cycle instead of the second, with a
two-cycle multicycle path from `read_addr`, because that path missed setup by
3.046 ns at sign-off (isb_core-signoff-3). The SPI timing at the pins is
unchanged; the assertion `a_read_spacing` checks in every simulation that no
read strobe follows another in the next cycle, and the unit bench
`read_spacing_bad` (back-to-back reads) fails on it, as it must. The outlines
come from the utilization target of 53%: `isb_core` die 2,944.32 x 2,948.40 um
(core 2,924.16 x 2,925.72 um), `isb_chip` a square die of 3,681.72 um a side.

The requirements' eight endpoint contexts and a fault of the link receiver
gave the next RTL changes, and **RTL freeze** now stands at commit bd80040:
NUM_EP 8 (cf24942), and a link receiver that counts a frame failing its
header, length or code checks at its close and no longer waits there for
ring_mgr's answer to the frame's open (bd80040). On the previous RTL, five
bare start words at the full link rate, then three good frames, gave
FRAME_ERRORS +6 and two frames stored, because the receiver took a failing
frame only every three to four core cycles against a link word every 1.75 and
lrx_fifo overflowed; 12 start words lost all three good frames and 64
two-word frames lost two. The chip test link_errors now runs these three
cases and fails on the previous RTL; lrx_fifo asserts in every simulation
that no word meets a full FIFO. The frozen outline holds the larger netlist
at 53.46% (`make utilization` on the tenth pass's tree stage).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s | chip testbench run workload, isb_core-signoff-10 and isb_chip-signoff-10 (3bd06eb) |
| link at full rate, runs of failing frames | every frame that passes the checks is stored | release 2.0: FRAME_ERRORS +5, +12 and +64 and all three good frames stored after 5 and 12 bare start words and 64 two-word frames, but **not met** when failing and good frames alternate (eight pairs of a bare start word and a good 1-byte frame overflow lrx_fifo); RTL at the head: also FRAME_ERRORS +8, +64 and +64 with every good frame stored for 8 and 64 such pairs | chip test link_errors, which checks both counts exactly: in isb_core-signoff-10 and isb_chip-signoff-10 on bd80040; `tests/tb/run.sh` at 31f32da; the bench of isb_core-signoff-11 (18 of 18 items) on 31f32da |
| host read | at least 196.6 MB/s | 200.00 MB/s | same runs |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 1fc7963 |
| ITP to timer latency | 12 cycles within +/-2 | 11 to 12 core cycles (mean 11.5), ITP pairs 4, 8, 15 and 16 hclk cycles apart | chip test itp, 2e98635 |
| endpoint contexts | eight (NUM_EP 8, accepted 4 to 12) | eight, laid out and signed off in the frozen outline (release 2.0); laid out again in the eleventh pass, not signed off | isb_core-signoff-10, isb_chip-signoff-10; isb_core-signoff-11 |
| cells of `isb_core` | about 31,000 | 34,793 logic cells (45,667 with buffers and ties) | isb_core-signoff-10 |
| core utilization | 53% | 53.46% synthesized (`make utilization`), 57.96% placed after the ECO | isb_core-signoff-10 |
| line and branch coverage, both levels | at least 90% | 99.42% of lines, 99.42% of branches | isb_core-signoff-10, isb_chip-signoff-10 |
| mutants, `isb_core` / `isb_chip` | 85% of all and 70% of control | 28 of 30 and 20 of 20 (93.3%, 100%) / 29 of 30 and 17 of 20 (96.7%, 85%); the chip's survivors are caught by unit testbenches (`make mutant-tests`) | isb_core-signoff-10, isb_chip-signoff-10 |
| setup, func, slow, sign-off parasitics | no violation | met between registers, +0.082 ns at slow (0.08 ns in flat timing); shift met, +0.709 ns at slow; typical and fast met | isb_core-signoff-10 (3bd06eb), `make flat-timing` |
| hold, both modes | no violation | met at every corner (fast +0.070 ns; the htx window +0.046 ns at slow) | isb_core-signoff-10 |
| slew and load | within sign-off's limits | met at every corner; worst slew an SRAM data input at 0.513 ns against 0.595 ns at slow | isb_core-signoff-10 |
| htx window at the partition's pins | per edge 0.20 ns on the pads' long side and 0.34 ns on the short one (plan, DDR windows) | +0.062 / +0.046 ns at slow, +0.132 / +0.118 at typical, +0.159 / +0.143 at fast | isb_core-signoff-10 |
| htx window at the chip pins | within +/-0.8 ns of htx_clk | +0.007 / +0.019 ns at slow, +0.090 / +0.096 at typical, setup +0.173 at fast through the timing model (every output's hold at fast +0.100 or more); flat timing +0.076 / +0.099 ns at slow, +0.208 / +0.199 at fast | isb_chip-signoff-10, `make flat-timing` on it |
| clock trees | fanout 8, clock pin slew 150 ps at typical | fanout, clock pin slew (91.5 ps) and port skew (core_clk 0.454 ns against 0.5 ns at slow) met | isb_core-signoff-10 |
| static IR drop | 2% in isb_core, 1% from pads | isb_core 0.894% (VSS), 0.126% (VDD); chip 0.479% (VDD), 0.368% (VSS); `make ir-levels` passes (0.604%, 1.262%) | isb_core-signoff-10, isb_chip-signoff-10 |
| DRC | clean | isb_core: passes (590 rules), with decap fill; isb_chip: passes (863 rules with the extra rules and density), isb_core as a black box on its own passing run | isb_core-signoff-10, isb_chip-signoff-10 |
| LVS, antennas | clean | isb_core: LVS passes, no antenna net; isb_chip: LVS passes; with diodes credited only from the layer that joins them, four nets inside isb_core read 200.1 to 200.6 against 200, within the 10% that `make antenna-gds` allows | isb_core-signoff-10, isb_chip-signoff-10, isb_chip-antenna-2 |
| process-monitor keep-out | 300 x 300 um at the southeast core corner, kept on all layers | no shape of the chip's GDS inside it on any of 57 layers (`make keepout-gds`) | GDS of isb_chip-signoff-10 |
| scan chains | four, balanced, every chain shifts | four chains of 1,791 to 1,792 registers shift at slow and fast with the delays of sign-off's parasitics, no timing-check violation (131,294 limits) | `make scan-sim` on isb_core-signoff-10 |
| per-bank report | delivered | runs/isb_core-banks.csv (`make bank-report`) and the table in the plan's verification section | isb_core-signoff-10 and isb_chip-signoff-10 |

Figures marked as runs name the record under runs/.

## What is closed and what is open

Closed: the specification and its review; the Murphi models of the ring
protocol at the head, with every frame counted once, and a copy without the
failed-open mark that must fail (`make model`);
the RTL of release 2.0, frozen at bd80040, and the RTL at the head with its
three mends, frozen at 31f32da; unit testbenches (the request queue at NUM_EP 4,
6 and 12 and the register read's spacing among them, each with a bad case
that must fail); the chip testbench with its reference model, twelve runs at
both levels with coverage and mutants in CI; the four-state simulation; scan
stitching; the timing model of `isb_core` with its forwarded clocks and shift
arcs; the tree stage (gate buffers, fanout 8, matched htx spine, test-clock
muxes kept single and without delay chains); global and detailed routing
without overflow or violation; the ECO in two timing rounds, two last rounds,
a sizing round, two htx rounds (structure 4 of the DDR cells and their
sizes) and, in the eleventh pass, a round of last edits; the fillers beside
the keep-out; sign-off of release 2.0 at both levels, SIGNOFF PASS in
isb_core-signoff-10 and isb_chip-signoff-10 and in the release runs
isb_core-release-3 and isb_chip-release-3; flat timing in both modes at both
corners, the scan shift simulation of the final netlist, the IR split and
utilization (`make flat-timing`, `make scan-sim`, `make ir-levels`, `make
utilization`); the per-bank report; the chip's square die and its fill as
cell arrays outside the keep-out, checked on the GDS (`make keepout-gds`);
unit tests that catch the mutants surviving at the chip's pins; the hand-off
views (`make views`).

Open, rows in signoff/pending: unit placement by regions, which this placer
does not hold; the eleventh pass's shift output budgets at both levels, the
chip's levels row and the record items that follow from them (see the
status). Open: the layout with the stage isb_core-eco8
(flow/isb_core/shift_feed.tcl) in the chain, of which rebuild-4 finished the
stages through isb_core-eco6, its sign-off at both levels with
`--record`, the project's checks and the hand-off views of the result.
Not done: one `make signoff` in a clean checkout has not run
to its end since the seventh pass. On a machine of 15 cores a pass
takes about ten hours from synthesis to the project's checks, five to six of
them in the ECO rounds (runs/isb_core-eco-10.rst, runs/isb_core-eco-11.rst;
rebuild-4 took 5 h 34 min from synthesis to isb_core-eco6),
and the stage stamps let it resume on a kept build folder. The rebuild of
release 1.0's sources made the same databases and ECO results, and rebuild-4
gave each stage through isb_core-eco6 the figures of the eleventh pass's own
run of it, but no rebuild has reached the end (runs/rebuild.rst).

No ECO script of the tenth pass has become unneeded: every round of its chain
runs in the eleventh pass's `make isb_core-final`, and a round of last edits
(isb_core-eco7, flow/isb_core/last_edits.tcl) follows them. The sizing round
runs without pin swaps since d7de056, and the sizes of the htx round changed;
the tenth pass's sizes are those of flow/isb_core/htx_trim.tcl at e335a95,
the ninth pass's at c570fda.

### Release 2.0

Release 2.0 is the commit that adds runs/release-2.0.rst, the record of
`signoff run --release` at both levels on commit 5fe5a15:
isb_core-release-3 and isb_chip-release-3, SIGNOFF PASS with 30 and 31 checks
passed. The layouts are those of the tenth pass
(runs/isb_core-signoff-10.rst). The RTL freeze commit is bd80040.

Release 1.0 (runs/release-1.0.rst) was the ninth pass with NUM_EP 6, at the
RTL freeze commit 8a75e7f.

Known weaknesses:

- Two mutants survive at `isb_core` that no test at the pins provokes:
  `rst_n && host_run` stuck at 1 in clk_rst.v line 64 (the synchronizer it
  feeds is cleared by the same term) and `u_frame_rx.request_last` without
  reset (read only with `w_req_valid`, which is loaded with it). `make
  mutant-proofs` shows both equivalent with SymbiYosys: a PDR miter of
  `clk_rst` against its mutant over all outputs, and k-induction of the
  invariant that the unreset `request_last` equals the reset one whenever
  `w_req_valid` is high (the step from that invariant to frame_rx's outputs is
  argued, not proved). `make mutant-proofs-bad` must fail on a non-equivalent
  neighbour (line 63) and on the invariant without its guard. At `isb_chip` three survive at
  the pins: the SPI toggle synchronizer's first stage inverted, the condition
  `(bit_count == 6'd39) && !command_read` stuck at 1 (spi_slave.v line 74) and
  `itp_valid` inverted in the scheduler's capture (scheduler.v line 134). Unit
  testbenches now catch all three (`make mutant-tests`, part of `make test`):
  spi_regs counts the requests that reach `regs` against the commands that
  reached their taking bit, and none may come from reset alone, and the
  scheduler's phase must count by one between ITPs. Sign-off's mutant check
  runs the chip testbench only, so its figures do not change.
- At NUM_EP 8 sign-off's mutant draw left two more survivors (local
  `make test` at 4fe302d; the same two in isb_core-signoff-10 and
  isb_chip-signoff-10). At `isb_core`, `!host_here` stuck at 1 in the
  apply term of ring_mgr's context 7: the test reconfig moves every context
  while the host sends one of its frames and still passes on it. RELEASED is
  never 0 while the host holds a frame of that context, so the RELEASED term
  holds the write back first. `make mutant-proofs` at be14ce5 proves this
  with SymbiYosys: a miter of ring_mgr against the mutant over every output
  and register passes k-induction, with the invariant that RELEASED equals
  the released frames not yet started plus the frame held. The proof assumes
  what the scheduler and host_rd do (a release only for an enabled context,
  frames started only when granted and one at a time, at most 135 owed), and
  the kit clock gate is a pass-through in it. At ring_mgr's own ports the
  first two matter, because a release in the cycle that applies a setting is
  lost and a frame started without a grant leaves RELEASED at 0. `make
  mutant-proofs-bad` must fail with the RELEASED term stuck at 1 for context 7
  instead. At `isb_chip`, `sweep_queued && boundary` stuck at 0 at a sweep's
  end in release 2.0's scheduler.v: the chip bench sends no ITP that reaches
  that cycle, and the scheduler unit bench did and caught it. At the head the
  boundary queue replaces that term, and `make mutant-tests` carries four
  mutants of the new queues in the scheduler and bc_tx, each caught by the
  scheduler unit bench. At the head the mutant draw of `make test` (local
  run at d02705a) left at `isb_chip` only the other three survivors named
  above, and at `isb_core` the clk_rst, ring_mgr and `request_last` ones.
- Release 2.0's RTL has the three faults that the head mends (see the
  status above). In it a third bus-interval boundary inside one scheduler
  sweep overwrites the waiting one, with its jitter checks and back-channel
  word; a frame that fails at its close while its open is granted is counted
  in both FRAME_ERRORS and CUT_FRAMES if a link reset enters before the abort;
  and failing frames alternating with good ones at the full link rate
  overflow lrx_fifo. `make probe-sweep-overlap` and `make
  probe-cut-after-orphan` showed the first two on it and pass at the head.
- At the head a third boundary can still wait behind a sweep when ITPs come
  at their 16-hclk limit while requests slow the sweeps. Its due endpoints
  are merged into the last waiting set, so each is compared after the
  boundary, but two boundaries merged this way give one comparison, not two.
  The scheduler unit bench and the sweep-overlap probe run at NUM_EP 4, 8
  and 12 (`make unit-ring` runs all three), the merge case only from eight
  endpoints up, since with fewer the sweeps end before it can form; the
  chip testbench runs at NUM_EP 8 only. The bench gives the merge case ITPs
  16 core cycles apart, closer than the 27 that the chip's ITP path allows.
- A frame error counted in the cycle before a link reset enters is cleared
  with the reset, so a failing frame that ring_mgr does not hold (without an
  open, with its open not yet granted, or refused) can be counted nowhere (at
  the head as in release 2.0). When an orphan's count meets another frame's,
  frame_rx carries one for a cycle, and a reset then widens the window to two
  cycles. The ring model excuses the first case and does not model the carry.
- A sampled stress bench of frame_rx and ring_mgr (ten patterns of 3,000
  frames at the full link rate, failing and good frames mixed) lost no word
  on the head's RTL. It is not committed and is not a proof for every
  sequence.
- No idle cycle inside a frame on the host bus rests on rates, not on a
  check: host_rd reads a frame's words ahead at up to one per core cycle and
  htx_fifo sends one every 3.5, and htx_fifo starts a frame with what it
  holds. The chip tests saw no such cycle.
- The ECO's repair works on placement estimates for the nets it changes,
  which read nets that must route around the SRAM banks short: a repeater
  net routed at 1.046 pF for pins 485 um apart (isb_core-eco-4). The second
  round repairs on the first round's extraction, but its own changes are
  estimated again. Its incremental route leaves any overflow to the detailed
  router, and the antenna rounds rewrite the diode nets' guides without their
  congestion mark; one detailed-routing worker of a second round's antenna
  round took 35 minutes. At NUM_EP 8 the first round moved 274 of its 375 new
  buffers off the banks, by up to 805 um, and came out 4.2 ns slower than its
  estimate (isb_core-eco-10).
- isb_core's port budgets count from the clock at its port, so the outputs'
  budgets leave out the clock's input pad (0.775 ns at slow for core_clk); in
  shift this made spi_miso's budget 0.98 ns looser than the chip's pads allow.
- The flow's stage stamps hash the inputs with their paths, and the chip's
  stages name absolute paths, so a checkout at another path runs the chip's
  stages again.
- Timing-driven placement stops on an STA assertion in
  Rebuffer::fullyRebuffer on this netlist when it keeps a repair or weights
  nets a second time, so it weights them once, virtually (isb_core-grt-5).
- Scan stitching runs where the registers still stand at the origin (the
  flow skips its placement without pins, since every pin is placed), so each
  clock branch is chained in the netlist's order and not along the serpentine
  that scan_chains.tcl describes. Stitching on registers placed first raised
  the wire length by 4 to 10% and worsened global route
  (runs/isb_core-chain-start.rst), so it stays as it is.
- The timing rounds of the ECO repair on placement estimates, so routing can
  take a net over its slew limit (six in isb_core-signoff-7). The last round
  buffers such nets on their routed parasitics, but the detailed router
  reroutes neighbours of the nets it is given, and one SRAM input that had
  read 0.536 ns came out at 0.603 ns after the first last round. The flow runs
  the last round twice; it does not repeat it until nothing is left.
- The flow writes the synthesized netlist's constraints before the scan swap,
  and the tool drops an exception whose registers are replaced, so the
  register read's multicycle path is set on the scan netlist only (from the
  tree stage on); placement times that path with one cycle.
- The htx window's margins are thin at slow. In release 2.0: +0.007 ns
  setup and +0.019 ns hold at the chip pins through the timing view, which
  credits none of the partition's shared clock path, against +0.076 / +0.099
  ns in flat timing (isb_chip-signoff-10). In the eleventh pass +0.009 / +0.011 ns
  (isb_chip-signoff-11). The cell sizes of the
  htx rounds are chosen from estimates on the previous round's extraction
  with scripts/htx_whatif.tcl, whose chip figures add each output's offset
  between the two levels. In the tenth pass they held to within 0.011 ns but
  on htx_mark[3] (0.025 to 0.030 ns later than estimated); in the eleventh,
  htx_data[3]'s falling edge came out 0.015 ns later than estimated, at
  +0.000 ns, and took a round of its own (isb_core-eco7). The window is met
  against the per-edge budget of htx_window.sdc, not against the first
  symmetric +/-0.25 ns, which it misses by design.
- The ECO rounds time func only (flow.sdc): shift-mode timing is first seen
  at sign-off, where the eleventh pass failed its shift output budgets. Only
  isb_core-eco8 times its result in shift (output budgets at slow); hold in
  shift is left to sign-off.
- The output budget mend (isb_core-eco8) was judged on the routed database
  before the ECO rounds with placement estimates for its nets; a trial round
  there legalized it and routed it without violation, but its antenna round
  did not end and its routed timing was not measured
  (runs/isb_core-shift-feed.rst). It has not run on isb_core-eco7's database,
  which it will edit. It removes the A1 pins from three core_clk
  tree nets and loads the port chain with one more buffer input, so func
  latencies below those nets move by a few ps, where the eleventh pass holds
  +0.022 ns of hold on the last round's own extraction.
- scripts/shift_crossings.tcl (`make shift-crossings`) still lists the paths
  between test trees by clock, as shift.sdc bounded them before da41181, so
  its list also holds paths inside one tree.
- No stage checks that a placed cell's orientation suits its row before the
  final stage's power-grid check; in the eleventh pass core_clk's south trunk
  stood MX on an R0 row from the tree stage on, check_power_grid passed on the
  routed database and failed only from the first ECO round on (why it passed
  there was not found), and the trunk was turned in the last round.
- The last two ECO rounds each repeat the hooks of the other's wrapper
  (eco_htx.tcl, eco_edit.tcl), the htx cells' supply loop repeats
  htx_eco.tcl's, and the make rules of the last rounds repeat one another
  (`duplicates`). Folding them changes the inputs of signed-off stages and
  would run those rounds again.
- The stage isb_core-eco-parasitics takes the whole of signoff/isb_core.toml
  as its input, so a change to the sign-off configuration, such as naming
  htx_window.sdc, runs the ECO rounds again.
- The chip's DRC takes `isb_core` as a black box on its own passing run, and
  `isb_core`'s release leaves the kit's extra rules out, so the extra rules
  have not been run over `isb_core`'s content. Read flat, their decks needed
  14.5 to 30 GB each and over 95 minutes of one core (isb_chip-drc-4).
- All shift-mode clock gates pass the clock only through SCE; capture
  cycles see gated clocks.
- Inside a burst, a frame under 64 bytes can leave an idle bus cycle before
  the next one, because the next descriptor is read only after the frame's
  last payload read and those reads can lose arbitration to the link's
  writes. Frames of 64 bytes or more follow each other without idle cycles.
- The chip testbench drives `test_mode` high for its first nanosecond, since
  Verilator under the sign-off tool's cell models folded a constant clock-mux
  select and missed one falling hclk edge.

## Using the repository

The tools it needs are on the machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, SymbiYosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout and, for
`make model`, the Debian package rumur.

The test command, which CI runs through .ci/run:

    make test

It runs the unit testbenches, fourteen RTL mutants that they or the
cut-after-orphan probe must catch and a harmless patch that must survive, the equivalence proofs of two mutants and
their failing cases, the four-state simulation and its failing case,
the chip testbench at both levels with mutants and coverage through `signoff
run --only`, the flow of `isb_core` through detailed placement with its
floorplan and scan checks and their failing cases, the scan shift simulation
of the placed netlist and its six broken copies, `signoff run --early` at
both levels, the keep-out check's failing cases and the chip's GDS step on a
synthetic chip (`make keepout-fill`), and ends with a line `checks: N passed,
N failed`.

`make probe-sweep-overlap` runs the scheduler unit bench on a third boundary
inside one sweep, and `make probe-cut-after-orphan` runs frame_rx and ring_mgr
on a link reset just after a failed frame's close, with the open granted
before the close or still unanswered at it. Both failed on release 2.0's RTL
and pass at the head; the probe's trials with the open unanswered also fail
on 6a1a10a.
`make probe-itp-queue` runs the chip test itp (ITP pairs and ITPs behind
requests) on the RTL with the kit's own cell models; the same test is one of
the twelve runs of `make test`. `make shift-crossings` lists the paths
between test-mode trees in shift mode on the routed database.

`make signoff` rebuilds both levels from the sources (synthesis, floorplan,
placement, tree, routes, the nine ECO rounds, final, GDS, views, the
chip) and runs `signoff`
on both, the scan simulation of the final netlist with the delays of the slow
and the fast corner and the project's own
checks one by one (flat timing at both corners and modes, the per-bank
report, utilization, the IR split, the antennas of the chip's GDS and its
keep-out, and `project-checks-bad` for their failing cases). For the tenth
pass, on a 2.0 GHz machine of 15 cores, the detailed route stage took 30 min
(8 threads), the seven ECO rounds 91, 98, 42, 32, 24, 49 and about 25 min
(runs/isb_core-eco-10.rst; each round's limit is 240 min), the sign-off of
`isb_core` 43 min and of the chip 62 min, most of each in the routing and DRC
checks, and the scan shift simulation 52 min (runs/isb_core-signoff-10.rst).
For the eleventh pass the ECO rounds took 92, 59, 55, 26, 19, 45, 54 and 34
min and the sign-off of `isb_core` 34 min (runs/isb_core-eco-11.rst,
runs/isb_core-signoff-11.rst). In rebuild-4 the detailed route took 38 min and
its first seven ECO rounds 70, 47 and 53 min on 8 threads, then 14, 15, 31
and 38 min on 14 threads (runs/rebuild.rst).
`make views` gathers the hand-off views in build/views: each level's GDS,
netlist, SPEF for the slow, typical and fast corners and its func and shift
SDCs, and `isb_core`'s LEF and Liberty for the three corners. `make
pads-doc` writes the pad table of doc/pads.rst; doc/integration.rst holds the
integration notes.
Flow stages rerun only when the content of their inputs changes
(scripts/stage.sh), so build/ can be kept between checkouts.

The project's own scripts measure only what `signoff` does not: flat timing
across both levels (the tool times the chip through the partition's Liberty),
the per-bank table, utilization as the specification defines it, the IR
split between levels, antennas counted with each diode credited only
from the layer that joins it (`make antenna-gds`, about 30 min on one
thread), which the kit's deck credits to every layer of the net, and any
shape of the chip's GDS inside the process-monitor keep-out (`make
keepout-gds`). `scripts/region_latency.tcl` reports core_clk's latency
per register region on a database, for judging the clock trees, and
`scripts/htx_whatif.tcl` reports the htx window pin by pin and edge by edge on
a sign-off run, with optional edits at `isb_core` (a report, not a check).
`scripts/shift_whatif.tcl` reports isb_core's output slacks and worst setup
and hold in one mode at one corner on a routed database, with optional edits;
the stage isb_core-eco8 uses it as a check of its shift output budgets.

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | chip testbench `isb_tb`, its reference model, the buffer unit testbench |
| tests/ | unit testbenches, scan and four-state simulations, test inputs in tests/cases |
| model/ | Murphi models |
| flow/ | ORFS configuration, constraints by mode and Tcl hooks of both levels |
| signoff/ | sign-off configuration of both levels, locked limits, pending items |
| designs/ | design descriptions for `signoff` |
| doc/ | specification, interface, review table |
| runs/ | table of runs, sign-off results and a record of each run that decided something |
| scripts/ | the project's own checks and helpers |
