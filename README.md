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

![isb_core routed](runs/isb_core-eco-3.png)

*isb_core on the current RTL after the timing ECO (run isb_core-eco-3,
commit 8c6094b): two columns of four banks with the channels between their
pin edges, logic in the west and east columns, the middle of the central gap
blocked (hatched), the keep-out at the southeast corner, and the fill of
decap cells around the logic. The chip of the second pass is in
runs/isb_chip-route-2.png.*

The design is **not signed off**. The current RTL has now been taken through
sign-off once, and it fails. The first pass (runs isb_core-route-3,
isb_core-signoff-1 and isb_chip-signoff-1) is the one whose figures
runs/signoff.csv holds. The second pass ran `make signoff` in a fresh clone
at commit 524369b (isb_core-signoff-2, isb_chip-signoff-2), and its failures
led to the revision of the specification (the plan's section on the revision
after the first full pass, reviewed in doc/design_review.rst rows 20 to 32)
and to the RTL, flow and test changes since. On the current RTL, global route
was cleared of congestion (isb_core-grt-4), the block routed clean
(isb_core-route-5), and the ECO now routes to the end (isb_core-eco-3). Its
repair judged some repeater nets where slew repair had put the buffers, not
where legalization moved them, so setup at slow came out at -3.046 ns.
`isb_core` then failed sign-off on setup, the supply pins of the htx spine,
IR (from the same pins), the htx window and the shift-mode outputs
(isb_core-signoff-3), and passed hold in both modes at every corner outside
the htx window, the clock checks, DRC and LVS. The chip around it passed 26
checks without DRC (isb_chip-signoff-3). The ECO, the crossing list and the
supply pins are fixed in commit 7c5a29b, which has not yet been through a
full run. What still fails stands in signoff/pending, a row each with its
figure and the run that gave it.

**RTL freeze** is declared again at commit 2e98635, after the changes that
the second pass's reports and failing tests gave reasons for: the register
read pipelined over four cycles (setup -3.56 ns across the bank array in
isb_core-signoff-2), ITPs on their own crossing with a fixed 16-cycle busy
window (test itp_queue, 11 errors on the old RTL), and a request FIFO of
2^ceil(log2(2 NUM_EP + 8)) entries with a drop count in REQUEST_DROPS (one
request lost of 36 back to back). Each came with a test that fails on the
previous RTL (itp 16 errors, host_cases 4) and passes on 2e98635. Later RTL
changes need a reason from a report, a review or a failing test. The outlines
come from the utilization target of 53%: `isb_core` die 2,944.32 x 2,948.40 um
(core 2,924.16 x 2,925.72 um), `isb_chip` a square die of 3,681.72 um a side.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s | chip testbench run workload, isb_core-signoff-3 (8c6094b) and local CI of 7c5a29b |
| host read | at least 196.6 MB/s | 200.00 MB/s | same run |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 1fc7963 |
| ITP to timer latency | 12 cycles within +/-2 | 11 to 12 core cycles (mean 11.5), ITP pairs 4, 8, 15 and 16 hclk cycles apart | chip test itp, 2e98635 |
| cells of `isb_core` | about 31,000 | 31,759 logic cells (41,754 with buffers and ties), 50,475 placed | isb_core-signoff-3 |
| core utilization | 53% | 52.98% synthesized (`make utilization`), 56.8% placed after the ECO | isb_core-signoff-3 |
| line and branch coverage, both levels | at least 90% | 99.8% of lines, 99.8% of branches | isb_core-signoff-3, isb_chip-signoff-3 |
| mutants, `isb_core` / `isb_chip` | 85% of all and 70% of control | 28 of 30 and 19 of 20 (93.3%, 95%) / 29 of 30 and 18 of 20 | isb_core-signoff-3; `make bench-chip` in the local CI of 45b7c0e |
| setup, func, slow, sign-off parasitics | no violation | -3.046 ns over 114 endpoints (the ECO's repeater nets); typical +0.058 ns, fast +0.110 ns | isb_core-signoff-3 (8c6094b) |
| hold, both modes | no violation | met at every corner outside the htx window (func fast +0.019 ns, shift fast +0.019 ns) | isb_core-signoff-3 |
| htx window at the partition's pins | +/-0.25 ns at slow, typical and fast | -0.015 ns setup, -0.077 ns hold at slow, met at typical and fast; the best of three structures -0.045 ns at slow with estimates on its new nets | isb_core-signoff-3, isb_core-htx-structures |
| htx window at the chip pins | within +/-0.8 ns of htx_clk | -0.069 ns setup, -0.074 ns hold at slow through the timing model; flat timing -0.011 / -0.041 ns; met at fast | isb_chip-signoff-3, `make flat-timing` |
| clock trees | fanout 8, clock pin slew 150 ps at typical | the clock checks pass; clock pin slew 86.9 ps | isb_core-signoff-3 |
| static IR drop | 2% in isb_core, 1% from pads | isb_core: not computed (88 spine cells' supply pins on no net); second pass 0.768%; chip 0.0% with isb_core's current from Liberty only | isb_core-signoff-3, isb_chip-signoff-3 |
| DRC | clean | isb_core: no marker under the kit's main rules, with decap fill; isb_chip: not run this pass | isb_core-signoff-3 |
| LVS, antennas | clean | isb_core: LVS passes, no antenna net; isb_chip: LVS waits for isb_core | isb_core-signoff-3, isb_chip-signoff-3 |
| scan chains | four, balanced, every chain shifts | 4 chains; the trace of the final netlist stops at chain 3, where the tree's clone of the SPI clock mux splits the SPI shift register's clock; second pass: three of four chains shift with delays | `make scan-sim` on isb_core-eco-3, isb_core-scan-sdf |
| per-bank report | delivered | runs/isb_core-banks.csv (`make bank-report`) | isb_core-signoff-3 and isb_chip-signoff-3 |

Figures marked as runs name the record under runs/.

## What is closed and what is open

Closed: the specification and its review; the Murphi models (`make model`);
the RTL, frozen at 2e98635; unit testbenches (the request queue at NUM_EP 4,
6 and 12 among them, with a narrow copy that must fail); the chip testbench
with its reference model, twelve runs at both levels with coverage and
mutants in CI; the four-state simulation; scan stitching; the timing model of
`isb_core` with its forwarded clocks and shift arcs; the tree stage (gate
buffers, fanout 8, matched htx spine); global and detailed routing of the
current design without overflow or violation; the ECO through its route
(isb_core-eco-3); hold, the clock checks, DRC and LVS of `isb_core` at
sign-off (isb_core-signoff-3); the chip's square die and its fill as cell
arrays.

Open, each a row in signoff/pending: setup at slow and the slew and load
misses that the ECO's repeater nets leave (the ECO is fixed in 7c5a29b, not
yet rerun); the supply pins of the htx spine and, from them, IR; the die
area, 0.03% over the frozen outline; the htx window at the partition's and
the chip's pins (three structures tried, the best -0.045 ns at slow by
estimate); the shift-mode outputs, which the tree's delay chain ahead of the
SPI test-clock mux puts 2.8 ns late; the chip's DRC, LVS and levels; the
final netlist's scan trace, which the tree's clone of the SPI clock mux
breaks; flat timing and the IR split, which follow those; unit placement by
regions, which this placer does not hold.

Known weaknesses:

- Three mutants survive at `isb_core` that no test at the pins provokes:
  `u_lrx_capture.live` without reset, `rst_n && host_run` stuck at 1 in
  clk_rst.v line 64, and `u_frame_rx.request_last` without reset. At
  `isb_chip`: the SPI toggle synchronizer's first stage inverted, the
  condition `(bit_count == 6'd39) && !command_read` stuck at 1 (spi_slave.v
  line 74), neither provokable at the pins at 20 MHz, and `itp_valid`
  inverted in the scheduler's capture (scheduler.v line 134), which the
  stable holding register hides.
- The ECO's repair works on placement estimates, which read nets that must
  route around the SRAM banks short; nets routed at up to 0.94 pF for 1.1 mm
  of Manhattan distance (isb_core-eco-3).
- The ECO's incremental route leaves its overflow (49 in isb_core-eco-3) to
  the detailed router, and the antenna rounds rewrite the diode nets' guides
  without their congestion mark.
- Timing-driven placement that keeps its last repair stops on an STA
  assertion in Rebuffer::fullyRebuffer on this netlist, so every pass is
  virtual (runs/isb_core-grt-4.rst).
- The htx window misses at slow by 0.08 ns on the routed design and by
  0.045 ns with the best structure by estimate; what is left is the spine's
  derate on the unshared branches and htx_clk's own fall-register Q net.
- The scan shift simulation with delays showed a hold race on the SPI shift
  register's falling-edge SCD pins in the second pass's netlist; the current
  final netlist has not been simulated, since its trace stops first.
- The chip's sign-off DRC reads `isb_core` flat (214 million shapes), and
  its extra decks need 8 to 10.5 GB each.
- All shift-mode clock gates pass the clock only through SCE; capture
  cycles see gated clocks.
- Bursts of frames under 32 bytes leave idle bus cycles between frames,
  because each descriptor is read before its payload.
- The chip testbench drives `test_mode` high for its first nanosecond, since
  Verilator under the sign-off tool's cell models folded a constant clock-mux
  select and missed one falling hclk edge.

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

`make probe-itp-queue` runs the chip test itp (ITP pairs and ITPs behind
requests) on the RTL with the kit's own cell models; the same test is one of
the twelve runs of `make test`. `make shift-crossings` lists the paths
between test-mode trees in shift mode on the routed database.

`make signoff` rebuilds both levels from the sources (synthesis, floorplan,
placement, tree, routes, ECO, final, GDS, views, the chip) and runs `signoff`
on both, the scan simulation of the final netlist with the delays of the slow
and the fast corner and the project's own
checks one by one (flat timing at both corners and modes, the per-bank
report, utilization and the IR split, and `project-checks-bad` for their
failing cases). On the current design the route stages of `isb_core`
took about 14 min (global, 4 threads) and 23 min (detailed, 8 threads), the
ECO stage with its antenna rounds 47 min, and the sign-off of `isb_core`
47 min, most of it in routing and DRC (isb_core-eco-3, isb_core-signoff-3). `make views` gathers the hand-off views in build/views: each level's GDS,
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
