isb_core-chain-start: scan chain 3's first register
===================================================

Port skew failed in isb_core-signoff-6 on one register::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.83749 ns (at most 0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 3.951, mean 3.113; 1 of 8 port registers over

scan_in is timed against core_clk in func, so each chain's first register is
one of core_clk's port registers. Chain 3 begins on a bank data register,
behind the bank's clock gate. The chain ends were moved onto ungated
registers in 53e9726; the starts were not. ``scripts/region_latency.tcl`` now
also lists the registers at the scan ports and their distance from core_clk's
mean. On the seventh pass at global route (isb_core-grt-7) it gives::

    port scan_in[0]   u_bc_tx.bc_ctl$_DFFE_PN0P_                                       3.264 ns, +0.251 from core_clk's mean 3.013
    port scan_out[0]  u_hevt_rx.u_itp_sync.q$_DFF_PN0_                                 3.064 ns, +0.051 from core_clk's mean 3.013
    port scan_in[1]   u_host_rd.accepting$_DFF_PN0_                                    2.942 ns, -0.071 from core_clk's mean 3.013
    port scan_out[1]  u_regs.cfg_window_high\[59\]$_DFFE_PN0P_                         2.866 ns, -0.147 from core_clk's mean 3.013
    port scan_in[2]   u_regs.cfg_window_high\[5\]$_DFFE_PN0P_                          2.875 ns, -0.138 from core_clk's mean 3.013
    port scan_out[2]  u_spi_slave.u_toggle_sync.q$_DFF_PN0_                            2.563 ns, -0.450 from core_clk's mean 3.013
    port scan_in[3]   u_buffer.g_channel\[1\].g_bank\[2\].u_bank.data\[38\]$_DFF_P_    3.517 ns, +0.504 from core_clk's mean 3.013
    port scan_out[3]  u_lrx_capture.u_ddr_in.q_fall\[9\]$_DFF_P_                       11.160 ns on lrx_clk

So the trunk of the seventh pass did not remove the miss by estimate.

Stitching at placement
----------------------

The first fix tried was at stitching (scan_chains.tcl): a chain that begins
on a gated register trades places with a plain register of its group from
inside a chain. Chain 3 has no ungated register in its own first group (it
begins in the gated tail of core_clk's largest group), so the swap has to
reach into another chain.

While this was done it turned out that every register stands at the origin
when scan_chains.tcl runs. The floorplan places every pin, so the flow skips
its global placement without pins and writes ``3_1_place_gp_skip_io.odb``
with all cells unplaced. The serpentine order of scan_chains.tcl therefore has
no effect in any pass so far: inside each clock branch the chain follows the
netlist's order, and branches follow each other in the order in which they are
first met. The comment in scan_chains.tcl still describes the serpentine.

Four variants were placed and globally routed (4 threads), against the
seventh pass's placement:

=========  ==========================================  ============  =======  ==========================================
variant    stitching                                   HPWL after    usage    global route, slow corner
                                                       DPL (um)
=========  ==========================================  ============  =======  ==========================================
grt-7      netlist order (as built)                    3,833,033     17.94%   -1.573 / -39.55 ns, hold -0.375 ns;
                                                                              core_clk -0.60 ns
8a         plain global placement without pins first,  4,201,774     19.72%   -1.725 / -66.89 ns, hold -0.228 ns
           serpentine order, start swapped
8b         plain global placement with pins first,     4,000,832     21.02%   overflow 116 after 30 extra iterations
           serpentine order, start swapped                                     (5 H, 1 V at most), stopped
8c         netlist order, start swapped with the       crashed       --       --
           nearest plain register (all at the origin)
8d         netlist order, start swapped with the       3,765,136     18.34%   -1.768 / -89.30 ns, hold -1.286 ns;
           nearest plain register earlier in the                              core_clk -1.77 ns
           sequence
=========  ==========================================  ============  =======  ==========================================

The serpentine orders are drawn from a placement other than the one the
timing-driven placement then makes, and the scan nets pull that placement
about: 8a's wire length is 9.6% over the netlist order's, and 8b's routing
overflowed. The netlist order is better because neighbouring bits of a
register stay neighbours in any placement.

8c stopped twice in the timing-driven global placement, with the chain 3
swap on ``u_bc_tx.bc_data[0]`` and then ``u_bc_tx.send_nibble[0]``::

    /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*) in /usr/local/bin/openroad.bin
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*) in /usr/local/bin/openroad.bin
    12# gpl::TimingBase::executeTimingDriven(bool) in /usr/local/bin/openroad.bin

8d placed (chain 3 begins on ``u_spi_slave.toggle_seen``, taken from chain 2)
with a little less wire than the seventh pass, but its timing-driven placement
came out differently: core_clk's worst path at global route went from -0.60 ns
to -1.77 ns (``u_buffer.s_port_wdata[21]``), and TNS from -39.55 to
-89.30 ns. A one-register change in the netlist moves the whole placement,
and this one came out worse. None of the four is taken; scan_chains.tcl is
unchanged.

Swap in the ECO
---------------

The swap is made on the routed database instead, where it moves nothing
else: flow/isb_core/chain_starts.tcl, which eco.tcl sources when
``ECO_CHAIN_STARTS`` is 1. For a chain whose first register is
behind a clock gate (or a synchronizer's first stage) it finds the nearest
register of the same tree and edge with no clock gate, inside a chain, and
exchanges the two registers' scan pins and their successors' scan pins.
Buffers and delay cells left driving nothing go, with their antenna diodes.
Every chain keeps its length and its lockup latches. On the seventh pass's
routed database (``5_3_fillcell.odb``) it gives::

    eco: chain 3 begins on u_buffer.g_channel\[1\].w_wdata\[41\]$_DFFE_PP_ instead of u_buffer.g_channel\[1\].g_bank\[2\].u_bank.data\[38\]$_DFF_P_ (38.3 um apart)

and the floorplan and scan check (``scripts/check_floorplan.py``) on the
result::

    PASS scan flops: 6808 scan flops
    PASS scan chains: lengths 1702 1702 1702 1702

In a session the pins moved between nets that carry sign-off's parasitics
left the estimator in a state that the next repair refused::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 360 EST-0104

so after the swap eco.tcl estimates the parasitics and reads sign-off's files
again, as it does at its start. With that, a second round with the swap ran
on a copy of the seventh pass's first round (isb_core-eco2-7-chain), beside
the plain second round and at lower priority. Up to routing its figures equal
the plain round's, apart from the hold it repairs on the moved scan pins::

    after the port and clock edits, slow corner: setup WNS -1.212 ns, TNS -71.08 ns, hold WNS -0.966 ns
    after hold repair, slow corner: setup WNS 0.303 ns, TNS 0.00 ns, hold WNS 0.213 ns
    eco: 3237 nets to route again, 0 of them for a diagonal joint

It needed a third antenna round (27, then 3 nets, where the plain round's
second had none) and, at its lower priority, ran into the stage's two-hour
limit in that round::

    make: *** [/opt/orfs/flow/Makefile:839: run] Terminated

so it has no routed figures and no sign-off. The flow does not set
``ECO_CHAIN_STARTS`` yet; the signed-off database of the seventh pass
(isb_core-signoff-7) comes from the plain second round.
