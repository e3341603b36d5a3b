isb_core-signoff-7, isb_chip-signoff-7: the seventh pass after two ECO rounds
=============================================================================

Commit 23782d3 (core_clk's trunk to the south channel, runs/isb_core-south-trunk.rst)
with the ECO in two rounds of 7c12760, built in the main checkout:
``make isb_core-views`` from the routed database (isb_core-route-7) through both ECO
rounds, the final stage, the GDS and the views, then ``signoff run
signoff/isb_core.toml --release --out build/signoff/isb_core-signoff-7``, ``make
isb_chip-gds``, ``signoff run signoff/isb_chip.toml --only`` every check but drc
(``--out build/signoff/isb_chip-nodrc``), ``make scan-sim`` and ``make -k
project-checks`` on both runs. Picture: runs/isb_core-signoff-7.png.

The two ECO rounds, from their own logs (forwarded outputs aside)::

    isb_core-eco-7, routed:  slow corner: setup WNS -0.829 ns, TNS -43.92 ns, hold WNS -0.580 ns
    after the ECO, slow corner: setup WNS -1.212 ns, TNS -71.08 ns, hold WNS 0.215 ns
    after the ECO, fast corner: setup WNS 5.132 ns, TNS 0.00 ns, hold WNS 0.053 ns
    after the ECO: 170 setup and 0 hold endpoints violated, 49 slew, 5 capacitance and 1 fanout violations
    isb_core-eco2-7:
    after hold repair, slow corner: setup WNS 0.303 ns, TNS 0.00 ns, hold WNS 0.213 ns
    eco: 3214 nets to route again, 0 of them for a diagonal joint
    after the ECO, slow corner: setup WNS 0.076 ns, TNS 0.00 ns, hold WNS 0.252 ns
    after the ECO, fast corner: setup WNS 5.134 ns, TNS 0.00 ns, hold WNS 0.069 ns
    after the ECO: 0 setup and 0 hold endpoints violated, 6 slew, 0 capacitance and 1 fanout violations

The first round took 7,724 nets to route again and two antenna rounds (155
and 13 nets), the second 3,214 nets and one antenna round (26 nets). At full
priority the first round finished inside the stage's two hours, which it did
not in the previous session beside the sign-off runs.

isb_core
--------

With ``--release``::

    FAIL  electrical   15 of 19 items passed, 248 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst wire26008/A 3.089 ns (at most 2.507), wire26360/A 2.907 ns (at most 2.507)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst wire26008/A 2.64 ns (at most 2.507)
    FAIL  slack        37 of 40 items passed, 258 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row isb_core:slack:setup/func/slow_1p08V_125C: remove the row
            fail output_setup/func/slow_1p08V_125C: -0.034325 ns (at least 0), u_htx_ddr.g_data[9].u_data.fall_q$_DFF_NN0_/Q to htx_data[9]; 4 of 26 endpoints miss, by 0.07116 ns in all
            fail output_hold/func/slow_1p08V_125C: -0.077125 ns (at least 0), u_htx_ddr.g_mark[1].u_mark.fall_q$_DFF_NN0_/Q to htx_mark[1]; 20 of 26 endpoints miss, by 0.7881 ns in all
    FAIL  clocks       26 of 28 items passed, 418 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.79274 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 3.846, mean 3.053; 1 of 8 port registers over
            fail port_skew/func/typ_1p20V_25C/core_clk: 0.51686 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 2.477, mean 1.96; 1 of 8 port registers over
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  lvs          10 of 10 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1343 s
    PASS  routing      5 of 5 items passed, 2371 s
    SIGNOFF FAIL isb_core (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Setup between registers is met at every corner: the worst at slow is
+0.076 ns (``u_buffer.g_channel[1].w_valid`` to ``u_buffer.s_port_wdata[2]``,
from sign-off's timing table), against -0.011 ns in isb_core-signoff-6. The
figure ``setup_slack_ns`` (-0.034 ns) is the htx window's output setup. Hold
passes in both modes (+0.069 ns at fast in func), setup in shift is
+0.987 ns at slow (spi_miso, +0.249 ns in isb_core-signoff-5). Lock,
DRC, LVS, routing, IR, gate-level simulation, mutants and coverage pass.
Power is 41.506 mW.

New: six slew misses at slow, four on repeater inputs and two on SRAM data
inputs (0.649 and 0.634 ns against 0.595 ns at ``A_DIN[63]`` of channel 0 bank
3 and ``A_DIN[2]`` of channel 1 bank 1). The four repeaters are sg13g2_buf_8
pairs about 750 um apart along the south channel, from x 1602 to 1617 um to x
2354 to 2366 um at y 816 to 884 um (``wire23301`` to ``wire26008``,
``wire24116`` to ``wire26360``, ``wire23314`` to ``wire25999``) and one from
(2318, 1277) down to (1683, 831) (``wire26732`` to ``wire24180``). The second
round's own extraction counts the same six, so they are its routing, not a
difference between the two extractions. Setup and hold of this pass are
better than the sixth's and its slew is worse; a third round took the sixth
pass's setup from -0.011 to -0.064 ns (runs/isb_core-eco3-6.rst) and was not
tried here, for lack of time.

Port skew is unchanged in kind (chain 3's first register, 0.793 ns at slow);
runs/isb_core-chain-start.rst has the fixes tried.

isb_chip
--------

Without DRC, after isb_core's run had ended (so its LVS finds isb_core's
passing DRC and LVS)::

    OPEN  slack        21 of 24 items passed, 95 s
            fail output_setup/func/slow_1p08V_125C: -0.090543 ns (at least 0), u_core/htx_data[9] to htx_data[9]; 20 of 26 endpoints miss, by 1.084 ns in all
            fail output_hold/func/slow_1p08V_125C: -0.10318 ns (at least 0), u_core/htx_mark[1] to htx_mark[1]; 20 of 26 endpoints miss, by 1.673 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.1394 ns (at least 0), u_core/spi_miso to spi_miso; 1 of 31 endpoints miss, by 0.1394 ns in all
    PASS  lvs          25 of 25 items passed, 622 s
            note: black boxes, not checked inside: isb_core (passed in .../signoff/isb_core-signoff-7/report.json)
    OPEN  levels       0 of 1 items passed, 0 s
            fail isb_core: build/signoff/isb_core-signoff-7/report.json says FAIL
    SIGNOFF PARTIAL isb_chip (not signed off): 27 passed; open: slack, levels, record; not applicable: frozen, rebuilt, faults; not run: drc

spi_miso in shift now misses by 0.139 ns (0.922 ns in isb_chip-signoff-6):
the seventh pass's tree has three delay buffers ahead of the SPI test-clock
mux instead of seven, and inside isb_core the path meets its budget with
0.987 ns to spare. The cause in the budget is unchanged (isb_core's shift
budget leaves out the core_clk input pad). IR at the chip is 0.475% (VDD)
and 0.365% (VSS), power 90.16 mW.

Project checks
--------------

``make scan-sim`` (sign-off's parasitics of isb_core-signoff-7) and ``make -k
project-checks SIGNOFF_CORE=build/signoff/isb_core-signoff-7
SIGNOFF_CHIP=build/signoff/isb_chip-nodrc``::

    flat timing func slow: FAIL (setup, hold, htx window rise, htx window fall)
    FAIL setup                        worst -0.031 ns, total -0.057 ns
    FAIL hold                         worst -0.053 ns, total -0.606 ns
    flat timing func fast: PASS
    flat timing shift slow: PASS
    flat timing shift fast: PASS
    PASS utilization: 53.00% (target 53 +/- 3%)
    IR drop across levels: PASS
    slow_1p08V_125C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    slow_1p08V_125C: shift simulated in 2250 s
    fast_1p32V_m40C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    fast_1p32V_m40C: shift simulated in 2216 s

The flat misses at slow are the htx window only (setup -0.031 ns at
htx_data[9], hold -0.053 ns at htx_mark[1]); setup between registers passes
flat as well. The per-bank table is runs/isb_core-banks.csv (generated by
``make bank-report``) and the plan's buffer section. Each of the four chains
of 1,702 registers shifts 320 bits at slow and at fast.

Not run: the chip's DRC (isb_chip-drc-4 has its cost), and the chip's
``--release``, which needs it.
