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

![isb_core placed](runs/isb_core-place-1.png)

*isb_core after detailed placement (run isb_core-place-1, commit b5d7283):
two columns of four banks with the channels between their pin edges, logic in
the west and east columns and the channels, the 300 x 300 um keep-out at the
southeast corner.*

The design is **not signed off**. `isb_core` has been taken through scan
stitching, a clock tree and a global route without overflow (run
isb_core-grt-2, commit a30136f); `isb_chip` through the pad-ring floorplan.
Hold repair, detailed routing, GDS and the full `signoff` run are the next
work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| link payload with host read at full rate | at least 195 MB/s | 198.45 MB/s | runs/isb_core-bench.rst (chip testbench run workload), 8a12e89 |
| host read | at least 196.6 MB/s | 200.00 MB/s | same run |
| read latency, any port, farthest bank, no contention | at most 6 cycles | 6 cycles at all 8 banks, writes commit in 3 | buffer unit testbench (`make unit-buffer`), 192 latency lines, 1fc7963 |
| cells of `isb_core` | about 31,000 | 31,424 logic cells (41,403 with buffers and ties), 6,732 flip-flops, `NUM_EP` = 6 | runs/synth-size.rst, 9c00279 |
| core utilization at the floorplan | 53% | 53.0% synthesized, 55.0% placed | check_floorplan on isb_core-place-1, b5d7283 |
| placed setup, slow corner, ideal clocks, 5% OCV, 0.35 ns uncertainty | WNS at least -0.57 ns (5% of the period) | core_clk WNS -0.31 ns, TNS -2.34 ns over 15 endpoints | runs/isb_core-place-1.rst, b5d7283 |
| SRAM read stage at placement | positive | +1.27 ns | same run |
| arbitration loss at placement | positive | +2.04 ns | same run |
| mutants, `isb_core` | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | runs/isb_core-bench.rst, 8a12e89 |
| setup and hold in func and shift, slow and fast, with OCV | no violation | not run yet | |
| static IR drop | 2% in isb_core, 1% from pads | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |
| per-bank report (routed length, worst slack) | delivered | not run yet | |
| global route of `isb_core` | no overflow | 0 overflow, 16% of resources used, setup WNS +0.150 ns after repair (two corners loaded) | runs/isb_core-grt-2.rst, a30136f |
| hold at global route | no violation | 1,396 endpoints, WNS -1.266 ns, mostly scan inputs; repair stopped with signal 11 | same run |
| scan chains | four, balanced | 1,687, 1,688, 1,688, 1,688 registers, 6 lockup latches (check_floorplan) | same run |

Figures marked as runs name the record under runs/. The SRAM's timing comes
from its Liberty views at all three corners.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models of the ring protocol and the
commit pipeline (`make model`); the full RTL at `NUM_EP` = 6; unit testbenches
of the buffer, link, ring and host units; the chip testbench with its
reference model (twelve runs, with the eleven cases from the models), passing
at both levels, with mutants at `isb_core`;
constraints by mode; `isb_core` through detailed placement within 5% of the
period; the `isb_chip` pad ring around the core outline.

Open: hold repair, detailed routing and GDS of both levels; the complete
`signoff` run at both levels; the scan shift simulation (tests/scan/run.sh
exists and fails on all four chains of a development netlist, with about half
the bits wrong and no delay matching, cause not found; it is not in
`make test`); flat
timing across the levels; the four-state simulation; the per-bank report; IR
drop; coverage; the partition's timing views; RTL freeze. signoff/pending lists
what sign-off does not yet pass.

Known weaknesses:

- The chip testbench drives `test_mode` high for its first nanosecond. With a
  select that never changes, Verilator (under the sign-off tool's cell models)
  folds the clock muxes, merges the muxed hclk into the pin and was seen to
  miss one falling edge of it at the DDR outputs.
- Three mutants survive at `isb_core` that no test at the pins provokes: the
  link capture's `live` flag without reset, the hclk-side reset term of
  `clk_rst` stuck at 1, and the falling-half marker register of `htx_ddr`
  without reset (runs/isb_core-bench.rst).
- Bursts of frames under 32 bytes leave idle bus cycles between frames,
  because each descriptor is read before its payload (chip run short_bursts).
- The cases from the models that need an exact cycle are swept from the pins
  in steps of about one core cycle (runs ring_cases and host_cases). The sweep
  of a link reset around an open has about one repetition on each side of its
  change point, and the request against a CTX_BASE write accepts either
  answer over the whole sweep, so a late request wrongly granted would pass.
- The sweep ranges were set from the RTL's observed latencies, so a change of
  pipeline latency can move a change point out of its sweep (each repetition
  prints a SWEEP line).

## Using the repository

The tools it needs are on the machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, KLayout and, for `make model`, the
Debian package rumur.

The test command, which CI runs through .ci/run:

    make test

It runs the unit testbenches, the chip testbench at both levels through
`signoff run --only lock,design,bench` (with mutants at `isb_core`), the flow
of `isb_core` through detailed placement with its checks, the floorplan and
scan check and its failing cases, and `signoff run --early` at both levels,
and ends with a line `checks: N passed, N failed`.

Other targets: `make isb_core-place-report` (placed timing),
`make isb_core-place-picture`, `make isb_chip-floorplan`, `make model`.
Flow stages rerun only when the content of their inputs changes
(scripts/stage.sh), so build/ can be kept between checkouts.

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | chip testbench `isb_tb`, its reference model, the buffer unit testbench |
| tests/ | unit testbenches and their scripts, test inputs in tests/cases |
| model/ | Murphi models |
| flow/ | ORFS configuration, constraints by mode and Tcl hooks of both levels |
| signoff/ | sign-off configuration of both levels, locked limits, pending items |
| designs/ | design descriptions for `signoff` |
| doc/ | specification, interface, review table |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks and helpers |
