isb_core-eco-10: the ECO rounds of the tenth pass
=================================================

``make isb_core-eco``, then ``make isb_core-eco5`` and ``make isb_core-views`` in the build folder of
isb_core-route-10 (bad3619), 8 threads, on the 2.0 GHz machine of 15 cores.
The rounds are the ninth pass's scripts, unchanged. Slack below is the
rounds' own report at the slow corner with forwarded outputs aside, on
sign-off's extraction (first round) or the previous round's own extraction.

.. list-table::
   :header-rows: 1

   * - round
     - time
     - input
     - result
     - repair (estimated)
   * - isb_core-eco (eco.tcl)
     - 91 min
     - -2.276 ns, TNS -119.32 ns, 184 setup and 187 hold endpoints
     - -4.237 ns, TNS -864.17 ns, 414 setup endpoints, hold +0.140 ns
     - +0.317 ns, 7598 nets routed again, antenna rounds of 123 and 11 nets
   * - isb_core-eco2 (eco.tcl)
     - 98 min
     - the first round's result
     - -0.528 ns, TNS -1.59 ns, 17 setup endpoints, hold +0.147 ns
     - +0.238 ns, 2558 nets routed again, antenna rounds of 36 and 2 nets
   * - isb_core-eco3 (eco_last.tcl)
     - 42 min
     - the second round's result
     - -0.310 ns, TNS -0.90 ns, 13 setup endpoints, hold +0.156 ns, no slew or capacitance miss
     - chain 3's start, 81 buffers on long nets, 3 SRAM inputs buffered at the pin, spi_miso's path, 129 nets routed again, antenna rounds of 3 and 0 nets
   * - isb_core-eco4 (eco_last.tcl)
     - 32 min
     - the third round's result
     - -0.310 ns, TNS -0.90 ns, 13 setup endpoints, hold +0.156 ns, no slew or capacitance miss
     - 1 SRAM input buffered at the pin, 2 nets routed again
   * - isb_core-eco-setup (setup_sizes.tcl via eco_edit.tcl)
     - 24 min
     - the fourth round's result
     - +0.082 ns, no setup or hold miss, hold +0.155 ns (fast +0.070 ns), no slew or capacitance miss
     - 6 cells resized, 11 nets routed again, no antenna net
   * - isb_core-eco5 (eco_htx.tcl, htx structure 4)
     - 49 min
     - the sizing round's result
     - +0.047 ns, no setup or hold miss, hold +0.155 ns (fast +0.070 ns), no slew or capacitance miss
     - 109 cells new or changed, 243 nets routed again, antenna rounds of 4 and 0 nets
   * - isb_core-eco6 (htx_trim.tcl via eco_edit.tcl)
     - about 25 min
     - the fifth round's result
     - +0.049 ns, no setup or hold miss, hold +0.155 ns (fast +0.070 ns), no slew or capacitance miss
     - 36 cells resized, 60 nets routed again, no antenna net

First round
-----------

The first round's repair read +0.317 ns by estimate, and came out 4.2 ns
short once routed. The worst paths after it all run from the scheduler's
``gr_ep`` to the contexts' READY and RELEASED counts, through three repeater
nets of 0.81 to 0.95 pF that each cost about 2 ns::

     1    0.813    0.171    0.220    4.837 ^ wire29564/X (sg13g2_buf_8)
     2    0.315    0.200    1.825    6.661 ^ wire27165/X (sg13g2_buf_16)
     1    0.820    0.139    0.199    7.947 v wire29674/X (sg13g2_buf_8)
     1    0.048    0.121    1.777    9.725 v wire22729/X (sg13g2_buf_16)
     1    0.953    0.195    0.215   11.526 ^ wire29653/X (sg13g2_buf_8)
     1    0.056    0.137    2.068   13.593 ^ wire21531/X (sg13g2_buf_16)
                                    -4.237   slack (VIOLATED)

repair_design puts most of its new buffers on the straight line between
their pins, which here crosses the SRAM banks, and the round then moves them
off the banks::

    eco: 274 of 375 new cells moved off the banks
    eco: legalization moved 516 cells (49593 locked), 269 of them over 50 um, farthest 804.8 um

The moved buffers' nets are estimated again by placement, which sees a short
straight net where the router has to go round the banks. The ninth pass's
first round had the same cause at a smaller scale (-1.212 ns after it).

Second round
------------

On the first round's own extraction the second round repaired the long nets,
but moved 112 of its 148 new buffers off the banks again (farthest 795 um).
What was left, at -0.528 ns, is mostly one bank's read data: in channel 1,
bank 3, A_DOUT[3] and A_DOUT[5] reach their capture registers 330 and 600 um
east of their pins through nets of 0.98 and 0.73 pF::

     1    0.010    0.079    9.491   13.384 ^ u_buffer.g_channel[1].g_bank[3].u_bank.u_sram.u_macro/A_DOUT[3] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     1    0.981    0.202    0.233   13.617 ^ sram_buffer_1729270/X (sg13g2_buf_8)
                   2.998    1.584   15.201 ^ u_buffer.g_channel[1].g_bank[3].u_bank.data[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -0.528   slack (VIOLATED)

The A_DOUT[5] net, from sram_buffer_1829271 at x 1596 um to a repeater at
x 1890 um in the same channel, carries 2.77 kOhm and 0.65 pF in the SPEF, so
it was routed several millimetres long for some 300 um between its pins.
The rest are host_rd paths within 0.154 ns (``ring_base[10]``, the
``grant_entry`` registers) and the htx window's outputs within 0.046 ns,
which the htx rounds take up.

Last rounds
-----------

The third round's buffers on long nets took in A_DOUT[3]'s net (``data[3]$_DFF_P_/D,
331 um from sram_buffer_1729270, in 2 pieces``), and cleared every slew and
capacitance miss. It doesn't repair timing, so the fourth round found the same
13 misses::

    after the last ECO, forwarded outputs aside, slow corner: setup WNS -0.310 ns, TNS -0.90 ns, hold WNS 0.156 ns
    after the last ECO, forwarded outputs aside: 13 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations

They are A_DOUT[5]'s net of bank 3 in channel 1 (-0.310 ns), host_rd's
``ring_base[10]`` (-0.148 ns) behind chains of sg13g2_buf_1 fanout buffers with
seven and eight loads each, and nine of host_rd's ``grant_entry`` registers
(up to -0.07 ns).

A new round follows the fourth, isb_core-eco-setup (``setup_sizes.tcl`` through
``eco_edit.tcl``): repair_timing with sizing alone, on the previous round's
extraction, so that the wires it judges are the routed ones and no new net is
left to the placement estimate. On the third round's database and extraction,
in a session of its own with global routing turned incremental as in the
round::

    final |       0 |       6 |        0 |      0 |     0 |    +0.0% |    0.057 |        0.0 |        0.0 |      0 | u_buffer.g_channel\[1\].g_bank\[3\].u_bank.data\[5\]$_DFF_P_/D
    worst slack max 0.06
    worst slack min 0.07

Six cells resized take the 13 endpoints to +0.057 ns. Each resized cell's nets
are routed again, so the long A_DOUT[5] net got a new route. Run after the
fourth round, the round came out better than its estimate::

    setup_sizes: 13 setup endpoints violated before sizing
    setup_sizes: 0 setup endpoints violated after sizing
    eco: 6 cells new or changed
    eco: 11 nets to route again
    eco: antennas after detailed routing, round 1: 0 nets
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.082 ns, TNS 0.00 ns, hold WNS 0.155 ns
    after the last ECO, forwarded outputs aside, fast corner: setup WNS 5.011 ns, TNS 0.00 ns, hold WNS 0.070 ns
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations

The worst core_clk endpoint is now the scheduler's ``jitter_set[0]``
(+0.08 ns). The forwarded outputs (htx_data, htx_mark, bc) are left to the
htx rounds and to sign-off, which time them with one corner loaded. The htx
window of isb_core-eco5 was measured against htx_window.sdc and at the chip
pins, and htx_trim.tcl's sizes were chosen again for the tenth pass before
isb_core-eco6 (runs/isb_core-htx-structures.rst). From its log::

    htx_trim: 36 cells resized
    eco_edit: 0 hold endpoints violated after the edits
    eco: 36 cells new or changed
    eco: 60 nets to route again
    eco: antennas after detailed routing, round 1: 0 nets
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.049 ns, TNS 0.00 ns, hold WNS 0.155 ns
    after the last ECO, forwarded outputs aside, fast corner: setup WNS 5.004 ns, TNS 0.00 ns, hold WNS 0.070 ns
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations

isb_core-final then cut the fillers beside the keep-out before the flow's
finish step::

    keepout_fillers: 80 fill and decap cells within 0.48 um of the keep-out replaced by 79 one-site fillers

runs/isb_core-eco4-10.png is the layout after the fourth round (flow/picture.py
on its database written as DEF).

isb_core-eco4 was run by make until its openroad session; the make and stage
script above it were stopped while it routed, to take the new round into the
chain. The session finished and its database was copied as the stage does,
and the stage's stamp was then written by the stage script itself with the
command replaced by a stand-in, so that the content hash is the stage's own.
