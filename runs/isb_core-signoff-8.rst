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
