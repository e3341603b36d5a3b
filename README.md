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
isb_chip-final-picture`; the chip's own layout is the same in
isb_chip-signoff-9). `isb_core` as routed in the ninth pass is in
runs/isb_core-signoff-9.png: two columns of four banks with the channels
between their pin edges, logic in the west and east columns, and the keep-out
at the southeast corner.*

**Status.** Release 1.0, the ninth pass, is signed off at both levels with
six endpoint contexts (NUM_EP 6). The RTL at the head of the repository builds
`isb_core` with NUM_EP 8, the eight contexts that the requirements plan, and
a link receiver that takes runs of failing frames at the full link rate. Its
layout, the tenth pass, is routed in detail and through six ECO rounds, with
no setup, hold, slew or capacitance miss by the rounds' own extraction
(forwarded outputs aside), and is **not signed off**: its last htx round,
final stages, chip and sign-off have not run (runs/isb_core-grt-10.rst,
runs/isb_core-eco-10.rst; the routed partition after the fourth round is
runs/isb_core-eco4-10.png). The figures in the table below are release 1.0's,
except where a row names the tenth pass or the RTL at the head.

In release 1.0 both levels are signed off by the ninth pass:
isb_core-signoff-9 and isb_chip-signoff-9 (`--record`) end SIGNOFF PASS
(runs/isb_core-signoff-9.rst), and so do the release runs at both levels.
The database is the eighth pass's (stages to isb_core-eco4, commit 85f2e8c)
with two last ECO rounds for the htx DDR cells: structure 4 (isb_core-eco5,
commits 1dce2a0 and 2ec6005) and their sizes (isb_core-eco6, commit c570fda).
The htx window of the partition is now budgeted edge by edge, as the chip's
pads leave it (flow/isb_core/htx_window.sdc, commit 0360635): the 30 mA pads
rise slower than they fall and htx_clk crosses its pad one way at each edge,
so the partition gets 0.20 ns on one side of each edge and 0.34 ns on the
other instead of +/-0.25 ns on both (plan, section DDR windows;
runs/isb_core-htx-structures.rst). isb_core-signoff-9 passes 29 checks, the
window with +0.088 ns setup and +0.050 ns hold at slow; isb_chip-signoff-9
passes 30 checks, among them the window at the chip pins with +0.017 /
+0.011 ns at slow through the timing model, levels, DRC with the kit's extra
rules and density, and LVS. Flat timing passes in both modes at
both corners, the window at slow with +0.092 / +0.093 ns. The release runs are
isb_core-release-2 and isb_chip-release-2 (runs/release-1.0.rst). The first
htx round ran before signoff/isb_core.toml named htx_window.sdc, and the
second with that file set back to its earlier content in the working tree
for the make run. The file is an input of the stage isb_core-eco-parasitics,
so `make` at the release's commit ran the ECO rounds again from there: every
round's extraction and database came out the same, and the final netlist,
GDS and timing views are the same apart from their dates; a fresh clone with
an empty build folder made the same databases up to detailed routing, on two
machines (runs/rebuild.rst).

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
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s; the same at NUM_EP 8 on the RTL | chip testbench run workload, isb_core-signoff-9 and isb_chip-signoff-9 (c570fda); `signoff run --only bench` at both levels on 4fe302d |
| link at full rate, runs of failing frames | every frame that passes the checks is stored | FRAME_ERRORS +5, +12 and +64 and all three good frames stored after 5 and 12 bare start words and 64 two-word frames | chip test link_errors on the RTL of bd80040 (tests/tb/run.sh at 0e4073b) |
| host read | at least 196.6 MB/s | 200.00 MB/s | same runs |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 1fc7963 |
| ITP to timer latency | 12 cycles within +/-2 | 11 to 12 core cycles (mean 11.5), ITP pairs 4, 8, 15 and 16 hclk cycles apart | chip test itp, 2e98635 |
| cells of `isb_core` | about 31,000 | 31,820 logic cells (41,778 with buffers and ties) at NUM_EP 6; 34,795 logic cells at NUM_EP 8 | isb_core-signoff-9, `make utilization` on it; tenth pass's tree stage (4fe302d) |
| core utilization | 53% | 53.00% synthesized (`make utilization`), 57.47% placed after the ECO; tenth pass 53.46% synthesized, 57.58% placed after the tree | isb_core-signoff-9; tenth pass's tree stage (4fe302d) |
| eight endpoint contexts in the frozen outline | NUM_EP 8 laid out and signed off | **not met yet**: routed in detail with no violation; slow setup -2.276 ns and TNS -119.53 ns on sign-off's extraction before any ECO round (core_clk -2.25 ns at global route, -1.78 ns at NUM_EP 6); -0.310 ns and TNS -0.90 ns (13 endpoints) after four ECO rounds, and +0.082 ns, hold +0.155 ns, no slew or capacitance miss after the sizing round, on the rounds' own extraction with forwarded outputs aside; htx rounds and sign-off not run | isb_core-grt-10g and isb_core-route-10 (bad3619); isb_core-grt-10-ep6; isb_core-eco4-10 (bad3619 with the ninth pass's ECO scripts); isb_core-eco-setup-10 (6bef64b) |
| line and branch coverage, both levels | at least 90% | 99.8% of lines, 99.8% of branches; 99.4% and 99.4% at NUM_EP 8 on the RTL | isb_core-signoff-9, isb_chip-signoff-9 (c570fda); local `make test` at 3bc1f96 |
| mutants, `isb_core` / `isb_chip` | 85% of all and 70% of control | 29 of 30 and 19 of 20 (96.7%, 95%) / 29 of 30 and 18 of 20 (96.7%, 90%); the chip's three survivors are caught by unit testbenches (`make mutant-tests`); at NUM_EP 8 on the RTL 93.3% and 100% / 96.7% and 85% (survivors listed under Known weaknesses) | isb_core-signoff-9, isb_chip-signoff-9; `make mutant-tests` at dde7ec5; local `make test` at 3bc1f96 |
| setup, func, slow, sign-off parasitics | no violation | met between registers, +0.043 ns at slow; shift met, spi_miso +0.072 ns on the chip's budget and +0.076 ns at the chip's pins; typical and fast met | isb_core-signoff-9 (c570fda), isb_chip-signoff-9 |
| hold, both modes | no violation | met at every corner (fast +0.071 ns; the htx window +0.050 ns at slow) | isb_core-signoff-9 |
| slew and load | within sign-off's limits | met at every corner; worst slew an SRAM data input at 0.512 ns against 0.595 ns at slow | isb_core-signoff-9 |
| htx window at the partition's pins | +/-0.25 ns in the first budget; per edge 0.20 ns on the pads' long side and 0.34 ns on the short one since the ninth pass (plan, DDR windows) | per edge: +0.088 / +0.050 ns at slow, +0.138 / +0.113 at typical, +0.159 / +0.141 at fast; against the symmetric +/-0.25 ns -0.052 / -0.090 ns at slow (htx_whatif.tcl on eco6's extraction) | isb_core-signoff-9, isb_core-htx-structures |
| htx window at the chip pins | within +/-0.8 ns of htx_clk | +0.017 / +0.011 ns at slow, +0.092 / +0.087 at typical, +0.171 / +0.160 at fast through the timing model; flat timing +0.092 / +0.093 ns at slow, +0.210 / +0.198 at fast | isb_chip-signoff-9, `make flat-timing` on it |
| clock trees | fanout 8, clock pin slew 150 ps at typical | fanout, clock pin slew (69.8 ps) and port skew (core_clk 0.460 ns against 0.5 ns at slow) met | isb_core-signoff-9 |
| static IR drop | 2% in isb_core, 1% from pads | isb_core 0.518% (VSS), 0.169% (VDD); chip 0.474% (VDD), 0.364% (VSS); `make ir-levels` passes (0.643%, 0.882%) | isb_core-signoff-9, isb_chip-signoff-9 |
| DRC | clean | isb_core: passes (590 rules), with decap fill; isb_chip: passes (863 rules with the extra rules and density), isb_core as a black box on its own passing run | isb_core-signoff-9, isb_chip-signoff-9 |
| LVS, antennas | clean | isb_core: LVS passes, no antenna net; isb_chip: LVS passes; with diodes credited only from the layer that joins them, two nets inside isb_core read 200.0 and 201.4 against 200, within the 10% that `make antenna-gds` allows | isb_core-signoff-9, isb_chip-signoff-9, isb_chip-antenna-1 |
| scan chains | four, balanced, every chain shifts | four chains of 1,702 registers shift at slow and fast with the delays of sign-off's parasitics, no timing-check violation (125,188 limits) | `make scan-sim` on isb_core-signoff-9 |
| per-bank report | delivered | runs/isb_core-banks.csv (`make bank-report`) and the table in the plan's buffer section, unchanged by the ninth pass | isb_core-signoff-9 and isb_chip-signoff-9 |

Figures marked as runs name the record under runs/.

## What is closed and what is open

Closed: the specification and its review; the Murphi models (`make model`);
the RTL, frozen at bd80040; unit testbenches (the request queue at NUM_EP 4,
6 and 12 and the register read's spacing among them, each with a bad case
that must fail); the chip testbench with its reference model, twelve runs at
both levels with coverage and mutants in CI; the four-state simulation; scan
stitching; the timing model of `isb_core` with its forwarded clocks and shift
arcs; the tree stage (gate buffers, fanout 8, matched htx spine, test-clock
muxes kept single and without delay chains); global and detailed routing
without overflow or violation; the ECO in two timing rounds and four last
rounds (what routing broke, twice, then the htx DDR cells' structure 4 and
their sizes); sign-off at both levels, SIGNOFF PASS in isb_core-signoff-9 and
isb_chip-signoff-9 and in the release runs isb_core-release-2 and
isb_chip-release-2; flat timing in both modes at both corners, the scan shift
simulation of the final netlist, the IR split and utilization (`make
flat-timing`, `make scan-sim`, `make ir-levels`, `make utilization`); the
per-bank report; the chip's square die and its fill as cell arrays; unit tests
that catch the mutants surviving at the chip's pins; the hand-off views
(`make views`).

Open: the tenth pass, the layout of NUM_EP 8 with the new link receiver, the
chip's fill without the process-monitor keep-out and spi_mosi's delays against
the falling sclk edge. Synthesis, placement and the tree ran at 4fe302d;
global routing at NUM_EP 8 first overflowed in the bank channels near the
central gap, and the router cleared that only with detours of several
millimetres, which took core_clk to -10.37 ns. The same flow at NUM_EP 6
routes at -1.78 ns. Before rerouting, the gap's south mouth asked 267,549 um of
horizontal tracks at NUM_EP 8 against about 250,000, most of the increase
from the register file's nets. With Metal3 and Metal5 keeping five points
less for detailed routing (bad3619), global route clears without detours at
-2.25 ns (TNS -205.25 ns), and detailed routing ends with no violation and no
antenna net (isb_core-route-10, runs/isb_core-grt-10.rst). The ninth pass's
first four ECO rounds ran unchanged (runs/isb_core-eco-10.rst). The first came
out at -4.237 ns once routed, because the repeaters it moved off the banks, by
up to 805 um, were routed round them. After the second (-0.528 ns) and the
two last-round scripts, 13 setup endpoints remain within 0.310 ns, with no slew
or capacitance miss and hold at +0.156 ns. They are an SRAM read net routed
long and a few host_rd paths. A new round of cell sizes alone
(isb_core-eco-setup, flow/isb_core/setup_sizes.tcl) follows the fourth. It
resized six cells and routed 11 nets again, and left no setup, hold, slew or
capacitance miss: +0.082 ns at slow, hold +0.155 ns at slow and +0.070 ns at
fast. The htx round of structure 4 followed (isb_core-eco5-10, +0.047 ns, no
miss); the htx window of the result is not yet measured. The last htx round,
final stages, chip and sign-off of the tenth pass have not run.
A trial of the chip on the routed block before its ECO rounds
(runs/isb_chip-trial-10.rst) found the NWell and pSD of isb_core's row-end
fillers up to 0.24 um inside the keep-out. isb_core-final now cuts those rows
back by one site (flow/isb_core/keepout_fillers.tcl), and `make keepout-gds`
then passes on the trial chip's GDS.

Open, a row in signoff/pending: unit placement by regions, which this placer
does not hold. Not done: one `make signoff` in a clean checkout has not run to
its end since the seventh pass. The ECO rounds at the release's sources were
made again and came out the same, but the machine was shut down during
isb_core's sign-off of that rebuild, before the chip's stages and the
project's checks; a second attempt, from an empty build folder on a slower
machine, stopped at the first ECO round's two-hour limit, now 240 min; run
again with that limit, the round was stopped unfinished at 139 min to hand in
the work between runs (runs/rebuild.rst). From an empty build folder on that
machine, `make signoff` would take an estimated ten hours, the first machine's
stage times scaled by rebuild-2's; the stage stamps let it resume
on a kept build folder. Release 1.0's figures stand on
the runs named with them.

### Release 1.0

Release 1.0 is the commit that adds runs/release-1.0.rst, the record of
`signoff run --release` at both levels: isb_core-release-2 on commit 42f2ba3
and isb_chip-release-2 on commit e1f29a0, SIGNOFF PASS with 30 and 31 checks
passed. Between the two
commits only documents, the chip's rows of runs/signoff.csv and a project row
of signoff/pending changed, and after e1f29a0 only documents and records. The
RTL freeze commit is 8a75e7f. The layouts are
those of the ninth pass (runs/isb_core-signoff-9.rst).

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
  `make test` at 4fe302d). At `isb_core`, `!host_here` stuck at 1 in the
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
  end in scheduler.v: the chip bench sends no ITP that reaches that cycle, and
  the scheduler unit bench now does and catches it (`make mutant-tests`).
- A third bus-interval boundary inside one scheduler sweep, while another
  waits in the queue slot, overwrites the waiting count, and that count's
  jitter checks are lost. One ITP with a forward count correction near the
  end of an interval makes it (delta 7490 in the scheduler unit bench), so
  the scheduler's comment that two boundaries cannot fall in one sweep does
  not hold. `make probe-sweep-overlap` shows the miss and fails on the RTL;
  it is not part of `make test`, and the RTL is unchanged.
- A frame that fails at its close is counted in FRAME_ERRORS at once, and a
  granted open of it is aborted a cycle or more later. A link reset in those
  cycles also counts it in CUT_FRAMES, although *ISB chip interface*, Frame
  checks, counts a dropped frame once. `make probe-cut-after-orphan` runs
  frame_rx and ring_mgr on a frame that ends four payload words short, with
  the link reset entering just after a core edge as it does from CONTROL.
  With the reset two or three cycles after the close, or three cycles after
  it inside a six-cycle W stall, the frame is counted in both (3 of the 7
  cases fail on the RTL). One cycle after the close the reset clears the
  FRAME_ERRORS pulse and only CUT_FRAMES counts. The probe is not part of
  `make test`.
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
- The htx window's margins are thin at slow: +0.017 ns setup and +0.011 ns
  hold at the chip pins through the timing view, which credits none of the
  partition's shared clock path, against +0.092 / +0.093 ns in flat timing.
  The cell sizes of the last round were chosen from estimates on the previous
  round's extraction with scripts/htx_whatif.tcl, whose chip figures add each
  output's offset between the two levels; they held to within 0.005 ns here,
  but structure 4's own estimate had been 0.04 to 0.06 ns off, because nets
  that an edit creates carry no wire in it. The window is met against the
  per-edge budget of htx_window.sdc, not against the first symmetric
  +/-0.25 ns, which it misses by design (-0.052 / -0.090 ns at slow).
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

It runs the unit testbenches, five RTL mutants that they must catch and a
harmless patch that must survive, the equivalence proofs of two mutants and
their failing cases, the four-state simulation and its failing case,
the chip testbench at both levels with mutants and coverage through `signoff
run --only`, the flow of `isb_core` through detailed placement with its
floorplan and scan checks and their failing cases, the scan shift simulation
of the placed netlist and its six broken copies, `signoff run --early` at
both levels, the keep-out check's failing cases and the chip's GDS step on a
synthetic chip (`make keepout-fill`), and ends with a line `checks: N passed,
N failed`.

`make probe-sweep-overlap` runs the scheduler unit bench on the listed miss
of a third boundary inside one sweep, and fails on the RTL.
`make probe-cut-after-orphan` runs frame_rx and ring_mgr on the listed miss
of a frame counted in both FRAME_ERRORS and CUT_FRAMES, and fails on the RTL.
`make probe-itp-queue` runs the chip test itp (ITP pairs and ITPs behind
requests) on the RTL with the kit's own cell models; the same test is one of
the twelve runs of `make test`. `make shift-crossings` lists the paths
between test-mode trees in shift mode on the routed database.

`make signoff` rebuilds both levels from the sources (synthesis, floorplan,
placement, tree, routes, the ECO in two timing rounds and four last rounds,
final, GDS, views, the chip) and runs `signoff`
on both, the scan simulation of the final netlist with the delays of the slow
and the fast corner and the project's own
checks one by one (flat timing at both corners and modes, the per-bank
report, utilization, the IR split, the antennas of the chip's GDS and its
keep-out, and `project-checks-bad` for their failing cases). On the current design, from an empty build folder, synthesis
to global route of `isb_core` took about 15 min (4 threads), detailed route
with its antenna rounds 24 min (8 threads), the ECO's first round 92 min of
its then 120-minute limit and its second round 60 min (isb_core-signoff-7), the
last rounds 21 and 14 min (isb_core-signoff-8) and the htx rounds about 20
and 35 min, and the sign-off of `isb_core` 40 min and of the chip 52 min, most
of each in the routing and DRC checks (isb_core-signoff-9,
isb_chip-signoff-9). On a 2.0 GHz machine of the same kind the detailed route
took 43 min and the ECO's first round ran past 120 min, so each ECO round's
limit is now 240 min (runs/rebuild.rst).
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
