isb_core-signoff-6, isb_chip-signoff-6: the sixth pass after two ECO rounds
===========================================================================

Commit 7c12760 (the sixth pass's placement and trees of 53e9726, the ECO in
two rounds). In a separate checkout of 7c12760 with its own build folder:
isb_core-eco-6's routed database and isb_core-eco2-6's result
(runs/isb_core-eco2-6.rst) as ``5_4_eco.odb`` and ``5_4_eco2.odb``, then
``make -o isb_core-eco2 isb_core-views`` (final stage, GDS, abstract and
timing views), ``signoff run signoff/isb_core.toml --release --out
build/signoff/isb_core``, ``make -o isb_core-views isb_chip-gds`` (the
chip's stages ran again from floorplan, since its stamps name the checkout's
absolute paths), ``signoff run signoff/isb_chip.toml --only`` every check but
drc (``--out build/signoff/isb_chip-nodrc``), and, after isb_core's run had
ended, ``--only lvs,levels`` (``--out build/signoff/isb_chip-lvs``). Then
``make -o isb_core-final scan-sim`` and ``make -k project-checks
SIGNOFF_CHIP=build/signoff/isb_chip-nodrc``. That checkout has no lock
folder beside it, so the lock check had nothing to compare (N/A). Picture:
runs/isb_core-eco2-6.png.

isb_core, with ``--release``::

    FAIL  electrical   19 of 20 items passed, 327 s
            fail pending/*: nothing fails under the pending row isb_core:electrical:*: remove the row
    FAIL  slack        36 of 39 items passed, 329 s
            fail setup/func/slow_1p08V_125C: -0.011404 ns (at least 0), u_buffer.g_channel[0].w_bank[0]$_DFFE_PP_/Q to u_buffer.s_port_wdata[33]$_DFFE_PP_/D; 1 of 14277 endpoints miss, by 0.0114 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.042467 ns (at least 0), u_htx_ddr.g_data[9].u_data.fall_q$_DFF_NN0_/Q to htx_data[9]; 5 of 26 endpoints miss, by 0.09332 ns in all
            fail output_hold/func/slow_1p08V_125C: -0.072891 ns (at least 0), u_htx_ddr.g_mark[1].u_mark.fall_q$_DFF_NN0_/Q to htx_mark[1]; 20 of 26 endpoints miss, by 0.715 ns in all
    FAIL  clocks       26 of 28 items passed, 462 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.83749 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 3.951, mean 3.113; 1 of 8 port registers over
            fail port_skew/func/typ_1p20V_25C/core_clk: 0.55134 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 2.549, mean 1.998; 1 of 8 port registers over
    PASS  ir           2 of 2 items passed, 1284 s
    PASS  lvs          10 of 10 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  routing      5 of 5 items passed, 2801 s
    SIGNOFF FAIL isb_core (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Hold at every corner in both modes (worst +0.093 ns at fast), setup in
shift (+1.480 ns at slow), slew and load (the pending row is removed), IR
(VSS 0.652%, VDD 0.169%), power 41.66 mW, DRC, LVS, routing, mutants,
gate-level simulation and coverage pass. Setup at slow misses at one
endpoint by 0.011 ns (-1.804 ns over 127 in isb_core-signoff-5).

isb_chip without DRC::

    OPEN  slack        21 of 24 items passed, 112 s
            fail output_setup/func/slow_1p08V_125C: -0.099897 ns (at least 0), u_core/htx_data[9] to htx_data[9]; 20 of 26 endpoints miss, by 1.185 ns in all
            fail output_hold/func/slow_1p08V_125C: -0.10207 ns (at least 0), u_core/htx_mark[1] to htx_mark[1]; 20 of 26 endpoints miss, by 1.645 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.92158 ns (at least 0), u_core/spi_miso to spi_miso; 1 of 31 endpoints miss, by 0.9216 ns in all
    ERROR lvs          25 of 26 items passed, 808 s
            error inside/isb_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    SIGNOFF FAIL isb_chip (not signed off): 25 passed; failed: lvs; open: slack, levels, record; not applicable: lock, frozen, rebuilt, faults; not run: drc

The lvs error came from isb_core's run still going; the run of lvs and
levels after it passed lvs (``SIGNOFF PARTIAL isb_chip (not signed off): 1
passed; open: levels``), with levels open on isb_core's FAIL.

Project checks on these runs::

    flat timing func slow: FAIL (setup, hold, htx window rise, htx window fall)
    FAIL setup                        worst -0.039 ns, total -0.088 ns
    FAIL hold                         worst -0.051 ns, total -0.549 ns
    flat timing func fast: PASS
    flat timing shift slow: PASS
    flat timing shift fast: PASS
    PASS utilization: 53.00% (target 53 +/- 3%)
    IR drop across levels: PASS
    SCAN PASS kit cell models shift
    slow_1p08V_125C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    slow_1p08V_125C: SCAN PASS
    slow_1p08V_125C: shift simulated in 2438 s
    fast_1p32V_m40C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    fast_1p32V_m40C: SCAN PASS
    fast_1p32V_m40C: shift simulated in 2413 s

The flat setup and hold misses at slow are the htx window only (setup
-0.039 ns at htx_data[9], hold -0.051 ns at htx_mark[1]). The per-bank table
is runs/isb_core-banks.csv and the plan's buffer section. In the scan shift
simulation of the final netlist with sign-off's delays, each of the four
chains of 1,702 registers shifts 320 bits at slow and at fast. ``make -o
isb_core-views -o isb_chip-gds views`` then gathered the twenty views of both
levels in build/views.
