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

![isb_core routed](runs/isb_core-route-3.png)

*isb_core after detailed routing and the timing ECO (run isb_core-route-3,
commit 8c1bb52): two columns of four banks with the channels between their
pin edges, logic in the west and east columns, the keep-out at the southeast
corner. The chip around it is in runs/isb_chip-route-1.png.*

The design is **not signed off**. Both levels have a routed database and a GDS,
and each has been through every `signoff` check but DRC in one recorded run,
with DRC in an invocation of its own (runs isb_core-signoff-1 and
isb_chip-signoff-1, configuration at commit 518582d). The chip's DRC has not
finished on this machine yet. What failed stands in signoff/pending, a row
each with its figure; runs/signoff.csv holds both runs' figures, written by
`signoff run --record`.

**RTL freeze** is declared at commit 038c2c6 (the scheduler's late-ITP rule,
the last RTL change). The outlines are fixed from the utilization target of
53%: `isb_core` die 2,944.32 x 2,948.40 um (core 2,924.16 x 2,925.72 um),
`isb_chip` die 3,674.88 x 3,681.72 um. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s | runs/isb_core-bench.rst (chip testbench run workload), 8a12e89 |
| host read | at least 196.6 MB/s | 200.00 MB/s | same run |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 1fc7963 |
| cells of `isb_core` | about 31,000 | 31,424 logic cells (41,403 with buffers and ties), 6,732 flip-flops | runs/synth-size.rst, 9c00279 |
| core utilization | 53% | 52.96% synthesized, 57.01% routed (`make utilization`) | isb_core-route-3, 8c1bb52 |
| line and branch coverage, both levels | at least 90% | 99.6% of lines, 99.6% of branches | `make cov-core cov-chip`, c1f0101 |
| mutants, `isb_core` / `isb_chip` | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 / 28 of 30 and 18 of 20 | `make bench-core bench-chip`, c1f0101 |
| setup, func, slow, sign-off parasitics | no violation | -0.774 ns over 12 endpoints (SPI register read mux) | isb_core-signoff-1 |
| hold, func, all corners | no violation | met | isb_core-signoff-1 |
| htx window at the chip pins, slow | within +/-0.8 ns of htx_clk | rise hold -0.066 ns, fall setup -0.109 ns (flat timing) | isb_chip-signoff-1 |
| lrx capture at the chip pins | positive | setup +2.16 ns, hold +0.42 ns or more | same |
| static IR drop | 2% in isb_core, 1% from pads | isb_core 0.513% (VSS), 0.424% (VDD); from the pads 0.539% (VDD), 0.414% (VSS); 0.963% in all (`make ir-levels`) | isb_core-signoff-1, isb_chip-signoff-1 |
| DRC, LVS, antennas | clean | isb_core: 40,830 minimum-area markers (patches dropped before the ECO's write; fixed in eco.tcl, not yet signed off), with the kit's maximal deck unfinished, and 31 at SRAM pins; LVS passes; 2 antenna nets. isb_chip: DRC not judged yet (the full-chip maximal deck passed 26 GB and was stopped) | both runs |
| scan chains | four, balanced, every chain shifts | 1,687, 1,688, 1,688, 1,688 registers; all four pass the shift simulation | `make scan-sim-place`, 33c9d9f |
| per-bank report | delivered | runs/isb_core-banks.csv, written by `make bank-report` (scripts/bank_report.tcl): request setup +7.70 ns or more, return setup +0.95 ns or more at slow, hold +0.09 ns or more at fast | flat timing on both sign-off runs, 518582d |

Figures marked as runs name the record under runs/.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models (`make model`); the RTL,
frozen; unit testbenches; the chip testbench with its reference model
(thirteen tests, twelve at sign-off and late_itp as an extra bench) with
coverage and mutants at both levels in CI; the four-state simulation; scan
stitching and the scan shift simulation; `isb_core` through clock tree,
global and detailed route, timing ECO, antenna repair, fill and GDS, and its
views (LEF with antenna areas, Liberty for each corner written one corner a
session); `isb_chip` with the real partition to GDS with seal ring and fill;
the project's own scripts (flat timing, bank report, utilization, IR split).

Open, each a row in signoff/pending: setup at the slow corner on the SPI
register read mux, the htx window (partition and chip pins, slow corner), the
shift-mode hold of functional inputs and the spi_miso shift output, clock
slew and port skew in shift, capacitance and slew leftovers, one clock buffer
with a fanout of 16, SRAM output load at the fast corner, two antenna nets,
routing rule findings of the sign-off checker (minimum area), and at the chip
the timing model's view of the forwarded clocks and the items that wait for
`isb_core` to pass.

Known weaknesses:

- The partition's htx window misses at the slow corner because the hclk tree
  reaches the DDR registers along 1.7 mm of the east and north edges with
  about 0.3 ns of skew between leaves. The flat check at the chip pins, with
  the pads, misses by 0.066 ns (rise hold) and 0.109 ns (fall setup).
- An ITP waits in `hevt_rx`'s FIFO behind up to nine requests. The latency of
  12 cycles that the scheduler assumes then no longer holds, and two queued
  ITPs in consecutive cycles could make three boundaries within one jitter
  sweep, which the sweep's single queue slot does not hold. Found by reading
  the RTL, not simulated.
- The first sign-off run of `isb_core` was lost when the machine ran out of
  memory with both levels' DRC at once (a full-chip deck took up to 14 GB), so
  each level's DRC ran in an invocation of its own.
- `test_mode` has no input buffer inside `isb_core` (the flow's buffer_ports
  skips inputs under case analysis), so its pad drives every test-mux select
  and scan_out gate, with 2.56 ns of slew at the pad's core pin.
- The flat timing script counts the chip's 72 port nets, which join a port to
  its pad inside the bond pad and carry no wire, as unannotated, and so fails
  its own parasitics line on every run.
- The chip's recorded sign-off run computed power and IR before `isb_core`'s
  run had finished, so its power (48.9 mW) leaves `isb_core` out; the IR
  figures above come from a later `--only power,ir` run (96.2 mW).
- The routed database lost the router's minimum-area patches, because the
  ECO extracted parasitics before writing it; sign-off's DRC of `isb_core`
  finds 40,830 M2.d to M4.d markers. With eco.tcl writing first, the ECO
  keeps the patches (73,590), but that database has not been taken to GDS and
  sign-off yet.
- The ECO reroutes every SRAM net: the router reads some of its own wires at
  SRAM pins back as diagonal (DRT-1010) once the database has been written.
- The chip testbench drives `test_mode` high for its first nanosecond, since
  Verilator under the sign-off tool's cell models folded a constant clock-mux
  select and missed one falling hclk edge.
- Three mutants survive at `isb_core` that no test at the pins provokes
  (runs/isb_core-bench.rst), and at `isb_chip` two: the SPI toggle
  synchronizer inverted (one extra ID read after reset, overwritten) and the
  falling-half data register of `htx_ddr` without reset.
- Bursts of frames under 32 bytes leave idle bus cycles between frames,
  because each descriptor is read before its payload.
- The scan shift simulation is zero-delay (Icarus Verilog 13 with the kit's
  models), so hold in shift comes from static timing only.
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
of the placed netlist and its five broken copies, and `signoff run --early` at
both levels, and ends with a line `checks: N passed, N failed`.

`make signoff` rebuilds both levels from the sources (synthesis, floorplan,
placement, tree, routes, ECO, final, GDS, views, the chip) and runs `signoff`
on both, the scan simulation of the final netlist and the project's own
checks (`make project-checks`: flat timing at both corners and modes, the
per-bank report, utilization and the IR split, with `project-checks-bad` for
their failing cases). `make views` gathers the hand-off views in build/views.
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
