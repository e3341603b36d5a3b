isb_core-signoff-8, isb_chip-signoff-8: the eighth pass, last ECO rounds
========================================================================

The seventh pass's database (trunk 23782d3, timing ECO in two rounds) with two
last rounds of flow/isb_core/eco_last.tcl on top, stages isb_core-eco3 and
isb_core-eco4 (commits 4754f34 and 85f2e8c), built in the main checkout. The
routed database, the two timing rounds and their extraction are those of
isb_core-signoff-7 and were kept by their stamps.

Why a last round
----------------

isb_core-signoff-7 failed on three things that no timing repair addresses.
Four repeater nets of sg13g2_buf_8 pairs 750 to 1,100 um apart had been
repaired on placement estimates and routed round the banks to 0.80 to 0.86 pF,
so their loads saw up to 3.089 ns of slew against 2.507 ns. Two SRAM data
inputs hung on their registers' Q nets 200 to 270 um away read 0.649 and
0.634 ns against the macro's 0.595 ns. Chain 3 began at scan_in on a bank data
register behind its clock gate, 0.793 ns later than the mean of core_clk's port
registers. And the chip timed spi_miso in shift at -0.139 ns through the
block's model, while the block met its own shift budget by 0.987 ns, because
that budget left out the core_clk pad and took 4.03 ns for an output pad that
the chip times at 4.24 ns with its wire.

The last round reads the previous round's own extraction and edits only what
it names: a buf_8 every 400 um or halfway along each net whose load is within
10% of its slew limit, a buf_4 at each SRAM input within 10% of the macro's
limit, the chain-start swap of flow/isb_core/chain_starts.tcl, and spi_miso's
path with no buffer under buf_4 and its register as sg13g2_sdfrbpq_2. Hold
repair then runs with a 0.05 ns margin, under every hold slack the timing
rounds left, so that it touches only what the edits broke. Only the nets of
new, moved or resized cells and of pins that changed nets are routed again. A
buffer at an SRAM pin changes one of the macro's 350 pins, and the first trial,
which took every net of a changed cell, had 1,132 nets to route instead of 61.
The shift budgets of spi_miso, scan_out and the htx outputs in
flow/isb_core/shift.sdc now count the clock pad and the output pads as the
chip times them (13.16 and 12.96 ns instead of 12.03 and 12.00 ns).

From the rounds' logs (forwarded outputs aside)::

    isb_core-eco3 (4754f34)
    routed, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 6 slew and 0 capacitance violations
    eco: 9 cell inputs and 9 SRAM inputs within 10% of their slew limits
    eco: chain 3 begins on u_buffer.g_channel\[1\].w_wdata\[41\]$_DFFE_PP_ instead of u_buffer.g_channel\[1\].g_bank\[2\].u_bank.data\[38\]$_DFF_P_ (38.3 um apart)
    eco: wire26008/A, 815 um from wire23301, in 3 pieces
    eco: 17 buffers on long nets
    eco: 9 SRAM inputs buffered at the pin
    eco: output5551 on spi_miso's path from sg13g2_buf_1 to sg13g2_buf_4
    after the edits: 0 setup and 2 hold endpoints violated, 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 6 hold buffers.
    after hold repair of the edits, slow corner: setup WNS 0.076 ns, TNS 0.00 ns, hold WNS 0.162 ns
    eco: 61 nets to route again
    eco: antennas after detailed routing, round 1: 0 nets
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.043 ns, TNS 0.00 ns, hold WNS 0.240 ns
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 1 slew and 0 capacitance violations
    isb_core-eco4 (85f2e8c)
    eco: 0 cell inputs and 1 SRAM inputs within 10% of their slew limits
    eco: 2 nets to route again
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.043 ns, TNS 0.00 ns, hold WNS 0.240 ns
    after the last ECO, forwarded outputs aside, fast corner: setup WNS 5.134 ns, TNS 0.00 ns, hold WNS 0.071 ns
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations

The swap hands bank data register data[38], whose clock comes 0.8 ns late
through its gate, the scan input of a plain register, whose path had been
padded for an earlier clock, so hold missed by 0.966 ns at slow on two scan
pins until the round's hold repair put in six buffers. The SRAM input left
after the first last round (u_buffer.g_channel[0].g_bank[3] A_DIN[60], 0.603
ns against 0.595 ns) had read 0.536 ns or less before it, and its net was not
among the 61: the detailed router reroutes neighbours of the nets it is given
while it clears violations. The second last round buffered it and routed two
nets. Each last round took 14 to 21 minutes on eight threads.

A first trial of the last round let the off-bank move (off_banks.tcl) take the
SRAM pin buffers sideways from their pins as well, and one input stayed over
its limit (A_DIN[2] of u_buffer.g_channel[1].g_bank[1], 0.605 ns at sign-off's
slow corner in a timing-only run); the pin buffers now stay at their pins, as in the
timing rounds.

Sign-off
--------

``signoff run signoff/isb_core.toml --record --out
build/signoff/isb_core-signoff-8`` on the database of 85f2e8c, then ``make
isb_chip-gds`` and ``signoff run signoff/isb_chip.toml --record --out
build/signoff/isb_chip-signoff-8``, ``make scan-sim`` and ``make -k
project-checks`` on both runs. Picture: runs/isb_core-signoff-8.png. The
chip's own floorplan, placement and routing were kept by their stamps, since
isb_core's abstract is unchanged; its GDS was merged again with the new
isb_core. From the tools' output::

    SIGNOFF OPEN isb_core (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  clocks       28 of 28 items passed, 441 s
    setup/func/slow_1p08V_125C: 0.043067 ns (at least 0), u_buffer.g_channel[1].w_valid$_DFF_PN0_/Q to u_buffer.s_port_wdata[2]$_DFFE_PP_/D
    port_skew/func/slow_1p08V_125C/core_clk: 0.46047 ns (at most 0.5), u_buffer.g_channel[1].w_wdata[41]$_DFFE_PP_/CLK at 2.592, mean 3.053; 0 of 8 port registers over
    slew/func/slow_1p08V_125C: 0 pins over; worst u_buffer.g_channel[0].g_bank[3].u_bank.u_sram.u_macro/A_DIN[53] 0.5119 ns (at most 0.5952)
    output_setup/shift/slow_1p08V_125C: 0.072216 ns (at least 0), u_spi_slave.shift_out[31]$_DFF_NN0_/Q to spi_miso
    fail output_setup/func/slow_1p08V_125C: -0.035232 ns (at least 0), u_htx_ddr.g_data[9].u_data.fall_q$_DFF_NN0_/Q to htx_data[9]; 4 of 26 endpoints miss, by 0.07396 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.076794 ns (at least 0), u_htx_ddr.g_mark[1].u_mark.fall_q$_DFF_NN0_/Q to htx_mark[1]; 20 of 26 endpoints miss, by 0.7772 ns in all
    SIGNOFF OPEN isb_chip (not signed off): 28 passed; open: slack, levels; not applicable: frozen, rebuilt, faults, record
    output_setup/shift/slow_1p08V_125C: 0.076387 ns (at least 0), u_core/spi_miso to spi_miso
    fail output_setup/func/slow_1p08V_125C: -0.091434 ns (at least 0), u_core/htx_data[9] to htx_data[9]; 20 of 26 endpoints miss, by 1.091 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.1024 ns (at least 0), u_core/htx_mark[1] to htx_mark[1]; 20 of 26 endpoints miss, by 1.659 ns in all
    fail isb_core: build/signoff/isb_core-signoff-8/report.json says OPEN

.. list-table::
   :header-rows: 1

   * - item
     - isb_core-signoff-7
     - isb_core-signoff-8
   * - setup between registers, slow
     - +0.076 ns
     - +0.043 ns
   * - hold, fast
     - +0.069 ns
     - +0.071 ns
   * - port skew of core_clk, slow
     - 0.793 ns (fail)
     - 0.460 ns
   * - slew misses at slow
     - 6, worst 3.089 ns against 2.507 ns
     - none, worst 0.512 ns against 0.595 ns at an SRAM input
   * - spi_miso in shift, slow, on the chip's budget
     - -0.139 ns at the chip's pins
     - +0.072 ns in isb_core, +0.076 ns at the chip's pins
   * - htx window, slow, setup and hold
     - -0.034, -0.077 ns
     - -0.035, -0.077 ns
   * - verdict
     - FAIL (26 passed, --release)
     - OPEN (28 passed)

Both runs used ``--record``, so runs/signoff.csv now holds their figures and
the record rows of signoff/pending are gone. Power is 41.50 mW in isb_core and
90.16 mW for the chip, IR 0.518% (VSS) and 0.169% (VDD) in isb_core and
0.475% (VDD) and 0.365% (VSS) from the chip's pads. The chip's DRC, with the
kit's extra rules and density and isb_core as a black box on its own passing
DRC, passed in 2,588 s. Mutants are 29 of 30 and 19 of 20 at isb_core and 29
of 30 and 18 of 20 at the chip, coverage 99.8% of lines and branches.

The project's checks on these runs::

    slow_1p08V_125C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    fast_1p32V_m40C: SCAN PASS timing checks: 125188 limits in 43250 monitors, no violation
    flat timing func slow: FAIL (setup, hold, htx window rise, htx window fall)
    flat timing func fast: PASS
    flat timing shift slow: PASS
    flat timing shift fast: PASS
    PASS utilization: 53.00% (target 53 +/- 3%)
    IR drop across levels: PASS

The scan shift simulation ran with chain 3 starting on the swapped register
and its six lockup latches, in 1,920 s at slow and 2,041 s at fast. Flat
timing at slow in func misses only the htx window (-0.032 ns setup at
htx_data[9], -0.052 ns hold at htx_mark[1]). ``make bank-report`` regenerated
runs/isb_core-banks.csv.

What is left
------------

Only the htx window is open at isb_core, and at the chip the window and the
check of the levels, which needs isb_core to pass. The window is the
structure's: on the second round's database every pin's setup and hold
slack at slow add up to less than zero (-0.007 to -0.049 ns on the data pins,
-0.027 ns on htx_mark[1]), so no shift of a single pin can fit it, and the sizes of the output buffers change the balance between setup
and hold without closing the sum (a what-if on the routed database with the
second round's parasitics: buf_2 gave a worst sum of -0.028 ns, buf_4 -0.058
ns, buf_16 -0.090 ns, against -0.049 ns with the buf_8 of the flow). Not run
here: a release run (``--release`` fails on any open item), and the kit's
extra DRC rules over isb_core's own content.
