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

![isb_core routed](runs/isb_core-route-4.png)

*isb_core of the second pass after detailed routing, the timing ECO and fill
(run isb_core-route-4, commit 524369b): two columns of four banks with the
channels between their pin edges, logic in the west and east columns, the
keep-out at the southeast corner. The chip around it is in
runs/isb_chip-route-2.png.*

The design is **not signed off**. It has been taken to GDS twice. The first
pass (runs isb_core-route-3 and the sign-off runs isb_core-signoff-1 and
isb_chip-signoff-1) is the one whose figures runs/signoff.csv holds. The
second pass ran `make signoff` in a fresh clone at commit 524369b, from
synthesis to both levels' GDS, views, sign-off and the project's scripts
(runs isb_core-route-4, isb_core-signoff-2 and isb_chip-signoff-2). The run
was stopped and started again three times after fixes (a crash in global
placement, the htx clock balance's rounds, the ECO's scan_out gate), each
time going on from the stage whose inputs had changed. What failed in it
stands in signoff/pending, a row each with its figure.

The second pass closed DRC, routing and antennas at `isb_core` (no marker
under the kit's main rules, against 40,861) and judged the chip's DRC for the
first time, but setup got worse: -3.56 ns on the SPI register read mux,
against -0.774 ns in the first pass. That path crosses the bank array twice
in one cycle and needs a register stage, which is an RTL change.

**RTL freeze** is declared at commit 038c2c6 (the scheduler's late-ITP rule,
the last RTL change). The outlines are fixed from the utilization target of
53%: `isb_core` die 2,944.32 x 2,948.40 um (core 2,924.16 x 2,925.72 um),
`isb_chip` die 3,674.88 x 3,681.72 um. Later RTL changes need a reason from a
report, a review or a failing test. Two such reasons now stand and no RTL has
been changed for them yet: the read mux's setup in isb_core-signoff-2, and
the failing test itp_queue (an ITP queued behind requests reaches the timer
late, see Known weaknesses).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s | isb_core-signoff-2 (chip testbench run workload), 524369b |
| host read | at least 196.6 MB/s | 200.00 MB/s | same run |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 1fc7963 |
| cells of `isb_core` | about 31,000 | 31,661 logic cells (41,617 with buffers and ties), 6,751 registers | isb_core-signoff-2 |
| core utilization | 53% | 53.0% synthesized, 56.4% routed | isb_core-signoff-2 |
| line and branch coverage, both levels | at least 90% | 99.6% of lines, 99.6% of branches | isb_core-signoff-2; `make cov-core cov-chip` |
| mutants, `isb_core` / `isb_chip` | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 / 28 of 30 and 18 of 20 | isb_core-signoff-2, isb_chip-signoff-2 |
| setup, func, slow, sign-off parasitics | no violation | -3.56 ns over 84 endpoints (SPI register read mux); first pass -0.774 ns over 12 | isb_core-signoff-2 |
| hold, func | no violation | -0.155 ns at fast and -0.096 ns at typical on the SPI shift register's scan path (8 endpoints); met at slow | isb_core-signoff-2 |
| htx window at the partition's pins | within the budget of +/-0.25 ns | setup -0.151 ns, hold -0.393 ns at slow | isb_core-signoff-2 |
| htx window at the chip pins, slow | within +/-0.8 ns of htx_clk | rise hold -0.384 ns (htx_mark[3]), fall setup -0.147 ns (htx_data[5]); the fast corner passes; first pass -0.066 and -0.109 ns (flat timing) | isb_chip-signoff-2 |
| lrx capture at the chip pins | positive | setup +2.14 ns, hold +0.43 ns or more | same |
| static IR drop | 2% in isb_core, 1% from pads | isb_core 0.768% (9.2 mV); from the pads 0.534% (VDD), 0.410% (VSS); in all 0.964% (VDD) and 1.179% (VSS) of 3% (`make ir-levels`) | isb_core-signoff-2, isb_chip-signoff-2 |
| DRC | clean | isb_core: no marker under the kit's main rules; isb_chip: not judged, since the kit's extra rules, which run at a top of 233 cells, ran out of memory and the main decks out of time; of the decks that finished, the density rules found 145 markers and the well rules none. The kit's extra rules are left out, as at a release of this size | isb_core-signoff-2, isb_chip-signoff-2 |
| LVS, antennas | clean | isb_core: LVS passes, no antenna net; isb_chip: LVS waits for isb_core to pass its own sign-off; no antenna net | same |
| scan chains | four, balanced, every chain shifts | 1,687, 1,688, 1,688, 1,688 registers; all four pass the shift simulation, with the functional inputs moving at random | `make scan-sim-place` in CI, 39e1213; the final netlist of the second pass fails chain 3 in this zero-delay simulation (Known weaknesses) |
| per-bank report | delivered | runs/isb_core-banks.csv, written by `make bank-report` (scripts/bank_report.tcl): request setup +8.01 ns or more, return setup +0.86 ns or more at slow, hold +0.085 ns or more at fast | flat timing on both second-pass runs |

Figures marked as runs name the record under runs/.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models (`make model`); the RTL,
frozen; unit testbenches; the chip testbench with its reference model
(thirteen tests, twelve at sign-off and late_itp as an extra bench, since the
specification allows twelve runs) with coverage and mutants at both levels in
CI; the four-state simulation; scan stitching and the scan shift simulation;
`isb_core` through clock tree, global and detailed route, timing ECO, antenna
repair, fill and GDS, and its views (LEF with antenna areas, Liberty for each
corner written one corner a session); `isb_chip` with the real partition to
GDS with seal ring and fill; the project's own scripts (flat timing, bank
report, utilization, IR split); `make signoff` from a clean checkout and
`make views` after it.

Open, each a row in signoff/pending: setup on the register read mux, hold of
the SPI shift register's scan path at typical and fast, the htx window at the
partition's pins, one htx output in shift, shift-mode hold on D pins between
test-mode trees, clock slew on one tree net, slew, load and clock fanout
leftovers, the record check (runs/signoff.csv keeps the first pass), and at
the chip the timing model's view of the forwarded clocks and the items that
wait for `isb_core` to pass. The chip's DRC was not judged (memory and time), and its density deck found 145 markers, so the chip's fill does not yet meet the kit's density rules.

Known weaknesses:

- An ITP that waits in `hevt_rx`'s FIFO behind requests reaches the
  scheduler late by the whole wait, which breaks the fixed latency of 12
  cycles (within +/-2) that the specification gives. The chip test itp_queue
  (`make probe-itp-queue`, not in `make test`) shows it on the frozen RTL with
  11 errors: 14.3 cycles behind 34 requests, 21 behind a 64-byte burst and
  14 requests, 419 behind a 1,024-byte burst, and one extra back-channel word
  when two ITPs queue back to back. It stays in as a listed miss. The fix (an
  ITP path that bypasses the request FIFO) is an RTL change.
- Long runs of requests overflow the event FIFO and lose a request (seen with
  36 to 40 requests back to back in the same test; none with 34).
- The register read mux reads the ring contexts' status across the bank
  array: `u_regs` sits in the east logic column and the contexts in the west
  one. Repair cannot close it (-0.774 ns after the first pass's ECO, -3.56 ns
  after the second's).
- The ECO repairs nets that carry no parasitics in its session (EST-0027),
  and its own extraction reads wires about 10% lighter than sign-off's slow
  corner, so its closing figures are optimistic (+0.008 ns read, -0.774 ns at
  sign-off, first pass).
- The htx DDR registers' clocks are evened to 0.076 ns after the tree
  (htx_skew.tcl), but the routed tree and the ECO spread them again, so the
  partition's window misses at the slow corner.
- Shift-mode hold fails on D pins between registers of different test-mode
  trees. Shift does not use those paths (scan_en = 1 selects SCD), but the
  kit's Liberty gives D's checks no condition on SCE, and the flow repairs
  hold in functional mode only.
- The ECO reroutes every SRAM net: the router reads some of its own wires at
  SRAM pins back as diagonal (DRT-1010) once the database has been written.
- The chip testbench drives `test_mode` high for its first nanosecond, since
  Verilator under the sign-off tool's cell models folded a constant clock-mux
  select and missed one falling hclk edge.
- Three mutants survive at `isb_core` that no test at the pins provokes
  (runs/isb_core-bench.rst), and at `isb_chip` four (isb_chip-signoff-2): the
  SPI toggle synchronizer inverted (one extra ID read after reset,
  overwritten), the falling-half data register of `htx_ddr` without reset,
  and in control logic `sweep_queued && boundary` stuck at 0 (scheduler.v
  line 333) and `(bit_count == 6'd39) && !command_read` stuck at 1
  (spi_slave.v line 74).
- Bursts of frames under 32 bytes leave idle bus cycles between frames,
  because each descriptor is read before its payload.
- The scan shift simulation is zero-delay (Icarus Verilog 13 with the kit's
  models), so hold in shift comes from static timing only. On the second
  pass's final netlist it fails chain 3 at register 1,447
  (`u_htx_ddr.g_data[0].u_data.rise_q`, scan_out two cycles early). The
  failure came with the htx clock balance, which puts chains of zero-delay
  buffers on the DDR registers' clock pins (the first pass's final netlist,
  without them, passed). Static timing in shift at the fast corner has those
  scan paths met (+0.23 ns or more), so we take it for the simulator's race
  between a delayed clock and an undelayed Q. That is reasoned, not shown in
  a simulation with delays. The test stays in `make signoff` as a listed miss.
- late_itp counts for coverage and mutants as an extra bench, which a release
  does not count.

## Using the repository

The tools it needs are on the machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout and, for
`make model`, the Debian package rumur.

The test command, which CI runs through .ci/run:

    make test

It runs the unit testbenches, the four-state simulation and its failing case,
the chip testbench at both levels with mutants and coverage through `signoff
run --only`, the flow of `isb_core` through detailed placement with its
floorplan and scan checks and their failing cases, the scan shift simulation
of the placed netlist and its six broken copies, and `signoff run --early` at
both levels, and ends with a line `checks: N passed, N failed`.

`make probe-itp-queue` runs the chip test itp_queue on the RTL. It fails on
the frozen RTL (see Known weaknesses) and is kept out of `make test` until
the RTL is fixed.

`make signoff` rebuilds both levels from the sources (synthesis, floorplan,
placement, tree, routes, ECO, final, GDS, views, the chip) and runs `signoff`
on both, the scan simulation of the final netlist and the project's own
checks one by one (flat timing at both corners and modes, the per-bank
report, utilization and the IR split, and `project-checks-bad` for their
failing cases). In the second pass the route stages of `isb_core`
took about 15 min (global) and 18 min (detailed), the ECO stage with its antenna
rounds 30 min, and the sign-off of `isb_core` 36 min, most of it in the
kit's well rules. `make views` gathers the hand-off views in build/views: each level's GDS,
netlist, SPEF and its func and shift SDCs, and `isb_core`'s LEF and Liberty
for the slow, typical and fast corners.
Flow stages rerun only when the content of their inputs changes
(scripts/stage.sh), so build/ can be kept between checkouts.

The project's own scripts measure only what `signoff` does not: flat timing
across both levels (the tool times the chip through the partition's Liberty),
the per-bank table, utilization as the specification defines it and the IR
split between levels.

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
