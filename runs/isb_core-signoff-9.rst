isb_core-signoff-9, isb_chip-signoff-9: the ninth pass, the htx window
=======================================================================

The eighth pass's database (stages up to isb_core-eco4, commit 85f2e8c, kept
by their stamps) with two more last rounds for the htx DDR cells, stages
isb_core-eco5 (structure 4, commits 1dce2a0 and 2ec6005) and isb_core-eco6
(cell sizes, commit c570fda), built in the main checkout. Why and how the
window was taken apart edge by edge, the estimates and each round's own
figures are in runs/isb_core-htx-structures.rst. The partition's window is now
the one that the chip's pads leave it on each edge
(flow/isb_core/htx_window.sdc, read by sign-off after func.sdc; commit
0360635).

The two rounds ran before signoff/isb_core.toml named htx_window.sdc:
isb_core-eco-parasitics lists that file among its inputs, so ``make`` at a
later commit runs the ECO rounds again from that stage (about three and a
half hours on this machine). That rerun has not been made.

From the rounds' logs (forwarded outputs aside)::

    isb_core-eco5
    htx_eco: 21 DDR cells on sg13g2_xnor2_1, sg13g2_inv_2 and sg13g2_buf_8, registers sg13g2_sdfrbpq_2
    htx_structure4: u_htx_ddr.u_clk.rise_q$_DFF_PN0_ clocked from htx_spine_htx_clk_repeater_net through two sg13g2_inv_2
    htx_structure4: u_htx_ddr.u_clk.fall_q$_DFF_NN0_ clocked from htx_spine_htx_clk_fall_net through two sg13g2_inv_2
    eco_htx: 0 hold endpoints violated after the edits
    eco: 109 cells new or changed
    eco: 240 nets to route again
    eco: antennas after detailed routing, round 2: 0 nets
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations
    isb_core-eco6
    htx_trim: 38 cells resized
    eco_edit: 0 hold endpoints violated after the edits
    eco: 37 cells new or changed
    eco: 60 nets to route again
    eco: antennas after detailed routing, round 2: 0 nets
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.043 ns, TNS 0.00 ns, hold WNS 0.240 ns
    after the last ECO, forwarded outputs aside, fast corner: setup WNS 5.134 ns, TNS 0.00 ns, hold WNS 0.071 ns

isb_core-signoff-9
------------------

``signoff run signoff/isb_core.toml --record`` (signoff 1.6d), 40 min::

    PASS  slack        39 of 39 items passed, 236 s
    PASS  clocks       28 of 28 items passed, 342 s
    PASS  sdc          25 of 25 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1798 s
    SIGNOFF PASS isb_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its items, as the run gives them:

* setup/func/slow: +0.042956 ns, ``u_buffer.g_channel[1].w_valid`` to
  ``u_buffer.s_port_wdata[2]`` (as in isb_core-signoff-8).
* htx window at slow: output_setup +0.087873 ns (htx_data[6]), output_hold
  +0.050006 ns (htx_mark[2]); typical +0.13827 / +0.11309 ns; fast +0.15924 /
  +0.14104 ns.
* hold at fast +0.070889 ns in both modes; spi_miso in shift +0.072216 ns.
* port skew of core_clk 0.46047 ns against 0.5 ns; worst slew an SRAM data
  input at 0.5119 ns against 0.5952 ns; clock pin slew 69.8 ps at typical.
* IR VSS 0.51767 %, VDD 0.16875 %; power 41.46 mW (workload, typical).
* mutants 29 of 30 and 19 of 20; lines 99.805 %, branches 99.803 %.
* LVS compared 343,043 instances and 50,622 nets; DRC ran 590 rules; routing
  0 of 50,383 nets open, 0 violations; gate-level simulation of all twelve
  runs on the synthesized and the final netlist.

The picture is runs/isb_core-signoff-9.png (``make isb_core-final-picture``):
the layout is that of the eighth pass but for 25 new and 38 resized cells at
the east and north edges.
