isb_core-grt-6, isb_core-eco-6, isb_core-signoff-5: the sixth pass
==================================================================

``make isb_core-views`` at commit 53e9726 from the fifth pass's floorplan
(placement again, for the scan chain ends), then ``signoff run
signoff/isb_core.toml --release --out build/signoff/isb_core``. New in this
pass: core_clk's register trees by region (runs/isb_core-cts-regions.rst),
chain ends on ungated registers, clock-tree buffers at sg13g2_buf_8 at least,
and the ECO's new cells moved off the banks sideways.

Global route (isb_core-grt-6), overflow 0::

    global route, slow corner: setup WNS -1.573 ns, TNS -46.94 ns, hold WNS -0.215 ns
    u_regs.s_req_addr[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.51   14.06   -0.56 (VIOLATED)

(the first line includes the forwarded outputs; core_clk's own worst is the
second). Detailed route ended with 0 violations and 6 antenna nets after
its second round.

ECO (isb_core-eco-6), from its log::

    routed, forwarded outputs aside, slow corner: setup WNS -1.551 ns, TNS -64.26 ns, hold WNS -0.239 ns
    eco: 458 of 541 new cells moved off the banks
    after setup repair, slow corner: setup WNS 0.300 ns, TNS 0.00 ns, hold WNS -0.219 ns
    after hold repair, slow corner: setup WNS 0.300 ns, TNS 0.00 ns, hold WNS 0.200 ns
    eco: 6612 nets to route again, 0 of them for a diagonal joint
    eco: antennas after detailed routing, round 2: 8 nets
    [INFO ANT-0001] Found 0 pin violations.
    after the ECO, forwarded outputs aside, slow corner: setup WNS -1.804 ns, TNS -83.37 ns, hold WNS 0.223 ns
    after the ECO, forwarded outputs aside, fast corner: setup WNS 4.973 ns, TNS 0.00 ns, hold WNS 0.022 ns

Sign-off, with ``--release``::

    SIGNOFF FAIL isb_core (not signed off): 26 passed; failed: slack, clocks, electrical, record
    fail setup/func/slow_1p08V_125C: -1.8036 ns (at least 0), u_buffer.g_channel[1].w_valid$_DFF_PN0_/Q to u_buffer.s_port_wdata[14]$_DFFE_PP_/D; 127 of 14277 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.042654 ns (at least 0), u_htx_ddr.g_data[9].u_data.fall_q$_DFF_NN0_/Q to htx_data[9]
    fail output_hold/func/slow_1p08V_125C: -0.075135 ns (at least 0), u_htx_ddr.g_mark[1].u_mark.fall_q$_DFF_NN0_/Q to htx_mark[1]
    fail pending/slew/*: nothing fails under the pending row isb_core:clocks:slew/*: remove the row
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.84275 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 3.948, mean 3.105
    fail slew/func/slow_1p08V_125C: 15 pins over; worst wire26057/A 3.873 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst hold26840/X 466.3 fF (at most 300), _69376_/Y 698.3 fF (at most 600)

==========================  ===================  ===================
figure                      isb_core-signoff-4   isb_core-signoff-5
==========================  ===================  ===================
setup, func, slow           -3.131 ns, 166       -1.804 ns, 127
clock pin slew, typical     160.24 ps            met (row removed)
port skew, slow             1.091 ns             0.843 ns
htx window, slow            -0.054 / -0.052 ns   -0.043 / -0.075 ns
power                       46.9 mW              41.6 mW
checks passed               26                   26
==========================  ===================  ===================

Hold in both modes, DRC, LVS, routing, IR, grid, crossings, gate-level
simulation, coverage and mutants pass. The worst setup path is launched by
the south channel's register tree, which the routed top tree reaches round
the east column's edge 0.9 to 1.25 ns after the other regions
(runs/isb_core-cts-regions.rst); one net on it (``wire23305`` to
``fanout17890``, 2381, 1089 to 1531, 816) takes 1.76 ns. The port skew
register is now the first register of chain 3 at its scan_in, not a chain
end. Not run in this pass: the chip (its flow was stopped at the GDS stage
when the session's time ran out), flat timing, the scan simulation of this
netlist, the per-bank table. The picture is runs/isb_core-eco-6.png.
