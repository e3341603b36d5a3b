isb_core-scan-4: scan shift of the final netlist with delays
============================================================

``make scan-sim`` on the final database of isb_core-eco-4 (commit 8a75e7f),
with the delays of isb_core-signoff-4's slow and fast parasitics (SDF from
sta, Icarus with the kit's cell models and their timing checks). The trace
of the netlist no longer stops at chain 3: the tree stage keeps the SPI
clock mux single, so no chain changes clock driver without a lockup latch.

::

    chain 0: 1702 registers (intended 1702), 0 lockup latches, scan_out lags scan_in by 1702 cycles
    chain 3: 1702 registers (intended 1702), 6 lockup latches, scan_out lags scan_in by 1702 cycles
    6808 scan flops in the netlist, 6808 on the chains
    slow_1p08V_125C: SCAN PASS timing checks: 125184 limits in 43250 monitors, no violation
    slow_1p08V_125C: SCAN PASS
    slow_1p08V_125C: shift simulated in 2321 s
    fast_1p32V_m40C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    fast_1p32V_m40C: SCAN PASS
    fast_1p32V_m40C: shift simulated in 2371 s

All four chains shift 320 bits at both corners. The two corners ran side by
side with the chip's DRC on a swapping machine, and took 2321 and 2371 s of
the script's 2400 s limit; the limit is now 4800 s (tests/scan/run.sh). The
broken-chain copies that must fail (``make scan-sim-bad``) run on the placed
netlist without delays, in CI.
